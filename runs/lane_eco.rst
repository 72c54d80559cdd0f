Lane ECO round
==============

The routed lane of run 10 is taken through a scripted ECO round (``make lane-eco``, 6 threads). The
round reads ``6_final.odb``, extracts it with the platform's rules and reads the result at the slow
and fast corners, repairs slew and capacitance, buffers the two scan outputs, repairs setup with a
15 ps margin and hold with a 16 ps margin, legalizes the new and resized cells with every other cell
locked, and routes again. Its result is written as ``6_1_fill`` of the variant eco, from which the
flow's final report and GDS steps write ``6_final``.

No round has yet reached a routed database, so the lane's misses stand and no sign-off run was made
on an ECO result.

Extraction
----------

The flow's own extraction and the SPEF of the last sign-off run give the same timing on the routed
lane, to the reported 0.01 ps, with the flow's constraints:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup, slow (ps)
     - TNS, slow (ps)
     - Hold, fast (ps)
   * - extracted in the round
     - -48.59
     - -4,247.1
     - -3.60
   * - sign-off's SPEF
     - -48.59
     - -4,247.1
     - -3.60

Repairs
-------

Figures are from ``6_0_eco_before_timing.rpt`` and ``6_0_eco_repaired_timing.rpt``. After the
repairs, the changed nets carry placement estimates and the others their extracted values.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed lane
     - After the repairs (not routed)
   * - worst setup, slow
     - -48.6 ps
     - 8.7 ps
   * - TNS, slow
     - -4.25 ns
     - 0.0 ns
   * - worst hold, both corners
     - -3.6 ps
     - 16.0 ps
   * - slew misses, slow
     - 58 pins at sign-off (worst 370 ps against 320 ps)
     - none reported
   * - scan_out port buffers
     - none
     - scan_out_buffer_0 and scan_out_buffer_1 (BUFx4)

The slew misses come from enables of the queue that a NOR2x1 drives over about 80 um, for example::

   Net u_queue/g_column[14].g_row[0].written
    Wire capacitance: 25.3
    u_queue/_33742_/Y output (NOR2x1_ASAP7_75t_L) (90, 28)
    u_queue/g_column[14].g_row[0].u_payload_gate/u_icg/ENA input (ICGx1_ASAP7_75t_L) 0.3-0.4 (172, 34)

repair_design inserted 45 buffers in 35 nets and resized 7 cells. Setup repair worked on 365
endpoints within its margin, and stayed between -19 and -31 ps for most of its 17 minutes before
reaching 11.2 ps::

   [INFO RSZ-0040] Inserted 124 buffers.
   [INFO RSZ-0051] Resized 823 instances: 239 up, 0 up match, 0 down, 584 VT
   [INFO RSZ-0043] Swapped pins on 218 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 444 hold buffers.

Hold repair then lowered the worst setup slack from 11.2 ps to 8.7 ps (``u_slicer/own_symbols[2]``),
below the 10 ps aimed at, because it was allowed down to 5 ps.

Routing
-------

Three attempts at routing failed, and none wrote a database.

Removing the fillers after the parasitics were estimated stopped repair_design::

   [ERROR EST-0104] inconsistent parasitics state

The fillers are now removed first. Next, only the 6,875 nets whose pins had changed lost their wires,
and the detailed router started on the rest of the routing as it was. Twice it ran into::

   Completing 30% with 718662 violations.
   Completing 60% with 1124473 violations.

The same router on the unchanged lane, in a new session, gave 84 violations at 30% of its first
pass, and 249 at its end, after 30 minutes on 3 threads. The round now routes every data net again
from its guides and keeps the clock nets' wires. In the one run of that order, the wires were
removed before the incremental global route, which then routed all 51,198 data nets again and had
not ended after an hour. The script now removes them after the incremental global route. That
order has not been run.

Routed round
------------

The order with the wires removed after the incremental global route ran next (6 threads). The repair
came out as before (124 buffers, 823 resized cells, 444 hold buffers, 52,117 of 55,173 cells locked
for legalization). The router's first pass on the 46,522 data nets ended with 98,678 violations and
then stopped::

   Error: clknet_leaf_57_lane_clk_regs 20 pin not visited #guides = 121
   [ERROR DRT-0206] checkConnectivity error.

