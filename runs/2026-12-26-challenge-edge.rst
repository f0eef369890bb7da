..
   ---------------------------------------------------------------------------
   2026-12-26-challenge-edge.rst: the reducer's challenge edge, layout L5 and
   the whole sign-off runs on it
   ---------------------------------------------------------------------------

========================================
Run record: challenge at a beat's edge
========================================

1. The change
=============

The run record "Top sign-off pass", section 5, had found by reading the RTL
that the reducer took a challenge accepted at the same edge as a round's
evaluation beat as that round's challenge r_j, while the interface
description, section 3.2, makes the round outstanding only after that edge
and discards such a challenge. No bench run offered a challenge at that
edge.

Two tests now do:

- The bench's review run (``tb/scu_tb.sv``, test=review) holds
  ``tr_eval_tready`` low while a round's beat waits, then raises it in the
  same cycle as ``tr_chal_tvalid`` with a stale value, once at round 1 and
  once at round 3. It checks that both handshakes fell on one edge, that
  the transcript model counted the challenge as stale, and, through the
  segment's beats, that the true r_j which follows is the one taken.
- The top unit test ``challenge`` (``tests/top``, with the behavioural
  lane) does the same at round 1.

On the RTL of the freeze both failed, with wrong round sums from the beat
after the stale challenge on:

.. code-block:: text

    test=review (bench checks on the frozen RTL):
    BENCH FAIL 6450.5 ns: challenge at a beat's edge n=6 beat 1: got 7be59f...
    BENCH FAIL 8095.5 ns: challenge at a beat's edge n=6 beat 3: got 595e19...
    unit test challenge:
    MISS: challenge at the edge of a beat's acceptance: round 2 sums differ

The reducer now takes its outstanding flag from the register alone
(``round_open = open_q``, set by the beat's handshake and cleared by the
challenge), so that a round opens at the edge after its beat. Both tests
pass, as do the other eleven bench runs and the other seven unit tests.
The change also takes ``tr_eval_tready`` off the path to the challenge's
accept. The lane's RTL is untouched, but the lane's bench includes the
top's RTL around it, so the lane was run again (section 3).

The top unit tests had been run by another simulator, called directly,
from no make target. They now run in the project's simulator through
``make unit-top``, which CI runs.

2. Layout L5
============

``make top`` rebuilt the top from synthesis at 8 threads (3.5 minutes).
The lane's synthesis ran again, since its inputs name every RTL file, and
gave the same netlist, so no later lane stage ran and the lane's GDS and
views are those of its earlier runs. Synthesis gave 55,552
logic cells, 269 fewer than before.

==========  ========  ==========  ==========  ========  ==============  ==========
Layout      Commit    Setup WNS   Hold WNS    Hold      Routing         Global
                      SS (flow)   FF (flow)   buffers   violations      route
==========  ========  ==========  ==========  ========  ==============  ==========
L4          cd19147   +15.6 ps    +10.9 ps    15,409    0               298 edges
L5          ad3f459   +4.6 ps     +10.6 ps    12,690    0               529 edges
==========  ========  ==========  ==========  ========  ==============  ==========

Hold buffers are counted as the instances named hold* in the final
netlist. The global route column gives the gcell edges over the adjusted
capacity, all of them with free tracks. The repair after routing ended
+4.6 ps short of its 15 ps setup target: its last round fell short and,
by the tool's own message, no further round could win anything. The worst
flow path is the finisher's modular sum (``u_finish.add_subtract_q`` to
``u_finish.sum_q[23]``). Sign-off and flat timing read more margin
(sections 3 and 4).

3. Sign-off
===========

Each whole run below was ``signoff run signoff/NAME.toml -j 8 --record``
from a fresh clone, one at a time, lane before top.

================  ========  ===========  ====================================================
Run               Commit    Layout       Outcome
================  ========  ===========  ====================================================
top 7             d925635   top L4       stopped after 20 minutes (every check that had
                                         ended passed), once the RTL change made L4 stale
top 8             ad3f459   top L5       stopped after 20 minutes (every check that had
                                         ended passed, slack 54 of 54), so that the lane
                                         ran first on the commit whose bench it reads
lane 3            f76966a   lane, as in  SIGNOFF PASS, 27 checks, 33 minutes
                            run 2
