Own checks of the frozen RTL
============================

``make signoff`` ran ``make own-checks`` on the final database of its layout
(commit d43319e, frozen RTL 02333bf) after the whole sign-off run, with the
ECO's netlist and DEF. All seven checks passed:

==================  ===============================================  ==================================  ======
Target              Check                                            Figure                              Result
==================  ===============================================  ==================================  ======
``scan-sim``        64 bits through each of the 16 chains            16 passed, 0 failed                 pass
``xcheck``          control outputs known after reset                26 passed, 0 failed                 pass
``slvt-share``      SLVT at most 28% of cells                        14.0% (15,948 of 114,111)           pass
``outline``         utilization at RTL freeze 62% within one point   61.87%                              pass
``outline``         final die as planned, 1.6:1 within 2%            314.820 x 198.720 um, 1.584:1       pass
``clock_report``    insertion 380 ps and skew 60 ps                  SS 342.2 and 25.4 ps,               pass
                                                                     FF 209.6 and 22.2 ps
``clock_report``    both cascade edges within 20 ps                  SS 7.6 ps, FF 6.5 ps                pass
``clock_report``    cascade add at SS with 5% OCV (DR6)              +78.0 ps                            pass
``idle-power``      idle standard-cell power at most 15% of load     11.80% (5.268 of 44.634 mW)         pass
``cascade-pins``    each west cascade pin against its east twin      156 pairs                           pass
==================  ===============================================  ==================================  ======

The clock report read the base variant's final DEF and SPEF, from before the
ECO, which adds hold buffers and no clock buffer. Later runs read the ECO's.

Idle power
----------

``make idle-power`` simulates the final netlist through the workload three
times: once for the windows' times (the bench passes on the netlist too),
then from the first loaded beat to the last, and over the idle window, each
writing the toggle counts of every net. The timer sets each net's density
and duty on its driver and reports power at TT with the layout's
parasitics. SRAM power is left out of both figures.

The first measurement, on the layout before commit 02333bf, gave 15.15%
(6.945 of 45.833 mW) and failed. Grouped by unit, the idle window drew
2.92 mW in the 611 clock buffers and 1.28 mW in the 730 flops of the output
side, which ran on the ungated clock. Their queue, entry pair and metadata
now have gates of their own, and the output register's gate stays closed
while no beat is shown or held:

================  =========  =========  =======
Figure            Before     After      Limit
================  =========  =========  =======
Load, cells       45.833 mW  44.634 mW
Idle, cells       6.945 mW   5.268 mW
Ratio             15.15%     11.80%     15%
================  =========  =========  =======

The rest of the idle power is the clock trunk up to the root gates, the
cascade, the input slice, control and the APB registers, which keep their
clock by design, and leakage.

Failures on bad inputs
----------------------

=================  ===========================================================  ==========================
Target             Bad input                                                    Result
=================  ===========================================================  ==========================
``idle-power``     the layout before the output side's gates                    15.15%, 0 passed, 1 failed
``cascade-pins``   DEF copy with ``casc_e_sum_num[7]`` one track (0.144 um)     1 problem, 0 passed,
                   higher (``tests/faults/move_pin.py``)                        1 failed
``outline``        the final DEF in place of the floorplan's (``FREEZE_DEF=``)  64.64%, 3 passed, 1 failed
=================  ===========================================================  ==========================

The other checks were seen to fail in ``own_checks_1.rst``.
