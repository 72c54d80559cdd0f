Top run 16
==========

Run 16 rebuilds the top from synthesis with ``link_reset`` raised in the cycle in which the link
closes (commit 46f4fb8), on the post-CTS views of the padded lane (*Lane routing with padded
gates*). The views were written by ``make lane-abstract LANE_VIEW_STAGE=4_cts FLOW_THREADS=4``, one
corner a session, and the top ran ``make top-cts`` and then ``make top-grt`` with
``KEEP_LANE_VIEWS=1 LANE_VIEW_STAGE=4_cts FLOW_THREADS=4``, beside the lane's global and detailed
routing at 10 and 11 threads. Like run 15, it shows where the top stands; it is not a result to sign
off, since the views come from a lane that is not routed.

Placement and clock tree
------------------------

The top synthesized to 64,161 cells of its own (64,160 in run 15) and placed at -2.0 ps of setup (TNS -4.7 ps, ideal clocks). After the tree, setup repair
reached -82.1 ps on ``u_lane_5/bin_grant_bank[7]``, and hold repair fixed 4,337 endpoints with 7,042
buffers in 44 minutes (9,143 in run 15). For most of that time its worst endpoint stayed at
-64.4 ps on the first stage of a gray-pointer synchronizer in the link's transmit FIFO
(``u_link_port/u_tx_fifo/gen_pointer_sync[0].u_read_gray_sync/stage[0]``), which it mended only at
the end. The clocks of that path were not read. The realignment added one tap to every lane
(target 344.6 ps, pins at 342.1 to 354.8 ps) and repaired again, with 31 more hold buffers. The
stage's report reads::

    worst slack max -57.6
    tns max -653.2
    worst slack min 15.0

with the grants into lane 7 over the slew limit (``bin_grant_bank[0]`` at 469.5 ps against
320 ps). The stage took 60 minutes at 4 threads.

Global routing
--------------

Global routing ended with no overflow after 16 extra rounds (18.94% of all layers in use). The
flow's repair on the global routes fixed 141 slew violations, then met setup (+0.263 ps) and hold
(+15.0 ps, 786 buffers)::

    final | 1 | 59 | 0 | 0 | 1 | -0.0% | 0.263 | 0.0 | 0.0 | 0 | u_bin_path/u_arbiter/g_class\[3\].u_class/staged_seco

The post-route script found 13 slew violations and 71 long wires and put 81 buffers on them. Its
setup repair then found no violation, and the stage's last report reads::

    worst slack max 0.04
    tns max 0.00
    worst slack min 13.68

on estimated global-route parasitics at the slow corner. One pin is over the slew limit,
``place21355/A`` at 392.9 ps against 320 ps. The stage took 34 minutes at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 15
     - run 16
   * - setup after the tree
     - -64.9 ps (TNS -0.95 ns)
     - -57.6 ps (TNS -0.65 ns)
   * - hold buffers after the tree
     - 9,178
     - 7,073
   * - setup and hold on the global routes
     - -4.76 ps, +13.87 ps
     - +0.04 ps, +13.68 ps
   * - pins over the slew limit
     - 2 (up to 351.5 ps)
     - 1 (392.9 ps)

Not done
--------

This top was not routed in detail, since the lane's detailed routing held the memory that it
needs, and it must be built again on the routed lane's views in any case.
