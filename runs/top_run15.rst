Top run 15
==========

Run 15 rebuilds the top from synthesis on the views of the current lane (the queue that reads its
second record's age through the pop port) after its clock tree, before the lane's placement padding
(*Lane routing with padded gates*). The views were written by
``make lane-abstract LANE_VIEW_STAGE=4_cts FLOW_THREADS=4`` from the lane of commit eb24647, one
corner a session. The top ran ``make top-cts`` and then ``make top-grt`` with
``KEEP_LANE_VIEWS=1 LANE_VIEW_STAGE=4_cts FLOW_THREADS=4`` at commit 16c4ce5, beside the lane's
clock tree, global routing and detailed routing. Its figures show where the top stands on the
current RTL; they are not a result to sign off, since the views come from a lane that is not routed.

Since run 14, the global-route script (``flow/jde_top/post_grt.tcl``) repairs setup once more after
its long-wire repair, with legalization and an incremental global route after it, and global
routing is a stage of its own (``top-grt``), so that the top is judged on its global routes before
detailed routing.

Lane view
---------

The new lane's slow view asks 414.9 ps of setup at ``bin_grant_bank[3]`` and 417.0 ps at
``bin_grant_bank[0]``, where the view of run 14 asked 486.1 ps.

Placement and clock tree
------------------------

The top synthesized to 64,160 cells of its own and placed at -2.1 ps of setup (TNS -7.3 ps, ideal
clocks). The lane feeds were built to 326.4 ps at the lane pins (316.8 to 326.4 ps), and the link's
tree was delayed at its root by 15 buffers (301.8 ps). Setup repair after the tree went from
-144.8 ps to -90.1 ps, on the grants into lane 7, and hold repair fixed 4,471 endpoints with 9,143
buffers (7,719 in run 14). The realignment added one tap to every lane (target 344.4 ps, pins at
342.8 to 354.5 ps) and repaired again::

    final | 9 | 419 | 12 | 1 | 13 | +0.0% | -64.011 | -899.7 | -899.7 | 38 | u_lane_7/bin_grant_bank[3]

Hold then read +15.0 ps after 35 more buffers. The stage's report reads -64.9 ps of setup (TNS
-0.95 ns) and +15.0 ps of hold, and lists ``u_lane_7/bin_grant_bank[3]`` at 490.7 ps of slew
against 320 ps. The lane view's setup fell by 71 ps, and the grant loop's miss stayed where it was
(-64.6 ps in run 14). The worst grant, read again on the stage's database with the flow's
clock-wire setting (slow corner, placement parasitics)::

    grant_member[3] clock pin (class 0)              606.7
    QN, inverter, BUFx16f                             93.0
    wire to u_lane_7/bin_grant_bank[3], 490.6 ps slew 162.3 -> 861.9
    u_lane_7/core_clk                               1328.8
    clock uncertainty (30 ps and the 45 ps lane-input margin)  -75.0
    lane view setup at that slew                    -456.8 -> 797.0 required
    slack                                            -64.9

The register's clock arrives 32 ps later than in run 14 (574.5 ps), and the 50.8 fF wire to lane 7
and its slew take back most of what the view gave: at this slew the view asks
456.8 ps, not 414.9 ps. On the global routes the long-wire repair buffers such wires (below).

Global routing
--------------

Global routing ended with no overflow after 19 extra rounds (19.32% of all layers in use; M3 at
28.74% is the most used). The flow's repair on the global routes then read::

    final | 0 | 73 | 2 | 0 | 4 | +0.0% | -4.880 | -5.6 | -5.6 | 2 | u_lane_7/bin_grant_bank[0]

and hold repair met +15.0 ps with 331 buffers. The post-route script found 12 slew violations and
90 long wires and put 100 buffers on 90 nets, which left -10.1 ps on six grant endpoints (TNS
-30.9 ps). Its new setup repair took that to::

    worst slack max -4.76
    tns max -5.37
    worst slack min 13.87

on estimated global-route parasitics, at the slow corner, with two pins over the 320 ps slew
limit: ``place22031/A`` at 351.5 ps and ``u_lane_5/test_mode`` at 335.9 ps. The stage took 1 h 41 min
at 4 threads.

Not done
--------

Detailed routing of this top was not started: the lane's detailed routing held the memory it needs.
The top must be built again on the routed lane's views in any case.
