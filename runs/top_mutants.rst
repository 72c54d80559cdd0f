Tests for the top's surviving mutants
=====================================

The top's mutant check (``signoff run signoff/jde_top.toml --only mutants``) left four survivors of the
bench, and the check after the first change left a fifth. Each was read in the mutated netlist of that
check and in the RTL. For 104 and 108 the bench was built on that netlist with the check's own Verilator
command and run with ``+signoff_mutant`` set to the mutant, and to none. The other three were run only by
the check itself, before and after the change.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the pins
     - Test
     - Result
   * - 18, ``core_hold`` stuck at 1 in ``core_hold && ctl_hold_at_core``, the logic of ``core_clear``
     - none for resets of the minimum length (see below)
     - none
     - left listed
   * - 93, the core reset stuck inactive in ``staged_plain[s] <= '0`` of ``g_class[1]``
     - none for resets of the minimum length
     - none
     - left listed
   * - 104, ``boundary_valid | ~interval_hit[1][0]`` stuck at 1 in ``u_lane_6``
     - lane 6 times its second interval-0 crossing from the boundary sample of lane 5 while lane 5 alone
       is in adc reset, and sends a classified record where it must send none
     - test=resets, an adc reset between the adc_clk edges of lane 5 and the other lanes
     - caught
   * - 107, the core reset stuck inactive in ``if (reset)`` of ``access_step``
     - none for resets of the minimum length
     - none
     - left listed
   * - 108, ``list_filled[14]`` stuck at 1 in ``pop_listed`` of ``u_lane_4.u_queue``
     - a grant of bank 14 that finds lane 4's list empty pops a stale slot, so records are binned in the
       wrong bank, lost or binned twice
     - test=bin_path, lane 4 falls from level 3 in every fourth frame of the flood
     - caught

Mutant 104
----------

The term makes timer 1 of lane 6 usable in interval 0 even when the boundary sample from lane 5 is not
valid. In the bench every lane ran on one adc_clk, so a boundary sample was invalid only together with the
lane's own window and the term could not show. The argument that leaves the lane's mutant 94 listed does
not carry over, because that mutant touches timer 3, which never lies in interval 0, while this one
touches exactly the interval-0 crossings.

Each adc_clk may take its own phase within the range that the specification allows, and each lane
synchronizes ``adc_rst_n`` on its own clock. An adc reset that falls after the edge of lane 6 and before
the edge of lane 5 clears lane 5 one frame before the other lanes, while ``frame_valid`` is still high.
In that frame lane 6 sees a zero boundary sample marked invalid beside its own valid samples.

The bench now clocks lane 5 with an adc_clk that lags the others by 100 ps in every run, and drives lane
5's samples on that clock. When an adc reset falls between the two edges, as a random reset time in
test=resets or test=reset_min also can, the bench tells the model, which clears lane 5 alone for one
frame and every lane from the next. The new case at the end of test=resets runs the loop open at
32 samples a symbol. It first drifts the centres by 1/16 sample a frame until the first lies at 16 to 30
samples, so that the second lies in lane 6 or 7 and lane 5 holds none. Levels 1 and 2 then alternate, so
lane 6 starts every frame at level 2 after a valid level-1 centre in lane 2 or 3. The adc reset falls 50
ps after the common edge. On the check's netlist with the mutant selected:

::

  error: 3924.0 ns, cycle 3923: record mismatch, 3 candidates, the first differs in
    frame 3913 lane 6 timer 1: design bank 7 tie 511 parity 1 p1 2 p2 1, model bank 31 tie 0 parity 0 p1 0 p2 0
  BENCH FAIL 1 errors in test resets

With no mutant selected the same build passes test=resets.

A first version of the case alternated levels 0 and 3. Its two records a frame in one port class filled
a lane queue, so the NEQ values at the end of the test were no longer compared. Levels 1 and 2 give one
record an edge.

Mutants 18, 93 and 107
----------------------

All three are only seen when a reset is shorter than the specification's minimum of 16 ns, with every
clock running, so no test within the specification can catch them.

* 18 makes ``core_clear`` follow ``ctl_hold_at_core`` alone. Either reset reaches ``core_hold`` through
  three core_clk registers and ``ctl_hold_at_core`` through at least two ctl_clk registers and two core_clk
  registers, so ``core_hold`` always rises first, and the extra clear only falls after the core side's own
  hold has ended, while ``ctl_hold_at_core`` is still high. In those cycles ``core_blocked`` is high, so
  the core side has neither read nor written a FIFO since both holds last cleared its pointers, and the
  mutant writes zeros over zeros.