The clock nets had kept their wires, but legalization had moved flops that were resized or swapped
to another threshold voltage, so their clock pins were off those wires. The round is now two
scripts. ``flow/jde_lane/eco.tcl`` repairs, legalizes, routes the changed nets globally and removes
every wire, clock nets included. ``flow/jde_lane/eco_route.tcl`` routes every net from the guides
stored in the database, repairs antennas and fills. The routed round here ran ``eco_route.tcl`` on
the database that the repair script of the first order had written, after removing the clock wires
it had kept, which is the state the new repair script writes.

Detailed routing took 132 minutes on 6 threads and converged as the first routing of the lane did::

   iteration   0       1      2      3    4    5    6   7   8   9  10  11
   violations  24,801  7,960  6,967  750  225  132  98  57  38  2   2   0

No antenna violation was left. Timing of the routed round, from a new extraction, with the flow's
constraints (``6_0_eco_routed_timing.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed lane (run 10)
     - After the repairs, not routed
     - Routed ECO round
   * - worst setup, slow
     - -48.6 ps
     - 8.7 ps
     - -63.6 ps
   * - TNS, slow
     - -4.25 ns
     - 0.0 ns
     - -0.39 ns
   * - worst hold
     - -3.6 ps
     - 16.0 ps
     - 7.7 ps
   * - slew over 320 ps, slow
     - 58 pins
     - none reported
     - 29 pins, worst 379 ps

Rerouting every net from its guides lost most of the margin that the repairs had gained on the
grant paths. The worst path now runs from ``bin_grant_bank[4]`` through a BUFx5 that drives 39 loads
and a second BUFx5 with 52, whose input sees 379 ps of slew and which adds 218 ps::

   39   52.8   95.4   38.5  804.9 v u_queue/place7241/Y (BUFx5_ASAP7_75t_L)
   52   48.8  103.6  218.5 1023.5 v u_queue/place7240/Y (BUFx5_ASAP7_75t_SL)

The repair of the round had estimated these nets on placement, and the routed wire to place7240 is
longer than that estimate. The ECO lane is nevertheless the lane handed to the top: hold is met, the
scan outputs have their port buffers, the slew misses are halved, and the total negative slack is a
tenth of the flow's lane.

Second round
------------

The second round starts from the routed ECO lane (``make lane-eco2``, 5 threads) and writes the
variant eco2. It was meant to split the grant fan-out into a buffer tree and to route only the
changed nets. That could not be routed, and the round that stands changes only threshold voltages.

The extraction at the start of the round gives the figures of the lane's sign-off run at the slow
corner: -86.5 ps of setup, -2,297.2 ps in all, and 8.9 ps of hold. The 29 slew misses are on the
queue's grant fan-out, the worst at the inputs of place7239 and place7240 (379 ps).

Fan-out split
~~~~~~~~~~~~~

A net was split when it had more than 24 loads and either drove a slew miss or lay on a failing
setup path. Its loads were clustered by place (k-means, at most 12 loads a cluster), and each cluster
got a BUFx4f at its centre. This split 21 nets of the queue with 76 buffers, for example::

   net u_queue/net7240: 39 loads in 4 clusters
   net u_queue/net7239: 52 loads in 5 clusters

With placement estimates on the split nets, no slew miss was left and setup improved to -32.2 ps
(-1,537.2 ps in all) before any other repair. Three attempts followed, each with the changed cells
legalized and every other cell locked.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Repair after the split
     - Setup, slow, before routing
     - Nets rerouted
     - Router, 30% of its first pass
   * - 1
     - every move, margin 20 ps (67 buffers, 181 cells sized up, 285 pin swaps), hold at 10 ps
     - 10.9 ps
     - 3,415
     - 783,402 violations
   * - 2
     - threshold-voltage swaps (730), 60 cells sized up, 3 hold buffers
     - -3.6 ps (-5.5 ps in all)
     - 166
     - 817,053 violations

An attempt between these two also rerouted every other net of each load that moved to a new
buffer (2,166 nets), and was stopped before routing. In both routed attempts the router's first pass
reported no violation at 10% and 20% and reached 30% after 6 to 7 minutes. Both were stopped there,
since the earlier round had seen the same count grow to over a million.

The number of changed nets does not explain the failure. The incremental global route left the
guides of unchanged nets exactly as they were (216 sampled nets). It does, however, remove the
wires of every net on a cell that changes master. In a test with threshold-voltage swaps alone it
removed those of 3,579 nets, none of which the script had named. The attempts above therefore
rerouted more nets than they counted, and the cause of the violations is still open.

Threshold-voltage swaps
~~~~~~~~~~~~~~~~~~~~~~~

The flavours of an ASAP7 cell share their layout, so a swap keeps every wire. The round therefore
chooses swaps for setup with the global router open, since the first swap crashes in the router's
callback otherwise (``GlobalRouter::addDirtyNet``). It writes the swaps to a list and closes without
writing a database. ``flow/jde_lane/eco2_apply.tcl`` makes them on the routed database, checks that
each keeps its cell's layout and that no net lost its wires, and extracts the result again::

   [INFO RSZ-0051] Resized 1325 instances: 0 up, 0 up match, 0 down, 1325 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   1325 swaps, 54059 nets keep their wires

Timing of the second round, from that extraction with the flow's constraints
(``6_0_eco2_routed_timing.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO lane
     - Second round
   * - worst setup, slow
     - -86.5 ps
     - -28.2 ps
   * - TNS, slow
     - -2,297.2 ps
     - -342.6 ps
   * - worst hold, slow and fast
     - 8.9 ps
     - 8.9 ps
   * - slew over 320 ps, slow
     - 29 pins, worst 379 ps
     - 28 pins, worst 369 ps
   * - cells
     - 55,173
     - 55,173, 1,325 swapped

Choosing the swaps took 8 minutes on 5 threads, and making them with the new extraction took 2.
The swaps leave the cause in place. The worst path still runs through place7241 and place7240,
and the slew at place7240's input only falls from 379 to 369 ps::

   39   52.8   74.7   31.2  815.4 v u_queue/place7241/Y (BUFx5_ASAP7_75t_SL)
   52   49.5  104.6  215.8 1031.2 v u_queue/place7240/Y (BUFx5_ASAP7_75t_SL)

The port budgets count from the mean clock arrival that the constraints measure when they are read.
Read before the extraction, they gave -5.2 ps and -9.5 ps in all for the same database, so the round
reads them after it. ``eco_route.tcl`` reads them before its extraction, and its -63.6 ps was not
checked against that.

Sign-off
~~~~~~~~

``signoff run signoff/jde_lane.toml -D variant=eco2 -j 5 --only slack,electrical,clocks`` on the
round's ``6_final`` (8 minutes) agrees with the round's own figures at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO lane
     - Second round
   * - setup, func, SS
     - -86.6 ps, 189 endpoints, -2.31 ns in all
     - -28.2 ps, 46 endpoints, -0.35 ns in all
   * - setup, func, TT
     - 110.1 ps
     - 130.7 ps
   * - hold, func, SS / TT / FF
     - 16.1 / 15.6 / 8.9 ps
     - 16.1 / 15.6 / 8.9 ps
   * - slew over 320 ps, SS / TT / FF
     - 29 / 27 / 28 pins
     - 28 / 25 / 26 pins, worst 368 ps at SS
   * - clocks
     - passed
     - passed

The full run (``signoff run signoff/jde_lane.toml -D variant=eco2 -j 5``, 24 minutes) passes 24
checks, drc, lvs, routing, placement and equiv among them, and leaves slack and electrical open with
the figures above. Its record check fails because ``runs/signoff.csv`` still holds the ECO lane's
setup slack (-86.6 ps). Antennas are not judged, since the kit has no antenna rules.

Third round
-----------

The third round starts from the second round's ``6_final`` (``make lane-eco3``, 10 threads) and
writes the variant eco3. It splits the grant fan-out as the failed attempt of the second round did,
then repairs slew with a 20% margin, setup with a 20 ps margin and hold with a 14 ps margin, and
routes every net from its guides, the one order that has completed on the lane
(``flow/jde_lane/eco3.tcl``, ``flow/eco_route.tcl``).

Two nets met the rule of more than 24 loads on a slew miss or a failing path::

   net u_queue/net7240: 39 loads in 4 clusters
   net u_queue/net7239: 52 loads in 5 clusters
   inserted 9 fanout buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - Second round, routed
     - After the split
     - After the repairs, not routed
     - Routed third round
   * - worst setup, slow
     - -28.2 ps
     - -20.1 ps
     - 9.8 ps
     - -2.6 ps
   * - TNS, slow
     - -342.6 ps
     - -200.3 ps
     - 0.0 ps
     - -5.1 ps
   * - worst hold
     - 8.9 ps
     - 8.9 ps
     - 14.0 ps
     - 8.8 ps

repair_design inserted 35 buffers in 31 nets against 33 slew misses at the 20% margin. Setup repair
inserted 24 buffers, resized 181 cells (61 up, 120 threshold-voltage swaps), swapped pins on 154
and cloned 2, and hold repair inserted 23 buffers. Legalization locked 54,998 of 55,266 cells, and
53,247 nets were routed again. Detailed routing took 87 minutes on 10 threads (peak 18.6 GB) and
converged::

   iteration   0       1      2      3    4    5    6   7  8  9  10  11
   violations  30,626  8,406  7,570  795  251  139  24  3  3  1  1   0

No antenna violation was left. The routed figures above come from ``6_0_eco_routed_timing.rpt``, for
which ``eco_route.tcl`` reads the constraints before its extraction, so they count the port budgets
from the mean clock arrival of the placement estimates.

``signoff run signoff/jde_lane.toml -D variant=eco3 -j 6 --only slack,electrical,clocks`` on the
round's ``6_final`` reads the slew and capacitance of every pin within the limits at every corner
and in both modes (worst slew 280.6 ps at SS), clocks passed, and hold is met at every corner
(12.6 ps at FF). Setup still misses by 24.7 ps at SS, on 65 endpoints (-0.68 ns in all), from
``bin_grant_bank[4]`` through the queue's grant decode to ``u_queue/head_age[2][3]``. The path counts
from the reference register's clock (355.5 ps) plus the 150 ps grant budget and then runs 770 ps of
logic, most of it already in SLVT.

Fourth round
------------

The fourth round (``make lane-eco4``, 6 threads) runs the second round's threshold-voltage swaps
(``flow/jde_lane/eco2.tcl``, ``eco2_apply.tcl``) on the routed lane of the third round and writes the
variant eco4, which the sign-off and the lane views now take (``LANE_FINAL_VARIANT = eco4``)::

   [INFO RSZ-0051] Resized 333 instances: 0 up, 0 up match, 0 down, 333 VT
   333 swaps, 54152 nets keep their wires

With the constraints read after a new extraction, the third round's lane starts at -24.4 ps
(-661.5 ps in all) and the swaps end at -20.8 ps (-352.8 ps in all), hold 12.6 ps.
``signoff run signoff/jde_lane.toml -j 4 --only slack,electrical,clocks`` on the round's ``6_final``
reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second round
     - Third round
     - Fourth round
   * - setup, func, SS
     - -28.2 ps, 46 endpoints, -0.35 ns
     - -24.7 ps, 65 endpoints, -0.68 ns
     - -21.1 ps, 58 endpoints, -0.37 ns
   * - hold, worst corner
     - 8.9 ps
     - 12.6 ps
     - 12.6 ps
   * - slew over 320 ps, SS / TT / FF
     - 28 / 25 / 26 pins
     - none
     - none
   * - clocks
     - passed
     - passed
     - passed

The remaining misses are the grant decode into ``head_age``, ``bin_req_age``, ``column_rank`` and
``open_columns`` of the queue. Read with the flow's constraints, their own output paths have 34 to
759 ps of setup slack and their data inputs at least 33 ps of hold, but their scan inputs as little as 16
ps of hold, so a clock delay of about 25 ps on these 56 registers would need hold buffers on
their scan inputs as well. That round, which needs another full routing, has not been run.

Fifth round
-----------

The fifth round (``make lane-eco5``, 11 threads) takes the routed lane of the fourth round and delays
the clock of the registers that capture the late grant paths (``flow/jde_lane/eco5.tcl``). Each
register on a path within 10 ps of failing setup wants its deficit and 20 ps more. It gets a chain of
BUFx2 cells beside it, between its leaf net and its clock pin, of as many stages of about 15 ps at SS
as that asks for. Its own launch paths must keep 15 ps of setup slack, and its arrival may end at most
5 ps after the latest register's, as the round reads arrivals (the mean of the derated early and late
clock paths at each corner). The round then repairs slew, setup (10 ps margin) and hold (14 ps
margin), legalizes the new cells with every other cell locked, and routes every net again from its
guides (``flow/eco_route.tcl``; 91 minutes of detailed routing to no violation)::

   core_clk: 3953 registers, arrivals 292.6 to 357.4 ps at SS and 172.8 to 231.6 ps at FF
   105 registers want a later clock, 105 of them for setup
   71 registers get a delay chain, 34 get none
   inserted 102 clock delay buffers
   [INFO RSZ-0032] Inserted 34 hold buffers.

41 registers got one stage, 29 two and one three. The 34 without a chain were already within 5 ps of
the latest arrival, so the limit left them none.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, SS
     - TNS
     - Hold
   * - fourth round, extracted
     - -20.8 ps
     - -352.8 ps
     - 12.6 ps
   * - chains inserted
     - -11.0 ps
     - -36.3 ps
     - -3.8 ps
   * - repaired (placement estimates for changed nets)
     - +10.2 ps
     - 0
     - 14.0 ps
   * - routed, extracted (flow report)
     - -12.2 ps
     - -25.2 ps
     - 4.9 ps

``signoff run signoff/jde_lane.toml -D variant=eco5 -j 4 --only slack,electrical,clocks`` on the
round's ``6_final`` reads setup -14.7 ps at SS in func on 6 endpoints (-0.034 ns in all), from
``bin_grant_bank[4]`` to ``u_queue/bin_req_age[13]``, hold met at every corner (9.7 ps at FF),
electrical and clocks passed. The endpoints left are ``bin_req_age[13]`` and ``[11]`` (-14.7 and
-11.5 ps), ``head_age[1][11]`` (-6.4 ps) and three within 1 ps. The repair had met them on
placement estimates, which read the changed nets about 25 ps better than their routed wires, and
their registers were among the 34 that the arrival limit left without a chain.

A full ``signoff run signoff/jde_lane.toml -D variant=eco5 -j 4 --record`` was started on the
round and stopped after lvs and parasitics failed, so it recorded nothing: 23 nets have no wires,
each the clock net between two stages of a chain or between a chain and its register::

   FAIL  lvs          6 of 7 items passed
         fail opens: 23 of 54397 nets open: skew_delay_7614778 (skew_delay_7614779/Y on M1 at
         172.620 23.256 um does not reach skew_delay_7714780/A), ...
   FAIL  parasitics   0 of 3 items passed
         fail SS: 23 of 54313 loaded nets have no or partial parasitics (unrouted or open?): ...

Read in the round's ``6_final.odb``, each of the 23 has neither wires nor guides, and both its pins
lie in one routing cell. The incremental global route that ended the round's repairs gave no guide
to such a new clock net, and the detailed router routed only guided nets, so it ended with no
violation and left them open. The top's second round routes every net globally anew once the wires
are gone, which guides them. A stage that cleared every guide, routed globally the nets without
wires (23 nets got guides) and then routed in detail reached 283 violations after its first
iteration, with the other nets' wires fixed; it was stopped there, to keep memory for the top's
detailed routing, and is not part of the flow.

The fourth round stays the lane handed to the top and to sign-off (``LANE_FINAL_VARIANT = eco4``).

The limit was the wrong way round to read. The registers' spread as the clock check reads it on the
extracted wires (see below) was 84.2 ps at SS, so about 15 ps more would have stayed within 100 ps.
A sixth round with a looser limit was prepared and not run, because of what the top read next.

The grant loop
~~~~~~~~~~~~~~

``bin_req_age`` leaves the lane as the request age that the top's arbiter compares, and the arbiter's
grant comes back into the lane to pop the queue and to step ``bin_req_age`` and ``head_age``. Lane,
arbiter staging and grant registers form a loop of three register stages across the partition
edge. A later clock on the lane's ``bin_req_age`` registers lengthens the path out of the lane, which
the lane's own 0.6 ns output budget hides. The first step of the top's second round, on the same
routed top with the same extraction, read the top's worst setup at -21.8 ps against the fourth
round's views and at -35.2 ps against the fifth's, now on the arbiter's ``staged_keep`` and
``staged_second`` registers behind lane 7's ``bin_req_age``. Useful skew moves slack round this loop
and does not add to it. With the lane at -14.7 ps and the top at about -11 ps after its repair,
closing both needs a shorter path somewhere in the loop: logic in the queue's grant decode (770 ps
after the 150 ps budget) or in the arbiter's staging, or a pipeline stage, which the RTL freeze
allows only with this report as its reason. None has been made.

