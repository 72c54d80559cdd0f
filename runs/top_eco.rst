Top ECO round on routed run 9
=============================

A scripted ECO round was tried on the routed database of run 9, to learn whether the top's last
slew and hold misses can be repaired on a routed top within a session. It was run outside the
Makefile, beside the global routing of run 10 (6 threads).

The round removed the fillers, extracted the routed wires with the platform's rules and read them
at both corners, read the top's constraints, opened the global routing incrementally, ran
``repair_design`` (slew and capacitance margins of 20%) and ``repair_timing -hold`` with a margin of
8 ps, legalized the new and changed cells with every other cell locked, closed the incremental
global routing and started the detailed router with the flow's own arguments.

The repairs found 175 slew violations and 264 endpoints with hold violations, and changed or added
431 cells; the incremental global routing left 888 nets without wires. The detailed router,
however, assigned tracks to the guides of every net (about 670,000 wire pieces), with the kept
wires of the other nets still in place, and its first pass went from no violation at 10% to 3,065
at 20%, at 30 GB of memory after 15 minutes. It was stopped there, since the global routing of run
10 shared the machine. This is the failure the lane's rounds met (runs/lane_eco.rst): the router
does not route only the changed nets, and the round that works removes every wire and routes the
whole design again from its guides, which at the top costs a full detailed route (about 75
minutes on 8 threads).
