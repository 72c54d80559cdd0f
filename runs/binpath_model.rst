Bin-path loss model
===================

The lane queue and the bin arbiter were modelled cycle by cycle before their RTL was written, to measure how many crossings they lose at the full-capture rate of 14.1 GBd. Arbitration on the age class alone lost 1.3 records per million. With a lane fill class compared ahead of the age class no record was lost in 10^9 crossings, and that rule was adopted for the arbiter.

Model
-----

The model is ``model/binpath/binpath_model.cpp``, built with ``g++ -O2`` and run on one thread. The traffic is random PAM4 at 14.1 GBd with uniform, independent symbols, sampled at 64 samples per frame (T = 4.539 samples) from a random start phase. Each edge is a linear ramp over 0.3 UI between its two levels, and the thresholds sit at mid-level. A crossing belongs to the interval of its first sample past the threshold, which gives its lane and candidate index (3i + j), and its bank follows from the level pair and threshold through the bank table of the specification. Each lane times the first six candidates of a frame and counts the rest as timer overflow.

The lane queue has 48 slots and one ready list per bank, oldest first. A frame's records enter in record order in one cycle, which stands for cycle 9, and the later records are discarded when the free slots run out. The request register, the arbiter, the registered grant, the pop with its registered payload and the bank update register follow the timing in the specification (Bin path, Requests and arbitration). This includes the rotating start bank (cycle mod 5), one record per lane port and class, and the discount of the previous cycle's grant. Ties go to the first lane in a rotation that starts at lane (cycle mod 8), the same for every bank. Latency runs from the cycle in which a record enters the queue to the cycle in which it is loaded into its bank's update register, so the shortest is 3 cycles.

Two arbitration rules can be selected:

* Age class only (``--age-only``). Each bank is granted to the requesting lane with a free class port and the highest age class, min(3, age / 4).
* Fill class, then age class (default). Each lane also registers a fill class, min(3, occupancy / 12), where the occupancy counts the records in its queue after the pops and entries of the cycle. The arbiter compares the fill class first and the age class second. A discounted request keeps its fill class and takes age class 0.

The model checks itself and exits with status 1 when a check fails. Every crossing must be timed or counted as overflow, every timed record must be binned or discarded once the pipeline has drained, no grant may find an empty ready list, and no bank may take two updates in one cycle. Every run below passed all checks.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Rule
     - Crossings
     - Run time
   * - ``make -C model/binpath run-age-only SEED=1 CROSSINGS=1e9``
     - age class only
     - 1,000,011,033
     - 2 min 56 s
   * - ``make -C model/binpath run SEED=1 CROSSINGS=1e9``
     - fill, then age
     - 1,000,011,033
     - 2 min 52 s
   * - ``make -C model/binpath run SEED=2 CROSSINGS=1e8``
     - fill, then age
     - 100,004,756
     - 17 s
   * - ``make -C model/binpath run SEED=3 CROSSINGS=1e8``
     - fill, then age
     - 100,014,632
     - 17 s
   * - ``make -C model/binpath run-age-only SEED=2 CROSSINGS=1e8``
     - age class only
     - 100,004,756
     - 17 s

The seed-1 age-class run was made before the fill class was added, when age class was the only rule. The seed-2 age-class run was repeated with the ``--age-only`` option and matched the earlier output line for line, so the option reproduces the old arbiter. Both rules see the same traffic for a given seed.

Age class only
--------------

With seed 1 the queues lost 1,316 records, spread over all eight lanes::

   arbitration age_only
   records_lost_queue_full 1316
   records_lost_per_lane 249 190 106 211 48 165 209 138
   loss_events 838 lane-cycles, first in cycle 54881
   queue_occupancy_above_40 14682 lane-cycles, fraction 3.235e-05
   bank_idle_on_port_conflict 74626868 bank-cycles, fraction 6.576e-02

Seed 2 lost 100 records in 10^8 crossings, the first in cycle 230,387, so the loss does not depend on one seed.

The banks are busy in 88.1% of bank-cycles, which is what the load needs. In a further 6.6% a bank stays idle although a lane requests it, because every requesting lane's class port has already gone to another bank earlier in the rotation. A lane whose records bunch in one port class then drains at one record a cycle in that class while its backlog grows. The age class stops at 3 after 12 cycles and says nothing about the depth of the lane, so a nearly full lane gets no preference over lanes that hold records of the same age class. Its whole backlog passes 48 and the entering records are discarded.

