Lane routing with padded gates
==============================

The lane of the current RTL (the queue that reads its second record's age through the pop port,
*Queue age through the pop port*) routed globally with no overflow, but its detailed routing still
held 129 violations after twelve passes of 18 to 34 minutes each, and was stopped without a routed
database. After the sixth pass 931 of its 1,095 violations lay in one band of the queue's selection
logic (y = 42 to 48 um, x = 100 to 200 um), where OA22x2, OA33x2 and OA222x2 gates stand side by
side; 448 of the 1,095 were end-of-line keep-outs on M2 and M3.

Change
------

Legalization now keeps one free site on each side of every combinational gate with four or more
signal inputs (``flow/jde_lane/padding.tcl``): 11,542 instances of 162 masters. The adc capture
fence at the west edge is full and its 415 cells keep no padding, which is where the earlier trial
with one site on every cell stopped (DPL-0033). Global placement is unchanged; the clock-tree and
global-routing steps source the same file, so their legalization keeps the padding.

Both routing steps became stages of their own (``lane-grt`` and ``lane-route``), and detailed
routing stopped after the router's iteration 3, its fourth pass, and saved its database
(``DETAILED_ROUTE_END_ITERATION = 3``, antenna repair after the last round), since a stopped router
keeps nothing. The configuration's comment said three passes at first; it was corrected after the
run, and the routing stage's stamp was written again by hand for the corrected file.

Run
---

``make lane-final FLOW_THREADS=10`` at commit 16c4ce5, beside the top's clock tree at 4 threads.
That run's detailed routing, with the end at 16 passes, was stopped 26 minutes into its first pass
(24,129 violations at 80% of it), since 16 passes could not end within the session and a stopped
router keeps nothing. The routing stage was then split at commit a59ae64. Its global routes were
kept: the new global-routing stage's stamp was computed by ``flow/stage.sh`` from the committed
files and written by hand, since the change between the two commits touched only the
detailed-routing settings, which global routing does not read. ``make lane-route FLOW_THREADS=11``
then routed in detail from them, beside the top's global routing at 4 threads and a CI run.

.. list-table::
   :header-rows: 1

   * - Figure
     - no padding (commit eb24647)
     - padded gates (commit 16c4ce5)
   * - placed setup (scan inputs, ideal clocks)
     - -471.8 ps
     - -472.3 ps
   * - legalization, average and largest displacement
     - 0.3 um, 7.8 um
     - 0.4 um, 7.8 um
   * - setup after the tree, before and after repair
     - -52.2 ps, +0.018 ps
     - -51.3 ps, +0.224 ps
   * - hold buffers after the tree, hold after repair
     - 2,403, +6.0 ps
     - 1,518, +6.0 ps
   * - clock-tree stage time (10 threads)
     - 43 min
     - 1 h 32 min (82 min in the hold repair)
   * - extra rounds of global routing, overflow left
     - 2, none
     - 3, none
   * - M2 in use, all layers
     - 60.9%, 41.1%
     - 61.2%, 41.3%
   * - setup on the global routes, before and after repair
     - -52.5 ps, -0.033 ps
     - -58.8 ps, +0.080 ps
   * - hold buffers on the global routes, hold after repair
     - 192, +6.0 ps
     - 222, +6.0 ps
   * - violations at 80% of the first pass
     - 24,655
     - 24,129
   * - violations after passes 1, 2, 3 and 4
     - 36,552, 12,471, 10,487, 2,532
     - 35,591, 11,469, 9,625, 1,935
   * - pass times
     - 21.5, 32, 29, 34 min (10 threads)
     - 31.0, 47.0, 39.7, 34.1 min (11 threads)

The flow's own timing report after the tree, taken after the last legalization, reads -3.6 ps of
setup (TNS -3.9 ps) and +4.1 ps of hold at the slow corner. The hold repair after the tree spent
about 300 of its 1,560 iterations at -23.5 ps on ``u_slicer/period[5]`` before it moved on.

The first pass finds about as many violations with padding as without, so the padding is judged
by the later passes, where the band held the unpadded lane back.

