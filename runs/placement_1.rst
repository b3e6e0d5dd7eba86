Placement by unit
=================

This record looks at where the units of ``pnce`` sit in the layout of commit
``dcdad80``, and holds them to the floorplan of the specification (section
Floorplan). The layout is the final database after the ECO (``6_final.def``
and ``6_final.v``). The congestion map comes from the global-route stage
(``5_1_grt.def``). No flow stage was run again for it.

Pictures
--------

You make the pictures with ``make layout-pictures``. Each picture has its
legend on the right, and the power grid is hidden in all of them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Picture
     - Content
   * - ``pnce_units.png``
     - Standard cells coloured by unit, with each SRAM labelled by its
       instance, slice and SRAM of that slice. Cells of no unit are grey.
   * - ``pnce_units_small.png``
     - The same at 480 pixels, without labels, for the README.
   * - ``pnce_clock.png``
     - Clock nets coloured by the gate or port above them, with clock
       buffers as white marks and clock gates as red marks. Other cells are
       grey, and the SRAMs are drawn as outlines.
   * - ``pnce_congestion.png``
     - Global-route usage of each gcell, with the gcells that the flow's
       router left over capacity circled.

A cell belongs to a unit by its hierarchical name in the netlist (for example
``g_slice[0].u_slice.*`` or ``u_solver.*``). The clock gates and synchronizers
are grouped apart from their units and drawn as boxed marks. Cells that
synthesis or repair added without such a name are grey and counted:

=============================================  ======
Grey cells                                     Count
=============================================  ======
Hold and repair buffers                        18,288
Taps and row ends                              8,612
Top-level logic and reset registers            5,763
Logic rebuilt by repair (``remap*``)           1,173
Port and scan buffers                          681
Clock tree buffers                             621
SRAM wrapper logic                             175
Total                                          35,313
=============================================  ======

The 129,796 fill and decap cells are not drawn. The top-level logic holds
5,979 cells in the synthesized netlist already (mostly inverters, AO32 and
full adders), because synthesis moves logic across module boundaries. Any
figure by unit below therefore leaves about 5% of the logic out.

Units against the floorplan
---------------------------

``make unit-regions`` reports each unit with its cell count, cell area,
centroid, and the box that holds the middle 90% of its cells in x and in y.
It reads the unit of each cell from the DEF and from the netlist and fails
when the counts differ or a unit has no cells. The intended regions come from
the same geometry that places the SRAMs (``flow/geometry.tcl``): channels at
x 18.9-54.2, 87.6-123.0, 191.9-227.2 and 260.6-295.9 um, the spine at x
139.7-175.1 um, and the corridor at y 86.2-112.6 um. Slice s is meant for
channel s mod 4, in the row of its own SRAMs (ports 2s and 2s+1). The lanes
and the output buffer are meant for the south half between channel 1 and the
spine, as the specification states for two lanes.

A unit sits where intended ("yes") when its centroid lies in its region, and
"near" when the centroid is within one SRAM width (16.72 um) of it. A unit
farther away is "far" and fails the check. The column "Inside" gives the share
of its cells in the region, and "Off" the centroid's distance from it.

