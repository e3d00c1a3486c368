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

Each survivor was given to the testbench as a behaviour to check at the ports, and run M02
repeated the same draw on the strengthened bench (RTL just before commit d3bf457):

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - M01
     - 28 of 30
     - 18 of 20
     - 2, 12, 16, 30, 94, 103
   * - M02
     - 28 of 30
     - 18 of 20
     - 12, 30, 94, 104
   * - M03 (CI, commit cc3fecc)
     - 28 of 30
     - 19 of 20
     - 12, 30, 94

Mutants 2 and 16 are now caught by the exact marker-miss cases and the exact DESKEW_HUNTS
counts. The three that remain are listed as weaknesses of the bench, with the reason we believe
no test at the ports can see them:

* 12: a lane's rx reset status stuck at 0. The lane's lock flag drops within a few cycles of
  its rx reset, so the hunt, its count and the discarded flit come out the same.
* 30: lane 7's tx FIFO Gray write pointer advancing without a write. The common write pauses
  only at almost-full, when the reader is at least 13 words behind, so the pointer running ahead
  never exposes an unwritten word in these runs. This rests on the port behaviour and was not
  proved.
* 94: the core-side synchronizer of the tx reset without its asynchronous clear. The port gate
  closes ``tx_flit_ready`` in the first cycle anyway, and the logic behind it is reset one cycle
  later within the 50 ns minimum.

Mutant 104 (NAK arming not cleared by the core reset) survived M02 but is caught in M03, by the
case in which a bad flit arrives in INIT_ACK after a core reset with a NAK outstanding.