top 9             f76966a   top L5       SIGNOFF OPEN: 28 checks passed, size open
                                         (signoff/pending), 120 minutes
================  ========  ===========  ====================================================

The lane's run 3 gave the same figures as its run 2 (setup +60.9 ps, hold
+12.8 ps, 75.44 mW, 47,134 cells), so ``runs/signoff.csv`` kept its lane
rows. Top run 9 ended as follows:

.. code-block:: text

    OPEN  size         fail cells: 55552 cells (at most 42000), buffers and
                       ties aside; 28000 planned [open: ...]
    PASS  electrical   19 of 19    PASS  slack       54 of 54
    PASS  clocks       24 of 24    PASS  mutants      2 of 2
    PASS  gatesim      24 of 24    PASS  lvs          7 of 7
    PASS  routing      6 of 6      PASS  ir           2 of 2
    PASS  drc          3 of 3      note: the deck ran on 922 of the die's
                                   4608 windows
    PASS  levels       1 of 1      PASS  goals        1 of 1
    SIGNOFF OPEN scu_top (not signed off): 28 passed; open: size; not
    applicable: frozen, antenna, rebuilt, faults, record

The size row's reason, as run 9 read it from the commit it ran, still gave
the 55,821 cells of L4; the pending row now gives 55,552. Worst slack by
mode and corner, from run 9's path reports:

========  ==========  ==========  ==========
Mode      Setup, SS   Hold, TT    Hold, FF
========  ==========  ==========  ==========
func      +8.6 ps     +18.9 ps    +9.6 ps
shift     +753.9 ps   +18.9 ps    +9.6 ps
capture   +753.9 ps   +18.9 ps    +9.6 ps
========  ==========  ==========  ==========

Run 9 recorded its figures in ``runs/signoff.csv``, among them 612.4 mW,
96,387 timed endpoints and 1.21 m of wire. The mutant survivors are the same
five as in run 6 (section 5).
The lane and top report lines are in
``runs/reports/2026-12-26-scu_lane-signoff-run3.txt`` and
``runs/reports/2026-12-26-scu_top-signoff-run9.txt``.

4. Flat timing and own checks
=============================

``make flat-timing`` on L5, with the parasitics of top run 8 and of the
lane's run 2 (the same layout as run 3), passed every mode at SS and FF:

.. code-block:: text

    PASS  flat timing: 3 modes at SS and FF, setup WNS 8.3 ps, hold WNS 9.7 ps

The worst setup path is scan_in[132] into a reducer holding register in
func (a port path at its budget), then the finisher's sum at +14.7 ps and
lane 3 to scan_out[50] at +16.6 ps; the worst hold is between two ECO
spare flops on a scan chain at FF. Both margins are wider than on L4
(+4.1 and +2.7 ps).

``make check-targets`` on L5, with the drop of top run 9:

==========================================  ============  ============
Own check, final layouts                    SS            FF
==========================================  ============  ============
Lane core_clk skew (at most 50 ps)          49.6 ps       44.0 ps
Top core_clk skew (at most 50 ps)           72.8 ps       47.8 ps
                                            (missed)
Lane registers against the top's (30 ps)    -41.0 ps      -18.6 ps
                                            (missed)
Top ring_clk skew                           1.1 ps        1.2 ps
Static drop, lane (at most 1.0%)            VDD 0.558%    VSS 0.543%
Static drop, top (at most 2.0%)             VDD 1.070%    VSS 1.041%
Drops added (at most 3%)                    VDD 1.627%    VSS 1.584%
SLVT share (at most 32%)                    lane 0%       top 0%
Final utilization (at most 70%)             lane 57.2%    top 9.6% of
                                                          the area
                                                          beside lanes
==========================================  ============  ============

Two targets of the specification, section 9, are missed at SS on L5, where
L4 had met them (38.6 ps and -24.0 ps): the top's register skew and the
balance of the lanes' registers against the top's. The top's registers
arrive from 629.0 to 701.9 ps; the finisher's are the latest (mean 683.7
ps, up to 701.9 ps for u_finish.g_store_table[2].g_store_lane[5]), the
ingest's the earliest (mean 637.0 ps). Probes on the saved databases of L5
(arrivals at every top register clock pin, no derates) place the cause:

