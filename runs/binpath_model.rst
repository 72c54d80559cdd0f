Bin-path loss model
===================

The lane queue and the bin arbiter are modelled cycle by cycle to count the records they lose at the
full-capture rate of 14.1 GBd. The model follows the RTL of the bin path, and its options select the
earlier rules so that their losses can be compared. The RTL as first written lost 7.8 records per
million crossings. With the lane fill class added as first specified (min(3, occupancy / 12)) it still
lost 0.47 per million, almost all of them while the queue had free slots. The column allocation, the fill
thresholds and the request count were then changed, and 10^9 crossings lost no record.

Model
-----

The model is ``model/binpath/binpath_model.cpp``, built with ``g++ -O2`` and run on one thread. The
traffic is random PAM4 at 14.1 GBd with uniform, independent symbols, sampled at 64 samples per frame
(T = 4.539 samples) from a random start phase. Each edge is a linear ramp over 0.3 UI between its two
levels, and the thresholds sit at mid-level. A crossing belongs to the interval of its first sample past
the threshold, which gives its lane and candidate index (3i + j), and its bank follows from the level
pair and threshold through the bank table of the specification. Each lane times the first six
candidates of a frame and counts the rest as timer overflow. A seed gives the same traffic under every
set of rules.

Rules of the RTL
----------------

These are the model's default rules and those of ``rtl/lane_queue.sv`` and ``rtl/bin_class_arbiter.sv``.

* Entry. A frame's binnable records are presented in cycle 9, packed in record order and held one cycle
  in a stage register, and written into slots in cycle 10.
* Slots. The 48 slots form 16 columns of 3, and a column takes at most one record a cycle. The k-th
  staged record goes to the k-th open column. The ranking for cycle t is registered in cycle t − 1
  from the free slots at the start of that cycle, so it lags the writes and pops by one cycle, with
  ties to the lower column. Whether a column is open is exact. A slot popped in a cycle can be written
  from the next cycle on. Records beyond the number of open columns are discarded (QUEUE_FULL), the
  later ones in record order.
