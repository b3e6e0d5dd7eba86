Unit regions, second trial
==========================

This record tries twice more to hold the units of ``pnce`` to the floorplan
of the specification (section Floorplan) with placement regions alone, so
that ``make unit-regions`` passes. Both attempts ran in a copy of the
repository at commit ``ed216dd`` with 4 threads, from the floorplan of the
current build, through global route. The second also ran through detailed
routing and the ECO to the final layout. Neither passes, and neither is
proposed for the flow.

Units at the start
------------------

The current flow places the release 1.1 netlist. Its placement, and the final
layout made from it, have nine units far from their intent, not the four of
the layout in the first placement record. At placement:

=============================  ==============  =======
Unit                           Centroid (um)   Off
=============================  ==============  =======
``u_refgen``                   247.6, 104.3    72.4
``g_slice[0]``                 94.8, 154.4     40.6
``g_slice[1]``                 175.5, 172.1    52.6
``g_slice[2]``                 162.2, 140.7    29.7
``g_slice[5]``                 165.5, 102.5    42.7
``g_slice[6]``                 173.5, 92.7     18.4
``u_solver``                   111.3, 88.9     28.4
``u_ctrl``                     201.4, 130.2    26.2
``u_apb``                      206.0, 138.4    30.8
=============================  ==============  =======

The cause is the lane-read bus. At two lanes lane 0 reads the even slices and
lane 1 the odd ones. Lane 0 sits west of the spine (x 103) and lane 1 at its
south end (x 176). Each slice has about 130 nets to its lane, so slices 1 and
5 of channel 1 are drawn east across the spine, and slices 2 and 6 of channel
2 west across it. They meet on the spine. The solver, whose links go to the
cascade (157 nets), the lanes (62 and 50) and control (31), is pushed west
into the south of channel 1. Control, APB and the reference generator, which
link mostly to one another and to the input stage (control also evenly to
all eight slices), are pushed east into channel 2. Slice 0 follows lane 0
into the north of channel 1, which slice 1 left free.

Regions in the flow's placer
----------------------------

The placer closes every region to all other cells, whatever the region's
type. Its log says so at the start of global placement::

   [INFO GPL-9040] Regions that hold cells are closed to all others, whatever
   their type: cells of no region, buffers of ports and clock trees among
   them, need rows outside.

A region is therefore a fence that also keeps out the top-level logic that
synthesis moved out of the unit, the repair buffers and the clock buffers.
This is a likely cause of the clock misses of the spine region in the first
placement record. A region that covers the whole core fails at once
(``GPL-0303``, no free rows for the top-level cells).

Attempts
--------

Both attempts use one hook, ``flow/place_regions.tcl``, sourced before global
placement (``export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_regions.tcl``,
and the script added to ``PLACE_FILES``). It sorts the cells by unit with the
procedures of ``flow/units.tcl`` and lets each top-level cell join a fenced
unit that holds at least two thirds of the cells on its nets (1,656 cells in
attempt 1 and 1,663 in attempt 2). Each region is sized from the area of its
cells for 55% fill, with 2 um of free rows at both sides:

.. code-block:: diff

   --- a/flow/config.mk
   +++ b/flow/config.mk
   @@ Placement
    export PLACE_DENSITY = 0.68
   +export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_regions.tcl
    export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
   --- a/Makefile
   +++ b/Makefile
   -PLACE_FILES := flow/global_place_post.tcl flow/scan_stitch.tcl ...
   +PLACE_FILES := flow/place_regions.tcl flow/global_place_post.tcl flow/scan_stitch.tcl ...

The regions of each attempt:

1. Solid regions for the far units only: the reference generator, control
   and APB in one box on the spine just north of the corridor, and slices 0,
   1, 2, 5 and 6 each in a box of its own channel, starting at the corridor.
   The solver was left free, on the expectation that it returns to the spine
   once the slices leave it. A first form at 45% fill without the top-level
   cells missed setup by 449 ps at placement, because those cells stood
   outside the slices' boxes.
2. As attempt 1, but each box is cut into columns of 6 um with gaps of
   1.2 um, so that a register stands at most 3 um from rows open to clock
   and repair buffers. Lane 1, which attempt 1 pushed east to x 202, is held
   to the south end of the spine.

