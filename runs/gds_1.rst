Two lanes to GDS
================

This run took the RTL with its default of two lanes through the whole flow,
from a clean build folder: synthesis, floorplan, placement, clock tree,
global and detailed routing, fill, the final database with its DEF, SPEF and
GDS, and the ECO on the routed database. It used eight threads. A run of the
same RTL with the M5 straps at their earlier pitch came first and is compared
under the power grid below.

Size
----

Synthesis gave 93,290 cells, 17,877 of them registers. The outline came out
at 310.392 x 194.400 um of core (60,340 um2), and the placed design fills
62.6% of it. ``make check_floorplan`` passed all ten checks, and SLVT cells
are 11.9% of the final cells.

==============  ========  ======================
Stage           Time (s)  Result
==============  ========  ======================
synthesis       17        93,290 cells
placement       50        overflow 0.099
clock tree      38        repaired at SS and FF
global route    23        243 tracks of overflow
detailed route  21        no router violation
final and GDS   35        DEF, SPEF, GDS
ECO             41        no router violation
==============  ========  ======================

``make flow-ci`` on four threads took 221 s from the RTL to the checked
detailed route.

Timing
------

The worst path after placement, with ideal clocks, ran from the reference
generator into the slices (-64.8 ps). The repair after the clock tree closed
it. From the clock tree on, each stage is timed with the constraints read
again on its own clock arrivals, as sign-off reads them:

==============  ===========  ==========  ==========
Stage           Setup, SS    Hold, FF    Hold, SS
==============  ===========  ==========  ==========
clock tree      +13.8 ps     +10.0 ps    +21.6 ps
global route    -1.3 ps      +11.1 ps    +29.0 ps
detailed route  +7.0 ps      +9.3 ps     +28.7 ps
ECO             +7.0 ps      +12.6 ps    +31.7 ps
==============  ===========  ==========  ==========

The one endpoint that missed at global route (``m_axis_tready`` to
``u_axis_out.out_valid``) met on the extracted wires of the detailed route.

The ECO found no setup violation, padded the 6 endpoints under the 10 ps
hold margin, routed the changes without a router violation, and left setup
unchanged.

Clock tree
----------

``scripts/clock_report.tcl`` on the database after the ECO, with its
extracted parasitics (late arrivals with OCV):

.. code-block:: text

   Corner slow
     registers  309.6 to  334.9 ps, SRAMs  315.5 to  331.2 ps
     insertion delay                            334.9 ps  (limit 380.0)  met
     skew over registers and SRAMs               25.3 ps  (limit  60.0)  met
     cascade west input   310.7 to  325.8 ps
     cascade east output  310.8 to  317.8 ps
     skew over both cascade edges                15.1 ps  (limit  20.0)  met
   Corner fast
     insertion delay                            205.8 ps  (limit 380.0)  met
     skew over registers and SRAMs               24.1 ps  (limit  60.0)  met
     skew over both cascade edges                 5.9 ps  (limit  20.0)  met

   Cascade add at SS with 5% OCV
     launch  u_cascade.west_num[2]$_DFFE_PP_/CLK              clock at  311.5 ps
     capture u_cascade.east_num[15]$_DFF_P_/CLK               clock at  314.4 ps
     slack 70.8 ps

The two cascade edge register groups stand at opposite edges of the die and
hang on different leaves of the ungated tree. The tree held them within
15.1 ps of each other, so no separate matched branch was built for them.

Power grid
----------

With M5 straps every 5.4 um, the flow's static drop analysis of the final
database at SS read 3.31% on VDD and 3.44% on VSS, at 311 mW with the
default activity. The worst nodes lay on the M1 rails in the channels, where
the cells are densest. Halving the strap pitch to 2.7 um cut the drop by half
and cost some horizontal routing room:

==================  ===========  ===========
Figure              5.4 um       2.7 um
==================  ===========  ===========
Drop on VDD         3.31%        1.47%
Drop on VSS         3.44%        1.51%
Overflow (tracks)   151          243
Setup at SS, route  +11.0 ps     +7.0 ps
Hold at FF, route   +1.6 ps      +9.3 ps
Router violations   0            0
==================  ===========  ===========

Not checked
-----------

Sign-off was not run on this layout. Timing comes from the router's own
extraction, and every path through an SRAM rests on its typical-only view,
so those figures are estimates. The drop analysis used the default activity
at SS and the SRAMs' own Liberty power, not the workload and the 2.5 mW per
SRAM that sign-off takes. The shift mode was not timed here, and ASAP7 has
no antenna rules, so the antenna check found nothing to repair.