=======================================  ==========  =============  ==========
Database, parasitics                     Ingest      Finisher       Register
                                         mean        mean (max)     spread
=======================================  ==========  =============  ==========
after the tree, placement estimate       839.7 ps    842.3 (851.9)  22 ps
after global routing, its estimate       764.5 ps    804.5 (842.0)  87 ps
after routing and repair, extracted      660.1 ps    706.7 (725.1)  73 ps
=======================================  ==========  =============  ==========

The tree builder balanced the registers on its own estimate; the finisher's
branches grew about 40 ps slower than the rest once routed. On the
extracted L5, the 1,069 clock nets east of x = 700 um, where the finisher
stands, run 1.39 times their half-perimeter, against 1.11 to 1.23 for the
clock nets elsewhere, and the latest store register traced sits behind a
clock gate with three buffer levels after it. These trials were judged at
global route, on copies of the databases. Global routing with clock nets
held to M4 to M7 (``set_routing_layers -clock``) lowered the estimate's
register spread from 83 to 72 ps. The tree builder gave the same tree at
-max_skew 10 and with the clock wires priced on M3. With the clock layers
held, sink clusters of 20 within 50 um gave 54.5 ps, clusters of 12 within
30 um 85.8 ps, and the first without BUFx4 74.7 ps; none of these
is a cure, and none was taken into the flow. The fix wants the east end's
clock wiring itself shortened or its routing held (section 5).

The balance miss has a cause of its own. The top's tree reaches the lanes'
clock pins 232.1 ps ahead of the mean of the top's registers at SS (440.2
against 672.3 ps), which matches the lane's slow view: its late clock-tree
arc reads 224.5 to 251.0 ps over the input slews, close to the lane's
latest register (224.1 ps without derates), and its early arc 163.5 to
190.0 ps. The target counts the lane's mean insertion, 191.1 ps, so a tree
that balances the lanes on the late arc leaves them about 40 ps early by
the target's measure. On L4 the
balance read -24.0 ps. Read this way, the balance target and the views that
the tree builder reads measure the lane's insertion differently; it was
found by reading the figures and the view, and no tree was built to test it.

The top's survivor 13 (the challenge of every round, lane rounds' too,
offered to the finisher) changes no output, since the finisher takes a
challenge only while it waits for one. A third bound bench check now
asserts that the broadcast offers the finisher a challenge only in that
state (``a_finish_challenge``, ``make bench-targets``). It passes in all
twelve bench runs, with 3 to 99 challenges offered to the finisher in each,
and ``make test-bench-targets`` sees it fail on that fault
(``finish_challenge_stray``) in test=workload, as the other two checks fail
on theirs. Sign-off's own bench does not carry the bound checks, so its
mutant check still counts 13 as a survivor.

``make scan-sim-top`` and ``make xprop-top`` pass on the L5 netlists (152
chains, 104,003 flops, the longest 698 in a lane and 638 at the top).
``make bench-targets`` and ``make unit-top`` pass, and the CI trial below
ran them.

A CI trial from a fresh clone of commit f76966a with an empty HOME
(``.ci/run``) passed 13 of 13 steps in about 30 minutes, beside the DRC of
top run 9, and a second at commit a92922d, with the challenge routing
check, passed 13 of 13 in about 30 minutes. Later commits change only the
README and this record.

.. image:: images/2026-12-26-scu_top-l5.png
   :width: 560
   :alt: routed top level, layout L5

5. Not done
===========

- The top's core_clk skew (72.8 ps at SS, at most 50) and the lanes'
  balance against the top's registers (-41.0 ps at SS, within 30) miss the
  specification's clock targets on L5; ``make signoff`` fails on them
  through ``check-targets``. Section 4 gives the cause as far as it was
  traced and what was tried.
- The top's size stays open: 55,552 logic cells against 42,000.
- Three mutant survivors have neither a test nor a proof (90, 108, 110;
  the reasons of the run record "Top sign-off pass", section 5, stand).
  Survivor 13 is caught by a bound bench check only (section 4).
- Hold buffers: 6,955 in a lane and 12,690 at the top, mostly on scan
  paths.
- The lane's clock skew meets its 50 ps target by 0.4 ps.
- The ECO revision is not started.
