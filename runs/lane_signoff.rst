Lane routing and first sign-off
===============================

The lane of clock-tree run 9 was routed and finished with ``make lane-final`` on 8 threads, and then
signed off in full with ``signoff run signoff/jde_lane.toml -j 8``. The flow took 169 minutes from
placement to GDS, of which detailed routing took about 100. Global routing had no overflow (M2 at
67% of its resources). Detailed routing started at 27,076 violations and reached 0 in its seventh
iteration.

The full run gave SIGNOFF FAIL. Most failed items were pending rows under which nothing failed any
more, which now name only the top. Then ``signoff run --only timing,crossings`` ran again after the
constraint fixes below.

.. list-table:: Sign-off figures of the routed lane
   :header-rows: 1

   * - Figure
     - Value
   * - synth_cells, logic_cells, placed_cells
     - 46,606, 42,214, 51,804
   * - cell area, utilization
     - 6,575.8 um2, 63.7% of the core
   * - router_violations, drc_violations
     - 0, 0 (17,443 markers in 14 rules that stock blocks break too, not judged)
   * - wire length
     - 344,275 um
   * - power (bench workload, typical corner)
     - 11.87 mW
   * - static IR drop
     - 0.46% (3.25 mV), against the lane's 0.5% share
   * - lines, branches
     - 100%, 99.3%
   * - mutants, control mutants
     - 90%, 95%
   * - setup slack at SS, func
     - -48.2 ps (second run)
   * - hold slack at FF, func and shift
     - -3.6 ps (second run)

Passed in the full run: design, bench, coverage, mutants, gatesim, equiv, rtl, structure, size,
placement, macros, grid, routing, antenna, power, ir, drc and lvs, apart from the stale pending
rows. The first run failed timing on scan paths in functional mode::

   fail setup/func/SS: -0.2706 ns (at least 0), scan_chain_1_lockup_0/Q to u_capture/transfer_samples[59]$_DFF_P_/SI
   fail hold/func/SS: -0.57322 ns (at least 0), scan_in[1] to u_capture/capture_samples[46]$_SDFF_PP0_/SI

The library keeps the checks at a scan register's SI pin when scan_en is held low, so the chain was
timed from the adc_clk lockup latch and from the scan ports across the adc window. In functional mode
those paths now keep a bound of one cycle without a hold check, with the reason in the constraints.
A false path in their place left the crossings between the related clocks unbounded, which the
constraints check rejected. The adc ports are judged against scan_clk's mean arrival in shift,
the lane's adc_clk is related to core_clk, and the adc reset has its crossing entry.

Still failing after the second run:

- setup at SS, -48.2 ps on 257 endpoints, all from the grant inputs into the queue's head and age
  registers (``bin_grant_bank[4]`` to ``u_queue/head_age[2][3]``);
- hold at FF, -3.6 ps on 7 endpoints in func and 16 in shift, from the TIE threshold registers to
  the tagger;
- slew at SS on 58 clock-gate enables of the queue's payload rows (worst 370 ps against 320 ps);
- ``scan_out[0]`` and ``scan_out[1]`` meet logic with no port buffer, because stitching removed the
  tie that drove them and added no buffer.

These are left to a scripted ECO on the routed database, which is not written yet. The core_clk skew
of 109.5 ps (own check, after the tree) also stands.
