Release 2.0 run
===============

The release run of release 2.0 was made in a clean checkout of commit
``98434dd``, beside the locked limits, with ``build/`` a link to an empty
folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="-j 4 --release"

It built the design from ``rtl/`` to GDS, wrote the views, ran the idle
activity and sign-off with ``signoff/pnce_1600.toml``, in 4,944 s. Its final
DEF equals run r20-8's byte for byte, so every figure of that run holds for
the release layout.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 7 s
   PASS  slack        42 of 42 items passed, 1002 s
   PASS  clocks       16 of 16 items passed, 2343 s
   PASS  drc          3 of 3 items passed, 3791 s
   PASS  mutants      2 of 2 items passed, 3946 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  faults       8 of 11 items passed, 287 s
           error out_valid_without_reset: patch exited with 1: 1 out of 1 hunk FAILED
           fail scan_chain_longer: the command exited with 2 and did not print 'chain  3: 1177 flops, FAIL'
           error idle_window_at_full_load: the command fails without the fault [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=76.262 period_ns=0.625 setup_slack_ns=0.000133 hold_slack_ns=0.001407 ...
   SIGNOFF FAIL pnce_1600 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

All 30 other checks passed, among them lock, rebuilt views (8 of 8), the
bench at 625 ps, coverage, mutants, gate-level simulation, equivalence,
crossings, placement, routing, the grid, IR drop, DRC, LVS, slack, clocks,
electrical, the SDC, exceptions, goals and the record. ``make own-checks``
did not run, because ``make signoff`` stops when sign-off fails.

The fault check failed on three of the eleven planted faults:

* ``idle_window_at_full_load``: the idle check fails without the fault
  (16.86% at SS against 15%), which ``signoff/pending`` lists. This is the
  release's open target.
* ``out_valid_without_reset``: its patch no longer applied, since
  ``m_axis_tvalid`` now comes from a flag of its own. A fault of the
  project's files, not of the design.
* ``scan_chain_longer``: the fault tripped the scan simulation as it must
  (``chain  3: 1204 flops, FAIL``), but the expected line still named
  release 1.2's 1,177 flops.

Commits ``19b6862`` and ``0b3b5a9`` mend the last two: the patch takes the
reset off both valid flags of the output stage (with ``port_valid``'s alone
the flag recovered a cycle after reset and the four-state check passed,
which the first rerun showed), and the expected line names 1,204 flops. On
the release build, in the same checkout brought to ``0b3b5a9`` (no flow
input changed), the fault check alone and the own checks were then run:

.. code-block:: text

   signoff run signoff/pnce_1600.toml --only faults --out <folder> -j 4
   OPEN  faults       10 of 11 items passed, 293 s
           error idle_window_at_full_load: the command fails without the fault [open: ...]

   make own-checks IDLE_CHECK=idle-ratio
   own-checks: idle-ratio FAILED
   9 passed, 1 failed

The own checks that passed are the scan shift through all 16 chains, the
four-state check, the SLVT share (10.0%), the outline, the clock report,
the cascade pins, the pins against release 1.1's abstract, the views (nine
cases) and the abutted pair; the idle ratio failed at SS (16.86%).

Release 2.0 is therefore not signed off. A whole release run of
``0b3b5a9`` has not been made; by the runs above it would end SIGNOFF OPEN,
with the idle ratio's planted fault the only open item, and not PASS.

Files that are not committed, of the release build:

==============  ===========  ================================================================
File            Bytes        SHA-256
==============  ===========  ================================================================
6_final.def     134,609,380  eeb3b4b4aed9e8b2760302c2be48c9ff8788d593b957979094e9e0a37ed2fcc7
6_final.gds     151,215,372  c8c60454eae937337cd5d64c3162d094a13dac74b959a710cd43e5fad5d28fac
6_final.spef    132,796,853  50f480bae57ba0733579052bc242c241b85273970993e54f9c507db65831b5be
6_final.v       18,929,435   8bbe925770901bd6a20c222169385356b64b5b740051063473b249573be029fa
synth/pnce.v    18,180,904   9c0b1db1cf034878bbddebe5efd560c0acb8d258af67deb6a16cefc7a2930ba0
==============  ===========  ================================================================
