Lane clock tree
===============

The stitched lane (run 7) was taken through ``make lane-cts``: the tree on M5 wire estimates with
BUFx12f, BUFx8 and BUFx4, then the constraints read again, setup and hold repair at both corners
with 6 ps of hold margin, and detailed placement. Figures are from ``4_cts_timing.rpt`` and from the
project's own checks on ``4_cts.odb``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Hold buffers
   * - 8
     - none
     - -68.9
     - -2.95
     - 5.8
     - 2.65% of cell area
   * - 9
     - scan_clk leg of the adc mux balanced in shift
     - -56.4
     - -0.17
     - 5.8
     - 1.98% of cell area

Run 8 ended with the 80 capture-to-transfer paths failing setup::

   u_capture/transfer_samples[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1109.49 1178.36  -68.87 (VIOLATED)

The transfer is flop to flop, yet its data path had become 332 ps long. In shift, scan_clk reaches
the capture registers through the shallow adc tree and the transfer registers through the core tree,
73 ps later at the fast corner, and the D pin of a scan register keeps its hold check in shift. Hold
repair filled the gap with buffers, which at the slow corner cost the functional transfer its window
against the 750 ps adc latency and the 150 ps inter-clock uncertainty. Run 9 puts buffers on the
adc mux's scan_clk leg until the two branches arrive together in shift (8 buffers, -6.6 ps left).
Functional clocks do not pass them. The transfer paths then met, and the hold buffers fell by a
quarter.

The constraints were first read twice in the post-tree step of run 9, and the second reading stopped
on ports that already counted from a reference pin::

   Error: cts.tcl, 90 adc_data[79] already has an input delay with a reference pin, which OpenSTA can't replace or unset

They are now read once per session. Before that, reading them after the tree took over 30 minutes,
because every port group measured the mean clock arrival again. Each clock is now measured once per
reading, and the lane's constraints read in 12 s.

Run 9's worst paths are in the slicer (``u_slicer/own_count[0]``, -56.4 ps) and are left to repair at
global routing. Three pins of the adc clock mux exceed the 320 ps slew limit after the tree
(``u_adc_clock_mux/_4_/A2`` at 621 ps), also left to repair at global routing.

.. list-table:: Own checks on run 9's database
   :header-rows: 1

   * - Check
     - Result
   * - hold_buffer_area
     - pass, 1.98% against 8% (1,770 buffers, 129.03 of 6,533.12 um2)
   * - slvt_share
     - pass, 3.39% against 32% (1,740 of 51,305 cells)
   * - core_clk skew, slow and fast
     - fail, 109.5 ps and 100.5 ps against 100 ps
   * - core_clk insertion, slow
     - 399.9 ps within the lane, against 595 ps for lane and top together
   * - adc_clk skew and insertion, slow
     - pass, 15.1 ps and 92.7 ps

The core_clk skew comes from the gated branches, which the tree builder balances against the free
ones only coarsely. ``-balance_levels`` was given to the tree builder in both runs, but this OpenROAD
reports it as obsolete and ignores it, so it has been dropped.
