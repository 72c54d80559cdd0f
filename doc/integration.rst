============================
Lassen-JDE integration notes
============================

``jde_top`` is a hard block that the acquisition ASIC places once per 64 GS/s
channel. It takes the channel's eight ADC slices on its west edge, drives the
channel's TIE records to the acquisition memory on its east edge, and talks to
the instrument controller over a 16-bit link on its north edge. Its floorplan is
360.23 um wide and 481.14 um tall, and the final outline is the one in the
block's LEF. Ports, packets and registers are
specified in *Lassen-JDE interface*, and the function in
*Lassen-JDE specification*.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 1.0 GHz
     - ASIC clock generator, enters north
   * - ``adc_clk_0`` to ``adc_clk_7``
     - 1.0 GHz
     - forwarded with ADC slice k on the west edge, frequency-locked to
       core_clk
   * - ``ctl_clk``
     - 250 MHz
     - controller clock, asynchronous to the others
   * - ``scan_clk``
     - 100 MHz
     - tester shift clock, used only with test_mode high. May run or stop in
       func, where it has no effect

Each adc_clk_k is timed as synchronous to core_clk. At the block pins it must
lag core_clk by 750 ps, held within +-120 ps in operation, drift included. The
setting is made once at bring-up. It puts the block's 80-bit transfer from
each lane's capture register to core_clk near mid-cycle, and the block's
timing has no margin for a phase outside the window.

The ADC slice launches its samples on adc_clk_k, and at the block pins they
must arrive 60 ps to 450 ps after adc_clk_k. Data and clock of one slice
should therefore be routed together. The block times them at the pin because
nothing outside it can compensate the insertion delay of its capture tree.

The TIE outputs are timed from the mean core_clk arrival at the block's
registers, 40 ps to 500 ps, and the link from the mean ctl_clk arrival, 1.6 ns
each way. The chip's core_clk tree to the acquisition memory and its ctl_clk
tree to the controller must be balanced to the block's insertion delay, whose
target is 595 ps for core_clk.

Every clock must run while its resets are asserted, because the block resets
its registers synchronously.

Resets
======

``core_rst_n``, ``ctl_rst_n`` and ``adc_rst_n`` are active low and may be
asserted and released at any time, alone or together, in any order. Each must
be asserted for at least 16 ns with the clocks running. The block synchronizes
assertion and release in every domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Use
   * - ``core_rst_n``
     - whole engine, configuration to reset values, counters and bins cleared,
       link reset
   * - ``ctl_rst_n``
     - link only, configuration and bins kept
   * - ``adc_rst_n``
     - ADC capture of all eight lanes, frames invalid until release

After core reset is released the block clears its bins for 32 core cycles.
STATUS.FRAMES_VALID rises when that clear has finished and every lane is out
of adc reset, 35 core cycles after the block's synchronized release. The first records follow once three symbols have been decided
from valid samples. While the core is in reset every record on the
``tie_k`` pins is empty.

Link and link_reset
===================

The link is a valid/ready channel of 16 bits in each direction on ctl_clk. The
controller may send requests back to back and must keep accepting responses
while it waits to send.

``link_reset`` is high while either side of the link is in reset after
``core_rst_n`` or ``ctl_rst_n``, and for at least two ctl_clk cycles after it.
While it is high the block takes and sends no word. When the controller sees
it high, it must drop any partly sent request and any partly received
response and start again with a new request once ``link_reset`` is low. A
request whose response was cut off may or may not have taken effect, so the
controller reads back what it needs. ``adc_rst_n`` does not reset the link.

Bring-up
========

1. Start core_clk, ctl_clk and every adc_clk_k, with test_mode and scan_en
   low, and set each adc_clk_k to lag core_clk by 750 ps at the block pins.
2. Assert all three resets for at least 16 ns, then release them.
3. Wait for ``link_reset`` to fall, then read ID (0x4A44_0106 with six timers).
4. Write THRESHOLD_0 to THRESHOLD_2 for the signal's levels, and CDR_PERIOD
   for the symbol rate (64 divided by the rate in GBd, in samples).
5. When STATUS.FRAMES_VALID is set, close the loop with CONTROL.CDR_CLOSED
   and follow CDR_PERIOD_NOW until it settles.
