..
   ---------------------------------------------------------------------------
   2026-12-26-clock-hold-closure.rst: clock tree and hold repair, layout L6
   ---------------------------------------------------------------------------

==================================================
Run record: clock tree and hold repair (layout L6)
==================================================

1. Starting point
=================

On layout L5 the project's own check read a top core_clk skew of 72.8 ps at
SS against the specification's 50 ps, and the lanes' registers 41.0 ps
ahead of the top's against 30 ps. The lane's skew met 50 ps by 0.4 ps. The
lane held 6,955 hold buffers and the top 12,690, about 68,000 in the block.
The locked limits were also corrected at RTL freeze: the top's cell bar is
now 112,000, and each level has a goal on its frozen die area.

2. Clock tree
=============

2.1 Causes
----------

The layout tool's tree stage prints its own forecast. On L5 it balanced
core_clk to 22.0 ps, kept 67 ps back for what routing may add, and named
36 ps as the likely addition:

.. code-block:: text

    [INFO CTS-0911] The tree is balanced: 67 ps are kept back for what cells,
      legalizing and routing may add ...
    [WARNING CTS-0912] The tree of core_clk has a skew of 22.0 ps, and routing
      may add 36.1 ps. That passes -max_skew.
    [INFO EST-0322] Estimates go by set_wire_rc and set_layer_rc alone. After
      set_extraction_rules_file they foretell extraction.

The flow estimated wires from the platform's correlation values, with clock
wires priced at M5. The routed clock trunks run 72% on M6 and M7
(25 mm of 35 mm at the top), and the leaves half on M2 to M4. Compared per
clock buffer, extraction made the trunk and the free leaves 137 to 185 ps
faster than the tree stage had estimated, but the branches behind the
finisher's and the reducer's clock gates only 122 to 135 ps faster, since
their delay lies more in cells than in long wires. Those registers came out
up to 60 ps late.

The lanes' clock pins are sinks with the insertion delay of the lane's
timing view. Its clock-tree-path arcs follow the lane's latest register
(224.5 ps at SS), while the balance target counts the lane's mean register
(191.1 ps), so the tree clocked the lanes' registers about 40 ps early.

2.2 Experiments on the top
--------------------------

Each experiment rebuilt the top from L5's placement through the repair on
extracted wires (about five minutes), and the project's clock check read the
result on the stage's own extracted parasitics. The table below gives the
figures at SS and FF.

===================================================  ==============  ==============
Experiment                                           Skew SS / FF    Balance SS / FF
===================================================  ==============  ==============
L5 as built                                          72.2 / 47.2 ps  -42.4 / -18.7 ps
E0: tree view at the lane's mean insertion           60.6 / 46.1 ps  +1.8 / +1.9 ps
E1: as E0, clock wires priced and routed on M5-M7    72.8 / 52.3 ps  +1.6 / +2.0 ps
E3: as E0, estimates from the extraction rules       27.9 / 26.0 ps  +9.4 / +8.3 ps
===================================================  ==============  ==============

Holding the clock nets to M5-M7 did not help, since the leaves then carried
the trunks' lower resistance in the estimate and their own higher one once
routed. Estimates from the extraction rules cured the skew, and the tree
view the balance. E3 also ended with 10,631 hold buffers at the top, 2,059
fewer than L5, because hold repair at the tree and global-route stages
worked on better estimates.

2.3 The lane
------------

With estimates from the extraction rules, the lane's skew rose to 68.1 ps.
The SRAM clock pins, hung on buffers of their own after the tree, arrived
up to 246 ps against a mean of 194 ps, and the registers beside them up to
233 ps, since the added buffers loaded the nets that fed their leaves. The
layout tool's tree builder balances SRAM clock pins with the registers, so
they became ordinary sinks of the tree: skew 26.8 ps at SS and 19.8 ps at
FF. Evening the hung tree out after the fact (``repair_clock_tree``) gave
48.0 ps and was dropped.

2.4 Fixes in the flow
---------------------

