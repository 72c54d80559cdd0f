Continuous integration flow
===========================

``make ci-flow`` takes the lane from synthesis through global placement in its own flow variant
(``ci``) and then runs ``scripts/check_floorplan.tcl`` on ``3_3_place_gp.odb``. It fails when a log
of the variant shows a constraint that matches nothing (an OpenSTA warning that an object was not
found, or that an exception names no valid object), and when the check finds an unconstrained
endpoint, an unclocked register, an unconnected supply pin or grid, an illegal macro, or a miss of the
floorplan and scan targets.

On the RTL snapshot of lane run 2, with 8 threads, the target took 6 min 14 s: 2 min 8 s of Yosys,
58 s for the floorplan steps and 2 min 5 s of global placement, then the check.

First run
---------

The first run failed in the check on the supply grid::

   [WARNING PSM-0039] Unconnected instance g_interpolator\[4\].u_interpolator/_2581_/VDD at location (13.200um, 27.839um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   FAIL  grid of VDD connected PSM-0069

After global placement the cells are not yet on their rows, so their rails cannot touch the grid. The
check now holds only fixed cells to the grid (``check_power_grid -floorplanning``) whenever the
placement is not legal, and every cell to it otherwise. The logical connection of every supply pin is
still checked on every cell. The flow also runs ``global_connect`` after global placement and after
placement repair, so that the port and repair buffers join the supply nets.

The check on unconstrained endpoints first failed on 3,348 scan inputs, left open until the chains
are stitched. The scan replacement now connects each scan input to its own register's output, so the
shift path is timed and loaded, and the stitching replaces that connection.

Deliberate faults
-----------------

A copy of the globally placed lane (``3_3_place_gp_bad.odb``) was given three faults by an OpenROAD
script: ``adc_data[5]`` was moved to the east edge, one scan register lost its scan enable, and one
NAND2 cell lost its VDD connection. The check failed with exit status 2::

   FAIL  every endpoint constrained and every register clocked
   FAIL  1 supply pins unconnected
   FAIL  every pin on its edge and layer {adc_data[5] on the east edge on M6}
   FAIL  1 scan enables unconnected
   floorplan check: 4 failed

On the unchanged database every item passed, with utilization at 59.0%, 3,880 scan registers and no
plain register.

Not covered
-----------

The lane has no macro, so the macro items pass on zero macros there. Scan chains are not yet
stitched, so the check counts scan registers and their enables but no chains.

Lane of 190 rows
----------------

On the 190-row lane (*Lane height and routing reserve*) the check failed on a clean clone of commit
c1e6b74, after the function checks had passed::

   FAIL  1 cells outside the core
   floorplan check: 1 failed

The cell was one register, ``u_tagger/ahead_valid``, whose box after global placement ended at
x = 225.993 um against the core's 225.990 um. Global placement does not put cells on sites, and
detailed placement moves them onto the rows. CI now takes the lane through detailed placement and
checks the targets there. On the same clone's detailed placement every item passed, with
utilization at 60.1% against 58%, a lane height of 51.3 um and 4,108 scan registers.
