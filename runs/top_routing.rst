Top global routing
==================

The first global routing of the top (after clock tree run top_cts_5, top column 50.22 um wide,
placement density 0.66) was stopped in its twentieth extra iteration, about 40 minutes in, with
the overflow not falling. Its congestion report at iteration 20 lists 20,000 full cells (the
report's limit), most of them over the lanes, where the top has no horizontal layer and only M7
vertically::

   violation type: Horizontal congestion
   srcs: net:lane_records[641] net:lane_records[652] net:lane_records[655] net:u_bin_path/bank_read_word[674] ...
   comment: capacity:6 usage:9 overflow:3
   bbox = (273.0300, 98.0400) ...

.. list-table::
   :header-rows: 1

   * - Region (x)
     - Horizontal cells, overflow
     - Vertical cells, overflow
   * - over the lanes, 125 to 250 um
     - 8,591 with no capacity, 12,180
     - 7,038 with no capacity, 15,737
   * - top column, 250 to 305 um
     - 998, 1,991
     - 2,934, 9,034

The column carries every lane's records, bin requests, grants and bin data north and south to the
arbiter and the twenty banks, and the memories take a quarter of its width on M1 to M4. The top
column is therefore widened to 110.16 um (die 365.09 by 394.74 um), with a placement density of 0.50,
and the top is placed, clocked and routed again (run top_route_2). Repair on the global routes is
switched on as well (run top_cts_5 left a 57 fF grant wire with 607 ps of slew).

Second routing
--------------

With the column 110.16 um wide, the top was placed at -29.9 ps with ideal clocks (run top_place_9),
and its clock tree (run top_cts_6) came out as in run top_cts_5: lane core_clk pins within 18 ps of
each other at 293 to 311 ps, the top's tree delayed by four buffers and the link's by seventeen, hold
met with 3,873 buffers (2.88% of the top's cell area). Global routing then ended without overflow
and with 21% of the resources in use::

   Layer   Resource   Demand    Usage (%)   Overflow
   M3      1977470    564883    28.57%      0
   M5      1479440    324426    21.93%      0
   Total   8558438    1798137   21.01%      0

Repair on the global routes left setup at -114.4 ps (TNS -0.68 ns, 27 endpoints) and hold at
-45.4 ps on some scan inputs of the bank registers, which the hold repair could not reach within
its margin (RSZ-0064). The worst setup path is again a grant to lane 0: a BUFx16f beside the arbiter
at y = 250 um drives 72 fF across 230 um to the lane's pin at y = 38 um, with 614 ps of slew at the
pin. Repair does not split the wire, since the lane's pin carries no slew limit of its own and the
driver's limit is met. A maximum wire length for repair, or a repeater on each grant at the lane's
edge, is the next fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS
     - Overflow
   * - top_place_9 (ideal clocks)
     - -29.9 ps
     - -0.04 ns
     - -45.2 ps
     -
   * - top_cts_6
     - -138.0 ps
     - -1.62 ns
     - +4.0 ps
     -
   * - top_grt_6
     - -114.4 ps
     - -0.68 ns
     - -45.4 ps
     - 0
