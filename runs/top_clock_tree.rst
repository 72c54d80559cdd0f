Top clock tree
==============

The top, placed at -0.6 ps with ideal clocks (run top_place_7, lane views from the lane after its
clock tree), was taken through its clock tree three times. None reached a database that could be
routed.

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
