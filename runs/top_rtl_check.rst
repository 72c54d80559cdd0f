Top RTL comparison
==================

The sign-off run on the routed top failed its comparison with the RTL (check rtl) while the lane
passed the same check::

   fail outputs: 1 of 979 outputs differ from the RTL: link_rx_ready
   fail registers: 1485 of 8397 registers' next states differ from the RTL:
        u_bin_path.u_arbiter.g_class[0].u_class.staged_ahead[0][10], ...
   note: 1257 registers of the RTL have no partner: ...g_class[2].u_class.staged_zero[4][0], ...
   note: 1026 registers of the final netlist have no partner: scan_chain_0_lockup_0, ...

The synthesized netlist alone (``1_2_yosys.v`` and ``1_synth.odb`` as the final netlist) fails in
the same way, so the cause lies in synthesis and not in the back end.

Cause
-----

The slang front end reads every unpacked array of registers as a memory (``staged_ahead``,
``staged_plain``, ``staged_once``, ``staged_zero`` and ``last_win`` of the class arbiter,
``centre`` and ``odd_multiple`` of the CDR loop, ``increment`` of the event counters). The
coarse synthesis steps merge and widen these memories before they are mapped to flip-flops, so
the bits of several words end up in one wide word under the name of word 0 or 1. In the netlist the four
written slots of ``staged_ahead`` (28 bits each) became ``staged_ahead[0][0]`` to
``staged_ahead[0][111]``. The check reads the RTL with the same front end and maps each memory
word by word, which gives ``staged_ahead[1][1]`` to ``staged_ahead[4][55]``. Slot 0 is never
written, but the RTL reading keeps its bits as registers that hold their value, and these were
paired by name with the packed netlist bits. Those pairs differed, and the registers and the
output fed by them could not be proved.

Nothing in the logic differs. With the names restored, every output of the same RTL and all but
22 of its registers are proved equal to the netlist, and the random runs find no difference in
those 22.

Fix
---

The top's synthesis maps the memories right after the RTL is read (``flow/synth_memories.tcl``,
hooked in as ``SYNTH_CANONICALIZE_TCL``). Each word then becomes its own registers under its
element name, as in the check's reading of the RTL. The register count is unchanged. The
lane's netlist has the same packed names (``held_crossing[0]``, ``centre_sum[0]``) but its check
passes, so the lane is synthesized as before.

Both runs below compare the synthesized netlist with the RTL
(``signoff run ... --only rtl,equiv -j 3``). The first uses the unchanged synthesis of the routed
top and the second uses the resynthesized top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Memories mapped late (unchanged)
     - Memories mapped on reading
   * - rtl, outputs
     - 1 of 979 differ (link_rx_ready)
     - 979 of 979 proved
   * - rtl, registers
     - 1,510 of 8,395 differ
     - 9,381 of 9,403 proved, 22 on random runs
   * - registers without a partner, RTL and netlist
     - 1,256 and 944
     - none
   * - rtl, random runs
     - not reached
     - 0 differences in 64 runs of 20,000 cycles
   * - equiv
     - pass
     - pass
   * - check time
     - 3 min 51 s
     - 5 min 33 s
   * - registers in the netlist
     - 9,275
     - 9,275
   * - cells in the netlist
     - 62,839
     - 62,424

The 22 points that rest on random runs are the wide counters of the bin path, the phase detector
total of the CDR loop and two bits of ``increment``. These are arithmetic cones that the prover
leaves undecided.

Not checked
-----------

The top has not been placed and routed again with the new synthesis, so the check has not yet run
on a routed netlist. The routed top also failed 16 lane scan inputs (``u_lane_*/scan_in``) in both
rtl and equiv. The synthesized netlist shows none of these because the chains are stitched after
global placement, so that failure comes from the stitching and is not addressed here.