- ``tools/estimates.tcl`` reads the platform's extraction rules in every
  stage, so that estimates foretell extraction.
- The lane's view stage writes the mean register insertion at SS and FF,
  and ``scripts/tree_view.py`` writes copies of the views whose
  clock-tree-path arcs give it. The top's tree stage reads these copies.
- The lane's SRAM clock pins stay on the clock net while the tree is built.

3. Hold repair
==============

3.1 Cause
---------

A shift link runs from one flop's QN to the next flop's SI with almost no
delay. At FF an SDFHx1 (RVT) gives 41 ps from clock to QN and takes up to
8.7 ps of SI hold; with the 8 ps hold uncertainty, the 5% derates and the
flow's 10 ps margin, a link has about 12 ps for skew. The chains were
stitched by location before the tree existed, so 7,701 of the lane's
11,140 links joined two clock leaves. Between leaves the analysis adds
derate pessimism on the unshared part of the two clock paths, a median of
13 ps, and 5,576 of those links were padded. The tree's own skew between
neighbours was centred on 0 ps. The table gives L5's hold buffers by the
check they serve (``scripts/hold_report.tcl``, FF, extracted wires).

============================  ======  ======
Check served, L5              Lane    Top
============================  ======  ======
scan shift (QN to SI)         5,973   10,162
functional                    506     1,314
SRAM input                    430     0
ports and scan ports          43      1,072
mixed                         3       142
total                         6,955   12,690
============================  ======  ======

3.2 Fix
-------

Once the tree is built, ``flow/common/scan_restitch.tcl`` reorders each
chain leaf by leaf, from the latest clock arrival to the earliest, before
any repair. A chain keeps its flops, its first and last flop and so its
port paths, its length and its clock; a forked or open chain, two clocks or
a synchronizer flop stop it, and ``make test-checks`` shows each of the
four failing on a broken chain. The scan links grow from 16.5 to 46.8 mm in
a lane and from 33.5 to 79.2 mm at the top, because the flops of one leaf
interleave with another's.

The HB delay cells were tried too, on copies: with the whole family freed,
hold repair took HB1xp67 and ended with more cells than with buffers, and
only HB4xp67 alone, with buffers barred, saved a further 300 cells in the
lane. They stay barred, because the repair on extracted wires cannot be
held to one cell and the cells' pin access has not been through sign-off
DRC.

4. Layout L6
============

``make final-lane views-lane final-top`` rebuilt both levels at 8 threads
at commit 0c3da33. Synthesis of the top gave 56,034 logic cells, since its
inputs include the lane's placed view. The table below compares L5 and L6
on the flow's own figures and the project's clock check, the latter on
each level's extracted wires.

===============================  ====================  ==================
Figure                           L5                    L6
===============================  ====================  ==================
top skew, SS / FF                72.2 / 47.2 ps        27.7 / 20.6 ps
lane balance, SS / FF            -42.4 / -18.7 ps      +6.7 / +9.5 ps
lane skew, SS / FF               49.6 / 44.0 ps        24.1 / 19.6 ps
top mean insertion, SS           671.4 ps              547.2 ps
lane mean insertion, SS          191.1 ps              201.3 ps
hold buffers, lane               6,955 (14.8%)         1,067 (2.3%)
hold buffers, top                12,690 (22.8%)        2,653 (4.7%)
hold buffer area, lane / top     543.7 / 1,053.9 um2   89.4 / 218.3 um2
hold buffer leakage SS, lane     7.48 uW               1.47 uW
hold buffer leakage SS, top      16.03 uW              3.96 uW
setup WNS, lane / top (flow)     +50.3 / +4.6 ps       +19.9 / +19.5 ps
hold WNS, lane / top (flow)      +13.1 / +10.6 ps      +10.2 / +11.7 ps
routing violations               0 / 0                 0 / 0
===============================  ====================  ==================

Shares are of the level's synthesized cells (47,134 and 55,552 on L5,
47,134 and 56,034 on L6). The L6 hold buffers by check served are given
below.