=============================  ======  =====  ============  =========================  =======  ======  =======
Unit                           Cells   um2    Centroid      Intent                     Inside   Off     Verdict
=============================  ======  =====  ============  =========================  =======  ======  =======
``u_axis_in``                  781     169    176.6, 125.6  not stated                 n/a      n/a     n/a
``u_refgen``                   936     153    203.2, 124.1  spine                      1%       28.1    far
``g_slice[0]``                 6,343   1,006  94.0, 145.9   channel 0, north           10%      39.8    far
``g_slice[1]``                 6,322   1,002  145.2, 157.9  channel 1, north           20%      22.3    far
``g_slice[2]``                 6,305   1,006  201.5, 134.8  channel 2, north           86%      0.0     yes
``g_slice[3]``                 6,320   1,000  253.2, 151.2  channel 3, north           85%      7.4     near
``g_slice[4]``                 6,295   1,005  52.6, 97.4    channel 0, south           44%      0.0     yes
``g_slice[5]``                 6,421   1,013  133.8, 106.3  channel 1, south           44%      12.9    near
``g_slice[6]``                 6,419   1,016  213.8, 82.9   channel 2, south           48%      0.0     yes
``g_slice[7]``                 6,224   993    260.9, 96.4   channel 3, south           48%      0.0     yes
``u_solver``                   16,417  2,644  105.8, 83.7   spine                      29%      33.9    far
``u_cascade``                  1,929   308    211.4, 90.6   corridor                   78%      0.0     yes
``g_lane[0]``                  6,215   956    106.6, 52.0   south, channel 1 to spine  96%      0.0     yes
``g_lane[1]``                  6,326   956    173.7, 27.9   south, channel 1 to spine  68%      0.0     yes
``u_axis_out``                 2,424   434    102.6, 17.1   south, channel 1 to spine  90%      0.0     yes
``u_ctrl``                     841     147    172.3, 126.7  spine                      86%      0.0     yes
``u_apb``                      1,300   236    175.9, 133.1  spine                      71%      0.7     near
root clock gates               6       1      155.8, 98.8   corridor below the spine   100%     0.0     yes
SRAM clock gates               16      4      n/a           beside its own SRAM        n/a      2.8     yes
output buffer clock gates      4       1      107.3, 14.0   not stated                 n/a      n/a     n/a
synchronizers                  26      6      165.4, 128.4  not stated                 n/a      n/a     n/a
=============================  ======  =====  ============  =========================  =======  ======  =======

Coordinates and distances are in um. For the SRAM clock gates "Off" is the
largest distance of a gate from its own SRAM. The check ends with::

   unit_regions: 4 units far from their intent or unread

and exits 1. Given a copy of the netlist without the ``u_ctrl`` cells, it
printed ``FAIL control (u_ctrl): 841 cells in the DEF, 0 in the netlist`` and
also exited 1.

Findings
--------

The solver, the largest unit, lies along the west half of the corridor and in
the south of channel 1, with 29% of its cells on the spine. By its logic nets
it belongs near the spine: through buffers and inverters it shares 167 nets
with the cascade (centroid x 211), 145 with rebuilt logic (x 173), and 83 and
79 with the two lanes (x 107 and 174). The spine north of the corridor is
taken by slice 1, control, APB and the input stage instead. The reference
generator has few logic nets to anyone (at most 21, to rebuilt logic) and
ended in channel 2 beside slice 2.

Slices 0 and 1 keep their SRAM interface at the pins of their SRAMs, but
their bulk moved one channel east. Each has about 380 nets to its two SRAMs,
against 160 to 190 to logic rebuilt at the centre, 132 to its lane, and 65 to
the input stage. At two lanes, lane 0 reads subarrays 0, 2, 4 and 6 and sits
between channel 1 and the spine, so the lane-read bus pulls slice 0 east.
Slice 1 then took the north of the spine.

The flow places the standard cells without any region (``flow/`` has none),
so the channels and the spine guide nothing. This is the cause of all four
far units. The placement is already so in ``3_place.def`` (solver centroid
105.7, 83.7), and the later stages only add buffers.

The flow's router left 206 tracks over capacity on 182 gcells after the
repairs of the global-route stage, all of them horizontal. The circles in
``pnce_congestion.png`` lie over and beside ``u_sram_3`` and ``u_sram_4``,
which flank the spine, at x 120 to 135 um and 170 to 195 um. Most of them are
in the corridor and the rest up to 30 um north of it. That is
where the spine, the corridor and the slices that moved to the centre meet.
OpenROAD's global router, run again on ``5_1_grt.def`` with the layers and
reserves of ``flow/global_route.tcl`` and the stage's constraints (646 clock
nets on M4 to M7), resolved every overflow within 10 extra iterations. Its
map shows usage at 90% or more in 14% of the 192,096 gcells and at 100% in
0.8%, in the same places. Detailed routing of this layout ended without a
violation.

Proposed guidance
-----------------

The solver should be held to the spine, together with the reference
generator, control and APB, whose place is the spine too. Their cells take
3,180 um2, 46% of the spine's 6,896 um2. A region with a group of these cells,
made before global placement, does that. A slice needs no region of its own
for now, because a fence per channel would lengthen the 128-bit lane-read
bus. Run ``make unit-regions`` again once the spine is held.