Read in ``rtl/lane_queue.sv``, the lane's leg runs: the grant's bank number selects the head slot of
one of the class's five banks (``pop_slot``), every one of the 48 slots compares its predecessor
pointer with that slot (``follow_select``), the ages of the matching slots are ORed
(``follow_age``), stepped (``age_step``) and chosen into ``head_age_next`` and ``bin_req_age``. The
same ``pop_slot`` is decoded into the column it frees, which feeds the column ranking
(``column_rank``, ``open_columns``). The comparisons depend on the grant only through the head
that it selects. Done for every bank ahead of the grant (20 banks by 48 slots of 6-bit compares,
against 4 by 48 now), or from a bank number kept with each slot, they would leave the grant a
five-way choice of ready ages; either costs some thousands of cells in a lane of 54,230, which the
floorplan at 58% would have to take.

The first of these was tried on a branch (``grant-loop``, commit 1875f1f, not merged): every bank's
successor slot, age and column found ahead of the grant, the grant choosing among its class's five
banks. Both benches pass on it (the top's 20 items and the lane's 12, ``make bench`` and ``make
bench-lane``). Synthesized and placed in a build of its own (``make lane-place``, 6 threads), the
lane grows from 46,606 to 59,545 cells (5,718.6 to 7,306.8 um2 of synthesized area), and the
floorplan at 58% grows with it. At placement the grant paths into ``head_age`` and ``bin_req_age``
no longer miss, but the grant now reaches the slots' ``linked_q`` through the per-slot choice of the
five banks' successor flags (-47.7 ps) and ``column_rank`` (-39.1 ps), where the lane of run 10 read
-5.2 ps at its worst at the same stage. The change costs too much area for what it moves, and is not
taken; a successor flag kept with each slot, or a change on the arbiter's side of the loop, are
still open.

Clock check on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_skew_insertion.tcl`` read every database with placement estimates, which give a
routed clock net the platform's clock wire resistance. It now extracts a routed database with the
platform's rules and reads those parasitics, and keeps the estimate for a placed one. On the fourth
round's lane:

.. list-table::
   :header-rows: 1

   * - Reading
     - core_clk skew SS / FF
     - core_clk insertion SS / FF
   * - placement estimates
     - 109.0 / 100.5 ps (fail)
     - 399.4 / 283.3 ps
   * - extracted wires
     - 84.2 / 68.8 ps (pass)
     - 368.4 / 238.0 ps

The check's case (``tests/cases/clock_register_off_tree.tcl``) was run again on that routed database
with the new reading, and the check failed on it as it must (adc_clk skew 85.5 ps against 80 ps).

Open
----

- Setup at SS on the grant paths into the queue (-14.7 ps in the fifth round), in the grant loop
  across the partition edge, which useful skew cannot close.
- The cause of the router's violations when the unchanged wires are kept, and the wires that the
  incremental global route removes from nets on swapped cells.
- The order of constraints and extraction in ``eco_route.tcl``.