The first round of detailed routing ended after its fourth pass with 1,935 violations, and wrote
its database (``5_2_route.odb``, then the fill and ``5_route.odb``) in 2 h 32 min; the unpadded lane
had 2,532 after the same pass. The passes were slower than the unpadded run's while a CI run and the
top's global routing shared the machine. The report of that pass, read with a scratch script, puts
1,101 of the 1,935 violations at y = 42 to 48 um and 196 above it, and 1,754 between x = 100 and
200 um: the band of the queue's selection logic still holds most of them. By kind, 1,035 are
end-of-line keep-outs and end-of-line spacing, 473 shorts, 315 metal spacing, 92 cut spacing and
20 rechecks; 889 of them are on M2.

Rebuild and a second round
--------------------------

The lane was built again from synthesis on a new machine, with the pin order file written by the
pin script (commit c4c4d6d): ``make lane-cts FLOW_THREADS=10``, ``make lane-grt FLOW_THREADS=10``
and ``make lane-route FLOW_THREADS=11``, beside the top's run 16 at 4 threads. Every figure above
came out the same (-472.3 ps placed, 222 hold buffers on the global routes, and 35,591, 11,469,
9,625 and 1,935 violations after the four passes), in much less time:

.. list-table::
   :header-rows: 1

   * - Stage
     - first machine
     - new machine
   * - clock tree
     - 1 h 32 min
     - 35 min
   * - global routing
     - 47 min
     - 17 min
   * - detailed routing, four passes
     - 2 h 32 min
     - 58 min (passes of 11, 16, 15 and 15 minutes)

A second round loaded the saved database and ran the router again with the flow's arguments. It
kept the wires, but it did not reroute any of them: its first three passes of about 8 minutes each
ended with 2,175 violations each, at the same wire length of 418,237 um, and it was stopped. The
round was then changed to destroy the wires of every net that the first round's report names (909
of 911 nets; the other two are the supplies) and route them again from their guides among the
other wires (commit 170af2d). Its passes left 13,080, 4,109, 3,323 and 1,672 violations, against
1,935 before it, and it was stopped in its fifth pass. Each run of the router starts its schedule
again, and only a long run reaches the later passes that weigh violations more. Detailed routing
is therefore one run to the router's iteration 15 (commit d0e8c0e), and the second round is kept
for what that run leaves, routing its nets once.

That run (``make lane-route FLOW_THREADS=11``, beside a CI run at 4 threads for its first 50
minutes) repeated the first four passes exactly and went on:

.. list-table::
   :header-rows: 1

   * - Passes
     - violations after each
   * - 5 to 10
     - 940, 557, 408, 288, 171, 133
   * - 11 to 16
     - 91, 36, 32, 32, 6, 5

It took 3 h 32 min in all, with passes of 6.7 to 11.6 minutes from the fifth to the eleventh, 16.6
to 21.0 minutes from the twelfth to the fifteenth and 2.7 minutes for the last, and saved its
database. The five violations left are three shorts and
two spacing violations, on M2 to M4::

    Short          u_queue/_24651_ and u_queue/net7014                  M2  (104.28, 45.27)
    Short          u_queue/_24756_ and VDD                              M3  (104.13, 44.80)
    Short          VDD and the payload clock of column 15, row 2        M3  (158.13, 45.34)
    Metal Spacing  u_queue/_24832_ and VDD                              M3  (104.22, 44.80)
    Metal Spacing  u_queue/_24763_ and the payload clock of column 7    M4  (104.97, 44.86)

Sign-off's routing check and the second round
---------------------------------------------

The database of the sixteen passes was filled and finished in a scratch variant (the flow's
``do-5_3_fillcell do-5_route do-finish do-gds`` at 4 threads, 5 minutes) and checked with
``signoff run signoff/jde_lane.toml --only routing,antenna,drc,lvs -j 4``. Sign-off's routing check
finds four of the router's five violations; the fifth, the M4 spacing to the payload clock of
column 7, is on a net with a non-default rule, which the check holds to the LEF's spacing. Its LVS
finds two shorts, VDD to the payload clock of column 15, row 2 and to ``u_queue/_24756_``, and
``u_queue/_24651_`` to ``u_queue/net7014``. The deck's DRC passed on 36 of the 150 windows (728 s).
The VDD shapes in the shorts are the M3 pads of the via stacks from the M2 rails to the M5 straps
at x = 104.13 and 158.13 um, and the cells around them, in the queue's selection band, abut on
every side.

Three second rounds started from that database, each destroying the wires of a set of nets and
routing them again among the other wires for five passes at most:

