Top run 11
==========

Run 11 is the first top of the RTL after the grant-loop change (*Grant loop: RTL change*), on the
190-row lane (*Lane height and routing reserve*). It was started before the lane was routed, on
the lane's timing views written after its clock tree: ``make top-cts LANE_VIEW_STAGE=4_cts
FLOW_THREADS=8`` at commit c1e6b74, with global routing run after it by the flow's own step
(``do-5_1_grt``, 4 threads). Its figures read the lane through those views, whose clock latency is
not the routed lane's, so they show where the top stands and are not a result to sign off.

Floorplan and placement
-----------------------

The taller lane makes the die 346.95 um by 459.54 um, 1.32 to 1, and the bump sites of the sign-off
configuration were written again from its floorplan (``make bump-sites``). Placement read -1.8 ps
of setup at SS with ideal clocks, on the grants into the lanes. The flow's constraints time the
setup checks at the lanes' clock pins with 75 ps of uncertainty (45 ps over the clock's), for the
derate that the lanes' views leave out::

    u_lane_1/bin_grant_bank[13] (jde_lane)  296.37  298.14   -1.77 (VIOLATED)
    u_lane_0/bin_grant_bank[19] (jde_lane)  301.16  302.54   -1.37 (VIOLATED)

Clock tree
----------

After the tree the same paths missed by 160.1 ps, and repair took them to -111.2 ps (112
endpoints, -2.84 ns). With ideal clocks the grant path to ``u_lane_1`` was 302.5 ps from the
arbiter's clock to the lane's pin against 301.2 ps allowed, so the tree costs these paths about
159 ps. In run 10 it cost 51.6 ps (-7.3 ps placed, -58.9 ps after the tree). The arbiter's 160 grant
registers were placed between 171 and 321 um from the south edge, while the lanes span 2 to
435 um::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -160.139 |   -10574.4 |   -12183.7 |    216 | u_lane_1/bin_grant_bank[13]
    final |      55 |    1315 |        4 |      0 |     0 |    +0.0% | -111.175 |    -2825.6 |    -2839.8 |    112 | u_lane_0/bin_grant_bank[19]

Hold repair started from 4,801 endpoints down to -148.4 ps, most of them scan inputs of the bin
banks' store registers, and met them all within its 15 ps margin with 9,502 hold buffers (0.7%
more area). The tree stage took 95 minutes, most of it in hold repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - TNS
     - Hold
   * - placement
     - -1.8 ps
     - -0.01 ns
     - -11.4 ps
   * - clock tree, after repair
     - -110.8 ps
     - -2.80 ns
     - +13.3 ps

Global routing
--------------

Global routing after the tree, by the flow's own step at 4 threads, still had overflow after 28
of its 30 extra rounds and was stopped there to free the machine. The overflow fell from 1,528
tracks in 708 gcells at the report after 5 rounds to 118 in 106 after 25, then all in the top
column between x = 232 and 260 um and y = 202 and 290 um, beside the arbiter. Run 10 ended global
routing without overflow on the shorter die.

Not done in this run: the check of the floorplan targets on the placed top (``make top-check``),
detailed routing, sign-off and the project's own checks. The grants need a shorter or earlier path
to the outer lanes before the top is routed.
