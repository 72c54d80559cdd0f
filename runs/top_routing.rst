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
