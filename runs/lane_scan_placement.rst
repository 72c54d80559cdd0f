Lane placement with scan chains
===============================

The lane was placed again on the full RTL with the bin fill class wired, first without and then with
its scan chains. Timing is at the slow corner with ideal clocks, 5% derates and 30 ps of setup
uncertainty, and the fast corner is loaded for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outline (um)
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
   * - 5a
     - none, 152 rows
     - 258.17 x 41.04
     - -89.3
     - -19.41
     - -15.1
   * - 5
     - 160 rows, grant budget 150 ps
     - 245.21 x 43.20
     - -6.7
     - -0.13
     - -16.2
   * - 6
     - chains stitched after global placement
     - 245.21 x 43.20
     - -468.2
     - -1.00
     - -795.8
   * - 7
     - functional clocks kept off scan inputs in the flow
     - 245.21 x 43.20
     - -5.1
     - -0.12
     - -16.2

Run 5a failed on the queue's grant paths. A grant arrives 250 ps into the cycle, selects the granted
bank's head, finds the record that follows it among the 48 slots, ages it and forms the next request
(787 ps inside the lane)::

   u_queue/bin_req_age[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  947.80 1037.08  -89.28 (VIOLATED)

The lane had also grown to 6,013 um2 of cells, so at 152 rows it was 258 um wide and the die 1.19 to 1.
The lane is now 160 rows tall (245.21 um wide, die 1.29 to 1), and the grant inputs get 150 ps. The top
drives them from one register per lane beside the lane's east edge, so 150 ps holds clock-to-output,
20 um of wire and the clock balance between the levels.

Run 6 stitched two chains of 2,018 registers, each with one lockup latch where it passes from the
adc_clk branch to the core_clk branch. The flow leaves scan_en free, so it timed the latch and the scan
inputs on the functional clocks, against the 750 ps adc source latency::

   scan_chain_0_lockup_0 (negative level-sensitive latch clocked by adc_clk)
   u_capture/transfer_samples[1]$_DFF_P_/SI                         -468.2   slack (VIOLATED)
   scan_in[1] -> u_capture/capture_samples[47]$_SDFF_PP0_/SI (hold) -795.8   slack (VIOLATED)

Functional mode holds scan_en low, so no functional clock captures at a scan input. The flow's
constraints now false-path the functional clocks to every SI pin and time the scan ports on scan_clk
alone. The first try matched nothing, because the synthesized constraints are written before scan
replacement creates the SI pins. Scan replacement now reads the constraints again and writes them
out. Run 7 is back at the timing of run 5.
