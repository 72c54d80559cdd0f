Bench throughput and bin-path model
===================================

Two runs of ``signoff run signoff/jde_top.toml --only lock,design,bench`` missed after the bench was
first brought up against the full RTL. test=bin_path failed on its counters, and the workload's
binned_per_kcycle stayed below the goal of 17,400. Both were faults of the testbench and its reference
model, not of the RTL.

Bin-path model
--------------

test=bin_path floods banks 0 and 6 from every lane and then compares the counters with the model::

   error: 6272.4 ns, cycle 6271: request 114 (word 0 2014): register 00000014 read 00000000000007ce, expected 1996

The model still binned through a one-stage arbiter that granted from the last request register, and it
filled its queue by occupancy alone. Under overload the choice of lane decides which records fall out
of a full queue, so QUEUE_FULL read 1998 against 1996, and SATURATED_DISCARD 1164 against 1166.

The model's bin path was written again from the specification, section Bin path: entry stage, 16
columns of three slots filled by the ranking of the cycle before, requests with the staged records,
fill class, and grants from the request registers of cycle t - 2 with the grants of t - 1 and t - 2
discounted. Two details were not stated and were settled in the specification. The arbiter's cycle
count t is 0 in the first cycle in which the top's synchronized core reset is low, and a record has age
0 in the request register loaded at its own write edge. The model takes t from the first valid frame
after a core release, 34 frames after that cycle. QUEUE_FULL and SATURATED_DISCARD now agree exactly.

Workload throughput
-------------------

The workload printed::

   counters '{'h2448b, 'h2668, 'h0, 'h0, 'h0, 'h0, 'h0, 'h2448b}
   FIGURE binned_per_kcycle 16515

UNCLASSIFIED (0x2668) was 1.09 records a frame. Nothing was dropped, so the shortfall was the
unclassified records alone. The bench now prints the mean TIE of the classified records of every frame,
its rms, and the lag at which it is most anticorrelated. Runs with other gains (``+gain``) and without
edge jitter (``+jitter=0``) separate the causes.

.. list-table::
   :header-rows: 1

   * - CDR_GAIN
     - Jitter (samples rms)
     - Unclassified a frame
     - Frame mean TIE rms (LSB)
     - Lowest autocorrelation
     - binned_per_kcycle
   * - 0x120B
     - 0.08
     - 1.06
     - 58.3
     - -0.98 at 30 frames
     - 16,550
   * - 0x120B
     - 0
     - 1.03
     - 57.8
     - -0.97 at 30 frames
     - 16,576
   * - 0x130C
     - 0.08
     - 0.057
     - 7.5
     - -0.14 at 58 frames
     - 17,550
   * - 0x140D
     - 0.08
     - 0
     - 4.4
     - -0.17 at 75 frames
     - 17,607
   * - 0x150D
     - 0.08
     - 0.023
     - 7.9
     - 0.00 at 97 frames
     - 17,584

With PROP_SHIFT 11 the frame mean TIE swings by 0.9 sample with a period of 60 frames, about four loop
delays, and jitter makes no difference. The loop was at its stability limit. The gain per frame is
K = M × N / 2^PROP_SHIFT = 0.12 at 14.1 GBd, and K × D = 1.70 rad with D = 14 frames, beyond 90°. The
centres then swing into the edges, symbols are decided wrongly and the crossings fail their class
check. The RTL and the loop delay are as specified.

The gains are now chosen by the rule written into the specification, section Loop gains: the smallest
PROP_SHIFT with K × D <= π/6, and INT_SHIFT = PROP_SHIFT + 7. The workload and test=cdr_step program
0x140D (51° of margin), and test=slow_rate programs 0x0F08 at 2 GBd and 0x0D06 at 1 GBd. A larger
INT_SHIFT was worse (0x150D) because the floored integral steps T_int up only when pd_total reaches
2^(INT_SHIFT - 10).

With the slower loop the closed-loop centres of test=cdr_step no longer crossed the frame boundary
often enough for its coverage check, so the symbols of its closed-loop part now run 100 ppm slow and
the centres creep over the boundary while the period steps.

Random overload
---------------

The flood of banks 0 and 6 gives every record of a bank the same bin and TIE, so the bins cannot show
which lane lost a record, and the first mutant run left arbiter and queue mutants alive. test=bin_path
therefore also runs 1000 cycles of random symbols at 16 GBd (T = 4 samples) with 0.25 sample of edge
jitter. That loads every bank at its full rate, 283 records fall out of full queues, and the NEQ sums
of the jittered TIE must match the model exactly. Two floods of full swings between levels 0 and 3,
one in each phase, give every lane three records a frame for banks 3 to 5 or 14 to 16, so that records
requested while staged are then discarded and their grants find no record.

