..
   ---------------------------------------------------------------------------
   2026-12-28-eco-signoff-l7.rst: whole sign-off run of the ECO revision on L7
   ---------------------------------------------------------------------------

==================================================
Run record: ECO revision on layout L7 signed off
==================================================

:Date: 2026-12-28
:Commit: 11692f9, whose design, flow and ECO files are those of commit
         054a634 (run record "ECO revision on layout L7 within its cell
         limit"); base layout L7
:Runs: ``make final-eco``, a whole sign-off run of the ECO revision and
       drc draws with seed 1 on each revision and seed 2 on the ECO
       revision, from a fresh clone with
       ``build`` linked to the project's build folder

1. Purpose
==========

The ECO revision on layout L7, as commit 054a634 builds it, passed every
item of ``make check-eco`` and a sign-off run that left out drc (run record
"ECO revision on layout L7 within its cell limit"). It had had no whole
sign-off run, so it was not signed off, and ``runs/signoff.csv`` still held
the ECO revision's figures of layout L6. This run is that whole run, with
``--record``, so that it also writes the ECO revision's figures of L7.

2. Run
======

In a fresh clone at commit 11692f9, ``make final-eco`` rebuilt nothing:
every stage's inputs had the content of the build made at commit 054a634.
The final GDS of the ECO revision has sha256 ``c992fce601592fe3...``, that
of the base L7 ``8925d80cc33beeef...``. The lane's sign-off run of layout L7
on this machine was already in the build folder, which the levels check
reads. The run was::

    signoff run signoff/scu_top_eco.toml -j 12 --record --out build/signoff/scu_top_eco

It took 1 h 34 min at -j 12, drc being the last check to end (5,613 s).

3. Results
==========

The run ends SIGNOFF PASS with 30 checks passed; antenna (the kit has no
antenna rules), rebuilt (no view is listed), faults (none is listed) and
record (the figures were written, not compared) are not applicable
(``runs/reports/2026-12-28-scu_top_eco-signoff-l7-whole.txt``):

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 436 s
    PASS  slack        54 of 54 items passed, 869 s
    PASS  drc          3 of 3 items passed, 5613 s
            note: the deck ran on 922 of the die's 4608 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every figure of its ``report.json`` but the rtl check's simulation time
equals that of the run without drc on the same layout. The recorded ones
replace the L6 figures of the ECO revision in ``runs/signoff.csv``:

=======================================  ==============  ==============
Figure                                   ECO on L6       ECO on L7
                                         (run 2)         (this run)
=======================================  ==============  ==============
Worst setup                              +7.9 ps         +0.9 ps
Worst hold                               +4.0 ps         +1.5 ps
Power (typical corner)                   611.76 mW       611.84 mW
Synthesized cells (patched RTL)          55,555          55,276
Cell area (top cells)                    11,533.7 um2    11,837.4 um2
Wire length                              1,300,610 um    1,322,220 um
Static drop VDD / VSS                    1.07% / 1.04%   1.068% / 1.040%
=======================================  ==============  ==============

The worst setup path is ``in_c_tdata[3]`` into ``head_q[3]`` of stream C's
skid entry, at SS in the func mode, and the worst hold path
``tr_chal_tvalid`` into the challenge broadcast's ``port_lane_q``, at FF.
DRC ran on the default draw of 922 of the die's 4,608 windows of 10 um and
found no marker in a judged rule. The picture of this layout is the one
committed with its first build,
``runs/images/2026-12-28-scu_top_eco-l7-selects.png``, since nothing was
rebuilt.

The ECO's own checks on this layout (``check-eco``, ``test-eco-checks``,
``scan-sim-eco``, ``xprop-eco``, ``flat-timing-eco`` and
``check-targets-eco``) were run when it was first built (run record "ECO
revision on layout L7 within its cell limit") and were not run again. In
the same clone as this run, ``make bench-targets-eco test-eco-rtl`` passed:
the 12 bench runs on the patched RTL met the reducer bound (worst 7
cycles), the merge rate and the challenge routing, and both faulty patches
failed bench runs (1 of 4 and 4 of 4), as they should.

4. Not checked, and open
========================

- DRC: 2,622 of the ECO layout's 4,608 windows (56.9%), 674 of them in the
  south-west quarter, and 3,100 of the base layout's (67.3%) have not been
  checked (section 5).
- The margins are thin: setup +0.9 ps at the ingest inputs, hold +1.5 ps at
  the transcript's ``tr_chal_tvalid``, under the ECO stage's hold aim of
  5 ps.
- No release was made: ``make signoff`` with ``--release`` has not run on
  the repaired RTL.

5. Extra DRC draws
==================

After the whole run, a drc draw with seed 1 ran on each revision of L7,
from the same clone and build, with its own out folder and 7 threads, the
two side by side (2 h 1 min each), and then a draw with seed 2 on the ECO
revision alone at 12 threads (55 min)::

    signoff run signoff/scu_top_eco.toml --only drc --seed 1 -j 7 --out build/signoff/scu_top_eco.drc-seed1
    signoff run signoff/scu_top.toml --only drc --seed 1 -j 7 --out build/signoff/scu_top.drc-seed1
    signoff run signoff/scu_top_eco.toml --only drc --seed 2 -j 12 --out build/signoff/scu_top_eco.drc-seed2

All three passed, with no marker in a judged rule. The base's default draw is
that of its whole L7 sign-off run (run record "Top RTL faults repaired,
layout L7"). ``scripts/drc_windows.py --die 958.284 479.142 --region 0 0
479.142 239.571`` over each revision's default and extra draws counts
(``runs/reports/2026-12-28-drc-l7-seeds.txt``):

=====================================  ===================  ===================
Draws on layout L7                     ECO revision         Base revision
=====================================  ===================  ===================
Default draw                           922                  922
Seed 1, not in the default draw        605                  586
Seed 2, not in the draws above         459                  not run
Distinct windows of the die's 4,608    1,986 (43.1%)        1,508 (32.7%)
South-west quarter, of its 1,152       478 (41.5%)          344 (29.9%)
=====================================  ===================  ===================

The two revisions' seed 1 draws are not the same windows. The south-west
quarter, from the die's origin to its centre, holds the ECO revision's
ingest pins and the repeaters and wires that the ECO adds.
