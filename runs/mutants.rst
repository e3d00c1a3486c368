Mutants
=======

Run M01 drew the sign-off mutants (30 over all modules and 20 in control logic) on the RTL of
commit 33cefc3 and ran the testbench against each. It passed both bars in 324 s on 15 cores.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 324 s

Six mutants survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What the runs missed
   * - 2
     - block lock miss count: the expected-slot term inverted
     - a single corrupted marker pattern must not unlock a lane
   * - 12
     - lane 4's rx reset status stuck at 0
     - the receiver hunts a few cycles later, on the lane's loss of lock instead
   * - 16
     - deskew release: lanes not held flushed while one lane is unlocked
     - DESKEW_HUNTS counts one extra hunt after relock
   * - 30
     - lane 7 tx FIFO write pointer advancing on every cycle
     - words sent while the common write pauses
   * - 94
     - the core-side synchronizer of the tx reset without its asynchronous clear
     - the line reset reaches the framer one cycle later
   * - 103
     - NAK arming not reset by the core reset
     - a NAK outstanding across a core reset

Each survivor was given to the testbench as a behaviour to check at the ports. The results of
that work are in the run that follows this one.