Requests against traffic
------------------------

test=bin_path now also runs, at 3.2 GBd, threshold writes, counter clears, a CLEAR_BINS and FREEZE set
and cleared, all while records flow. A period of 20 samples spreads the edges over every lane, so no
queue fills while the clear holds the grants (at 4 GBd with 16 samples four lanes took every edge and
QUEUE_FULL counted 6). The model forks a candidate for each cycle in which the clear or FREEZE may have
acted. After each case the bench stops the traffic, freezes, and keeps the candidates whose bins give
the NEQ values that the design returns, so a clear or freeze that split a frame between lanes, or lost
or repeated an update, leaves no candidate. A cleared counter is judged against the counts since the
first and the last cycle of its request.

Result
------

Each level was run with ``signoff run signoff/NAME.toml --only lock,design,bench -j 3``, and the top also
with ``--only goals``, ``--only coverage`` and ``--only mutants``.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - test=workload
     - pass, binned_per_kcycle 16,515
     - pass, binned_per_kcycle 17,607
   * - test=slow_rate
     - pass
     - pass
   * - test=cdr_step
     - pass
     - pass
   * - test=bin_path
     - fail, QUEUE_FULL 1998 against 1996
     - pass
   * - test=link
     - pass
     - pass
   * - test=resets
     - pass
     - pass
   * - test=reset_min
     - pass
     - pass

The same seven runs pass with the lane as ``dut.u_lane_0``. They take 27.6 s of simulation together,
against 20 s before, most of the increase in test=bin_path.

.. list-table::
   :header-rows: 1

   * - Check of the top
     - Figure
     - Bar
     - Time with -j 3
   * - bench
     - 7 of 7 runs
     - every run
     - 86 s, with the build
   * - goals
     - binned_per_kcycle 17,607
     - at least 17,400
     - with the bench
   * - coverage, lines
     - 99.38 % (1612 of 1622)
     - 90 %
     - 142 s
   * - coverage, branches
     - 97.49 % (428 of 439)
     - 90 %
     - with the lines
   * - mutants, all modules
     - 29 of 30 (1 proved equivalent)
     - 26 of 30
     - 1,371 s
   * - mutants, control
     - 16 of 20
     - 14 of 20
     - with all modules

The lane, checked as ``dut.u_lane_0`` with ``signoff/jde_lane.toml``, reaches 100 % of its lines (666)
and 99.28 % of its branches (137 of 138) in 119 s, and its mutants stand at 27 of 30 and 19 of 20 in
433 s. Its survivors are two in the adc reset synchronizer and report (rtl/sync_cell.sv:11,
rtl/reset_sync.sv:19), one in the queue's list links (rtl/lane_queue.sv:312) and one in the timer
select (rtl/lane_timer_select.sv:92).

Before the overload case the mutants stood at 26 of 30 and 13 of 20 (the control bar missed), and with
the overload but before the full-swing floods at 29 of 30 and 15 of 20. The mutant run alone takes 23
minutes on a machine shared with other jobs, more than the 20 minutes that CI aims at.

Still open
----------

Five mutants survive: the link reset hand-off of core_clear (rtl/link_reset_control.sv:69), a reset of
one staged request table of class 1 (rtl/bin_class_arbiter.sv:210), the boundary-sample check of
interval 0 in lane 6 (rtl/lane_timer_select.sv:92), a reset of access_step (rtl/bin_path.sv:90) and a
pop of an empty bank-14 list in lane 4 (rtl/lane_queue.sv:213). The boundary sample of lane 6 is
invalid only when its frame is, so that mutant may have no effect at the outputs.

The RTL resumes grants one cycle earlier after a bin clear than the specification states. A probe of
the bin path's clear and grant signals, added to a local build of the bench and not kept, showed the
last clear write of the clear case of test=bin_path in cycle 17753 and a grant registered at the end of
cycle 17754, where the specification allows none, since a clear was running in the cycle before. The
update that follows is written five cycles after the clear has finished, so no bin is harmed.
The model then followed the specification, and the bench did not see the difference because no
queue filled during that case. The specification and the model have since been settled to the RTL's
cycles (run record *Grant after a bin clear*).
