Top run 14
==========

Run 14 builds the clock tree and the global routes of the top on the placement of run 13, whose
clock muxes' gates sit beside their north ports (*Top run 12*). Like runs 11 to 13 it reads the
200-row lane of the queue before its age change through the views of that lane after its clock
tree, so its figures show where the top stands and are not a result to sign off. The clock tree is
``make top-cts KEEP_LANE_VIEWS=1 LANE_VIEW_STAGE=4_cts FLOW_THREADS=4`` at commit 3f80750, and global
routing is the flow's ``do-5_1_grt`` step at 4 threads, started by hand with the post-route script of
commit eb24647.

Clock tree
----------

The lane feeds were built to 326.4 ps at the lane pins, against a target of 321.9 ps. Setup repair
after the tree left -92.2 ps, and hold repair fixed 4,290 endpoints with 7,719 buffers (against
10,334 in run 12). The top's registers then read 26.6 ps later than when the feeds were built (28.7
ps in run 12), so the realignment added one tap to every lane (target 348.5 ps, pins at 342.2 to
354.7 ps) and repaired again::

    final | 16 | 377 | 13 | 0 | 6 | +0.0% | -64.619 | -760.2 | -760.2 | 32 | u_lane_0/bin_grant_bank[18]

Hold then read +15.0 ps after 52 more buffers. The worst grant, read again on the stage's database
with the flow's clock-wire setting (slow corner, placement parasitics)::

    grant_member[38] clock pin (class 3)            574.5
    QN, BUFx16f, wire buffer, inverter               259.3 -> 833.8 at u_lane_0/bin_grant_bank[18]
    u_lane_0/core_clk                               1329.3
    clock uncertainty (30 ps and the 45 ps lane-input margin)  -75.0
    lane view setup                                 -486.1 -> 768.2 required
    slack                                            -65.5

Of the 75 ps of uncertainty, 45 ps is the flow's own margin for the difference between a lane's
views after its clock tree and after routing, which sign-off does not apply. The requests in the
other direction, from the lanes to the arbiter's first stage, have 1.0 ps at worst on the same
database, so useful skew between the top's and the lanes' clocks cannot help the grants.

Global routing
--------------

Global routing ended with no overflow after 16 extra rounds (18.87% of the resources in use). On
the global routes the grants read -18.8 ps (TNS -0.28 ns, 50 endpoints, against -22.6 ps in run 12),
and the flow's repair left +0.041 ps of setup with no failing endpoint and +15.0 ps of hold after 205
buffers, on estimated parasitics. The post-route repair (``flow/jde_top/post_grt.tcl``) then took
the clock tree's non-default rules off 187 nets, and still stopped on a net it had just made::

    [ERROR GRT-0183] Net u_bin_path/net33404: heap underflow during 3D maze routing.

Run 12 had stopped the same way on another new net. The repair on the global routes routes every
net it makes at once, before the new buffers are legalized, so the script now repairs on placement
parasitics inside an incremental global route and routes the changed nets after legalization. The
clock nets keep their non-default rules. That version, run on the same clock-tree database, ended
without an error and wrote the global-route database (89 minutes at 4 threads). On placement
parasitics the repair found 8 slew violations and 75 wires over its 100 um limit and put 82
buffers into 75 nets. On the global routes, read again with a scratch script::

    worst slack max -25.58
    tns max -82.70
    worst slack min 14.90
    place21193/A                          320.00  382.59  -62.59 (VIOLATED)

The worst endpoints are lane 0's grants again (-25.6, -18.9, -18.7 and -14.6 ps) and one of lane 7's
(-4.2 ps), so the wire-length limit undid part of what the flow's repair had gained on the grants,
and one slew violation is left. The grant wires need a repair after this step, or a limit that
leaves them alone. A scratch run of the flow's setup repair on that database, on the global routes
and followed by legalization and an incremental global route, brought the grants to -17.7 ps
(TNS -0.02 ns, two endpoints of lane 0) and hold to +8.7 ps; the database was not kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12
     - Run 14
   * - setup after the tree (with the 45 ps margin)
     - -72.6 ps
     - -64.6 ps
   * - hold buffers after the tree
     - 10,383
     - 7,771
   * - setup on the global routes, before and after repair
     - -22.6 ps, -8.8 ps
     - -18.8 ps, +0.041 ps
   * - post-route repair
     - GRT-0183
     - GRT-0183, then on placement parasitics -25.6 ps (TNS -0.08 ns), hold +14.9 ps
