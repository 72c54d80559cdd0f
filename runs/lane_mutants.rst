Tests for the lane's surviving mutants
======================================

The lane's mutant check left four survivors of the bench. Each was read in the mutated netlist of the
check, applied by hand to a copy of the RTL under ``build/``, and run with the bench built on that copy
(the Verilator command of ``signoff run signoff/jde_top.toml --only bench``, with the RTL paths moved).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the pins
     - Test
     - Result
   * - 8, ``u_capture.u_adc_reset_report.stage[0]`` stuck at 0
     - no lane reports its adc reset, so ``frame_valid`` and STATUS.FRAMES_VALID stay high during an
       adc reset
     - test=resets, STATUS read while ``adc_rst_n`` is held low
     - caught
   * - 9, ``u_capture.u_adc_reset_sync.reset`` stuck at 0
     - in the check's netlist this net only feeds the report synchronizer, because the capture
       registers take the synchronized reset as their synchronous reset, so the effect is that of 8
     - as 8
     - caught
   * - 30, ``earlier_same[1]`` stuck at 0 in the logic of ``bank_first``
     - when the first two staged records of lane 0 both go to bank 16 and its list is empty, the list
       head becomes the OR of their two slots, which is a third slot unless the columns happen to nest
     - test=bin_path, ringing edges in lane 0 whose pairs fall in banks 0, 6, 3 and 16, then those
       four banks read back
     - caught
   * - 94, ``samples_usable[3]`` stuck at 1
     - none (see below)
     - none
     - left listed

Cause and fix
-------------

The adc reset case of test=resets let the model place the frame validity anywhere in the window that
the synchronizers allow, so a lane whose capture register cleared its valid bit hid the missing report.
The STATUS read now falls inside an adc reset held for 12 cycles and more, where the specification
leaves no freedom (frames are invalid while any lane is in adc reset). On the scratch copies of 8 and 9:

::

  error: 912.4 ns, cycle 911: request 29 (word 0 2002): register 00000002 read 0000000000000003, expected idle 1 valid 0 in the window
  error: 916.4 ns, cycle 915: STATUS.FRAMES_VALID is high while adc_rst_n is held low
  BENCH FAIL 4 errors in test resets

No random PAM4 gives two records of one bank next to each other in one lane window, since a bank fixes
the level pair and the direction. An edge from level 0 to 1 that rings back below threshold 0 between
two centres does: rising (bank 0), falling with the same symbol pair (unclassified, not binnable) and
rising again (bank 0), in one bin with different TIE values. The new case places 24 such edges, rising
and falling by turns, at random places in lane 3 and one to three frames apart, so that earlier pairs
still hold columns when the next pair is ranked. With all columns empty the mutant only swaps the two
records, which the bins cannot show. On the scratch copy of 30 (built with a display of the staged
pairs, which showed 20 staged pairs, 18 of them into an empty bank list):

::

  error: 1296.4 ns, cycle 1295: request 21 (word 0 3000): bank 0 bin 0 read count 26 sum -2107, model has count 26 sum -1761
  error: 1320.4 ns, cycle 1319: request 22 (word 0 30c0): bank 6 bin 0 read count 67 sum -1430, model has count 56 sum 116

Mutant 94
---------

``samples_usable[3]`` is ``window_valid`` in practice, because the fourth crossing can never lie in
interval 0, which holds three at most. The mutant therefore marks timer 3 valid in invalid windows.
A window is invalid only when its frame entered the core transfer as invalid, and in every such frame
the samples are zero or the lane's symbol context is invalid:

* at an adc reset, the capture register clears the samples in the same edge as the valid bit, so the
  window holds at most the three interval-0 crossings of the boundary sample;
* at a core reset, the lane's own reset clears ``timer_valid`` in the cycles in which ``frame_valid``
  falls, because both reach the lane through registers of equal depth;
* after either release, the frames carry real samples while ``frame_valid`` is still low, but the
  symbols of those frames and of the frames before them are sent as invalid, so every record needs an
  invalid back symbol.

The tagger empties a record, and leaves it out of every count and of the phase-detector sum, when its
four symbols are not all valid, so timer 3 changes only gated operand registers that the next valid
crossing loads again. The lane's own proof cannot see this, because at the lane's pins
``ctx_in_symbols_valid`` is free. No test through the top can catch it, and none was added.

Figures
-------

Both columns come from ``signoff run signoff/jde_top.toml --only bench -j 3`` on the real RTL (PASS, 20
of 20 items), on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - test=resets wall time
     - 1.64 s
     - 2.06 s
   * - test=bin_path wall time
     - 11.0 s
     - 12.4 s
   * - all seven runs, wall time summed
     - 35.0 s
     - 37.6 s
   * - lane survivors of the bench (of 4)
     - 4
     - 2 (30 and 94)

The mutant check itself (``signoff run signoff/jde_lane.toml --only mutants``, 4 threads, 427 s)
then passed with 8 and 9 killed and 30 and 94 still surviving. Mutant 94 was not run on a scratch copy.

Mutant 30 in the check's netlist
--------------------------------

The copy of mutant 30 written by hand was not the one the check draws. In the check's mutated netlist
(``mutants/mutated.v``) the selected bit is ANDed into ``staged_same[1][0]`` at one input only, the
multiplexer that ORs ``rank_slot[1]`` into the list head when ``accepted[1]`` is set and
``staged_bank[1]`` is 16 (bank 16 is the fall from level 3 to 0 at threshold 2). The other 19 banks keep
the real term. The lane's check also mutates ``dut.u_lane_0`` alone, while the case above placed its
pairs in lane 3 and in banks 0 and 6, so it could not reach the drawn mutant.

The case now runs in lane 0, and its 32 edges step through levels 0, 1, 0, 3 and 0. The falls from level
3 ring at threshold 2 (3, 2, 3, 2, then 0), so their first two staged records go to bank 16, and the rises
from level 0 to 3 ring at threshold 0, which pairs bank 3. Banks 0, 6, 3 and 16 are read back. The bench
was built on the mutated netlist of the lane's check and run with ``+signoff_mutant=30``:

::

  error: 2468.4 ns, cycle 2467: request 85 (word 0 3010): bank 0 bin 16 read count 71 sum -170, model has count 73 sum -158
  error: 2516.4 ns, cycle 2515: request 88 (word 0 3210): bank 16 bin 16 read count 9 sum -1034, model has count 0 sum 0
  error: 3580.4 ns, cycle 3579: request 148 (word 0 321f): bank 16 bin 31 read count 10 sum -123, model has count 19 sum -1445
  BENCH FAIL 25 errors in test bin_path

With no mutant selected the same build passes test=bin_path. The lane's check then ran again
(``signoff run signoff/jde_lane.toml --only mutants -j 4``, 429 s) and passed with 30 caught in
test=bin_path and 94 the only survivor. The bench's times after this change are given in the record of
the top's survivors.

