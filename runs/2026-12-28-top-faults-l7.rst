..
   ---------------------------------------------------------------------------
   2026-12-28-top-faults-l7.rst: three top RTL faults, layout L7 and its ECO
   ---------------------------------------------------------------------------

===================================================
Run record: top RTL faults repaired, layout L7
===================================================

1. Cause
========

Release 1.0 broke three rules of the interface description, all in
top-level modules.

- ``scu_ingest``: after an input error, a stream still seeking its header
  went to the drain phase, which ends at any ``tlast``. Leftovers of older
  segments ending in a ``tlast`` before the header stopped the stream
  there, and a size error started every stream in the drain phase. STATUS
  then read 0x0000_3004 with the segment's beats still on the stream, and a
  later start with the same segment number took them as its own
  (section 2.5).
- ``scu_top_ctrl``: the core reset cleared the status snapshot with its
  toggle, while the ring, which sees the core's reset only through its
  synchronizer, could still capture the snapshot. The ring then held a word
  that the core never sent (section 5 and specification, section 7.1).
- ``scu_ring``: STATUS showed ``core_in_reset`` beside the old fields for
  one ring cycle, for example 0x0000_000A after done (section 4.3, rule 1).

2. Repair and tests
===================

A seeking stream now keeps seeking after an error and drains from its
header, and a size error starts every stream seeking. The core reset leaves
the snapshot alone, so the word is held from the toggle's launch until the
acknowledgement or the ring's view of the reset, which is what the
qualified crossing of both sign-off configurations and the functional SDC
assume. STATUS reads 0x0000_0008 in every cycle that shows
``core_in_reset``. The lane is unchanged.

Three tests of the top's unit testbench (``make unit-top``) cover the
faults. Each fails on the RTL of release 1.0 and passes on the repair, with
the behavioural lane and with the lane's RTL.

==================  ==================================================  ===================================
Test                Case                                                On release 1.0
==================  ==================================================  ===================================
``drain``           a kind error while stream B, at one beat in seven,  B took 4 of its 47 beats, STATUS
                    is before a ``tlast`` of older leftovers; size      0x3004 with beats left; the reused
                    errors with n 3 and 21 and leftovers before the     segment number gave wrong sums
                    header; a later segment with the same number
``reset_transfer``  150 core resets 14.25 to 21.25 ns after the final   0x0000_0000 read before
                    beat, over 10 ring phases, STATUS read every ring   ``core_in_reset`` in 110 resets
                    cycle
``reset_status``    core resets after done, in a lane round, in a       0xA, 0x19, 0x49 and 0x9 beside
                    finisher round and during a ring reset              ``core_in_reset``
==================  ==================================================  ===================================

The checks test's case "n = 3" offered only a row with ``tlast`` on each
stream, no header. Under section 2.5 such a stream waits for its header,
so the case now sends the header first; its checks are unchanged.

3. Layout L7
============

The top was synthesized and laid out again by the same flow (layout L7,
55,999 synthesized cells against 56,153 on L6). The lane's netlist and
layout came out the same as L6's. The base's own stage timing after the
repair on extracted wires is setup +19.1 ps and hold +12.3 ps, and 2,224
hold buffers stand in the top (4.0% of its synthesized cells;
``scripts/hold_report.tcl``). The picture is
``runs/images/2026-12-28-scu_top-l7.png``.

From a fresh clone at commit c91b66e, sign-off ran on each level in the
modes func, shift and capture, one run at a time, with ``--record``:

====================  =============================  ========  ==================================================
Run                   Verdict                        Time      Report lines
====================  =============================  ========  ==================================================
``scu_lane``          SIGNOFF PASS, 28 passed        26 min    ``runs/reports/2026-12-28-scu_lane-signoff.txt``
``scu_top``, first    SIGNOFF FAIL, 28 passed        92 min    ``runs/reports/2026-12-28-scu_top-signoff-l7-first.txt``
``scu_top``           SIGNOFF PASS, 29 passed        104 min   ``runs/reports/2026-12-28-scu_top-signoff-l7.txt``
====================  =============================  ========  ==================================================

