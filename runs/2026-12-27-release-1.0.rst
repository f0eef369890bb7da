..
   ---------------------------------------------------------------------------
   2026-12-27-release-1.0.rst: release 1.0, its runs, verdicts and gaps
   ---------------------------------------------------------------------------

==========================
Run record: release 1.0
==========================

1. What was run
===============

Release 1.0 is commit 0feecc9. A fresh clone of that commit, with its
``build`` folder a link to an empty folder, ran::

    make signoff SIGNOFF_FLAGS="--release" SIGNOFF_JOBS=12

The command ran twice in that checkout. The first time, with
``SIGNOFF_FLAGS="--release --record"``, it built both levels and the ECO
revision from the empty folder (synthesis, lane and top from floorplan to
GDS, the ECO's logic edits in 792 s and its stage), and then each sign-off
run stopped at once with ``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``: a release run compares
its figures with ``runs/signoff.csv`` and cannot rewrite it. The run was
stopped and started again with ``--release`` alone, in the same checkout
with nothing edited. Every stage's inputs had the same content, so the
second run rebuilt nothing and ran every step of ``make signoff`` in order.
The Makefile's comment on ``SIGNOFF_FLAGS`` gave the wrong pair of flags
and is corrected after the release.

The layouts that the empty folder gave are the same as those of the
earlier sign-off runs on layout L6. Their DEF files and netlists are byte
for byte the same. Their GDS files differ only in the dates that a GDS
file stamps into its library and cell headers: ``scripts/gds_same.py``,
which compares every record with those dates left out, reads the same
9,370,534 records for the lane, 26,216,141 for the top and 26,590,535 for
the ECO revision. The pictures that the build draws are byte for byte those
already committed: ``runs/images/2026-12-26-scu_lane-l6.png``,
``runs/images/2026-12-26-scu_top-l6.png`` and
``runs/images/2026-12-27-scu_top_eco-l6-proved.png``.

2. Verdicts
===========

Each sign-off run was held to the release bars (``--release``) in the modes
func, shift and capture, at 12 jobs.

==========================  ==============================  ========  ==================================================
Run                         Verdict                         Time      Report lines
==========================  ==============================  ========  ==================================================
``scu_lane``, release       SIGNOFF PASS, 29 passed         27.5 min  ``runs/reports/2026-12-27-scu_lane-signoff-release.txt``
``scu_top``, release        SIGNOFF PASS, 30 passed         105 min   ``runs/reports/2026-12-27-scu_top-signoff-release.txt``
``scu_top_eco``, release    SIGNOFF PASS, 31 passed         98 min    ``runs/reports/2026-12-27-scu_top_eco-signoff-release.txt``
==========================  ==============================  ========  ==================================================

Not applicable in the lane's run: frozen, antenna, rebuilt, levels (the lane
holds no hardened block) and faults (none listed). In the top's run:
frozen, antenna, rebuilt and faults. In the ECO's run: antenna, rebuilt
and faults. The record check compared each run's figures with ``runs/signoff.csv`` and passed.

The figures of the three runs equal those of the earlier whole runs on the
same layouts (lane run 4, top run 10 and ECO run 2):

=================================  ==============  ==============  ==============
Figure                             ``scu_lane``    ``scu_top``     ``scu_top_eco``
=================================  ==============  ==============  ==============
Setup slack, worst mode, corner    +27.3 ps        +14.6 ps        +7.9 ps
Hold slack, worst mode, corner     +10.1 ps        +11.6 ps        +4.0 ps
Power                              75.4 mW         611.6 mW        611.8 mW
Synthesized cells                  47,134          56,153          55,555
Timed endpoints                    71,676          96,387          96,387
=================================  ==============  ==============  ==============

3. Own checks
=============

Every own step of ``make signoff`` passed in the same run, with its one
result line:

.. code-block:: text

    PASS  signoff signoff-lane, 1651 s
    PASS  signoff signoff-top, 6324 s
    PASS  signoff scan-sim-lane, 5 s
    PASS  signoff scan-sim-top, 19 s
    PASS  signoff xprop-top, 9 s
    PASS  signoff test-scan-checks, 45 s
    PASS  signoff flat-timing, 102 s
    PASS  signoff test-flat-timing, 71 s
    PASS  signoff check-targets, 357 s
    PASS  signoff test-targets, 204 s
    PASS  signoff bench-targets, 23 s
    PASS  signoff test-bench-targets, 6 s
    PASS  signoff check-eco, 280 s
    PASS  signoff test-eco-checks, 389 s
    PASS  signoff signoff-eco, 5854 s
    PASS  signoff scan-sim-eco, 42 s
    PASS  signoff xprop-eco, 13 s
    PASS  signoff flat-timing-eco, 103 s
    PASS  signoff check-targets-eco, 204 s
    PASS  signoff bench-targets-eco, 20 s
    PASS  signoff test-eco-rtl, 15 s
    PASS  signoff

