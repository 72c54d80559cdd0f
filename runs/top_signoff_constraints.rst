Top sign-off constraints on the first routed top
================================================

The first routed top was signed off with the constraints and configuration as they stood, and then
``signoff run --only crossings,constrained,exceptions``, ``--only equiv`` and ``--only rtl`` were run
again on the same database after the changes below. No flow was run, so every figure after the
change is from the same layout.

Crossings
---------

The crossings check found 287 unlisted crossings and 32 lockup latches whose clock pin could switch
without a clock of the SDC::

   fail clocked/func: 32 registers whose clock pin can switch and takes no clock of the SDC: scan_chain_0_lockup_0, ...
   fail unlisted/func: 287 crossings with no [[crossing]] entry: adc_rst_n (asynchronous) to u_lane_0.adc_rst_n (adc_clk_0), ...

The entry latch of every chain and the latch behind its lane are clocked straight from scan_clk, not
through a clock mux, and functional mode had no scan_clk. Functional mode now holds scan_clk low,
since only the tester drives it and only in shift, so these latches stay open. The configuration
lists the link resets as reset crossings, the hold handshake and the Gray pointers as
synchronizers, the fifo words as qualified by the pointers, and two crossings that the check takes
on their reason alone. The adc reset enters the lanes at their own synchronizers, which the check
cannot see through the lane's view, and a scan chain ends on a link fifo word that drives scan_out.

Constraints
-----------

In functional mode scan_clk had no input delay and 40 register clock pins had no clock. In shift the
adc clock ports had no input delay and the lanes' core_clk pins had no clock, because the shift
constraints created scan_clk alone. The functional clocks now exist in every mode, since they can
run in shift and reach the lanes' pins ahead of the lanes' own muxes. A lane's view holds the arcs of
both clocks of each mux, so shift disables the lanes' core_clk and adc_clk arcs. A first attempt
that also created scan_clk in functional mode turned every lane pin into a domain of core_clk and
scan_clk for the crossings check, which then listed 33,216 crossings, so it was dropped.

The synchronizer and fifo word exceptions applied to scan_clk as well, where both ends run on one
clock in shift. They now start from the launching functional clock and end at the first stages on
the other clock, so the reset synchronizers' own clock is left to the reset ports' bound.

After the change the constraints check passed every item in both modes, and the exceptions check
passed with one note. With the latches open in functional mode, the bound through them at the end of
the scan constraints (scan_out of a lane to the first top register's scan input, both on core_clk)
is now a false hold path inside one clock, which the check leaves to the project's proof. Functional
mode holds scan_en low, so no register takes its scan input, but no assertion covers it yet.

Equivalence
-----------

The lanes' scan inputs now come from the entry latches, so 16 lane inputs differed from the
synthesised netlist and from the RTL. Holding scan_clk was refused because it is a clock of the
design, and holding the entry latches' clock pins or listing scan_in as rewired left the 16 inputs
unmatched. The lane's RTL leaves scan_in unread, and the lane's own equivalence check proves that
its netlist ignores scan_in while scan_en is low, so the lanes' scan inputs are now held.

.. list-table:: The first routed top before and after
   :header-rows: 1

   * - Item
     - Before
     - After
   * - crossings, unlisted in func
     - 287
     - 0
   * - crossings, clock pins with no clock
     - 32
     - 0
   * - equiv, macro inputs that differ
     - 16
     - 0
   * - rtl, macro inputs that differ
     - 16
     - 0
   * - setup at SS in func
     - -273.3 ps (scan_in[0] to scan_chain_0_lockup_entry/D), 98 endpoints
     - -108.2 ps (u_lane_0/bin_grant_bank[9]), 82 endpoints
   * - hold at FF in shift
     - -54.9 ps, 137 endpoints
     - -161.2 ps, 170 endpoints

The hold figures after the change come from the timing reports of the constraints check. The new
hold misses in shift are on the link fifo read registers and the pointer synchronizers, whose paths
on scan_clk no exception covers now. The flow times them on scan_clk too, so its hold repair reaches
them from the next run on.

Lockup latch clock slew
-----------------------

The clocks check read 154.65 ps of clock slew at TT in shift on scan_chain_15_lockup_0/CLK, with 15
pins over the 60 ps limit. The lane pins leave the scan_clk net before the tree is built, and the 32
latches then got a tree of their own from the port, with four leaves that each span two lanes (up to
107 um). A new step after the lane feeds puts each lane's four latches on a driver fed from the net
that feeds the lane's scan_clk pin driver, and removes the old tree. Tried on the routed database in
a scratch session, with placement parasitics at SS, the worst latch clock slew fell from 164.2 ps to
51.3 ps, and the step removed 39 cells. It stopped with FLW-0950 on a chain listing without lane
lines. It has not yet run in the flow.