The first top run was started before any lane run on this machine. Its
levels check failed ("no run of its own has judged this GDS"), and its
power took the lanes at their Liberty figures alone (8.86 mW). After the
lane's run the top ran again on the same layout and passed every check.
The lane's figures equal those of release 1.0. The top's are given below
against L6's, from the record.

=================================  ==============  ==============
Figure                             L6 (1.0)        L7
=================================  ==============  ==============
Setup slack, worst mode, corner    +14.6 ps        +5.5 ps
Hold slack, worst mode, corner     +11.6 ps        +12.0 ps
Power, block with lanes            611.6 mW        611.7 mW
Synthesized cells                  56,153          55,999
Wire length                        1,232,140 um    1,252,420 um
Timed endpoints                    96,387          96,387
=================================  ==============  ==============

The project's own checks of the base passed on the same layouts, each in
its own make call: ``scan-sim-top`` (152 chains, the longest 698 flops),
``xprop-top``, ``test-scan-checks``, ``flat-timing`` (setup +5.1 ps, hold
+10.1 ps), ``test-flat-timing``, ``bench-targets`` (reducer bound 7
cycles), ``test-bench-targets``, ``check-targets`` (clock skew 24.3 / 20.1 ps
in the lane and 36.6 / 44.2 ps at the top at SS / FF, lane clock against
the top's registers -6.1 / -4.3 ps, static drop 1.068% / 1.040% at the top
and 1.484% / 1.486% summed, SLVT 0%) and ``test-targets``.

4. ECO revision on L7
=====================

The ECO stage as it stood stopped on L7: the setup repair's own
legalization shifted ``u_ingest.lock_address_q[1]`` by one site, which
touched its clock leaf. With that held, the repair ended 54 to 120 ps short
at SS on paths that sizing alone could not mend:

- ``tr_eval_tvalid``: the base takes ``out_valid_q``'s true signal from an
  INVx8 114 um west of the register and of the pin, placed for the
  reducer's loads, so the new AND3 of the output read it across 230 um of
  wire;
- the reducer's stall to the node clock gates and the skid load enables,
  through copied gates with 28 fF loads and 190 ps slews;
- a base INVx1 that a rewired pin loaded from 115 um away, held against
  repair, because only the failing paths were freed and not the nets that
  rewired pins read.

The stage now puts registers and clock cells back where each step found
them, frees the nets that rewired pins read with their drivers, gives an
output port's new gate a register tap (a new INVx4 beside the register)
where the register's inverter stands more than 50 um away, and runs the
setup repair at high effort with slack priced higher (specification,
sections 12.4 and 12.5). The runs on L7, each at 4 threads, gave the whole
top's setup and hold by the stage's own timing as below.

=================================================  ==============  =============
Run                                                Setup / hold    Cells changed
=================================================  ==============  =============
stage as in release 1.0                            stopped         --
registers put back                                 -81.3 / +5.4    --
register taps, slack price, ends in reach          -88.7 (stalls)  --
high effort                                        +6.1 / +2.3     2,317
shifted cells put back, free                       +4.1 / +2.1     2,216
=================================================  ==============  =============

The stage's own count counts a cell that is both resized and moved twice.
Two other ways of placing the changes failed. Locking every cell that the
repair had shifted left 37 and then 2,370 routing violations after three
routing calls in the dense west end, and high effort without the slack
price and the ends in reach left 3,923 after the first call.

The picture of the ECO revision on L7 is
``runs/images/2026-12-28-scu_top_eco-l7.png``. ``make check-eco`` on the
last run's layout (commit 8f4aad4) reads as below, with the worst paths and
file names left out (the whole output is in
``runs/reports/2026-12-28-scu_top_eco-check-eco.txt``):

