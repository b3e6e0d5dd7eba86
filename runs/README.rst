Runs
====

Each run that decided something has a record beside this table. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the 10% SRAM derate,
with ideal clocks before the clock tree. From the clock tree on, the runs
before the two-lane run to GDS read the constraints that the clock-tree step
wrote, and later runs read them again at each stage. Hold is the worst hold slack of the
fast corner (FF) unless the cell names another corner. Overflow is the
placer's density overflow at placement and the global router's overflow
(tracks over the adjusted capacity) at global route. Area is the
standard-cell area of the layout, without taps, fillers, decaps and SRAMs.

=========================================  ==============  ========  ===========  ========  ==========  =====  ==========
Run                                        Stage           WNS (ps)  TNS (ns)     Hold      Overflow    DRC    Area (um2)
=========================================  ==============  ========  ===========  ========  ==========  =====  ==========
`first placement <place_1.rst>`_           placement       -140.8    -208.0       +28.5 ps  0.099       n/a    17,808
`SRAM clock pins <cts_sram_clocks.rst>`_   clock tree      -171.1    -329.2       +0.9 ps   n/a         n/a    n/a
`first global route <route_1.rst>`_        global route    -15.2     -1.525       +10.1 ps  560 tracks  n/a    n/a
`first global route <route_1.rst>`_        global route    -8.1      -0.178       +10.0 ps  177 tracks  n/a    n/a
`first global route <route_1.rst>`_        detailed route  -3.4      -0.013       +6.4 ps   n/a         0      14,150
`two lanes to GDS <gds_1.rst>`_            placement       -64.8     -2.515       -5.7 ps   0.099       n/a    15,045
`two lanes to GDS <gds_1.rst>`_            clock tree      +13.8     0.000        +10.0 ps  n/a         n/a    16,069
`two lanes to GDS <gds_1.rst>`_            global route    -1.3      -0.001       +11.1 ps  243 tracks  n/a    n/a
`two lanes to GDS <gds_1.rst>`_            detailed route  +7.0      0.000        +9.3 ps   n/a         0      16,383
`two lanes to GDS <gds_1.rst>`_            ECO             +7.0      0.000        +12.6 ps  n/a         0      16,409
`first full sign-off <signoff_1.rst>`_     sign-off        +2.9      0.000        +4.7 ps   n/a         0      16,546
`sign-off of the fixes <signoff_2.rst>`_   sign-off        +2.9      0.000        +12.5 ps  n/a         0      16,546
`frozen RTL sign-off <signoff_3.rst>`_     placement       -96.8     -4.537       -5.7 ps   0.099       n/a    15,079
`frozen RTL sign-off <signoff_3.rst>`_     clock tree      +11.4     0.000        +10.0 ps  n/a         n/a    15,997
`frozen RTL sign-off <signoff_3.rst>`_     global route    +8.9      0.000        +10.1 ps  184 tracks  n/a    16,272
`frozen RTL sign-off <signoff_3.rst>`_     detailed route  +10.2     0.000        +10.0 ps  n/a         0      16,272
`frozen RTL sign-off <signoff_3.rst>`_     ECO             +10.2     0.000        +12.4 ps  n/a         0      16,293
`frozen RTL sign-off <signoff_3.rst>`_     sign-off        +14.6     0.000        +12.0 ps  n/a         0      16,293
`cascade buffers <handoff_1.rst>`_         placement       -96.1     -4.483       -5.6 ps   0.099       n/a    15,093
`cascade buffers <handoff_1.rst>`_         clock tree      +11.6     0.000        +10.0 ps  n/a         n/a    16,047
`cascade buffers <handoff_1.rst>`_         global route    +0.7      0.000        +10.1 ps  216 tracks  n/a    16,279
`cascade buffers <handoff_1.rst>`_         detailed route  +7.0      0.000        +9.0 ps   n/a         0      16,279
`cascade buffers <handoff_1.rst>`_         ECO             +7.1      0.000        +12.5 ps  n/a         0      16,305
`buffers sign-off <signoff_4.rst>`_        sign-off        +6.5      0.000        +12.2 ps  n/a         0      16,305
`new machine <signoff_5.rst>`_             sign-off        +6.5      0.000        +12.2 ps  n/a         0      16,305
`lock and faults <signoff_6.rst>`_         sign-off        +6.5      0.000        +12.2 ps  n/a         0      16,305
`ten faults <signoff_7.rst>`_              sign-off        +6.5      0.000        +12.2 ps  n/a         0      16,305
`spine region <placement_1.rst>`_          detailed route  -21.4     -2.172       +5.5 ps   n/a         0      n/a
`hold repair <hold_repair_1.rst>`_         clock tree      +13.0     0.000        -22.4 ps  n/a         n/a    n/a
`hold repair <hold_repair_1.rst>`_         global route    +10.7     0.000        +10.0 ps  n/a         n/a    n/a
`hold repair <hold_repair_1.rst>`_         detailed route  +5.2      0.000        +6.7 ps   n/a         0      n/a
`hold repair <hold_repair_1.rst>`_         ECO             n/a       n/a          +12.6 ps  n/a         0      16,164
`release 1.0 <release_1_0.rst>`_           sign-off        +9.5      0.000        +12.4 ps  n/a         0      16,164
`release 1.1 ECO <eco_1_1.rst>`_           ECO             +5.2      0.000        +12.6 ps  n/a         0      16,166
`release 1.2 r1 <hold_recovery_1.rst>`_    global route    +6.9      0.000        +10.2 ps  n/a         n/a    n/a
`release 1.2 r3 <hold_recovery_1.rst>`_    global route    +0.7      0.000        -1.9 ps   n/a         n/a    n/a
`release 1.2 r4 <hold_recovery_1.rst>`_    detailed route  +0.2      0.000        -1.3 ps   n/a         0      n/a
`release 1.2 r4 <hold_recovery_1.rst>`_    ECO             +0.2      0.000        +1.3 ps   n/a         n/a    n/a
`release 1.2 r5 <hold_recovery_1.rst>`_    ECO             +3.8      0.000        +1.2 ps   n/a         n/a    n/a
`unit regions 1 <unit_regions_2.rst>`_     global route    -25.8     n/a          +3.8 ps   n/a         n/a    n/a
`unit regions 2 <unit_regions_2.rst>`_     ECO             +1.6      n/a          +1.1 ps   n/a         0      n/a
`clock gating g1 <clock_gating_1.rst>`_    ECO             +16.5     0.000        +1.2 ps   n/a         n/a    14,727
`clock gating g5 <clock_gating_1.rst>`_    ECO             +2.3      0.000        +1.2 ps   n/a         0      14,687
`clock gating g5 <clock_gating_1.rst>`_    sign-off        +10.3     n/a          +1.4 ps   n/a         n/a    n/a
`scan order s1 <clock_gating_1.rst>`_      ECO             +7.4      0.000        +1.2 ps   n/a         0      n/a
`leakage v2 <clock_gating_1.rst>`_         ECO             +6.7      0.000        +1.8 ps   n/a         0      n/a
`leakage v2 <clock_gating_1.rst>`_         sign-off        +8.2      n/a          +1.6 ps   n/a         n/a    14,631
`leakage v3 <clock_gating_1.rst>`_         ECO             +3.3      0.000        +2.1 ps   n/a         0      n/a
`leakage v3 <clock_gating_1.rst>`_         sign-off        +4.2      n/a          -0.5 ps   n/a         n/a    14,628
`hold margin 3 ps <clock_gating_1.rst>`_   ECO             +3.3      0.000        +3.6 ps   n/a         0      n/a
`hold margin 3 ps <clock_gating_1.rst>`_   sign-off        +4.1      n/a          +2.2 ps   n/a         n/a    n/a
`release 1.2 <release_1_2.rst>`_           sign-off        +4.1      0.000        +2.2 ps   n/a         0      14,628
`release 1.1 ECO <eco_1_1.rst>`_           sign-off        +9.5      0.000        +12.4 ps  n/a         0      16,166
`release 1.1 <release_1_1.rst>`_           sign-off        +9.5      0.000        +12.4 ps  n/a         0      16,166
`2.0 r20-1 <release_2_0_runs.rst>`_        placement       -104.7    -20.470      -6.2 ps   n/a         n/a    n/a
`2.0 r20-1 <release_2_0_runs.rst>`_        detailed route  -17.8     -0.030       +0.6 ps   n/a         n/a    n/a
`2.0 r20-1 <release_2_0_runs.rst>`_        ECO             -17.5     n/a          +3.4 ps   n/a         n/a    n/a
`2.0 r20-2 <release_2_0_runs.rst>`_        global route    -21.6     -0.039       +4.4 ps   308 tracks  n/a    n/a
`2.0 r20-2 <release_2_0_runs.rst>`_        ECO             +4.8      0.000        +3.1 ps   n/a         0      n/a
`2.0 r20-2 <release_2_0_runs.rst>`_        sign-off        +6.4      n/a          +0.3 ps   n/a         n/a    n/a
`2.0 r20-3 <release_2_0_runs.rst>`_        ECO             +1.6      0.000        +3.4 ps   n/a         0      n/a
`2.0 r20-3 <release_2_0_runs.rst>`_        sign-off        +3.8      n/a          +3.7 ps   n/a         n/a    14,684
`2.0 r20-5 <release_2_0_runs.rst>`_        ECO             -22.9     n/a          +3.4 ps   n/a         n/a    n/a
`2.0 r20-8 <release_2_0_runs.rst>`_        placement       -97.6     -9.724       -6.3 ps   n/a         n/a    n/a
`2.0 r20-8 <release_2_0_runs.rst>`_        ECO             +3.6      0.000        +3.2 ps   n/a         0      n/a
`2.0 r20-8 <release_2_0_runs.rst>`_        sign-off        +0.1      n/a          +1.4 ps   n/a         n/a    14,734
`release 2.0 <release_2_0.rst>`_           sign-off        +0.1      0.000        +1.4 ps   n/a         0      14,734
`2.1 r21b <release_2_1_runs.rst>`_         ECO             -28.4     n/a          +2.4 ps   n/a         0      n/a
`2.1 r21c <release_2_1_runs.rst>`_         ECO             -26.1     -0.079       +3.3 ps   n/a         0      n/a
`2.1 r21d <release_2_1_runs.rst>`_         ECO             +4.0      0.000        +4.6 ps   n/a         0      n/a
`2.1 r21d <release_2_1_runs.rst>`_         sign-off        -2.1      n/a          -13.5 ps  n/a         n/a    14,881
`2.1 r21e <release_2_1_runs.rst>`_         ECO             +7.5      0.000        +4.6 ps   n/a         0      n/a
`2.1 r21e <release_2_1_runs.rst>`_         sign-off        +4.8      n/a          +3.0 ps   n/a         n/a    14,878
`2.2 r22 <release_2_2_runs.rst>`_          detailed route  +8.8      0.000        -18.7 ps  n/a         0      n/a
`2.2 r22 <release_2_2_runs.rst>`_          ECO             +1.6      0.000        +3.1 ps   n/a         0      n/a
`2.2 r22 <release_2_2_runs.rst>`_          sign-off        +2.6      n/a          -0.2 ps   n/a         n/a    n/a
`2.2 r22a <release_2_2_runs.rst>`_         ECO             +2.0      0.000        +6.1 ps   n/a         0      n/a
`2.2 r22a <release_2_2_runs.rst>`_         sign-off        +2.6      n/a          +3.1 ps   n/a         n/a    14,875
=========================================  ==============  ========  ===========  ========  ==========  =====  ==========

Records without a layout stage of their own: the own checks
(``own_checks_1.rst`` to ``own_checks_3.rst``), the proofs of the surviving
mutants (``mutant_proofs_1.rst`` to ``mutant_proofs_3.rst``), the worst paths
(``paths_1.rst``, and ``paths_625_1.rst`` at 625 ps), the figures of the integration notes
(``integration_1.rst``) and the release runs (``release_1_0.rst``, and
``release_1_1.rst``, which also rebuilt and signed off release 1.0).