* 93 lets ``staged_plain`` of class 1 load its next value during a core reset. That value is the lanes'
  request bits with last cycle's grants taken out. The lanes' request registers are cleared one cycle
  after the top's reset is asserted and the grants in the same cycle, so from the third cycle of a core
  reset the register loads zero, which is its reset value.
* 107 lets ``access_step`` keep shifting during a core reset. From the second cycle of the reset the clear
  is pending, ``access_ready`` is low and the shift register takes in zeros, so it is empty after six
  cycles. A link access that was accepted just before the reset can still reach its bank during the
  reset. A write is then overwritten by the bin clear after the release, and a read only reloads
  ``access_rdata``, which every later access and NEQ word loads again before it is used.

A core reset of 16 ns lasts at least 14 cycles at the synchronizer's output. The bench applies every
reset at 16 ns or longer, so these three survivors are left listed.

Mutant 108
----------

The check after the change for 104 (``signoff run signoff/jde_top.toml --only mutants -j 4``, 1,196 s)
caught 104, left 18, 93 and 107 as expected, and left one new survivor:

::

  note: survivor 108 (control): rtl/lane_queue.sv:213: u_lane_4.u_queue.list_filled[14] stuck at 1 in
  'if (bin_grant_bank[3*p +: 3] == 3'(j)) begin', in the logic of u_lane_4.u_queue.pop_listed

The check before that change had marked 108 as hung in test=bin_path. That run was stopped at the
check's CPU limit of 23 s with an empty log, while the same run with no mutant took 15.7 s. The verdict
was a time-out of a slower run, not a failure.

A lane's request counts the records in its entry stage, so a staged record that is requested and then
dropped from a full queue leaves a grant that finds no record. The specification (*Bin path*, section
*Requests*) says that the bank then idles for that cycle. The mutant pops on every class-2 grant of bank
14 in lane 4, with the list empty or not. Such a pop sends the stale head slot's record to bank 14,
releases that slot while another bank's list still holds it, and wraps the list count of bank 14 from 0
to 63, so lane 4 then keeps requesting bank 14 and pops whatever the stale links name. No test dropped a
bank-14 record in lane 4 while that list was empty. In the full swings of test=bin_path lane 4's full
queue holds records of bank 14 itself, so the list is never empty there.

The flood of test=bin_path (levels 0 and 1 alternating at 8 samples) now repeats 32 symbols in place of
two. In the last of their four frames, the symbols on both sides of lane 4's symbol boundary are 3 and
0, so lane 4 falls from level 3 and gets records for banks 16, 15 and 14 in that order. No other lane
gets a bank-14 record in the flood. Once lane 4's queue is full, the bank-14 record is the last in
record order, so it is requested while staged and then dropped. The boundary is placed from the model's
first centre and must fall between samples 32 and 38 of the frame, inside lane 4's window, or the test
fails. The model now counts
the grants that find no record, and the test also fails when lane 4 gets no such grant of bank 14. The
flood keeps its 400 cycles.

On the check's netlist with the mutant selected, seed 1:

::

  error: 8684.4 ns, cycle 8683: request 243 (word 0 2014): register 00000014 read 00000000000006f8, expected 2100
  error: 8792.4 ns, cycle 8791: request 246 (word 0 2017): register 00000017 read 00000000000001e5, expected 105
  error: 8796.4 ns, cycle 8795: CROSSINGS 3366 is not CLAMPED 0 + FROZEN_DISCARD 0 + QUEUE_FULL 1784 + SATURATED_DISCARD 1161 + BINNED 485
  grants of bank 14 to lane 4 that found no record: 79
  error: 10412.4 ns, cycle 10411: request 249 (word 0 4000): no model candidate gives these NEQ values, value 70 is 426, first candidate 99
  BENCH FAIL 8 errors in test bin_path

QUEUE_FULL reads 1,784 against the model's 2,100, because the stale pops freed live slots, and BINNED
reads 485 against 105. The NEQ values of the frozen bins differ as well. With no mutant selected the
same build passes test=bin_path, and the model counts the same 79 empty grants. A bench built from the
RTL with the old flood pattern of two symbols fails test=bin_path on the new check alone:

::

  grants of bank 14 to lane 4 that found no record: 0
  error: 8840.4 ns, cycle 8839: no grant of bank 14 to lane 4 found the bank's list empty

That failing run took 180 s, because the model candidates that each mismatch leaves slow the rest of the
run, and the check's CPU limit would have ended it first. A run now stops at its eighth error, which is
the last one it prints, and the same failing run then ends in 7.0 s.

