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
     - Surviving mutants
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
   * - M06 (with the reset runs)
     - 28 of 30
     - 19 of 20
     - 12, 30, 94

The last column gives the numbers of the surviving mutants of both draws together. From M03 on,
mutants 12 and 30 are the two survivors of the draw over all modules and mutant 94 is the one
survivor in control logic. The M01 row lists six numbers against counts that leave four
survivors. Its logs were not kept, so we cannot say which figure is wrong.

Mutants 2 and 16 are now caught by the exact marker-miss cases and the exact DESKEW_HUNTS
counts. The three that remain are listed as weaknesses of the bench, with the reason we believe
no test at the ports can see them:

* Mutant 12: a lane's rx reset status stuck at 0. The lane's lock flag drops within a few cycles
  of its rx reset, so the hunt, its count and the discarded flit come out the same.
* Mutant 30: lane 7's tx FIFO Gray write pointer advancing without a write. The common write
  pauses only at almost-full, when the reader is at least 13 words behind, so the pointer running
  ahead never exposes an unwritten word in these runs. This rests on the port behaviour and was
  not proved.
* Mutant 94: the core-side synchronizer of the tx reset without its asynchronous clear. The port
  gate closes ``tx_flit_ready`` in the first cycle anyway, and the logic behind it is reset one
  cycle later within the 50 ns minimum.

Mutant 104 (NAK arming not cleared by the core reset) survived M02 but is caught in M03, by the
case in which a bad flit arrives in INIT_ACK after a core reset with a NAK outstanding.

Run M06 repeated the top's draw on the frozen RTL with the four reset runs added to the bench
(532 s on 4 threads). They catch no further mutant of the top. Mutant 94 also survives the
tx resets swept across a flit's passage and the flit offered in the first cycle after a tx
reset, which agrees with its reason above.

Lane draw
---------

The lane's sign-off draws its own 30 mutants over all modules and 20 in control logic, and runs
the same testbench against each, with every one of the eight lanes carrying the mutant. Run M04
drew it on the frozen RTL with the bench of commit d3bcb77, and run M05 repeated the draw with
the four reset runs added to the bench. Both passed both bars on 4 threads, in 262 s and
390 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 390 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 25 (all): rtl/lane/deskew_fifo.v:98: u_deskew_fifo.head_valid
                 inverted in '!head_valid', in the logic of u_deskew_fifo.read_full
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Surviving mutants
   * - M04
     - 26 of 30
     - 17 of 20
     - 3, 9, 13, 25, 102, 104, 110
   * - M05 (with the reset runs)
     - 26 of 30
     - 17 of 20
     - 3, 9, 13, 25, 102, 104, 110

The last column gives the numbers of the surviving mutants, four from the draw over all modules
(mutant 25 among them) and three from the draw in control logic.

The reset runs catch no further lane mutant. We went through every survivor against the
specification, with probe runs of a bench copy outside the repository where the reason was not
plain from the change:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test at the ports sees it
   * - 25
     - deskew FIFO: ``head_valid`` inverted in ``read_full``
     - After a read of a FIFO that held 29 words and took one more in the same cycle, the
       FIFO is flagged full for one cycle, so the next word is dropped and the receiver hunts
       again. Only the earliest lane can hold 29 words, and only at a skew above the 26 words
       (31.3 ns) that the specification tolerates in every case. At 27 and 28 words it leaves
       the outcome open
   * - 13
     - lane status ``stat_rx_reset`` stuck at 0
     - The rx reset also clears the lane's block lock, whose flag reaches the top through its
       own synchronizer a few cycles after the reset flag would have. Both start the same hunt,
       DESKEW_HUNTS counts it once either way, and the rx reset empties the lane's deskew FIFO,
       so the common read stops in between. The specification bounds neither delay
   * - 9
     - elastic buffer: the rx reset's retiming flop on the core side stuck at released
     - An rx reset no longer reaches the core side of the elastic buffer, the deskew FIFO or
       ``stat_rx_reset``. The read pointer keeps its value while the write pointer is cleared,
       so the read side takes at most 15 stale entries, in about 16 core cycles. The rx reset
       also clears the lane's block lock, which returns only with the third marker, at least
       2M words later, and the top holds every lane flushed until then, so no stale word
       reaches a port
   * - 102
     - tx FIFO: bit 4 of the next write pointer inverted
     - The Gray pointer that the read side sees is half a lap off after every second write, so
       the reader finds words where there are none only once it has caught up with the writer.
       The framer keeps every tx FIFO near its almost-full level of 13 words and ``tx_clk`` is
       slower than ``core_clk``, so that happens only in an underflow. An underflow is an error
       that sets TX_UNDERFLOW, and the specification leaves the line's words during it open
   * - 3
     - core clock inverted at the clock gate of tx FIFO entry 2
     - The entry is written at the falling edge in the middle of the cycle instead of the next
       rising edge. Its enable and data come from registers of the rising edge, so it takes
       the same word half a cycle early, and the read side reads it only after the write
       pointer has crossed. The change is one of timing, which a zero-delay simulation cannot
       show
   * - 104, 110
     - deskew FIFO: the clock gates of entries 3 and 29 enabled without a push
     - The entry then takes the input word in a cycle with nothing to store. The write pointer
       selects either a free entry or, in a full FIFO, the head's entry, whose word is already
       held in the head registers and is never read from the ring again. Only power changes.
       The proof that would have replaced these two did not finish in its minute

