Own checks on the two-lane layout
=================================

``make own-checks`` ran the project's own checks on the final database of the
two-lane run (``6_final.v``, ``6_final.def`` and ``6_final.spef`` of the base
variant) and on the RTL. These checks cover the targets that sign-off does
not measure. Three of the five passed.

==================  =========================================  ================================  ======
Target              Check                                      Figure                            Result
==================  =========================================  ================================  ======
``scan-sim``        64 bits through each of the 16 chains      16 passed, 0 failed               pass
``xcheck``          control outputs known after reset          22 passed, 4 failed               FAIL
``slvt-share``      SLVT at most 28% of cells                  13.1% (14,723 of 112,591)         pass
``outline``         utilization 62% within one point           64.70%                            FAIL
``outline``         outline 1.6:1 within 2%, wider than tall   1.584:1 (-1.00%)                  pass
``clock_report``    insertion 380 ps and skew 60 ps            SS 319.4 and 21.1 ps,             pass
                                                               FF 195.6 and 19.3 ps
``clock_report``    both cascade edges within 20 ps            SS 5.2 ps, FF 2.9 ps              pass
==================  =========================================  ================================  ======

``make own-checks`` ended with ``3 passed, 2 failed``.

Scan shift
----------

The chains were shifted at 10 ns in shift mode (``scan_en`` and
``test_mode`` at 1, both resets released), with ``clk`` and ``pclk`` in
phase. The lengths come from the stitch report in the placement log
(14 chains of 1,176 flops, chain 0 with 1,175 and chain 15 with 234 on
``pclk``). Every chain returned its pattern after exactly its length. Each
scan flop drives the next one from its inverted output, so chain 0, with an
odd length, returns the pattern inverted::

   chain  0: 1175 flops, 64 bits out after 1175 shifts, inverted, pass
   chain 15:  234 flops, 64 bits out after 234 shifts, not inverted, pass
   16 passed, 0 failed

Known outputs after reset
-------------------------

``m_axis_tlast`` and ``m_axis_tkeep`` become unknown one cycle after
``rst_n`` is released, and they stay unknown while no weight is sent::

   idle: m_axis_tlast unknown at 138 ns, FAIL
   idle: m_axis_tkeep unknown at 138 ns, FAIL
   22 passed, 4 failed

The output register of ``pnce_axis_out`` loads its sideband from the shown
entry whenever it loads (``out_load``), also while that entry is empty. The
entry registers have no reset, so their unknown value reaches the ports with
``m_axis_tvalid`` low. The check passes with every sideband bit masked by
``shown_valid`` when the output register loads (26 passed, 0 failed, on a
copy of the RTL). That change to ``pnce_axis_out.v`` is left to the output
side's RTL.

Utilization
-----------

The final layout holds 121,203 standard cells and taps (16,575 um2) and the
SRAMs (22,472 um2) in a core of 60,351 um2, which gives 64.70%. Fillers and
decaps are not counted. The placed design was at 62.7%, so the clock tree
and the timing repair added 2.0 points, most of them in the 12,099 hold
buffers. The outline itself is within its bound, with a die of 314.766 x
198.720 um.

Failures on bad inputs
----------------------

Each check was also run once on an input that it must reject, kept under
``build/``:

=================  ===============================================================  ==========================
Target             Bad input                                                        Result
=================  ===============================================================  ==========================
``scan-sim``       netlist copy with the scan input of chain 7's last flop tied to  chain 7 FAIL, 15 passed,
                   0 (``FINAL_NETLIST=``)                                           1 failed
``scan-sim``       stitch report with chain 3 one flop longer (``STITCH_LOG=``)     chain 3 FAIL
``xcheck``         RTL copy without the reset of ``out_valid`` (``XCHECK_RTL=``)    ``m_axis_tvalid`` unknown,
                                                                                    24 passed, 2 failed
``slvt-share``     netlist copy with every RVT cell renamed to SLVT                 78.1%, 0 passed, 1 failed
``outline``        DEF copy with the die 10% wider (``FINAL_DEF=``)                 1.742:1, 1 passed,
                                                                                    2 failed
``clock_report``   SPEF copy with every capacitance ten times its value             SS insertion 1,040.5 ps,
                                                                                    6 bounds missed
=================  ===============================================================  ==========================

The RTL copy without the ``out_valid`` reset also carried the sideband change
above, so that the reset was the only fault left. The ``clock_report`` target
reads the final DEF and SPEF by their fixed paths, so its bad input was run
with the same script on the copied SPEF.
