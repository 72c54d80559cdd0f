Lane queue: second record's age through the pop port
====================================================

The 200-row lane at 52% (*Lane height and routing reserve*) routed globally with no overflow, but
detailed routing fell only slowly, to 5,133 violations after eight passes. This record gives the
cause found in that run's reports, the RTL change made for it after the RTL freeze, the checks that
show the change keeps the queue's behaviour, and the first figures of the lane built from it.

Where the violations were
-------------------------

The router's progress report after its sixth pass (``5_route_drc.rpt-5.rpt`` of the 200-row run,
read with a scratch script) lists 7,550 violations. 6,827 of them lie in one patch of about 30 um by
30 um, x = 100 to 130 um and y = 24 to 54 um, in the middle of the queue and against the lane's
north edge, and 674 more between x = 160 and 180 um. The cells were not denser there than elsewhere
(50 to 60% in 10 um by 6 um bins, against 50 to 75% over the lane), but they had about 21 pins per
um2 against 17 to 18 elsewhere. Of the 2,730 cells between x = 105 and 130 um above y = 30 um, 725
are OA22x2, 350 NAND2x1, 313 AND4x1, 163 OA222x2 and 141 AND5x1, and almost no registers except 45 of
the queue's 192 slot age registers. That is the shape of the search that found each bank's second
record, its slot and its age, among all 48 slots: for every bank and every slot a match of bank,
place and free bit, and for every bank four AND-OR trees of 48 ages. The ages were pulled into
the patch because every age bit fed all twenty banks' trees.

The change
----------

Only the second record's slot is still searched for every bank ahead of the grant. Its column and
row are decoded, also ahead of the grant, as the head's are. The grant chooses the popped bank's
second column and row among the five banks of its class, as it chooses the head's for the payload,
and the second record's age is read through the pop's port from that slot. Each slot's age step
is formed beside its register, so the read gives the head age of the next cycle directly. Four
ports read 4 bits each from 48 slots where twenty banks each searched 4 bits over them.

The behaviour at every port and in every cycle stays the same. Both benches pass with the figures
they gave before (``make bench`` 20 of 20 items, ``make bench-lane`` 12 of 12,
``bench_binned_per_kcycle=17607``, no record dropped). A lockstep check bound into every lane's
queue (``tests/cases/queue_age_check.sv``, run by ``make queue-age-check``) repeats the old search of
each bank's second-record age over all 48 slots and compares it with the age the pop reads, for
every bank that pops with a second record, from the first reset on, in the bench's seven runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Pops compared
     - Differences
   * - workload
     - 71,513
     - 0
   * - slow_rate
     - 255
     - 0
   * - cdr_step
     - 17,707
     - 0
   * - bin_path
     - 18,782
     - 0
   * - link
     - 8,650
     - 0
   * - resets
     - 2,928
     - 0
   * - reset_min (random start state)
     - 8,013
     - 0

Before the first reset of the random start state, 70 of 8,083 comparisons differed, each in a bank
that the random state had given no record or two at place 1, which is why the check starts at the
first reset. With one bit of the searched age inverted at the 1,000th comparison of each queue
(``QUEUE_AGE_FLIP=1``), the check fails in five of the seven runs (8, 8, 8, 8 and 3 differences);
the other two have fewer than 1,000 comparisons in any queue.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Lane
     - Queue area (um2)
     - Lane area (um2)
     - Cells
     - With scan (um2)
   * - 200-row lane (commit 5ad5ff5)
     - 3,772.2
     - 6,320.8
     - 52,292
     - 6,620.3
   * - age through the pop port
     - 3,392.9
     - 5,925.4
     - 49,179
     - 6,224.1

The lane keeps the outline of 240.35 um by 54.00 um, for which the top's floorplan and bump sites
were made, so its utilization falls from 52% to 48.9% at the floorplan. The placement density
target is 0.56, about the same ratio to the utilization as before.

Placement and routing
---------------------

The lane was built by ``make lane-final FLOW_THREADS=10`` at commit eb24647, beside the top's
clock tree and global routing at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - 200 rows at 52%
     - age through the pop port, 48.9%
   * - routing overflow in global placement, first routability round
     - 4,407.0 (22.79% of tiles)
     - 988.5 (10.33% of tiles)
   * - setup after the tree, after repair
     - -11.0 ps
     - +0.018 ps
   * - extra rounds of global routing, overflow left
     - 14, none
     - 2, none
   * - M2 in use, all layers
     - 64.5%, 43.4%
     - 60.9%, 41.1%
   * - setup and hold after repair on the global routes
     - -8.0 ps, +6.0 ps
     - -0.033 ps (one endpoint), +6.0 ps
   * - detailed-routing violations after passes 1, 2 and 3
     - 47,072, 22,641, 22,806
     - 36,552, 12,471, 10,487
   * - after passes 4 to 8
     - 11,414, 8,632, 7,550, 5,908, 5,133
     - 2,532, 1,512, 1,095, 797, 532
   * - after passes 9 to 12
     - not run
     - 455, 365, 212, 129

Before repair the new lane read -52.2 ps after the tree and -52.5 ps on the global routes, on the
queue's column ranking behind the grant, against the lane's 200 ps grant-input budget. Hold took
2,403 buffers after the tree and 192 more on the global routes.

The passes took 18 to 34 minutes at 10 threads (21.5 for the first), against 40 to 60 for the 200-row lane's later
passes. Detailed routing had not finished after twelve passes (about 4 h 50 min) and was stopped, so no routed database of this lane was written.

The router's report after the sixth pass (1,095 violations) puts 931 of them in a band at y = 42 to
48 um, and all but one between x = 100 and 200 um. 448 of the 1,095 are end-of-line keep-outs, and
508 lie on M2 and 293 on M3. Between
x = 140 and 180 um that band holds 852 cells at 64% of its area, among them 165 OA22x2, 84 OA33x2,
68 OA222x2 and 46 BUFx12f.

A placement of the same floorplan with one site of padding on either side of every cell
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` of 1, variant pad,
8 threads) stopped in legalization, since 13 cells of the capture unit could not keep their padding
inside the capture region at the west edge::

    [WARNING DPL-0011] Padding check failed (13).
    [ERROR DPL-0033] detailed placement checks failed.
