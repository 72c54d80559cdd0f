Lane ECO round
==============

The routed lane of run 10 is taken through a scripted ECO round (``make lane-eco``, 6 threads). The
round reads ``6_final.odb``, extracts it with the platform's rules and reads the result at the slow
and fast corners, repairs slew and capacitance, buffers the two scan outputs, repairs setup with a
15 ps margin and hold with a 16 ps margin, legalizes the new and resized cells with every other cell
locked, and routes again. Its result is written as ``6_1_fill`` of the variant eco, from which the
flow's final report and GDS steps write ``6_final``.

No round has yet reached a routed database, so the lane's misses stand and no sign-off run was made
on an ECO result.

Extraction
----------

The flow's own extraction and the SPEF of the last sign-off run give the same timing on the routed
lane, to the reported 0.01 ps, with the flow's constraints:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup, slow (ps)
     - TNS, slow (ps)
     - Hold, fast (ps)
   * - extracted in the round
     - -48.59
     - -4,247.1
     - -3.60
   * - sign-off's SPEF
     - -48.59
     - -4,247.1
     - -3.60

Repairs
-------

Figures are from ``6_0_eco_before_timing.rpt`` and ``6_0_eco_repaired_timing.rpt``. After the
repairs, the changed nets carry placement estimates and the others their extracted values.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed lane
     - After the repairs (not routed)
   * - worst setup, slow
     - -48.6 ps
     - 8.7 ps
   * - TNS, slow
     - -4.25 ns
     - 0.0 ns
   * - worst hold, both corners
     - -3.6 ps
     - 16.0 ps
   * - slew misses, slow
     - 58 pins at sign-off (worst 370 ps against 320 ps)
     - none reported
   * - scan_out port buffers
     - none
     - scan_out_buffer_0 and scan_out_buffer_1 (BUFx4)

The slew misses come from enables of the queue that a NOR2x1 drives over about 80 um, for example::

   Net u_queue/g_column[14].g_row[0].written
    Wire capacitance: 25.3
    u_queue/_33742_/Y output (NOR2x1_ASAP7_75t_L) (90, 28)
    u_queue/g_column[14].g_row[0].u_payload_gate/u_icg/ENA input (ICGx1_ASAP7_75t_L) 0.3-0.4 (172, 34)

repair_design inserted 45 buffers in 35 nets and resized 7 cells. Setup repair worked on 365
endpoints within its margin, and stayed between -19 and -31 ps for most of its 17 minutes before
reaching 11.2 ps::

   [INFO RSZ-0040] Inserted 124 buffers.
   [INFO RSZ-0051] Resized 823 instances: 239 up, 0 up match, 0 down, 584 VT
   [INFO RSZ-0043] Swapped pins on 218 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 444 hold buffers.

Hold repair then lowered the worst setup slack from 11.2 ps to 8.7 ps (``u_slicer/own_symbols[2]``),
below the 10 ps aimed at, because it was allowed down to 5 ps.

Routing
-------

Three attempts at routing failed, and none wrote a database.

Removing the fillers after the parasitics were estimated stopped repair_design::

   [ERROR EST-0104] inconsistent parasitics state

The fillers are now removed first. Next, only the 6,875 nets whose pins had changed lost their wires,
and the detailed router started on the rest of the routing as it was. Twice it ran into::

   Completing 30% with 718662 violations.
   Completing 60% with 1124473 violations.

The same router on the unchanged lane, in a new session, gave 84 violations at 30% of its first
pass, and 249 at its end, after 30 minutes on 3 threads. The round now routes every data net again
from its guides and keeps the clock nets' wires. In the one run of that order, the wires were
removed before the incremental global route, which then routed all 51,198 data nets again and had
not ended after an hour. The script now removes them after the incremental global route. That
order has not been run.

Open
----

- A routed ECO database, its final report and GDS, and a full lane sign-off on it.
- The setup margin at the slow corner after routing, and whether the hold repair must keep more
  setup margin than 5 ps.
- The project's own checks (hold-buffer area, SLVT share, clock skew) and the scan shift on the ECO
  netlist.
