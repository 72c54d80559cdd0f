Top run 12
==========

Run 12 is the top of the 200-row lane at 52% (*Lane height and routing reserve*), built by ``make
top-cts LANE_VIEW_STAGE=4_cts FLOW_THREADS=4`` at commit a52be5d on the lane's views after its clock
tree. Like run 11 it reads the lane through those views, so its figures show where the top stands
and are not a result to sign off.

Why the grants missed after the tree in run 11
----------------------------------------------

Run 11's clock-tree database was read again with scratch OpenSTA scripts (placement parasitics,
clock wires at M5's resistance as in the flow, slow corner). The lane feeds had been balanced to a
mean core_clk arrival of 467.8 ps at the top's registers (the target of 306.9 ps at the lane pins
plus the lane's own 160.9 ps). At the end of the stage the same mean (sign-off's
``mean_clock_arrival``) read 538.8 ps, while the lane pins still read 311.0 to 318.5 ps. The top's
registers had moved 71 ps later after the feeds were built, and the lanes' registers had not. The
grant registers themselves sat at 558.6 to 617.9 ps (median 573.7), so a grant left about 95 ps
after the lane that captured it had been clocked, on top of the wire to the far lanes::

    core_clk (in)                                     17.3
    core_clk_port_0/Y                                 47.3
    u_core_clock_mux/_4_/A1 (after two wire buffers) 165.8
    clkbuf_0_top_clk_regs/Y (root of the tree)       268.1
    u_lane_0/core_clk                                318.5

The clock mux was placed at (285, 216) um beside the tree's root, 350 um from the core_clk port at
(176, 457) um, so 118 ps of the top's insertion lie between the port and the mux. With the
platform's own clock-wire resistance the mean read 641.3 ps. The cause of the 71 ps drift inside
the stage has not been isolated; the stage moves the memories' and lockup latches' clock pins onto
the tree and repairs setup and hold after the feeds are built.

Fix
---

The top's clock-tree stage now measures the lane feeds once more after repair
(``flow/jde_top/lane_realign.tcl``): each lane whose registers see the clock more than half a tap
(13.5 ps) ahead of the top's mean gets further tap buffers ahead of its pin driver, and where any are
added, timing is repaired once more. Global routing of the top keeps a 20% reserve on M2 to M7,
since run 11 kept 118 tracks of overflow beside the arbiter at the platform's 25%.

Results
-------

Placement read -4.3 ps at SS with ideal clocks, now on the arbiter's own paths into its grant
registers (``level_before`` through 18 cells to ``grant_member``), which global placement had pulled
toward the lanes, and -1.4 ps on a grant into lane 0. After the tree the grants missed by 145.0 ps,
and the first repair took them to -98.5 ps (TNS -3.04 ns). Hold repair then met 4,879 endpoints
from -98.1 ps with 10,334 buffers, and the repair of setup and hold together took 134 minutes. The new step found the top's mean 28.7 ps later than when the feeds were built (target
343.2 ps at the lane pins against 314.5 ps) and gave every lane one more tap::

    [INFO FLW-0957] u_lane_0/core_clk: 326.6 ps at the pin, target 343.2 ps, 1 taps added
    [INFO FLW-0957] u_lane_0/core_clk: 354.7 ps at the pin after the new taps

The second repair took 7 minutes and added 49 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 11
     - Run 12
   * - placement, setup
     - -1.8 ps
     - -4.3 ps
   * - clock tree, before repair
     - -160.1 ps
     - -145.0 ps
   * - clock tree, after repair (TNS)
     - -110.8 ps (-2.80 ns)
     - -72.6 ps (-0.70 ns)
   * - hold after repair
     - +13.3 ps
     - +15.0 ps

The worst paths are still the grants into lanes 0, 1 and 5 (-72.6 ps to ``u_lane_0/bin_grant_bank[18]``).
The grant loop spans two cycles, the arbiter's logic before its grant registers takes about 850 ps
and a grant about 300 ps from its register to a far lane's pin, and the lanes' timing views take
about 630 ps from the pin to their registers, so the loop has little to give at this die size.
The stage's report also lists the select input of the core clock mux at 766.9 ps of slew against
320 ps, on the test_mode wire from the north edge to the mux beside the tree's root.

Global routing of the tree's database (``do-5_1_grt``, 4 threads, beside the lane's detailed routing
at 10) with the 20% reserve ended with no overflow after 20 extra rounds. The overflow fell from 322
tracks in 247 gcells after 5 rounds to 15 after 15, all beside the arbiter between x = 245 and 273 um
and y = 203 and 238 um. In use at the end: M2 18.2%, M3 26.9%, M4 14.4%, M5 20.2%, M6 11.7%, M7
18.4%, 1,335,304 um of wire.

On the global routes, with the routes' own parasitics, the grants read much better than on the
placement estimate after the tree, since resistance-aware layer assignment takes the long grant
wires up to M6 and M7, as in run 10. Repair started from -22.6 ps (71 endpoints, TNS -0.40 ns) and
left -8.8 ps (4 endpoints, ``u_lane_2/bin_grant_bank[14]``, TNS -0.02 ns), and hold repair met 409
endpoints with 403 buffers and left +15.0 ps. The step then failed in the flow's second slew repair on the global routes
(``flow/jde_top/post_grt.tcl``), in the incremental global route after the first repairs, after
2 hours 8 minutes in all, so no database of the routed top was written::

    [ERROR GRT-0183] Net u_bin_path/net35990: heap underflow during 3D maze routing.
    Error: global_route.tcl, 121 GRT-0183

The net is one that repair had created in this step, and its cause has not been looked into. The
same error on a clock net was cured elsewhere by taking the tree's non-default rules off before
repair; whether that serves here is open, and the step has not been run again.

Clock muxes
-----------

The tree stage's report of run 12 lists the select input of the core clock mux at 766.9 ps of slew.
The mux is three gates, and global placement had left the inverter of test_mode and the gate of
scan_clk at (247, 35) um near the south edge, beside the scan clock's tree, and the AO21 at (300,
243) um beside the core tree's root, while the core_clk, scan_clk and test_mode ports sit on the
north edge at y = 480 um. The inverter, an INVx1, drove the 260 um between them with 45.1 fF of
wire, and repair leaves that net alone because it feeds a gate of the clock tree.

The top's placement now puts the gates of both clock muxes beside their clock ports in the north
strip after global placement (``flow/jde_top/post_global_place.tcl``), where the specification
places them. A placement of the run 12 netlist with it (``make top-place KEEP_LANE_VIEWS=1
FLOW_THREADS=4`` at the commit that adds it, run 13) has the AO21 at (191, 477) um, the inverted
test_mode with 0.1 fF of wire, no pin over the slew limit, and -3.8 ps of setup with ideal clocks
(TNS -0.01 ns, hold -10.5 ps). Its clock tree has not been built.