6. Clear the counters and send CLEAR_BINS to start a measurement. A counter
   stops at 2^32 - 1, which CROSSINGS reaches after about 0.24 s at
   14.1 GBd.
7. To read out, set CONTROL.FREEZE, wait for STATUS.BIN_PATH_IDLE, then send
   NEQ or READ_BIN requests.

Scan test uses test_mode and scan_en high, with scan_clk at 100 MHz on 16
chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. The chain lengths come
from scan insertion and are listed with the hand-off.

Supply and bump sites
=====================

The block has one supply, VDD and VSS. Its mesh on M8 and M9 must be fed at
bump sites on a 50 um pitch for each rail. The rows of sites run across the
block's full width, so that each of the five SRAM groups in the east column
lies under a row, with sites directly over every group. Each site is a pad of
20 um square over the M9 straps of its rail: VDD sites lie at x = 25 um + k
50 um and VSS sites 25 um east of them, in rows at y = 25 um + k 50 um, and one
site of each rail lies over the centre of each SRAM group, moved east or west
onto the nearest strap of its rail. The exact coordinates follow from the
block's power grid (``make bump-sites``) and are given with the hand-off.

The block's static IR limit is 2.5% per rail, counted from its bump sites to
every cell, and shared as 2.0% in the top and 0.5% in each lane. The drop in
the chip's supply network above the bump sites is not part of it. The SRAMs
draw 2 mW each, 40 mW in all. The block's total power is measured on the
testbench's sustained workload at sign-off, and has not been run yet.

Pin sides
=========

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - west
     - ``adc_clk_k`` and ``adc_data_k``
     - lane 0 south to lane 7 north, each slice at its lane's height
   * - east
     - ``tie_k``
     - lane 0 south to lane 7 north, each bus at its lane's height
   * - north
     - clocks, resets, link, ``link_reset``, test_mode, scan_en, scan chains
     -
   * - south
     - none
     -

The floorplan script places the pins and writes the pin order file, which
gives every pin's edge, layer and position. That file is part of the hand-off
and is not reproduced here.

Hand-off views
==============

The Makefile builds these views from the routed database of each level, under
``build/jde_lane/results/asap7/jde_lane`` and ``build/jde_top/results/asap7/jde_top``.
The top's views include the eight placed lanes. The timing views are written
from each mode's constraints without port drivers, one corner a session.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Variants
     - Target and file
   * - GDS
     - ``jde_top``, ``jde_lane``
     - one
     - ``make lane-final``, ``make top-final``: ``base/6_final.gds``
   * - LEF abstract
     - ``jde_top``, ``jde_lane``
     - one
     - ``make lane-abstract``, ``make top-abstract``: ``views/NAME.lef``
   * - Liberty timing model
     - ``jde_top``, ``jde_lane``
     - modes func and shift, corners SS, TT and FF
     - ``make lane-abstract``, ``make top-abstract``:
       ``views/NAME_MODE_CORNER.lib`` (corner slow, typical or fast)
   * - Verilog netlist
     - ``jde_top``, ``jde_lane``
     - final, after routing
     - ``make lane-final``, ``make top-final``: ``base/6_final.v``
   * - SPEF
     - ``jde_top``, ``jde_lane``
     - one per corner
     - written by sign-off: ``build/signoff/NAME/parasitics/CORNER.spef``
   * - SDC
     - ``jde_top``, ``jde_lane``
     - modes func and shift
     - ``constraints/NAME_MODE.sdc`` with ``NAME.sdc`` and ``NAME_scan.sdc``
   * - pin order
     - ``jde_top``, ``jde_lane``
     - one
     - written by the pin script at the floorplan: ``base/NAME.pin_order``
   * - hold-buffer report
     - ``jde_top``, ``jde_lane``
     - area against the 10% and 8% budgets
     - ``make lane-hold-buffers``, ``make top-hold-buffers``

The lane's views of the flow's constraints, in which test_mode and scan_en are
free (``views/jde_lane_CORNER.lib``), are the ones that the top's flow and
sign-off read.

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS, TT and
FF. The kit's SRAM macro has a single typical Liberty model, which is used at
every corner, so every figure involving the SRAM pins is an estimate.