.. list-table::
   :header-rows: 1

   * - Nets routed again
     - violations after each pass (router)
     - sign-off
   * - the five signal nets named (clock nets kept)
     - 380, 319, then stopped
     - not run
   * - the seven nets named (``make lane-route2 FLOW_THREADS=11``, 78 min)
     - 457, 315, 308, 61, 53
     - routing 17 violations, LVS 4 shorts
   * - the 250 nets of every cell within 1 um of a violation (a scratch copy of
       ``route_on.tcl``, 6 threads)
     - 3,332, then 2,279 at 60% of the second pass, where it was stopped
     - not run

The router's counts on a reloaded database are not sign-off's: after the round of the seven nets it
reported 53 where the check found 17, and it reported 380 after the first pass of a round that had
rerouted five small nets. Each round made the lane worse than the sixteen passes had left it, and
the short to the payload clock of column 15 came back at the same place. The second round therefore
routes no net (``ROUTE_ON_ROUNDS = 0``), and the lane keeps the wires of the sixteen passes, with
four routing violations and two shorts open. They sit where the M3 pads of the supply via stacks
meet the densest cells; a new placement or supply grid there is the next step, and has not run.

The lane after the first four passes, drawn from their database without M1, M2 and M5, is
``runs/jde_lane_route1.png``.

Sign-off of the routed lane
---------------------------

``make signoff-lane SIGNOFF_THREADS=6`` at commit 5bdc419 signed off the lane of the sixteen passes
(the flow's fill, final report and GDS after the second round that routes no net) in about 25 minutes:
**SIGNOFF FAIL**, 20 checks passing (among them design, equiv, bench, coverage, mutants, gatesim,
rtl, structure, grid, placement, power, ir, drc, parasitics and sdc). Failed or open:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack (open)
     - setup at SS in func -54.3 ps, 414 of 8,273 endpoints, TNS -7.59 ns, worst
       ``bin_grant_bank[16]`` to ``u_queue/g_port[3].bin_q[1]``; hold at FF -0.6 ps on one
       endpoint in func and shift, ``u_queue/g_port[1].tie_q[7]`` to the scan input of
       ``u_queue/g_column[6].g_row[0].bin_q[2]``
   * - electrical
     - slew over 320 ps on 278 pins at SS (worst 420.8 ps at
       ``g_interpolator[1].u_interpolator/place10726/A``), 87 at TT and 91 at FF, in both modes;
       ``scan_out[0]`` and ``scan_out[1]`` meet logic with no port buffer
   * - clocks
     - core_clk port skew at SS in func 55.9 ps against 50 ps (124 of 1,450 port registers over,
       earliest ``u_queue/staged_tie[1][2]`` at 277.4 ps against a mean of 333.3 ps)
   * - crossings
     - the adc reset synchronizer's first stage ``u_capture.u_adc_reset_sync.u_sync.stage[0]``
       feeds the lockup latch ``scan_chain_0_lockup_0``: it ends the chain's adc_clk segment, and
       the stitching script moves a first stage only away from the end of the whole chain
   * - routing, lvs
     - the four violations and two shorts above
   * - record
     - the figures differ from ``runs/signoff.csv``, which holds the lane of the previous RTL

The flow's last estimate on the global routes was +0.080 ps of setup; on the extracted wires the
grant paths into the queue miss by 54.3 ps. Power at TT is 11.99 mW.

The project's own checks on the same database (``make lane-hold-buffers lane-slvt lane-clocks
scan-shift-lane FLOW_THREADS=2``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold-buffer area
     - pass, 2.49% against 8% (2,409 buffers, 175.62 of 7,053.24 um2)
   * - SLVT share
     - pass, 4.49% against 32% (2,580 of 57,474 cells)
   * - core_clk skew and insertion at SS
     - skew **fail**, 102.9 ps against 100 ps (4,014 sinks, 267.9 to 370.8 ps); insertion pass,
       370.8 ps against 595 ps
   * - core_clk skew and insertion at FF
     - pass, 64.6 ps and 221.6 ps
   * - adc_clk skew and insertion
     - pass, 9.9 ps and 88.4 ps at SS, 6.0 ps and 52.0 ps at FF
   * - scan shift
     - pass, both chains of the final netlist

The routed lane, drawn from its final database (cells and supply shapes, without M1, M2, M5 and the
signal wires) by ``scripts/layout_picture.tcl``, is ``runs/jde_lane_route.png``.