The figures that these checks measure are those of the README's tables:
clock skew 24.3 / 20.1 ps in the lane and 32.9 / 21.7 ps at the top (SS /
FF), lane clock against the top's registers +10.5 / +12.0 ps, static drop
0.416% / 0.446% in the lane and 1.068% / 1.040% at the top (VDD / VSS),
1.484% / 1.486% summed, SLVT 0% at both levels, flat timing of the base
+13.5 ps setup and +10.1 ps hold, and the reducer's worst latency 7 cycles
in every bench run. On the ECO revision, ``make check-eco`` proved its
netlist equal to the patched RTL's, found the clock tree and the lanes unchanged and
1,792 top cells added, removed, resized or moved (826, 779, 155 and 66),
and read ingest +29.1 ps and transcript +15.8 ps of setup at SS and
transcript hold +4.9 ps at FF at the final budgets; flat timing at those
budgets read +7.5 ps setup and +4.1 ps hold, and ``make
check-targets-eco`` skew 32.9 / 21.9 ps and balance +10.4 / +12.0 ps.

After the release run, ``make handoff pin-order`` in the same checkout
built the hand-off views of the lane and of both revisions in 88 s under
``build/handoff``: for the lane its GDS, LEF abstract, Liberty at SS, TT and
FF, netlist and SPEF, and for each top revision the same with the SDC of
each mode. The pin orders that ``make pin-order`` wrote from the release's
final DEF files (986 signal pins in each revision: north 100, east 377,
south 306 and west 203 on the base, and south 507 and west 2 on the ECO
revision) stand in the integration notes, sections 9 and 10, unchanged.

4. DRC windows
==============

Sign-off's drc check cuts the top's die into 4,608 windows of 10 um and
checks a draw of 922 of them on each run. On the ECO revision's release
layout three draws ran, and each passed:

- the default draw of the ECO's release run;
- seed 1, a run of its own before the release (``signoff run
  signoff/scu_top_eco.toml --only drc --seed 1 -j 14`` with its own out
  folder, from a fresh clone at commit abbdc80, 74 minutes) on the GDS of
  the earlier build, which ``scripts/gds_same.py`` finds the same as the
  release's;
- seed 2, a run of its own in the release checkout on the release's GDS
  (``signoff run signoff/scu_top_eco.toml --only drc --seed 2 -j 14 --out
  build/signoff/scu_top_eco.drc-seed2``), started beside the release run at
  the lowest scheduling priority, 165 minutes (report lines in
  ``runs/reports/2026-12-27-scu_top_eco-drc-seed2.txt``).

``scripts/drc_windows.py --die 958.284 479.142 --region 0 0 479.142
239.571`` over the three runs' drc folders, and last over run 2's, counts
(its output, with the folders' paths shortened, in
``runs/reports/2026-12-27-scu_top_eco-drc-windows.txt``):

=====================================  =========  ==================================
Draw                                   Windows    Not checked by the draws above it
=====================================  =========  ==================================
default (ECO release run)              922        922
seed 1                                 922        613
seed 2                                 922        463
=====================================  =========  ==================================

The three draws checked 1,998 distinct windows of the die's 4,608 (43.4%),
and 476 of the 1,152 in the south-west quarter (41.3%).

The default draw of the ECO's run 2 on the same layout, counted last,
adds none: it drew the same 922 windows. The south-west quarter, from the
die's origin to its centre, holds the ingest pins and the repeaters and
wires that the ECO adds.

5. Not checked, and open
========================

- DRC: 2,610 of the ECO layout's 4,608 windows (56.6%), 676 of them in
  the south-west quarter, have not been checked. The base's layout was
  checked on the default draw of its release run alone, 922 windows
  (20.0%).
- Five mutant survivors of the top's draw (13, 22, 90, 108 and 110) have no
  test that sign-off runs (run record "Top mutant survivors"). The draws
  of both levels and of the ECO revision pass their bars with them.
- The transcript inputs of the ECO revision keep 4.9 ps of hold at FF by
  ``make check-eco``, 0.1 ps under the 5 ps that the ECO stage's hold
  repair aims for.
- The SRAMs have a typical-only model, and the figures that rest on it are
  listed in the integration notes, section 8.
- The release run's build came from an empty folder in its first start.
  Its second start, which gave the verdicts, ran on that build without
  rebuilding, so no single invocation ran from an empty folder to the
  verdicts.
