Our own checks on bad inputs
============================

Each check that the project writes was run once on an input made to fail it.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_placed.tcl``
     - the lane's func constraints with one more line, ``set_false_path -to [get_ports
       no_such_port]``, on the placed lane of run R06
     - exit 1, ``FAIL constraint matches nothing: get_ports no_such_port``
   * - ``scripts/check_placed.tcl``
     - the top with a lane view whose scan clock arcs reached every lane input (an early form of
       the shift-mode views)
     - failed in func mode on the lanes' clock pins; the views now keep those arcs on the scan
       ports only
   * - ``scripts/check_floorplan.tcl``
     - a flow setting with a wrong top routing layer and a database with pins moved off their
       edge and a chain over 1,000 flops
     - exit 1 on the layer, pin-side and chain items
   * - ``make four-state``
     - an assertion failure (simulator exit 1), and a printed BENCH FAIL with exit 0, each in a
       scratch copy of the repository
     - the target failed on both
   * - Latency assertions
     - scratch copies of the RTL with the verdict 4 cycles late, the read-data capture 2 cycles
       late, the rollback taking the old pointer, the release one cycle late, and a third
       pass-through stage
     - each failed its property; a verdict 3 cycles late (6 in all, the limit) passed, as it
       should