.. code-block:: text

    PASS  logic          proved equal to the patched RTL's netlist
    PASS  clock tree     nets, wires, cells and places unchanged, 1438 nets, 14777 sinks
    PASS  lanes          8 lanes in place and orientation, views and GDS equal
    FAIL  changed cells  2100 top cells added, removed, resized or moved (at most 2000): 1333 added, 319 removed, 270 resized, 294 moved
    PASS  scan           152 chains traced, 24 of the top's at most 638 flops (at most 1000); 0 new flops, 0 of them on a chain
    PASS  port budgets   ingest at 500 ps, slow: input setup +23.8 ps, input hold +37.7 ps, output setup +102.7 ps, output hold +259.6 ps
    PASS  port budgets   transcript at 650 ps, slow: input setup +16.0 ps, input hold +46.9 ps, output setup +62.3 ps, output hold +135.9 ps
    PASS  port budgets   ingest at 500 ps, fast: input setup +207.5 ps, input hold +29.4 ps, output setup +267.3 ps, output hold +137.7 ps
    PASS  port budgets   transcript at 650 ps, fast: input setup +162.5 ps, input hold +2.3 ps, output setup +198.0 ps, output hold +63.2 ps

From a fresh clone at commit 8f4aad4, a sign-off run of the ECO revision
in the modes func, shift and capture ran every check but drc (and the
record and rebuilt checks, which need a whole run), with its own out
folder, because a whole run with drc would have ended after the time left
for landing:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 528 s
    PASS  slack        54 of 54 items passed, 987 s
    PASS  ir           2 of 2 items passed, 2441 s
    PASS  routing      6 of 6 items passed, 2454 s
    SIGNOFF PARTIAL scu_top_eco (not signed off): 29 passed; not applicable: antenna, faults; not run: drc, rebuilt, record

Its worst setup is +4.0 ps and its worst hold +1.5 ps over every mode and
corner, and power reads 611.9 mW (report lines in
``runs/reports/2026-12-28-scu_top_eco-signoff-l7.txt``). The ECO's own
checks on the same layout: ``scan-sim-eco``, ``xprop-eco``,
``bench-targets-eco``, ``test-eco-rtl`` and ``test-eco-checks`` passed;
``flat-timing-eco`` (setup +3.8 ps, hold +1.5
ps at the final budgets) and ``check-targets-eco`` (static drop 1.068% /
1.040%) passed, both run with ``ECO_OUT`` naming that run's folder.
``check-eco`` fails on the cell count as above.

5. Not checked, and open
========================

- The ECO revision on L7 changes 2,100 top cells against the limit of
  2,000, so ``make check-eco`` fails and the revision is not signed off.
  Without the 319 removed cells, which the specification counts and the
  requirements' wording leaves out, the count would be 1,781.
- The ECO revision's layout on L7 has had no DRC check: its sign-off run
  left drc out. The base's L7 layout was checked on the default draw of
  922 of its 4,608 windows, the lane on 84 of 420.
- The ECO's transcript inputs keep 2.3 ps of hold at FF by ``make
  check-eco``, and sign-off reads +1.5 ps of hold for the revision, under
  the stage's aim of 5 ps.
- ``make signoff`` with ``--release`` has not run on the repaired RTL, and
  ``runs/signoff.csv`` still holds the ECO's figures of L6.
- The tests of section 2 run in the simulator only, not in the sign-off
  testbench. The clocks of the unit testbench are exact multiples (1 ns and
  10 ns), so ``reset_transfer`` sweeps the ring phase over 10 values rather
  than drifting. A busy snapshot still in flight at the final beat is not
  covered, and in the reset during a ring reset STATUS may read 0x1 after
  the core's reset ends (interface description, section 4.3, rule 3).
- The sign-off testbench's minimum core reset is the longer of 64
  core_clk cycles and 6 ring_clk cycles, which equals the specification's
  4 core_clk plus 6 ring_clk cycles at the func mode's periods only.