Figures
-------

The bench passes ``signoff run signoff/jde_top.toml --only lock,design,bench -j 2`` on the real RTL
(PASS, 20 of 20 items). The times below come from the bench binaries of that run and of the run before
the change, started side by side on a machine shared with other jobs, one thread each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - test=resets wall time
     - 1.25 s
     - 1.46 s
   * - test=bin_path wall time
     - 10.1 s
     - 9.9 s
   * - all seven runs, wall time summed
     - 34.7 s
     - 36.6 s
   * - survivors of the top's check, all mutants (of 30)
     - 1 (18)
     - 1 (18)
   * - survivors of the top's check, control mutants (of 20)
     - 3 (93, 104, 107), and 108 marked hung
     - 3 (93, 107, 108)

The simulated time of test=bin_path grew from 28 to 29 us and that of test=resets stayed at 6 us, so the
small drop of test=bin_path is noise of the shared machine. Gate simulation was not run on these changes.

For mutant 108 the bench passes ``signoff run signoff/jde_top.toml --only lock,design,bench -j 2`` on the
real RTL (PASS, 20 of 20 items, 116 s with the build). The side-by-side times below come from two benches
built from the RTL with the mutant check's Verilator command, one from the tests before the change and
one from the tests after it, each running its seven runs in turn on one thread while the machine's load
average was about 14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - test=bin_path simulated time
     - 29 us
     - 29 us
   * - test=bin_path wall time, side by side
     - 16.7 s
     - 15.4 s
   * - all seven runs, wall time summed, side by side
     - 42.9 s
     - 40.9 s
   * - all seven runs in the bench check, two at a time, wall time summed
     - not measured
     - 32.0 s
   * - failing run of 108 on the check's netlist
     - survived
     - 7.0 s to BENCH FAIL
   * - survivors of the top's check, all mutants (of 30)
     - 1 (18)
     - 1 (18)
   * - survivors of the top's check, control mutants (of 20)
     - 3 (93, 107, 108)
     - 2 (93, 107)

The flood keeps its length, so the simulated time is unchanged and the wall-time differences are noise of
the shared machine. Measured as in the first table, the seven runs took 36.6 s before this change.

The top's mutant check after the change (``signoff run signoff/jde_top.toml --only mutants -j 2``, PASS
in 1,870 s) caught 108 in test=bin_path with the same errors as above, after 7.1 s of CPU time. It
caught 29 of the 30 mutants over all modules, one of them (14) by hanging in test=resets, and 18 of the
20 control mutants. Gate simulation was not run on this change.

Survivors on the current RTL
----------------------------

The CI run on commit 6fe85cc left three survivors: 18 and 96 as before, and 107, bit 1 of
``age_step_q`` inverted in the age update of one slot of lane 2's queue (column 2, row 1). That slot's
wrong age can change its bank's age class in ``bin_req_age`` and so the arbitration order, while the
bench compares records and bins, which the order does not change.

A scratch bench compared every lane's ``bin_req_*`` outputs and ``bin_grant_bank`` inputs with the
model in every core cycle from the first core release, pausing while core reset was asserted and
while a link access to a bank was outstanding. On the current RTL the two agreed in every compared
cycle of the seven runs. With the mutation of 107 in a scratch copy of the RTL it failed in bin_path
(cycle 700, lane 2, ``bin_req_age`` 2 against 1 for bank 0), workload and cdr_step, and with that of
96 it failed in reset_min (cycle 656, a grant of bank 9 to lane 0 right after a core reset). The same
copy of 107 also fails the unchanged bench in bin_path when the registers start at zero (QUEUE_FULL
read 539 against 529), and passes it from a start at one or at random values, as the check's own
runs use.

That bench cannot land: sign-off's design check rejects a bench that reaches inside the design
(``bench/inside``, 48 places through ``dut.u_lane_k``), and the mutant check simulates a flat netlist
without lane instances, where it does not build. The three survivors stay listed, since no test at
the pins has been found that sees them.

Before the pause around link accesses was added, the scratch bench found two cycles in which the
model granted a bank that the design did not (test=resets, cycle 1054, lane 5, bank 12; test=link,
cycle 1754, lane 4, bank 15). The specification (Arbitration; Bank pipeline) gives a bank no grant
at the end of cycle a + 1 after a link access to it is accepted in cycle a, as the design does, and
the model does not withhold that grant. Whether an access to those banks was accepted in those
cycles was not confirmed, and the bench's records and bins show no difference, so this stays an open
question about the model's bin path.
