Own checks with the cascade buffers at the pins
===============================================

``make signoff`` of commit a1dabc8 (``signoff_4.rst``) wrote the hand-off
views and ran ``make own-checks`` on the ECO's netlist and DEF. All nine
checks passed:

==================  ===============================================  ==================================  ======
Target              Check                                            Figure                              Result
==================  ===============================================  ==================================  ======
``scan-sim``        64 bits through each of the 16 chains            16 passed, 0 failed                 pass
``xcheck``          control outputs known after reset                26 passed, 0 failed                 pass
``slvt-share``      SLVT at most 28% of cells                        12.5% (14,369 of 114,571)           pass
``outline``         utilization at RTL freeze 62% within one point   61.87%                              pass
``outline``         final die as planned, 1.6:1 within 2%            314.820 x 198.720 um, 1.584:1       pass
``clock_report``    insertion 380 ps and skew 60 ps                  SS 328.3 and 26.5 ps,               pass
                                                                     FF 205.1 and 24.5 ps
``clock_report``    both cascade edges within 20 ps                  SS 13.2 ps, FF 5.5 ps               pass
``clock_report``    cascade add at SS with 5% OCV (DR6)              +55.7 ps                            pass
``idle-power``      idle standard-cell power at most 15% of load     12.35% (5.534 of 44.802 mW)         pass
``cascade-pins``    each west cascade pin against its east twin      156 pairs                           pass
``check-views``     views against the routed block within 10 ps      worst 1.0 ps (SS), 994 port bits    pass
``abutment-sta``    two abutted instances, SS setup and FF hold      sum +50.7 / +145.5 ps,              pass
                                                                     total +56.1 / +153.7 ps
==================  ===============================================  ==================================  ======

The clock report of this run still read the base variant's final DEF and
SPEF, from before the ECO, which adds hold buffers and no clock buffer. The
make file now passes it the ECO's.

The cascade add has 22 ps less than in ``own_checks_2.rst`` (+78.0 ps), and
the edge registers spread 13.2 ps instead of 7.6 ps at SS. Idle power rose
from 11.80% to 12.35%. Placement and the clock tree changed with the buffers,
and neither difference was analysed further.

The views were checked against the routed block in ``check-views``; a copy
of the SS view with the arcs of ``casc_e_sum_num[0]`` shifted by 20 ps
(``tests/faults/shift_arc.py``) failed it, and a copy of the FF view with
``casc_e_sum_valid`` 160 ps early failed ``abutment-sta`` on hold
(``handoff_1.rst``).
