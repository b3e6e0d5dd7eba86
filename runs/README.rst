Runs
====

Each run that decided something has a record beside this table. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the 10% SRAM derate,
with ideal clocks before the clock tree. Area is the standard-cell area of the
layout, without taps and SRAMs.

=================================  ==========  ========  ===========  ========  ========  =====  ==========
Run                                Stage       WNS (ps)  TNS (ns)     Hold      Overflow  DRC    Area (um2)
=================================  ==========  ========  ===========  ========  ========  =====  ==========
`first placement <place_1.rst>`_   placement   -140.8    -208.0       +28.5 ps  0.099     n/a    17,808
=================================  ==========  ========  ===========  ========  ========  =====  ==========
