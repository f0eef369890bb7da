ECO revision on layout L7 within its cell limit
================================================

:Date: 2026-12-28
:Commit: 054a634 (ECO logic edits, stage and layout), base layout L7
:Runs: ``make check-eco``, the ECO's own checks and a sign-off run of the
       ECO revision without drc, each from that commit's files

1. Cause
========

On layout L7 the ECO stage of commit 8f4aad4 changed 2,100 top cells
against the specification's limit of 2,000 (run record "Top RTL faults
repaired, layout L7", section 4). The edits read in the patch's log and the
stage's log of that run, and a copy of the stage stopped before its setup
repair, gave the cause.

- 441 sinks of the patched netlist had no match in the routed base, 336 of
  them the D inputs of the skid entries' ``head_q`` and ``spare_q``
  registers. Their load enable is what the patch ``skid_load.patch``
  changes. The base builds each bit of an entry as a multiplexer (two
  AO32 gates) on select lines shared by the whole entry, while synthesis of
  the patched RTL built each bit as one AO332 on other select signals. No
  bit's gate had a partner of the same function, so the patch copied one
  gate or more for each bit: 251 of its 483 copied gates.
- The copied gates are the patched netlist's minimum sizes, without the
  base's buffer trees. Before the stage's repairs the worst path missed
  by 1,490 ps (an INVx1 copied into the reducer's stall driving 34 fF), and
  after the design repair 380 ends still failed setup, the worst by 545 ps.
  The repairs added 584 buffers and resized 270 base cells, and their
  legalization moved 294.
- 319 of the base's hold pads came off the port paths, since the final
  budgets leave them no room (specification, section 12.3).

2. Change
=========

``eco/netlist_patch.py`` now mends sinks that differ only in shared
signals at those signals, before anything is copied (specification, section
12.5). Sinks are grouped by the shared signals, read by at least 8 of
them, that bound their base logic within three gates, and groups that share
a signal are taken together. For every pattern of the random simulation,
every assignment of the group's shared signals is tried on every sink of
the group, which gives the values that each shared signal must take where
only one value fits. A signal of the patched netlist with those values, or
one two-input gate over two of them, takes the shared signal's loads that
serve the group. Each sink is then compared again and its match proved by
the SAT solver, and a sink that still differs is mended by copying as
before.

``make test-eco-patch`` gained a bank of eight registers whose load
condition dropped a term, built by the base as an AO22 a bit on two
buffered select lines and by the new netlist another way. The unpatched
bank differs at 8 sinks; the patch moves the two select buffers, adds one
inverter and copies no bit; and the base with the edits made (the new
option ``--applied``) matches at every sink. With the grouping threshold
raised above the bank's size, the test fails.

3. Results
==========

The ECO logic edits, the ECO stage (4 threads) and the final layout were
built from commit 054a634's files over the routed base of L7. The patch on
L7:

.. code-block:: text

    netlist_patch: 53880 of the new netlist's signals matched, 441 sinks differ
    netlist_patch: shared signals: group of 56 (e.g. u_ingest.g_buffer[1].u_buffer.head_q[0]$_DFFE_PP_) over 5 shared signals: 34 pins moved
    netlist_patch: shared signals: group of 56 (e.g. u_ingest.g_buffer[2].u_buffer.head_q[0]$_DFFE_PP_) over 5 shared signals: 63 pins moved
    netlist_patch: shared signals: group of 54 (e.g. u_ingest.g_buffer[0].u_buffer.head_q[0]$_DFFE_PP_) over 4 shared signals: 3 pins moved
    netlist_patch: 166 sinks in groups with shared signals, 6 gates added, 102 pins moved; 300 sinks differ
    netlist_patch: 350 gates copied, 734 pins of 333 base gates rewired, 59 sinks rewired, 4 base gates kept for other loads

The three ``head_q`` banks were mended at their select lines. The 168
``spare_q`` sinks of the three streams formed one group over 7 shared
signals, and one of them, whose values were fixed on all 2,048 patterns,
had no source among 803 signals of the patched netlist near the sinks, so
those bits are still copied.

=================================================  ==============  ==============
Item                                               Commit 8f4aad4  Commit 054a634
=================================================  ==============  ==============
Gates copied by the patch                          483             350
Gates added for shared signals                     --              6
Worst setup before the setup repair                -545.1 ps       -485.0 ps
Ends failing setup before the setup repair         380             309
Stage's own setup / hold (whole top)               +4.1 / +2.1 ps  +11.5 / +1.3 ps
Cells added                                        1,333           1,009
Cells removed (hold pads off the port paths)       319             525
Cells resized                                      270             196
Cells moved                                        294             148
Changed cells (limit 2,000)                        **2,100**       **1,804**
=================================================  ==============  ==============

More hold pads come off than before (525 against 319), since the stage
trims the pads of every path failing at that point and different paths
failed. ``make check-eco`` on the new layout
(``runs/reports/2026-12-28-scu_top_eco-check-eco-l7-selects.txt``):

.. code-block:: text

    PASS  logic          proved equal to the patched RTL's netlist register by register, 216 spare flops aside
    PASS  clock tree     nets, wires, cells and places unchanged: 1438 clock nets, 1436 buffers and gates, 14777 sinks in the base; 14777 sinks in the ECO, 0 new flops on existing leaves
    PASS  lanes          8 lanes in place and orientation, 3 views as the base and the ECO stage read them, GDS: cell scu_lane equal
    PASS  changed cells  1804 top cells added, removed, resized or moved (at most 2000): 1009 added, 525 removed, 196 resized, 148 moved
    PASS  scan           152 chains traced, 24 of the top's at most 638 flops (at most 1000); 0 new flops, 0 of them on a chain
    PASS  port budgets   ingest at 500 ps, slow: input setup +13.4 ps, input hold +34.5 ps, output setup +105.3 ps, output hold +256.8 ps
    PASS  port budgets   transcript at 650 ps, slow: input setup +17.4 ps, input hold +46.7 ps, output setup +60.8 ps, output hold +134.7 ps
    PASS  port budgets   ingest at 500 ps, fast: input setup +199.9 ps, input hold +24.3 ps, output setup +266.8 ps, output hold +137.5 ps
    PASS  port budgets   transcript at 650 ps, fast: input setup +164.1 ps, input hold +2.5 ps, output setup +197.1 ps, output hold +62.4 ps

The picture of the layout is
``runs/images/2026-12-28-scu_top_eco-l7-selects.png``.

From the same commit's files, a sign-off run of the ECO revision in the
modes func, shift and capture ran every check but drc (and the record and
rebuilt checks, which need a whole run), with its own out folder, at -j 12
(``runs/reports/2026-12-28-scu_top_eco-signoff-l7-selects.txt``):

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 408 s
    PASS  slack        54 of 54 items passed, 796 s
    PASS  ir           2 of 2 items passed, 2041 s
    PASS  lvs          7 of 7 items passed, 2352 s
    PASS  routing      6 of 6 items passed, 2395 s
    SIGNOFF PARTIAL scu_top_eco (not signed off): 29 passed; not applicable: antenna, faults; not run: drc, rebuilt, record

Its worst setup is +0.9 ps, at SS in the func mode on ``in_c_tdata[3]``
into ``head_q[3]`` of stream C, where ``make check-eco``, which counts from
the mean clock arrival, reads +13.4 ps for the ingest inputs; the earlier
layout read +4.0 ps. Its worst hold is +1.5 ps, at FF on
``tr_chal_tvalid``. Power reads 611.8 mW. The ECO's own checks on the same
layout: ``scan-sim-eco`` (152 chains, the longest 698 flops),
``xprop-eco`` and ``test-eco-checks`` (9 bad inputs, each failing as it
should) passed; ``flat-timing-eco`` (setup +0.7 ps, hold +1.4 ps at the final budgets over 3 modes at SS and FF) and ``check-targets-eco`` (clock skew 30.0 / 38.2 ps at SS / FF, balance -5.6 / -3.5 ps, static drop 1.068% / 1.040%) passed, both run with ``ECO_OUT`` naming that run's folder. The first ``check-targets-eco`` call failed its balance item, because the run's build folder lacked the lane's clock report; with the lane's report of the same build copied in, it passed. ``bench-targets-eco`` and
``test-eco-rtl`` read only the patched RTL, which did not change, and were
not run again. A CI trial from a fresh clone at commit 054a634 with an
empty HOME passed 15 of 15 steps.

4. Not checked, and open
========================

- The ECO revision's new layout has had no DRC check and no whole sign-off
  run: the run above left out drc, and the record and rebuilt checks, which
  need a whole run. A whole run with drc takes about 104 minutes here, and
  the time left for landing did not hold one.
- The transcript inputs keep 2.5 ps of hold at FF by ``make check-eco``,
  under the stage's aim of 5 ps, and the ingest inputs keep +0.9 ps of
  setup at SS by sign-off and +0.7 ps by flat timing.
- The ``spare_q`` bits of the three streams are still copied, one gate or
  more a bit, because one shared signal of their group had no source within
  four copied gates or one two-input gate.
- The reducer's stall logic is still copied (about 60 gates), since its
  sinks are not grouped within three gates of shared signals.
- The bank test shows the step on a small netlist; on the top it is checked
  through the logic proof of ``make check-eco``, which the edits passed.
