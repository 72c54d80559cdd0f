Top ECO round on routed run 9
=============================

A scripted ECO round was tried on the routed database of run 9, to learn whether the top's last
slew and hold misses can be repaired on a routed top within a session. It was run outside the
Makefile, beside the global routing of run 10 (6 threads).

The round removed the fillers, extracted the routed wires with the platform's rules and read them
at both corners, read the top's constraints, opened the global routing incrementally, ran
``repair_design`` (slew and capacitance margins of 20%) and ``repair_timing -hold`` with a margin of
8 ps, legalized the new and changed cells with every other cell locked, closed the incremental
global routing and started the detailed router with the flow's own arguments.

The repairs found 175 slew violations and 264 endpoints with hold violations, and changed or added
431 cells; the incremental global routing left 888 nets without wires. The detailed router,
however, assigned tracks to the guides of every net (about 670,000 wire pieces), with the kept
wires of the other nets still in place, and its first pass went from no violation at 10% to 3,065
at 20%, at 30 GB of memory after 15 minutes. It was stopped there, since the global routing of run
10 shared the machine. This is the failure the lane's rounds met (runs/lane_eco.rst): the router
does not route only the changed nets, and the round that works removes every wire and routes the
whole design again from its guides, which at the top costs a full detailed route (about 75
minutes on 8 threads).

Top ECO round on routed run 10
==============================

The round on run 10 (``flow/jde_top/eco.tcl``, then ``flow/eco_route.tcl``, variant eco) was run
outside the Makefile's stages, because ``make top-eco`` would first rebuild the top from synthesis:
run 10 was built on the lane views of the lane's second ECO round, and the views have since been
written from its fourth round. The first repair read the second round's views, which were still in
place; the second repair on the new global routes, the routing, the final report and the GDS read
the fourth round's. The lane abstract kept its size
(90,015 bytes) when it was written again.

The repair session extracts the routed top with the platform's rules and reads it at both corners.
Read so, the flow's constraints give sign-off's figures of run 10: -69.3 ps of setup at SS and
-37.3 ps of hold at FF (the shift paths into the link FIFO's synchronizers), checked against
sign-off's own SPEF files in a probe session.

Two orders failed first. With the global router open for the repair, as in the lane's rounds, setup
repair stopped in its first pass::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

It did so again with the global routes made anew in the session before the repair. The repair now
runs with the router closed. A full global route after the repair then routed only 415 nets, since
the global router skips a net that still has wires, so the wires are now removed before it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - port registers of core_clk more than 45 ps before the registers' mean (581.8 ps at SS)
     - 6, all in the NEQ engine's sums (-51.8 to -57.2 ps), each given a BUFx2 on its clock pin
   * - repair_design, 20% margins
     - 20 buffers in 16 nets, 3 cells resized
   * - setup repair, 15 ps margin
     - -69.3 ps to -28.6 ps (TNS -1.99 ns to -0.23 ns): 22 buffers removed and 22 inserted, 331 cells
       resized (153 up, 177 threshold-voltage swaps), 28 pin swaps
   * - hold repair, 12 ps margin
     - -37.3 ps to 12.0 ps with 17 hold buffers
   * - legalization
     - 679 cells moved, at most 3.2 um, 91,061 locked
   * - global route of every net
     - 84,072 nets, no overflow after 21 extra iterations, 14 minutes

The setup paths left after the repair are the grants into the lanes, read against the second round's
lane views (-28.6 ps at ``u_lane_7/bin_grant_bank[1]``, 15 endpoints).

The first routing of the round (``flow/eco_route.tcl``, 12 threads) took 56 minutes at up to
32.2 GB and ended with no violation (30,828, 6,541, 5,391, 218, 7 and 0 in its passes) and no
antenna violation. Its timing, however, was worse than run 10's (``6_0_eco_routed_timing.rpt``, the
lane views of the fourth round):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Repaired, not routed
     - First routing of the round
   * - setup, SS
     - -69.3 ps
     - -28.6 ps
     - -77.9 ps (TNS -1.51 ns)
   * - hold, worst corner
     - -37.3 ps
     - 12.0 ps
     - 4.9 ps
   * - pins over 320 ps of slew, SS
     - none at sign-off
     - none reported
     - 102, worst 686.9 ps (``u_bin_path/wire18803/A``)

Every net had taken a new global route, and the repairs had been made on the extracted wires of
run 10, which those routes no longer follow. The worst setup path runs to
``u_bin_path/access_rdata[33]`` again. The round now repairs a second time on the new global routes,
in the order of the flow's own stage (``flow/jde_top/eco_grt.tcl``: repair_design with the long-wire
limit of 100 um, then setup and hold repair, each followed by an incremental global route), before
the detailed routing.

