Lane height and routing reserve
===============================

The queue of the lane after the grant-loop change (*Grant loop: RTL change*) holds each record's bank
and list place in every slot and finds each bank's second record among all 48 slots, so its logic
is denser in wires than before. The first build of that lane at the old height of 160 rows did not
route. This record covers that run, the new lane outline and the global-routing reserve that
followed. Every run is the lane of commit f925111 or later, built by ``make lane-final`` at 10
threads.

160 rows
--------

At 160 rows the lane was 269.73 um by 43.20 um (6,620 um2 of cells at 58%). Global placement
already ended far from its routability target::

    [INFO GPL-0041] Total routing overflow: 5608.5833
    [INFO GPL-0042] Number of overflowed tiles: 10849 (30.58%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Timing after the clock tree was close (-19.3 ps on the slicer's symbol count, the grant paths met),
but global routing ran 53 minutes through one round of 30 extra iterations after another, taking
the non-default rule off one clock net at a time, and was stopped. Its last congestion report listed
5,959 gcells with 17,302 tracks of overflow, 16,937 of them horizontal, all between x = 80 and 170 um,
where the queue lies. A typical gcell had 24 horizontal tracks and needed 2 to 4 more. The
placement spread the cells evenly (58 to 66% in every 10 um of the lane's length), so the overflow
comes from the queue's wiring itself and not from a local pile of cells.

190 rows and a 15% reserve
--------------------------

A taller lane gives each vertical cut through the queue more horizontal tracks for the same cell
area. At 190 rows (51.30 um) the lane is 227.07 um wide and the die 346.95 um by 459.54 um, 1.32 to 1,
nearer the specification's 1.3 to 1 than the 1.01 to 1 that 160 rows would have given with the wider
lane. Global placement improved only a little (4,781.5 overflow, 8,967 tiles or 25.03%), and global
routing of the placed lane with the platform's 25% reserve on every layer still kept overflow on
the horizontal layers. Global routing of the same placement with a lower reserve on M2 to M6,
each a scratch run of the flow's router on ``3_place.odb``:

.. list-table::
   :header-rows: 1

   * - Reserve
     - Extra rounds
     - Overflow left (M2 / M4 / M6)
     - Wire length (um)
     - Router time
   * - 25% (platform)
     - 30, limit reached
     - 325 (96 / 153 / 45)
     - 527,113
     - 12 min 33 s
   * - 20%
     - 13
     - 0
     - 510,702
     - 3 min 56 s
   * - 15%
     - 4
     - 0
     - 501,984
     - 1 min 4 s

The flow now sets 15% on M2 to M6 for global routing alone (``flow/jde_lane/pre_grt.tcl``), so
placement still reads the platform's figure. With it, global routing of the lane after its clock tree
ended with no overflow after 10 extra rounds, with 43.4% of the routing resources in use (M2 64.5%,
M4 48.8%, M6 32.1%).

Detailed routing of that lane, at 10 threads, left 64,568 violations after its first pass
(33 minutes, 17.7 GB) and 38,937 after its second (49 minutes). It was stopped there, since at
that rate it would have needed many more hours. The placement report's worst slack
(-465.5 ps) lies on the scan inputs of the ADC transfer registers, timed with ideal clocks; after the
clock tree the lane read -2.9 ps.

200 rows at 52%
---------------

The lane's utilization was lowered from 58% to 52% and its height raised to 200 rows (54.00 um), so
the lane is 240.35 um wide and the die 360.23 um by 481.14 um, 1.34 to 1. The placement density
target went from 0.66 to 0.60, the same ratio to the utilization, and global routing keeps 20% on
M2 to M6 instead of 15%, which had let the router pack more wires than detailed routing could
place. The run is ``make lane-final FLOW_THREADS=10`` at commit 5ad5ff5. The floorplan check passes
at 54.2% after placement.

Global placement still ended above its routability target (4,407.0 overflow, 9,017 tiles or 22.79%,
against 4,781.5 and 25.03% at 58%). Global routing ended with no overflow (M2 64.5%, M4 48.8%,
M6 32.1% in use). A scratch global route of the same database with the reserve graded by layer (45%
on M2, 30% on M3, 25% on M4, 10% on M5 and M6) still had 760 gcells of horizontal overflow after 15
extra rounds, all in the queue between x = 109 and 126 um, and was stopped; the queue's horizontal
demand at the middle of the lane is what limits the lane, not M2 alone.

.. list-table::
   :header-rows: 1

   * - Lane
     - Violations after pass 1
     - after pass 2
   * - 190 rows, 58%, 15% reserve
     - 64,568
     - 38,937
   * - 200 rows, 52%, 20% reserve
     - 47,072
     - 22,641

The 200-row lane's later passes left 22,806, 11,414, 8,632, 7,550, 5,908 and 5,133 violations
(passes 3 to 8), each pass taking 40 to 60 minutes at 10 threads beside other runs, at about 18 GB. The run
had not finished when this record was written. At this rate the lane routes in many more hours if
at all, so the queue's wiring itself (its searches over all 48 slots for every bank) is the next
thing to look at, since neither a taller lane nor a lower utilization has brought the first pass
near the 27,076 violations of the routed lane of the previous RTL.

Setup after the clock tree read -11.0 ps and after repair on the global routes -8.0 ps (one
endpoint, ``u_slicer/crossing_total[2]``), and hold +6.0 ps, on estimated parasitics.