The probe runs gave these figures:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Probe
     - RTL
     - Mutant
   * - 25
     - lanes 1 to 7 delayed by 26 words behind lane 0, their clocks 0.3 word early, level, 0.3
       and 0.45 word late, then 20 to 25 rx resets of lane 0, the earliest lane
     - 1 hunt per reset
     - 1 hunt per reset
   * - 25
     - the same at 26 words with every ``rx_clk`` at the period of ``core_clk``, as in the
       ``peak`` run
     - 1 hunt per reset
     - 1 hunt per reset
   * - 25
     - 27 words, clocks level, 20 rx resets of lane 0
     - 1 hunt per reset
     - 2 hunts after 3 of the 20
   * - 25
     - 28 words, the late lanes' clocks 0.4 word early (27.6 words), 20 rx resets of lane 0
     - 1 hunt per reset
     - 1 to 13 hunts per reset, never steady
   * - 102
     - ``tx_clk`` at 0.85 ns for 500 ns, which empties the tx FIFOs
     - bad CRC, broken marker spacing, TX_UNDERFLOW on every lane
     - the same failures; only the words on lane 0 during the underflow differ
   * - 9, 13
     - the rx resets of ``sweep_rx_cfg`` (lane 5 at 20 consecutive ``rx_clk`` cycles from a
       flit's first word), ``resets``, ``registers`` and ``reset_start``
     - pass
     - pass (M05)
   * - 9, 13
     - 10 rx resets of lane 3 each at 50 ns, and again at 12 and 6 ns, below the minimum
     - 1 hunt per reset
     - 1 hunt per reset

Mutant 25 therefore narrows the skew that the receiver tolerates from at least 27.6 words to
between 26.45 and 27, still above the 26 words that the specification promises. The seven
survivors stay listed as weaknesses of the bench, with the reasons above.

Release 1.3
-----------

The sign-off of release 1.3 drew both sets again on the patched RTL with the bench of
``eco/port_fixes`` (``make function-fixes`` for the top, and the lane's sign-off, R65). The top
catches 29 of 30 and 19 of 20, the lane 26 of 30 and 17 of 20. Every survivor is one of those
above under a new number, since the draw moved with the changed files:

* top mutant 13 is mutant 12 above (a lane's rx reset status stuck at 0);
* top mutant 93 is mutant 94 above (the core-side synchronizer of the tx reset without its
  asynchronous clear). Its reason now rests on the port register, which closes
  ``tx_flit_ready`` at the first edge after the pin falls whatever that synchronizer does, while
  the logic behind it is reset one cycle later within the 50 ns minimum;
* lane mutants 3, 13, 25, 102, 104 and 110 keep their numbers, and lane mutant 8 is mutant 9
  above (the elastic buffer's core-side retiming of the rx reset stuck at released).

Top mutant 30 of the earlier draw is not drawn this time. The survivors stay listed as
weaknesses of the bench, with the reasons above.