Results
-------

The column without regions is the same flow run in the same way on the
current placement. It reproduces the final figures of commit ``ed216dd``.
Setup is at SS and hold at FF in the flow's timing. The clock figures at the
clock-tree stage are the placement-based estimates of ``4_cts_clock.log``.

==================================  ===================  ===================  ===================
Figure                              Without regions      Attempt 1            Attempt 2
==================================  ===================  ===================  ===================
``u_refgen``                        far (72.5)           yes                  yes
``g_slice[0]``                      far (40.6)           yes                  yes
``g_slice[1]``                      far (52.7)           yes                  yes
``u_solver``                        far (28.2)           yes                  near (13.3)
Other units far                     5                    lane 1 (27.3)        lane 0 (27.5)
Setup, placement                    -96.4 ps             -383.7 ps            -222.2 ps
Setup, clock tree                   +11.3 ps             +2.1 ps              +2.0 ps
Insertion / skew, clock tree        385.4 / 66.9 ps      416.4 / 100.2 ps     402.4 / 90.6 ps
Cascade-edge skew, clock tree       5.9 ps               32.5 ps              38.2 ps
Setup / hold, global route          +1.1 / +4.7 ps       -25.8 / +3.8 ps      -8.5 / +4.4 ps
Overflow, global route              178 tracks           143 tracks           133 tracks
Setup / hold, final layout          +0.2 / +1.3 ps       not run              +1.6 / +1.1 ps
Insertion / skew, final layout      338.8 / 59.2 ps      not run              349.5 / 73.8 ps
Cascade-edge skew, final layout     4.0 ps               not run              26.3 ps
``make unit-regions``               fails, 9 far         fails at placement   fails, 1 far
==================================  ===================  ===================  ===================

Distances from the intent are in um. The other units far without regions
are slices 2, 5 and 6, control and APB. Attempt 1 was judged on the
verdicts of its placement, which the later stages hardly move (in attempt 2
the solver's centroid went from 188.6, 96.3 at placement to 188.4, 96.5 in
the final layout). Detailed routing of attempt 2 ended without a router
violation. Its final clock report reads::

   insertion delay                            349.5 ps  (limit 380.0)  met
   skew over registers and SRAMs               73.8 ps  (limit  60.0)  MISSED
   skew over both cascade edges                26.3 ps  (limit  20.0)  MISSED

Without regions the estimates of the clock-tree stage also miss insertion
and skew, and the final layout meets them. From the clock-tree stage to the
final layout the skew fell by 8 ps without regions and by 17 ps in attempt 2.

Both attempts fail. Attempt 1 misses setup at global route, and its skew
estimate (100.2 ps) lies 33 ps above that without regions. Attempt 2 misses
the skew and cascade-edge bounds in the final layout. Neither passes
``make unit-regions``.

What limits it
--------------

* A closed region moves the problem to the next unit left without one. In
  attempt 1 lane 1 lost the south of the spine to the solver and went east. In
  attempt 2 lane 0 lost the south of channel 1 to slice 5 and went west to
  x 60.
* The intents crowd the middle. Channel 1, the spine and the corridor between
  them hold about 14,200 um2 of rows, and the specification places there
  slices 1 and 5, both lanes, the output buffer, the solver, the reference
  generator, control and APB: 7,560 um2 of cells, 53% of the rows before
  the top-level logic, the repair and hold buffers and the clock tree. The
  placer's target density is 68%, and a region must also leave rows open for
  the cells that it excludes.
* The clock tree of the current flow keeps 0.8 ps of the skew bound. With the
  units fenced, the latest registers come about 11 ps later, and the edge
  registers of the cascade, which moved west (centroid x 109 against 228),
  spread over 26 ps. Setup at placement is recovered by the repairs of the
  clock-tree stage in both attempts, but attempt 1 lost it again at global
  route.

By the areas above, a third attempt would need a region for lane 0 as well,
at a fill of about 75% in the south of channel 1, which would take the
corridor from the cascade. It was not tried. The nine units stay where the timing-driven placer
puts them, and ``make unit-regions`` keeps failing as a listed finding.

Not done
--------

* Attempt 1 was not taken past global route.
* No seed other than the flow's own was tried.
* ``runs/README.rst`` does not list this record.
