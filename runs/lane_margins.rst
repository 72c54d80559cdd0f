Lane with repair margins and balanced port clocks
=================================================

The routed lane of the sixteen passes (*Lane routing with padded gates*) failed its sign-off on
setup at SS (-54.3 ps, where the flow had estimated +0.080 ps on the global routes), hold at FF
(-0.6 ps, where the flow had +6.0 ps), slew at 278 pins at SS (up to 420.8 ps against 320 ps,
where the flow had found 12 pins on the global routes), core_clk port skew (55.9 ps against 50 ps:
124 of the 1,450 registers on port paths, the earliest ``u_queue/staged_tie[1][2]`` at 277.4 ps
against a mean of 333.3 ps), ``scan_out`` without port buffers, and a crossing: the adc reset
synchronizer's first stage was the last register of the adc_clk segment of chain 0, ahead of its
lockup latch. This round changes the flow for each of these causes and lays the lane out again
from placement. The RTL, synthesis, floorplan and supply grid are unchanged.

Changes
-------

* Scan stitching (``flow/scan_stitch.tcl``) keeps a synchronizer's first stage off the end of every
  clock-branch segment; before, it did so only for the end of the whole chain. In chain 0 the adc
  segment now ends ``u_capture/u_adc_reset_sync/u_sync/stage[0]``, ``capture_samples[5]``, then
  the lockup latch.
* A scan_out port without a buffer gets one (``scan_chain_N_output``, BUFx2). Timing-driven global
  placement removes the buffer that drove the constant port before stitching, so the lane's
  ``scan_out`` pins were driven by the chain's last register directly.
* After the tree, ``flow/jde_lane/port_clock_balance.tcl`` measures core_clk at the slow corner on
  the registers that a data input reaches or that reach a data output (the clocks, resets and scan
  ports left out: 1,450 registers, the count that sign-off gives), and hangs the registers of one
  leaf net that are more than 35 ps (``PORT_CLOCK_LEAD``) ahead of the mean on a BUFx2 of their
  own, in rounds. Timing repair follows and sees the delayed clocks.
* The repairs aim 40 ps above zero for setup (``SETUP_SLACK_MARGIN``), 10 ps for hold
  (``HOLD_SLACK_MARGIN``, 6 before) and buffer to four fifths of the slew and capacitance limits
  (``SLEW_MARGIN``, ``CAP_MARGIN`` of 20).
* ``make lane-vt`` runs the threshold-voltage round of the fourth ECO (``flow/jde_lane/eco2.tcl``
  lists the swaps, ``eco2_apply.tcl`` makes them and keeps every wire) on the flow's routed lane,
  into the variant vt. It has not run on this lane.

Run
---

``make lane-grt FLOW_THREADS=14`` at commit 3dd0daa, alone on the machine until a CI run (4 threads)
joined it during the tree's repair. A first start stopped in the tree step on a variable that the
balance script read from inside a procedure (the flow sources hooks inside a procedure); the
script now names it ``::pcb_block``, and the second start is the run recorded here.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (TNS)
     - Hold WNS
     - Notes
   * - placement (ideal clocks)
     - -465.6 ps (-0.99 ns)
     - -16.2 ps
     - the scan paths across the adc window, as in earlier runs (-472.3 ps in the last); 7 minutes
   * - clock tree and repair
     - +9.8 ps (0)
     - +6.4 ps
     - 57 minutes, of which 53 in repair; 2,695 hold buffers, 3,275 threshold-voltage swaps
   * - global routing and repair
     - +28.0 ps (0)
     - +10.0 ps
     - no overflow after 3 extra rounds, 41.4% of the derated resources; 46 minutes, of which 43
       in repair; 47 slew violations mended with 79 buffers, 210 hold buffers, 1,286 more swaps

The balance step found the 1,450 port registers at 296.1 to 373.3 ps (mean 354.0 ps) after the
tree, 135 of them more than 35 ps early on 16 leaf nets, and left them at 324.1 to 373.3 ps (mean
357.1 ps) after two rounds and 17 buffers. The tree's report gives 221.2 ps of setup skew on
core_clk, between a tagger register and the queue's staged-record clock gate.