.. code-block:: diff

   --- a/flow/config.mk
   +++ b/flow/config.mk
   @@ Placement
    export PLACE_DENSITY = 0.68
   +export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spine_region.tcl
    export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
   --- /dev/null
   +++ b/flow/spine_region.tcl
   @@
   +# Spine region
   +
   +source $::env(FLOW_DIR)/geometry.tcl
   +
   +set geometry [pnce_geometry]
   +set block [ord::get_db_block]
   +lassign [dict get $geometry core] core_left core_bottom core_right core_top
   +lassign [dict get $geometry spine] spine_left spine_right
   +
   +# Keep the solver, reference generator, control and APB on the spine
   +set region [odb::dbRegion_create $block spine]
   +odb::dbBox_create $region $spine_left $core_bottom $spine_right $core_top
   +set group [odb::dbGroup_create $region spine]
   +set members 0
   +foreach inst [$block getInsts] {
   +    if {[regexp {^u_(solver|refgen|ctrl|apb)\.} [$inst getName]]} {
   +        $group addInst $inst
   +        incr members
   +    }
   +}
   +puts "spine_region: $members cells kept on the spine"

The Makefile's ``PLACE_FILES`` would list the new script. A trial took the
floorplan database of this layout through a plain global placement in the
flow's placer (density 0.68, no timing, no repair), once as it is and once
with this region. The placer took the region as a fence:

==================  ==============  ===========================  ===========================
Unit                This layout     Plain placement              Plain placement, region
==================  ==============  ===========================  ===========================
``u_solver``        105.8, far      195.9, far (30% on spine)    157.5, yes (100%)
``u_refgen``        203.2, far      145.3, yes                   167.2, yes
``g_slice[0]``      94.0, far       73.7, far (19.5 off)         73.9, far (19.7 off)
``g_slice[1]``      145.2, far      113.9, yes                   132.1, near (9.1 off)
``u_ctrl``          172.3, yes      150.0, yes                   161.0, yes
``u_apb``           175.9, near     148.6, yes                   159.8, yes
==================  ==============  ===========================  ===========================

The x of each centroid is given in um. Slice 0 stays about 20 um east of
channel 0 in both trials, for the reason above.

Trial of the spine region in the flow
-------------------------------------

The region above was then taken through the whole flow, from placement to
the ECO, in a copy of the repository at commit ``ac3e39e`` (4 threads), as an
inclusive region so that buffers added later may also stand on the spine.
It held 19,667 cells. The flow's own timing of the routed stage and the
clock report of the final layout, against the same figures of the layout of
commit ``dcdad80``:

==================================  ================  ===================
Figure                              Without region    Spine region
==================================  ================  ===================
Setup WNS, SS (routed stage)        +7.0 ps           -21.4 ps (288 ends)
Hold WNS, FF (routed stage)         +9.0 ps           +5.5 ps
Insertion delay, SS                 328.3 ps          429.1 ps (missed)
Skew over registers and SRAMs, SS   26.5 ps           91.1 ps (missed)
Skew over cascade edges, SS         13.2 ps           21.1 ps (missed)
Cascade add, SS (DR6)               +55.7 ps          +67.8 ps
==================================  ================  ===================

Packed onto the spine at 46% of its area before any repair, the solver and
its neighbours left the clock tree a dense column to serve beside sparse
channels, and both the tree and the setup paths out of the spine got
longer. The region is therefore not taken. The four units stay where the
timing-driven placer puts them, which meets every timing target, and
``make unit-regions`` keeps failing on them as a listed finding. A region
that holds only the reference generator and control, or a softer density
weight over the spine, was not tried.

Not done
--------

* The trial was global placement alone, without timing-driven weights, the
  scan and cascade-buffer hooks, resizing or detailed placement.
* Units are found by instance name alone. The 5,763 top-level cells and the
  1,173 cells rebuilt by repair are not attributed, and a unit's links to
  them are counted as links to "rebuilt" logic, not to the unit behind them.
* The congestion map is OpenROAD's own global route, which ended without
  overflow, and not the flow's router, whose grid cannot be read. Only the
  flow's over-capacity gcells are taken from its congestion report.
* The input stage, the output buffer's clock gates and the synchronizers
  have no stated place in the specification and are reported only.
* ``runs/README.rst`` does not list this record, and the README still shows
  ``pnce_routed.png``.