============================  ======  ======
Check served, L6              Lane    Top
============================  ======  ======
scan shift (QN to SI)         203     636
functional                    668     1,245
SRAM input                    151     0
ports and scan ports          45      769
mixed                         0       3
total                         1,067   2,653
============================  ======  ======

The top's global route ends with 741 gcell edges over the adjusted
capacity, all with free tracks (529 on L5), and detailed routing with no
violation. Scan shift through every chain and reset from X pass on the L6
netlists (``make scan-sim-lane scan-sim-top xprop-top``).

.. image:: images/2026-12-26-scu_top-l6.png
   :width: 560
   :alt: routed top level, layout L6

5. Sign-off runs
================

Both whole runs were made from a fresh clone with the build folder of the
flow, the lane's first (commit 0c3da33) and the top's after it (commit
3770712, which changed only documents and the ECO's files since). Lane run
4 gave SIGNOFF PASS with 28 checks and top run 10 SIGNOFF PASS with 29,
including the new die-area goals and, at the top, the size check against
the corrected bar. The top run took 134 minutes and ended with DRC, which
drew 922 of the die's 4,608 windows. The last lines of each run were:

.. code-block:: text

    PASS  goals        1 of 1 items passed, 0 s
    figures: ... power_mw=75.355 period_ns=1 setup_slack_ns=0.027313 hold_slack_ns=0.010109 ...
    SIGNOFF PASS scu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  size         2 of 2 items passed, 34 s
    PASS  drc          3 of 3 items passed, 8049 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... power_mw=611.63 period_ns=1 setup_slack_ns=0.014551 hold_slack_ns=0.011594 ...
    SIGNOFF PASS scu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The full lines are in ``runs/reports/2026-12-26-scu_lane-signoff-run4.txt``
and ``runs/reports/2026-12-26-scu_top-signoff-run10.txt``. The top's worst
slack by mode and corner is given in the table below, from its timing
reports.

=========  ==================  ==================  ==================
Mode       SS setup / hold     TT setup / hold     FF setup / hold
=========  ==================  ==================  ==================
func       +14.6 / +35.3 ps    +158.4 / +20.0 ps   +221.8 / +11.6 ps
shift      +680.6 / +35.3 ps   +790.2 / +20.0 ps   +849.2 / +11.9 ps
capture    +680.6 / +35.3 ps   +790.2 / +20.0 ps   +849.2 / +11.6 ps
=========  ==================  ==================  ==================

The worst setup path at SS runs between two of the reducer's node registers
behind different clock gates. Sign-off reads 14.6 ps where the flow's own
repair on extracted wires read 19.5 ps; the data path arrives 14 ps later
in sign-off's extraction. The sign-off size check reads 56,034 cells,
buffers and ties aside, against at most 168,000, and static drop is 1.07%
on VDD and 1.04% on VSS at the top.

On sign-off's parasitics, ``make check-targets`` read the clock targets
given below, all at least 5 ps inside the specification's limits, and
static drop summed over the levels of 1.48% (VDD) and 1.49% (VSS).

=============================  ==================  ===========
Figure                         SS / FF             Limit
=============================  ==================  ===========
lane skew                      24.3 / 20.1 ps      50 ps
top core_clk skew              32.9 / 21.7 ps      50 ps
lane balance                   +10.5 / +12.0 ps    30 ps
=============================  ==================  ===========

Flat timing of the top with its lanes' netlists and sign-off's parasitics
passed in every mode at SS and FF, with setup +13.5 ps and hold +10.1 ps
(+8.3 and +9.7 ps on L5), and each of its seven bad inputs failed as it
should. Over the whole block the lanes' registers are clocked 13.7 ps after
the top's on average at SS and 12.4 ps at FF.

6. Not checked
==============

- The DRC deck ran on 922 of the top's 4,608 windows, the sign-off
  command's own draw, and no other draw was run on L6.
- The hold-buffer figures of the L6 table come from the flow's own
  extraction, not sign-off's, and dynamic power there uses the timer's
  default activity.
- The integration notes' figures other than the pin order were not read
  again from L6.