The run before it (sixteen passes, commit 5bdc419) had +0.224 ps and +6.0 ps after the tree and
+0.080 ps and +6.0 ps on the global routes. These are the flow's estimates; detailed routing and
sign-off follow.

Detailed routing
----------------

``make lane-final FLOW_THREADS=14`` at commit 3dd0daa, to the router's iteration 15 as before; a CI
run (4 threads) shared the machine during its first passes. Violations after each pass, against
the sixteen-pass run of commit 5bdc419 (11 threads):

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - this run
     - 34,864
     - 11,348
     - 9,838
     - 1,626
     - 799
     - 498
     - 373
     - 268
     - 214
     - 130
   * - commit 5bdc419
     - 35,591
     - 11,469
     - 9,625
     - 1,935
     - 940
     - 557
     - 408
     - 288
     - 171
     - 133

The first four passes took 14 to 19 minutes each and the next six 10 to 13 minutes each; passes
11 to 16 left 48, 10, 5, 4, 4 and 4 violations in 9, 10, 6, 3, 2 and a few minutes, where the
earlier run's took 85 minutes in all. Detailed routing took 2 h 51 min. Its four violations lie at
one place, (163.72, 44.40) um on M4: a short and three end-of-line keep-outs between the
clock nets of the payload registers of queue columns 6 and 14, row 0 (``clknet_0_..._payload_clk``).
The earlier run's five had been at the M3 pads of the supply via stacks. ``make lane-final`` then
wrote the final database and GDS; the second routing round routes no net
(``ROUTE_ON_ROUNDS = 0``).

Sign-off
--------

``make signoff-lane SIGNOFF_THREADS=14`` at commit 3dd0daa on this routed lane, alone, 1,182 s:
**FAIL**, 21 checks passing, against 20 on the earlier lane.

* Passed now and failed before: crossings (the adc reset synchronizer's first stage no longer ends
  a segment) and the port-skew items of clocks (core_clk, adc_clk and scan_clk within 50 ps).
  Electrical no longer names the scan_out ports.
* slack (open): setup at SS -24.7 ps on 34 of 8,273 endpoints (TNS -0.35 ns), worst
  ``bin_grant_bank[14]`` to ``u_queue/column_rank[0][45]``; the earlier lane missed by 54.3 ps on
  414 (TNS -7.59 ns). Hold is met in both modes at every corner: +13.0 ps at SS, +6.7 ps at TT,
  +0.5 ps at FF (the earlier lane -0.6 ps at FF).
* electrical: slew over 320 ps at 8 pins at SS in each mode, worst 337.9 ps at
  ``g_interpolator[5].u_interpolator/out_time[9]/D`` (278 pins and 420.8 ps before).
* clocks: clock-pin slew at TT 61.1 ps against 60 ps at 4 of 4,099 pins, at
  ``u_queue/g_column[14].g_row[0]`` registers, whose clock net is one of the two shorted nets.
* routing and lvs: the router's short and three end-of-line keep-outs on M4 at (163.72, 44.40) um
  between ``clknet_0_u_queue/g_column[14].g_row[0].payload_clk`` and
  ``clknet_0_u_queue/g_column[6].g_row[0].payload_clk``; LVS finds that one short. The supply via
  stacks are clean.
* record fails, since runs/signoff.csv holds an earlier lane.
* Power 12.16 mW at TT (11.99 mW before); static IR drop 0.456% on VDD and 0.422% on VSS against
  0.5%; DRC, equivalence, gate simulation, bench, coverage and mutants pass.

Own checks on the same database: ``make lane-hold-buffers`` 2.96% (2,905 buffers, 211.77 of
7,144.01 um2) against 8%; ``make lane-slvt`` 9.46% (5,514 of 58,266 cells) against 32%;
``make lane-clocks`` core_clk skew 103.7 ps at SS against 100 ps (missed; 267.4 to 371.1 ps of
insertion over 4,014 sinks) and 63.9 ps at FF, adc_clk 9.5 ps at SS; ``make scan-shift-lane``
shifts through both chains.

Not done yet: the threshold-voltage round (``make lane-vt``) for the setup misses, a mend of the
clock short, the lane's views, and the top on them.