* Requests. The request register loaded at the end of cycle c holds, per bank, valid, more and many for
  at least one, two and three records written or staged by then, and the age class min(3, age / 4) of
  the oldest written record (0 when the bank's records are all staged). Staged records are written
  before any grant based on this register can pop them.
* Fill class. bin_req_fill counts the records held after the cycle's pops and writes plus those staged,
  and is the number of the thresholds 30, 36 and 42 that the count reaches.
* Arbiter. A grant registered at the end of cycle t comes from the requests registered at the end of
  cycle t − 2, with the grants registered at the end of t − 1 and t − 2 discounted. A lane with one
  outstanding grant for the bank needs more, with two it needs many, and a discounted request keeps its
  fill class and takes age class 0. In each port class the banks are served in a rotating order that
  starts at bank (cycle mod 5), and each bank takes, among the lanes whose port is still free, the one
  with the highest fill class and then the highest age class. Ties go to the first lane in a rotation
  that starts at lane (cycle mod 8).
* Pop. The lane pops on the registered grant, registers the payload, and the bank loads its update
  register in the next cycle. Latency is counted from the write to the update register, and the
  shortest is 3 cycles for a record requested while staged.

The earlier rules are selected by options:

.. list-table::
   :header-rows: 1

   * - Option
     - Rule selected
   * - ``--allocation rotating --columns 8``
     - eight columns of six, the k-th staged record to the k-th open column from a start column that
       turns every cycle (the RTL as first written)
   * - ``--allocation shared``
     - any free slot takes any record, no column limit
   * - ``--request-written``
     - requests count written records only
   * - ``--fill-thresholds 12,24,36``
     - fill class min(3, occupancy / 12)
   * - ``--age-only``
     - no fill class
   * - ``--arbiter-stages 1 --entry-cycle 9``
     - the one-stage arbiter of the specification, which grants on the last request register and
       discounts one grant, with records written in the cycle they are presented

With ``--arbiter-stages 1 --entry-cycle 9 --allocation shared --request-written`` and the 12, 24, 36
thresholds the model gave the same losses, occupancies, latencies and throughput as the model it
replaces, which followed the specification (seed 2, 10^7 crossings, age class only and fill class).
Only the count of drain cycles differed, by one.

The model checks itself and exits with status 1 when a check fails: every crossing is timed or counted
as overflow, every timed record is binned or discarded once the pipeline has drained, no grant finds an
empty ready list (except after a requested staged record was discarded), and no bank takes two updates
in one cycle. Every run below passed all checks.

Runs
----

Each run is ``make -C model/binpath run SEED=S CROSSINGS=N RULES="..."``. The Makefile names the rule
sets of the RTL as first written (``run-found``), with the first fill class (``run-first-fill``) and
of the specification (``run-contract``, ``run-contract-age``). The runs with sixteen columns went
through ``make``, and the others ran the model with the same options directly.

.. list-table::
   :header-rows: 1

   * - Rules (``RULES``)
     - Seed
     - Crossings
     - Lost
     - Lost with free slots
     - Run time
   * - RTL as first written, age class only (``run-found``)
     - 1
     - 100,014,916
     - 778
     - 536
     - 23 s
   * - RTL as first written, fill 12, 24, 36 (``run-first-fill``)
     - 1
     - 1,000,011,033
     - 469
     - 463
     - 4 min 9 s
   * - same
     - 2
     - 100,004,756
     - 45
     - 45
     - 25 s
   * - same
     - 3
     - 100,014,632
     - 38
     - 38
     - 25 s
   * - 16 columns ranked by free slots (``--request-written --fill-thresholds 12,24,36``)
     - 1
     - 1,000,011,033
     - 13
     - 3
     - 7 min 18 s
   * - and fill 30, 36, 42 (``--request-written``)
     - 1
     - 1,000,011,033
     - 3
     - 2
     - 7 min 28 s
   * - and requests counting staged records: the RTL now (no ``RULES``)
     - 1
     - 1,000,011,033
     - 0
     - 0
     - 7 min 23 s
   * - same
     - 2
     - 100,004,756
     - 0
     - 0
     - not timed
   * - same
     - 3
     - 100,014,632
     - 0
     - 0
     - not timed
   * - the RTL now with shared slots (``--allocation shared``)
     - 1
     - 1,000,011,033
     - 0
     - 0
     - 4 min 24 s
   * - specification, age class only (``run-contract-age``)
     - 1
     - 100,014,916
     - 155
     - 0
     - 19 s
   * - specification, fill class (``run-contract``)
     - 1
     - 100,014,916
     - 0
     - 0
     - 19 s

The runs with the rotating columns, the shared queue and the specification's rules were made before the
column ranking took its final form. Those rules do not use the ranking, so they run the same code.

Cause and fix
-------------

The RTL as first written lost 778 records in 10^8 crossings, five times as many as the specification's
rules with age class alone (155). Two of its departures cost margin. The two-stage arbiter and the
staged entry keep every record about two cycles longer in the queue, which raises the mean lane
occupancy from 13.2 to 17.6 records. The column allocation discards a record whenever fewer columns
than entering records have a free slot, and 536 of the 778 records were lost that way::

   records_lost_queue_full 778
   records_lost_with_free_slots 536
   queue_occupancy_max 52
   full_columns_lane_cycles 44580299 723595 73577 10976 2500 767 216 63 7

With the fill class as first specified the queues lost 469 records in 10^9 crossings, 463 of them while
free slots were left. Three changes followed, each run over the same 10^9 crossings.

Columns. Sixteen columns of three, filled emptiest first, keep the columns level, so a record rarely
meets fewer open columns than records. The losses with free slots fell from 463 to 3. The ranking is
taken from the registered free slots, a cycle late, because a ranking on the free slots after the
cycle's writes missed timing in the lane queue by 26 ps at best. Eight columns ranked emptiest first
still lost records with free slots in trial runs, twelve columns of four lost more than sixteen at
14.6 GBd, and a shared queue (any slot for any record) would need a six-way select on every slot.

Fill thresholds. With 12, 24 and 36, most lanes sit in class 2 or 3 whenever the banks fall behind, so
the class does not single out the lane that is about to overflow. Thresholds of 30, 36 and 42 rank only
the deep lanes, and the loss fell from 13 to 3. The arbiter still compares two bits.

Requests counting staged records. A staged record is written one cycle before any grant on the request
that counts it can pop it, so the lane requests it one cycle earlier. This takes back one of the two
cycles that the RTL adds, and the mean latency fell from 8.0 to 7.0 cycles. No record was lost in
10^9 crossings with seed 1 or in 10^8 with seeds 2 and 3::

   records_lost_queue_full 0
   queue_occupancy_max 46
   queue_occupancy_above_40 527 lane-cycles, fraction 1.161e-06
   full_columns_lane_cycles 423185102 22552730 5973236 1663907 420186 93686 18734 3543 693 153 24 5 1 0 0 0 0
   latency_write_to_update_max 122 cycles

A requested staged record that is then discarded leaves one grant that finds no record, and the bank
idles for that cycle. This happens only after a loss.

.. list-table:: Seed 1, 10^9 crossings
   :header-rows: 1

   * - Figure
     - RTL as first written, fill 12, 24, 36
     - RTL now
   * - Records lost
     - 469 (463 with free slots)
     - 0
   * - Lane occupancy with staged records, largest / mean
     - 50 / 17.64
     - 46 / 15.44
   * - Lane-cycles above 32 records
     - 1.04e-3
     - 6.43e-4
   * - Lane-cycles above 40 records
     - 1.06e-5 (4,824)
     - 1.16e-6 (527)
   * - Latency from write to update, mean / largest
     - 8.01 / 126 cycles
     - 7.01 / 122 cycles
   * - Records binned per kcycle, min / mean / max
     - 17,071 / 17,624.7 / 18,180
     - 17,062 / 17,624.8 / 18,170
   * - Bank-cycles with an update
     - 88.1%
     - 88.1%
   * - Bank-cycles idle while a lane requests the bank
     - 6.63%
     - 6.59%

The margin is small. At 14.6 GBd (18.25 crossings a cycle, seed 1, 3x10^7 crossings) the RTL now lost
6 records and the RTL as first written with the first fill class 373.

Not modelled
------------

The zero loss rests on one run of 10^9 crossings and two of 10^8, all at 14.1 GBd with 0.3 UI edges,
and the largest occupancy of 46 leaves two slots. No other rate up to 14.1 GBd or edge shape was run
with the rules now in the RTL.

The model leaves out the bank reservations for link reads and writes and for the NEQ engine, the clear
after core reset and on request, FREEZE, and bin saturation. Every crossing is classified and none is
clamped, so the packed records of a frame are always its first records, and unclassified and clamped
records do not appear. The edges carry no jitter, noise or intersymbol interference, and frame
validity and resets are not modelled. The model and the RTL were not compared record by record. The
lane queue's unit testbench checks the slot ranking, the requests and the fill class against a
reference of its own in every cycle, and the bin path testbench checks every grant against the rule
above.