On the new global routes, before its own repair, the round read -26.2 ps of setup (TNS -0.19 ns),
6.0 ps of hold and 57 pins over the slew limit. The repair there found 64 slew violations and 393
wires over 100 um and inserted 444 buffers in 398 nets, then took setup from its remaining 81
endpoints to -19.9 ps (TNS -0.03 ns, 15 buffers removed, 3 inserted, 114 cells resized) and hold to
12.0 ps with 9 hold buffers (``6_0_eco_grt_repaired_timing.rpt``). The two endpoints left are grants
into lane 7, read against the fourth round's lane views. In run 10 the same kind of estimate read
-7.3 ps where the routed top gave -69.3 ps, so these figures are not expected to hold after detailed
routing.

The second detailed routing took 62 minutes on 10 threads at up to 31.2 GB and again ended with no
violation (29,252, 5,345, 4,357, 155, 6, 1, 1 and 0 in its passes) and no antenna violation. Its own
timing report (``6_0_eco_routed_timing.rpt``, the fourth round's lane views) reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - First routing
     - Second routing
   * - setup, SS
     - -69.3 ps (TNS -1.99 ns)
     - -77.9 ps (TNS -1.51 ns)
     - -21.8 ps (TNS -0.12 ns)
   * - hold, worst corner
     - -37.3 ps
     - 4.9 ps
     - 5.9 ps
   * - pins over 320 ps of slew, SS
     - none
     - 102
     - none

The worst paths are the grants into lane 7 (-21.8 ps), ``u_bin_path/access_rdata[25]`` (-19.5 ps)
and the CDR loop's ``pd_total[14]`` (-16.8 ps). The top's own checks on this database: hold buffers
6.34% of the cell area (9,299 buffers, 678.32 of 10,707.11 um2), SLVT 1.22% of cells (982 of
80,690), core_clk skew and insertion across lanes and top 183.3 ps and 780.1 ps at SS and 154.8 ps
and 557.4 ps at FF, adc_clk_k 11.6 ps and 94.1 ps at SS. The round added to the clock trees only
the six port-register buffers, and their skew and insertion moved by 0.1 ps from run 10. These clock
figures read placement estimates; the check now reads a routed database's extracted wires, and gives
187.0 ps and 693.1 ps at SS and 123.9 ps and 445.5 ps at FF on the same database (runs/lane_eco.rst).

Sign-off
--------

``signoff run signoff/jde_top.toml -D variant=eco -j 12 --record`` on the round's ``6_final`` (with
the fourth round's lane views, 37 minutes) passes 24 checks. clocks, routing and drc failed only
because they passed under rows of run 10 that are now removed: every core_clk port register is
within 50 ps of the mean at every corner, and the routing check and the deck report no violation.
With the rows corrected, ``signoff run signoff/jde_top.toml -j 12 --only clocks,routing,drc,slack,levels``
on the same database (its own output folder, 29 minutes) read clocks, routing and drc PASS and
slack and levels OPEN (verdict PARTIAL, as every run of some checks is).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - ECO round
   * - setup, func, SS
     - -69.3 ps, 95 endpoints, -1.99 ns
     - -21.8 ps, 18 endpoints, -0.12 ns
   * - hold, worst of both modes and three corners
     - -37.3 ps (shift, FF)
     - 5.9 ps
   * - core_clk port registers over 50 ps from the mean, SS
     - 6 of 968, worst 57.2 ps
     - none
   * - routing and DRC markers
     - 1 (M2 corner spacing)
     - none
   * - static IR, VDD / VSS
     - 1.85% / 1.68%
     - 1.85% / 1.68%
   * - power, workload at TT
     - 277.2 mW
     - 277.5 mW
   * - cell area
     - 10,588 um2
     - 10,707 um2

The worst setup paths are the grants from the arbiter's class 0 into lane 7 (-21.8 ps), the bin
path's ``access_rdata[25]`` (-19.5 ps) and the CDR loop's ``pd_total[14]`` (-16.8 ps). The bench's
seven runs took 32.4 s together in this run. Flat timing (``make flat-timing``) on the same
netlists and parasitics reads -87.4 ps of setup at SS in lane 7's queue behind the grants, and meets
hold in both modes at both corners.

Threshold-voltage swaps on the routed round, with the lane's second-round scripts run on the top
(``flow/jde_lane/eco2.tcl``, 4 threads), chose 180 swaps that took the total negative slack from
-117.6 ps to -42.8 ps but left the worst path at -21.8 ps, a grant from the arbiter into lane 7 whose
margin lies in the wire to the lane's pin and in the lane view. Hold fell from 5.9 ps to 5.2 ps. The
swaps were not applied.

Second round, a trial on the lane's fifth round
-----------------------------------------------

A second round (``flow/jde_top/eco2.tcl``, then ``flow/jde_top/eco_grt.tcl`` and
``flow/eco_route.tcl``, variant eco2, 10 threads, run by hand like the first) took the routed top of
the first round with the lane views of the lane's fifth ECO round (runs/lane_eco.rst). It delays the
clock of each top register that captures a path within 10 ps of failing by a chain of BUFx2 beside
it, as far as its launch paths allow (15 ps kept), then repairs on the extracted wires, routes every
net globally anew, repairs on the global routes and routes every net in detail.

.. list-table::
   :header-rows: 1

   * - Step (the flow's readings)
     - Setup, SS
     - TNS
     - Hold
   * - first round's top, fourth-round lane views
     - -21.8 ps
     - -117.6 ps
     - 5.9 ps
   * - first round's top, fifth-round lane views
     - -35.2 ps
     - -394.1 ps
     - 5.9 ps
   * - 38 registers delayed (75 buffers), repaired on extracted wires
     - -10.8 ps
     - -30.9 ps
     - 12.0 ps
   * - new global routes, before and after their repair
     - -37.5 / -22.5 ps
     - -271.6 / -31.2 ps
     - 10.6 / 12.0 ps
   * - routed (61 minutes, no violation), extracted
     - -22.0 ps
     - -86.1 ps
     - 3.3 ps

The fifth round's lane views move the worst paths from the grants into lane 7 to the arbiter's
``staged_keep`` and ``staged_second`` registers behind the lanes' ``bin_req_age``, whose clock the
lane's round had delayed. After routing, the worst paths are ``u_symbol_context/symbols_in_valid[31]``
(-22.0 ps), the arbiter's ``staged_keep`` of class 0 (-17.0 ps) and grants into lanes 0 and 6 (-6.5
and -5.6 ps), so the round ends where the first did. This is the grant loop of
runs/lane_eco.rst seen from the top: useful skew moves its miss between the levels. The round was not
signed off, since the lane round it reads has open nets, and the top handed over stays the first
round's.

Flat timing against the views
-----------------------------

The first round's worst path at the top, from the arbiter's ``grant_bank[1]`` of class 0 into lane 7,
reads -21.8 ps against the lane view and -87.4 ps in flat timing, on the same netlists and
parasitics. Both readings launch at 634.7 ps and reach the lane's pin at about 804 ps. Against the
view, the pin is required by 804.3 ps: the lane's clock pin at 293.0 ps, less 30 ps of uncertainty,
plus the period, less the view's setup arc of 458.7 ps. In flat timing the path runs 769 ps more
inside the lane to ``u_queue/column_rank[0][10]``, whose clock arrives at 549.2 ps, 256.2 ps after
the lane's pin, and needs 33.6 ps of setup. Counted from the pin, the view's arc (with the 22 ps that
it puts on the pin itself) stands for 480.7 ps where flat timing takes 546.4 ps. The 65.7 ps
between them lie inside the lane.

The views leave out the on-chip variation derates. The lane's slow view was written again from its
fourth round in the flow's abstract step, once as the flow writes it and once with
``unset_timing_derate`` just before ``write_timing_model``, and the two files are identical, and
identical to the view in use (the setup arc of ``bin_grant_bank[1]`` to core_clk is 458.7 ps in
each). The derates of the lane's constraints, 5% late on the 769 ps of data and 5% early on the
256.2 ps of capture clock, come to about 50 ps of the 65.7 ps; the rest is not taken apart. Sign-off
at the top reads these views, so a path that crosses into a lane meets there with about 5% of its
in-lane part to spare that flat timing does not grant. An earlier lane timing run meant to show this,
from the port through to the register, did not finish in 15 minutes and was stopped.

Open
----

- Setup at SS on the grants into lane 7, the bin path's read data and the CDR loop's phase-detector
  sum (-21.8 ps, 18 endpoints).
- ``make top-eco`` rebuilds the top from synthesis on the current lane views before the round, so
  this round, which ran on run 10 as built, is not what a clean build repeats.
- The global route's estimates read the bin path's read data 50 to 60 ps better than the routed
  wires, so the repair margins on the global routes leave too little there.
- The grant loop (arbiter, grant, lane queue, request age) misses at both levels, and useful skew
  only moves the miss between them.
- The lane views read the paths into the lanes about 66 ps better than flat timing (lane 7's grant
  path), about 50 ps of it from the derates, which the views leave out.
