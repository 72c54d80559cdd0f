Top clock tree
==============

The top, placed at -0.6 ps with ideal clocks (run top_place_7, lane views from the lane after its
clock tree), was taken through its clock tree five times. The fifth reached a database that could be routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Outcome
   * - 1
     - the tree builder's own balancing, lanes on its macro tree
     - stopped in hold repair at -949 ps
   * - 2
     - as 1, with the scan-input exception of the flow constraints
     - stopped after 30 minutes of reading constraints
   * - 3
     - lanes hung on taps of the register tree by script
     - stopped by RSZ-0060 after 15,728 hold buffers, -242 ps left

In run 1 the tree builder put the lanes' clock pins on its macro tree and then delayed the register
tree by a chain of 32 buffers to match what it took as the lanes' latency. The top's registers came
out 240 ps after the lanes' own and 928 ps after the clock pin, against 595 ps for both levels::

   Clock core_clk
     775.2 source latency u_symbol_context/sample_in[7]$_DFF_P_/CLK ^
    -469.2 target latency u_lane_0/core_clk ^

The grants then missed the lanes' 150 ps budget by 413 ps. Hold repair started at -949 ps on the
scan_en pins of the bank registers, because the flow timed the static scan_en from its pin against
the whole insertion. scan_en now has no hold check from the pin in the flow.

In run 2 the flow's exception from the functional clocks to every SI pin named 9,275 pins, and
OpenSTA carries that list in the tag of every path it applies to. Reading the constraints after the
tree, which measures every register's clock arrival, had not finished after 30 minutes. Only the
lockup latches are now excepted, and the exception names their outputs.

Run 3 takes the lanes' core_clk and scan_clk pins off their nets before the tree and, after it,
joins each to the register-tree net whose arrival with the wire to the lane comes nearest to the
registers' mean arrival less the lane's insertion from its timing view. The scan_clk pins found taps
within 50 to 200 um. The core_clk pins found no net of the right arrival near the lanes and went to
the clock mux's output, 88 to 274 um away, which leaves them about 200 ps early::

   u_lane_0/core_clk on u_core_clock_mux/net19465: 103.5 ps at the tap, 274 um away, target 312.0 ps

Hold repair then ran out of buffers on the lanes' scan inputs::

   9110 |      10 |   15685 |            0 |    +1.8% | -242.123 | -109374.562 | u_lane_7/scan_in[1]
   [ERROR RSZ-0060] Max buffer count reached.

The tester drives scan_in against scan_clk at the pin, and the lanes' first registers see scan_clk
only after the insertion of both levels. The chains now enter each lane through a lockup latch that
is open while the lane's clock is low. The core_clk taps need a trunk of their own down the top
column, as the specification plans, with a tap buffer beside each lane, which is not written yet.

A fourth run, with the entry latches and after a new placement, was stopped after 24 minutes in the
post-tree step, still reading the constraints, whose port budgets measure the mean clock arrival of
the top's 9,300 registers for each clock. The time this takes at the top is not yet understood.

Lane views
----------

The lane's views had been written in a session that found no routed parasitics in its own folder
and timed the lane on placement estimates. The routed lane's SPEF now goes with the views. The
clock-to-output and the clock tree paths of the slow view grew by 70 to 100 ps::

   slow view          placement estimates   routed parasitics
   core_clk tree      163.3 / 218.2 ps      249.0 / 336.2 ps (min / max)
   rec_records[102]   421.2 ps              536.2 ps
   bin_req_age[0]     422.6 ps              520.5 ps

The top was synthesized and placed again on these views (run top_place_8, -15.8 ps with ideal
clocks).

Run 5
-----

The stale exception of run 2 was still in the flow's written constraints, since the synthesized
top had been kept. With a new synthesis the measurement of the mean clock arrival took 7 s, against
more than ten minutes before.

Probes on the placed top showed three faults of the tree builder's tree and of the taps of run 3:

- the memory taps had hung four SRAMs' clock pins (25 fF each) on one tree net, which came out at
  220 fF and 380 ps of slew, and the registers below it 250 ps late;
- the top's registers arrive at a mean of 475 ps at SS, of which 155 ps is the way from the
  north port to the clock mux, placed in the south beside lane 0;
- the tree builder balanced the lanes, when left on its tree, only within 140 ps of each other.

The lanes now get a feed of their own from each clock port (flow/jde_top/lane_clocks.tcl): a
trunk of BUFx12f stages every 90 um beside the lane column down to mid-height, a branch from there
to each lane, delay buffers and a pin driver beside the pin. Delay buffers are added until every
lane meets the top registers' mean less the lane's mean insertion from its view. The farthest
lanes could not be reached that early, so the top's tree was delayed at its root by six buffers
instead, and the link's tree by eighteen, so that in shift both of the top's trees carry scan_clk
to their registers at the same mean. Every SRAM got a driver of its own on its tap::

   u_lane_0/core_clk: 300.2 ps at the pin after 0 tap buffers, goal 300.2 ps, target 185.2 ps
   u_lane_3/core_clk: 293.2 ps at the pin after 2 tap buffers, goal 300.2 ps, target 185.2 ps
   u_lane_1/core_clk: 310.9 ps at the pin after 1 tap buffers, goal 300.2 ps, target 185.2 ps
   the top's tree delayed at its root by 6 buffers for 115.0 ps
   the link's tree delayed at its root by 18 buffers for 364.8 ps

The lanes' core_clk pins lie within 18 ps of each other and their scan_clk pins within 21 ps.
Repair then met hold at both corners with 4,602 hold buffers (0.3% of the area) and left setup at
-123.0 ps (TNS -1.37 ns) on the grants to the outer lanes. The worst of them ends on a 57 fF wire
from a BUFx24 to lane 0's pin with 607 ps of slew, which repair at the clock tree does not buffer.
Repair at global routing is therefore switched on for the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS
   * - top_place_8 (ideal clocks)
     - -15.8 ps
     - -0.02 ns
     - -51.9 ps
   * - top_cts_5
     - -123.0 ps
     - -1.37 ns
     - +2.3 ps
