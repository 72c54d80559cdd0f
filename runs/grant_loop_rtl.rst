Grant loop: RTL change
======================

The lane's request age leaves the lane, the top's arbiter turns it into a grant, and the grant
comes back into the lane to pop the queue and to step the request age in the cycle in which it
arrives. This loop of three register stages across the partition edge missed setup at both levels
after every ECO round (*Lane ECO round*, The grant loop; *Top ECO round*). This record gives the
reason for the RTL change made after the RTL freeze, the alternatives measured, and the figures that
decided it. Every figure below is read on a synthesized lane without placement or wires (the
floorplan database of a build of its own, slow corner, the flow's constraints), with a scratch
OpenSTA script that reports the worst slack of the paths from the ``bin_grant_*`` inputs to each
group of registers. Such figures are optimistic by the wires and the tree, and serve to compare
netlists of one RTL against another.

What the grant reached
----------------------

In the lane of the fourth ECO round (commit 1d8137e), the grant's bank number selected the head of
one of its class's five banks, every one of the 48 slots compared its predecessor pointer with that
head, the ages of the matching slots were ORed, stepped and chosen into ``head_age`` and
``bin_req_age``. The same head was decoded into the column it frees, which fed the count of reopened
columns ahead of every column (``column_rank``, ``open_columns``), through a chain over the four
ports that counts each column once.

The change (commit c452a35)
---------------------------

* Each slot holds its bank and its place in the bank's list (the number of records ahead of it)
  instead of a link to its predecessor. A pop moves every record of its bank one place up. Each
  bank's second record (place 1), its slot and age, are found from the slot registers alone, so a
  pop chooses among ready values.
* Each bank's head column, its free slots and whether it stays open after the cycle's write are
  found ahead of the grant, and so is whether a pop of that bank would reopen a column. The grant
  chooses among them; a lower port that pops the same column still takes it first.
* The arbiter registers the grant one-hot as well (one bit per bank, at most one a class), and the
  lane takes it so; the lane's ``bin_grant_valid`` port is gone, and ``bin_grant_bank`` has 20 bits.
  The top keeps the bank numbers for the payload.
* The lane's budget for the grant inputs rises from 150 to 200 ps, for the top's wire to the far
  lanes.

The behaviour at every port and in every cycle is unchanged: both benches pass as before (``make
bench``, 20 runs; ``make bench-lane``, 12 runs) with the same figures (17,607 records binned a
thousand cycles, no record dropped), and the reference model is untouched. A deliberate fault in
the first version of the change, whose second-record logic the change keeps (the second record
taken at place 2), failed the lane's bench: none of its 7 items passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Worst slack from the grant inputs
     - Worst register groups
     - Cell area (synthesized)
   * - before (eco4's synthesis)
     - 96.3 ps
     - ``bin_req_age`` 96.3, ``column_rank`` 99.9, ``open_columns`` 103.2, ``head_age`` 108.3
     - 6,012.8 um2
   * - second record and place ahead of the grant, column logic as before
     - 76.8 ps
     - ``column_rank`` 76.8, ``open_columns`` 89.3, ``place_q`` 200.4, ``head_age`` 389.2
     - 6,404.3 um2
   * - and the reopened column compared per port ahead of the count
     - 115.0 ps
     - ``column_rank`` 115.0, ``place_q`` 145.4, ``open_columns`` 152.3
     - 6,592.8 um2
   * - and, in place of the per-port compare, each bank's reopened columns ahead of every column
     - 122.3 ps
     - ``column_rank`` 122.3, ``open_columns`` 138.2, ``place_q`` 183.9
     - 6,834.0 um2
   * - per-port compare, and the grant one-hot (the change taken)
     - 163.2 ps
     - ``column_rank`` 163.2, ``place_q`` 178.6, ``open_columns`` 206.0
     - 6,620.3 um2

Over all paths of the lane taken, the worst outside the ADC capture band are ``cfg_freeze`` to
``queue_empty`` (120.9 ps, 90.9 before) and the write side of the queue from ``staged_valid``
(148.0 ps, 205.5 before), which now also feeds each bank's reopened column.

Not taken:

* each bank's reopened columns ahead of every column (the fourth row): 241 um2 for 7 ps;
* the allocation found from the slot registers in the cycle that uses it, so that no grant reaches
  the ranking at all: the grant paths then had 149.2 ps, but the write side of the queue, from the
  slot registers through the ranking, the accepted entries and the list counts, had 0.2 ps;
* a tighter delay target for ABC (ABC_CLOCK_PERIOD_IN_PS of 850 and 650 against 1000): the same
  netlist, since ABC sees the grant inputs arriving at zero and these paths within its target.

What the change costs
---------------------

10% more cell area in each lane, which widens the lane at 58% utilization from 245.2 to about
269.7 um, and with it the lane column of the top. The lane and the top are therefore rebuilt from
synthesis; their figures are in the records of those runs.
