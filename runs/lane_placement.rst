Lane placement
==============

Three runs of ``make lane-place`` took the lane from synthesis through detailed placement on
snapshots of the lane RTL. Timing is at the slow corner with ideal clocks, scan registers, clock gates,
5% derates and 30 ps of setup uncertainty. The fast corner was loaded too. The target is a worst
setup slack of -50 ps or better.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Cell area (um2)
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
   * - 1
     - 194.72 x 38.88
     - 5,108
     - 60%
     - -259.6
     - -102.4
     - -5,009.2
   * - 2
     - 246.35 x 38.88
     - 5,524
     - 59%
     - -29.3
     - -2.05
     - -12.4
   * - 3
     - 246.73 x 38.88
     - 5,589
     - 60%
     - -65.7
     - -10.16
     - -16.6
   * - 4
     - 233.66 x 41.04
     - 5,537
     - 59%
     - -21.6
     - -1.60
     - -16.4

Run 1
-----

The first placement had no setup repair after detailed placement, which the stock flow leaves out.
The floorplan stage had repaired the netlist to -32.6 ps without wires, and placement lost 227 ps on
wires and fanout. The worst hold slack came from the inferred clock gating checks of the clock
muxes, where test_mode is left free in the flow::

   Startpoint: test_mode (input port clocked by scan_clk)
   Endpoint: u_core_clock_mux/_3_ (rising clock gating-check end-point clocked by scan_clk)
   -5009.2   slack (VIOLATED)

Setup repair was added after detailed placement, followed by a second legalization. test_mode got a
false path in the flow's own constraints only, because it is static in every mode and the modes hold it
by case analysis. Both changes are in run 2 and later.

Run 2
-----

Repair took the worst slack from -185.6 ps to -25.9 ps in 196 s, mostly by threshold voltage swaps
(2,906 cells resized, 2,472 of them to another threshold voltage, and 61 buffers). The lane met the
target. The worst paths start at ``bin_grant_bank`` and end at ``u_queue/bin_req_age`` and
``u_queue/head_age``.

Run 3
-----

Run 3 added the capture band beside the west pins and connected the flow's own cells to the supply
nets. The lane RTL had changed since run 2 (4,078 registers against 3,900), and the queue now starts
repair at -321.8 ps and ends at -60.9 ps. The worst path runs from the grant input through the queue's
pop logic into the request age register, 23 cells deep, with most cells already SLVT::

   250.0  250.0 v input external delay
          254.8 v bin_grant_bank[7] (in)
          ...
          998.6 ^ u_queue/bin_req_age[20]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
   -65.7   slack (VIOLATED)

The adc to core transfer (``u_capture/transfer_samples``) and the adc reset report synchronizer read
-12 ps and -16.6 ps. Before the clock tree the phase window leaves 100 ps for clock-to-output and setup
(1,000 ps less the 750 ps bring-up setting and the 150 ps inter-clock uncertainty). The core tree is
deeper than the adc tree, which returns that time after clock tree synthesis.

SLVT cells were 5.7% of the placed cells in run 3.

Run 4
-----

The first synthesis of the top showed about 9,500 um2 of the top's own cells, against the plan's
20,000 instances, so the top column was widened to 50.22 um and the lane raised to 41.04 um (152 rows)
to keep the die at 1.3 to 1. Run 4 placed the run 3 RTL in that outline. Repair started at -243.8 ps and
ended at -17.2 ps, and the lane met the target::

   worst slack max -21.6
   tns max -1598.4
   worst slack min -16.4

The worst paths are still the grant to request paths of the lane queue. ``make lane-check`` passed
every item (utilization 59.3%, 4,078 scan registers), and ``signoff run --early`` on the placed database
with the func and shift mode files gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and
sdc passed.

Open
----

- The lane queue's grant to request loop decides the lane's slack. It missed the target by 15.7 ps
  in run 3 and met it by 28.4 ps in run 4 on the same RTL, so it has no margin against placement.
- Hold was not repaired, since the flow repairs it after the clock tree.
- Nothing was routed, so there is no overflow or DRC figure beyond global placement.
