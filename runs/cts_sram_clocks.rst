SRAM clock pins
===============

This run built the first clock tree of the two-lane RTL (78,229 cells) with
the SRAM clock pins taken off their wrapper gates before the tree and hung
back on them afterwards, as is done where the tree builder would otherwise
put the SRAMs on a macro tree of their own. The intent was to clock the SRAMs
with the registers.

Cause
-----

Every SRAM sits behind its own clock gate (``u_sram_<p>.u_gate``), and the
gate is an ICGx2 that then drives the 25 fF macro clock pin alone. With the
pin taken off, the tree builder balanced the gate as a leaf, so the SRAM got
the gate's delay on top of the register latency. The clock report of that
tree, with placement estimates and late arrivals:

.. code-block:: text

   Corner slow
     registers  341.6 to  413.6 ps, SRAMs  482.9 to  515.6 ps
     skew over registers and SRAMs              174.0 ps  (limit  60.0)  MISSED

Rebalancing the standing tree did not move the SRAM branches, and a larger
gate (ICGx5) still left them 50 ps late. The slew at the SRAM clock pin was
148 ps. Hold into the SRAM data pins started at -83 ps at FF, and the repair
after the tree added 11,280 hold buffers.

Fix
---

The SRAM clock pins now stay on their gates through the clock tree. The tree
builder then takes each gate into the register tree, puts a BUFx16f behind
it and balances the SRAM with the registers, so no macro tree is formed. The
same placement, tree and estimate, comparing the mean of early and late
arrivals:

=====================  ===================  ===================  ===================
SRAM clock pins        Registers, SS (ps)   SRAMs, SS (ps)       SRAMs, FF (ps)
=====================  ===================  ===================  ===================
taken off, hung back   286 to 299           393 to 408           224 to 235
taken off, ICGx5 gate  286 to 299           341 to 355           205 to 216
left on their gates    308 to 319           310 to 320           186 to 197
=====================  ===================  ===================  ===================

The rerun with the pins left on inserted 5,107 hold buffers. It also carried
the change to ``scan_en`` below, so not all of the difference is due to the
SRAMs.

Scan enable in layout
---------------------

The same run showed the worst setup path from ``scan_en`` to the scan enables
of the APB registers (-171 ps). In layout, where no mode is set, ``scan_en``
was timed at the functional period with a 300 ps input delay, although it
only switches in shift at 10 ns. The layout mode of the constraints now gives
its paths 14 periods at clk (hold kept at the launch edge) and 10 ns to the
pclk registers. The sign-off modes are unchanged. After both fixes the clock
tree stage met setup at SS with +0.9 ps.

Not checked
-----------

The comparison is on placement estimates of the clock wires. The tree
builder's own figures for both trees are in ``tools/logs/clock_tree_sram.txt``.