Fill class ahead of age class
-----------------------------

A 2-bit fill class per lane, min(3, occupancy / 12), is registered with the request and compared ahead of the age class. A lane holding 36 records or more is preferred over every shallower lane for each bank it requests while its class port is free, and the rotation still settles ties of equal fill and age class. With seed 1 no record was lost and the largest occupancy was 44::

   arbitration fill_then_age
   records_lost_queue_full 0
   queue_occupancy_max 44
   queue_occupancy_above_40 123 lane-cycles, fraction 2.710e-07
   bank_idle_on_port_conflict 77373103 bank-cycles, fraction 6.818e-02
   latency_entry_to_update_max 125 cycles

The rule does not remove the idle bank-cycles, which rise from 6.58% to 6.82%. It changes which lane is served when lanes compete for a class port, so backlog moves from the deepest lanes to shallower ones. The mean occupancy and mean latency rise slightly while the tail above 32 records falls by a factor of 12 and the tail above 40 by a factor of 120.

.. list-table:: Seed 1, 10^9 crossings
   :header-rows: 1

   * - Figure
     - Age class only
     - Fill, then age
   * - Crossings per cycle
     - 17.625
     - 17.625
   * - Records binned per kcycle, min / mean / max
     - 17,066 / 17,624.7 / 18,169
     - 17,073 / 17,624.8 / 18,166
   * - Records lost, queue full
     - 1,316 (in 838 lane-cycles)
     - 0
   * - Lane queue occupancy, largest / mean
     - 48 / 13.19
     - 44 / 13.34
   * - Lane-cycles above 24 records
     - 1.29e-2
     - 6.56e-3
   * - Lane-cycles above 32 records
     - 5.99e-4
     - 5.01e-5
   * - Lane-cycles above 40 records
     - 3.24e-5 (14,682)
     - 2.71e-7 (123)
   * - Latency from entry to update, mean / largest
     - 6.99 / 150 cycles
     - 7.06 / 125 cycles
   * - Records with latency above 16 cycles
     - 2.14e-2
     - 3.05e-2
   * - Bank-cycles with an update
     - 88.1%
     - 88.1%
   * - Bank-cycles idle while a lane requests the bank
     - 74,626,868 (6.58%)
     - 77,373,103 (6.82%)

The kcycle figures are taken over 56,738 whole kcycles after the first. The crossings themselves fall to 17,060 in some kcycles, so the testbench's binned_per_kcycle figure must be a mean over its run to be held to 17,400.

.. list-table:: Seeds 2 and 3, 10^8 crossings each
   :header-rows: 1

   * - Seed, rule
     - Records lost
     - Largest occupancy
     - Lane-cycles above 40
     - Largest latency
     - Idle while requested
   * - 2, age class only
     - 100
     - 48
     - 1,298
     - 125 cycles
     - 6.58%
   * - 2, fill, then age
     - 0
     - 42
     - 4
     - 140 cycles
     - 6.82%
   * - 3, fill, then age
     - 0
     - 43
     - 3
     - 109 cycles
     - 6.81%

The grant discount is still needed with the new rule. Without it (``make -C model/binpath run-no-discount SEED=1``, 10^7 crossings) 90 records were lost, 1,170,392 grants found no record and the mean occupancy rose to 23.7. The seed-1 run with the discount lost nothing over the same traffic.

Not modelled
------------

The margin rests on one run of 10^9 crossings and two of 10^8, all at 14.1 GBd with 0.3 UI edges. The largest occupancy of 44 leaves four slots, and no longer run, other rate or other edge shape was made with the adopted rule. The model frees a popped slot for entries only from the next cycle, whereas the specification lets it take an entering record in the same cycle. The model therefore has fewer free slots than the queue, never more.

The model leaves out the bank reservations for link reads and writes and for the NEQ engine, the clear after core reset and on request, FREEZE, and bin saturation. Every crossing is classified and none is clamped, so unclassified and clamped records, which never enter the queue, do not appear. The edges carry no jitter, noise or intersymbol interference, and frame validity and resets are not modelled.
