Tests for the top's surviving mutants
=====================================

The top's mutant check (``signoff run signoff/jde_top.toml --only mutants``) left four survivors of the
bench. Each was read in the mutated netlist of that check and in the RTL. For 104 the bench was built on
that netlist with the check's own Verilator command and run with ``+signoff_mutant`` set to 104, and to
none. The other three were run only by the check itself, before and after the change.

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

The check after these changes (``signoff run signoff/jde_top.toml --only mutants -j 4``, 1,196 s) passed
with 104 caught, 18, 93 and 107 surviving as expected, and one new survivor:

::

  note: survivor 108 (control): rtl/lane_queue.sv:213: u_lane_4.u_queue.list_filled[14] stuck at 1 in
  'if (bin_grant_bank[3*p +: 3] == 3'(j)) begin', in the logic of u_lane_4.u_queue.pop_listed

The check before these changes marked 108 as hung in test=bin_path. That run's log is empty, because the
run was stopped at the check's CPU limit of 23 s, while the same run with no mutant took 15.7 s. With this
bench the mutant run went to BENCH PASS in 25.2 s of CPU time, under a larger limit, and the bench built on
the check's netlist also passed with ``+seed=2``, 3 and 4. The earlier verdict was therefore a time-out of
a slower run rather than a failure, and the change of the ringing case only moved the random state of the
cases after it.

The mutant pops the head of bank 14's list in lane 4 whenever a class-2 grant names bank 14, even when the
list is empty. That happens when a record was requested while staged and was then discarded from a full
queue, and it releases whatever slot the stale head names. The full swings between levels 0 and 3 in
test=bin_path are meant to reach that case, but no test yet makes lane 4 meet it with a stale head that
names a live slot. It is left listed.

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
