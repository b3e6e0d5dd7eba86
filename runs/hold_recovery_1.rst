Hold and area recovery, first runs
==================================

These runs start release 1.2, a new implementation of release 1.1's
function with the same outline and pins. Each was made in its own worktree
and build folder on four threads, from the synthesis and placement of
commit ``d559eee`` (release 1.1's RTL through the release flow), and judged
at global route before the promising ones went through routing and the
repair on the routed layout.

Release 1.1 baseline
--------------------

Release 1.1's database, rebuilt from commit ``8f04980`` in a clean checkout
by the release run (*Release 1.1*), was measured with this commit's
scripts:

======================================================  ==============
Figure                                                  Release 1.1
======================================================  ==============
Hold buffers (``make hold-classes``)                    10,033
Cell area (sign-off's ``cell_area_um2``)                16,165.8 um2
Standard-cell power at the workload, TT (idle check)    44.631 mW
Of it hold cells / clock tree / registers / other       0.21 / 12.25 / 25.69 / 6.44 mW
Sign-off ``power_mw`` and leakage                       87.6 mW, 2.226 mW
Abutted total and sum setup slack (``abutment-sta``)    +24.5 ps, +66.8 ps
Units off their floorplan regions (``unit-regions``)    4
======================================================  ==============

``hold-classes`` by class: SRAM inputs 6,572 (2,208 endpoints, served at a
median of 45.1 ps), scan shift 2,828 (served at 32.4 ps), input ports 531,
register to register 101, scan enable 1. The power split is ``scripts/power_split.tcl`` on
the load window's activity.

Causes found
------------

* The router's hold repair pads ends that already meet the margin. With
  the padding off (``HOLD_REPAIR_ARGS`` in ``tools/``) and a 5 ps margin,
  a repair of the same clock-tree database put in 2,366 hold cells instead
  of 6,081, and ended at +5.1 ps at FF. This is most of the surplus that the
  earlier record could not explain.
* The SRAMs were clocked about 20 ps after their writers. Hanging each SRAM
  gate one tree level up cut the global-route hold buffers from 13,629 to
  9,031. The SRAM write paths keep a median setup slack of 286 ps at SS.
* The flow bars every cell below drive one, the kit's delay cells
  (``HB1xp67`` to ``HB4xp67``) included. Freed for hold repair from global
  route on, one delay cell replaces two or three buffers. Placement keeps
  the bar, because its sizing put an ``HB1xp67`` on a cascade port.
* Margins from correlation: on release 1.1's database the global-route
  estimate of FF hold slack read up to 4.1 ps high at the 99th percentile of
  the endpoints within 20 ps of the margin (worst 9.6 ps), and the flow's
  extraction agreed with sign-off's to 0.3 ps. Global-route repair now keeps
  5 ps and the repair on the routed layout 1 ps.
* The abutted total was limited by a weakly buffered register-to-port path
  (a scan flop driving 12.8 fF through an ``INVx1``). Repair now gets a
  cascade output budget 120 ps tighter than the committed one.

Runs
----

=========================================  ===========  =======  ========  ==========  ===========
Run (figures at global route)              Hold cells   Cells    Setup SS  Hold FF     Stage
=========================================  ===========  =======  ========  ==========  ===========
base: release flow on the 1.1 RTL          13,629       125,082  +6.6      +10.1       global route
r1: SRAM gates one level up                9,031        120,297  +6.9      +10.2       global route
r2: r1 and delay cells from the tree on    6,597        117,562  -2.6      +10.2       global route
r3: r2 and clock gates from synthesis      7,444        107,424  +0.7      -1.9        global route
r4: r1, delay cells, margins, no padding,  2,936        251,457  +0.2      +1.3        final
    cascade output budget                  (final)      (final)  (final)   (final)
r5: r4 and clock gates from synthesis      4,055        234,579  +3.8      +1.2        final
=========================================  ===========  =======  ========  ==========  ===========

Final cell counts include taps, fill and decap. Slacks are in ps, from the
flow's own timing. Run r2 freed the delay cells from the clock tree stage on,
and its setup repair then left a scan output path at -2.6 ps; r3's placement
with them freed put a delay cell on a cascade port and stopped.

Run r4 is the flow of commit ``ed216dd``. Its clock report at SS: insertion
338.8 ps, skew over registers and SRAMs 59.2 ps (limit 60), cascade edges
4.0 ps. The SRAMs now set the early end of the skew, so the skew has under
1 ps in hand. An estimate of the abutted paths on the routed layout with
the flow's extraction (the same script gives 10.5 and 45.0 ps on release
1.1, whose views give 24.5 and 66.8 ps) reads 79.5 ps for the total and
89.4 ps for the sum. The outline and all 998 pins equal release 1.1's
abstract (``make check-pins``).

Run r5 gated 10,704 register bits behind 1,003 clock gates that synthesis
inferred, and saved about 11,700 synthesized cells. Its clock tree missed
the skew bound (67.0 ps at SS) and the cascade-edge bound (68.0 ps at SS),
so it is not taken.

Not done
--------

* Power was not measured on r4 or r5: the gate-level runs of the workload
  had not finished.
* ``make hold-classes`` was not run on r4, so its hold cells are counted by
  name (``hold<N>``) in the final DEF, not by class.
* No sign-off run, hand-off views, ``abutment-sta`` or ``unit-regions`` of
  a release 1.2 layout.
