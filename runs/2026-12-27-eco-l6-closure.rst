..
   ---------------------------------------------------------------------------
   2026-12-27-eco-l6-closure.rst: ECO limits, timing and logic on layout L6
   ---------------------------------------------------------------------------

======================================
Run record: ECO closure on layout L6
======================================

1. Cause
========

The ECO revision on layout L6 (run record "ECO revision on layout L6") met
its port budgets but broke two limits: the detailed router moved wire
pieces of 141 clock nets, and 2,148 top cells changed against 2,000. Its
port report also hid the rest of the top. Timed in full, the same stage
missed setup by up to 2,411 ps at SS, from ``u_reduce.sent_q`` to the
reducer nodes' clock-gate enables:

.. code-block:: text

    u_reduce.sent_q$_SDFF_PP0_/QN   SDFHx4      60.8 fF  164.7   710.7
    eco_patch_2/Y                   INVx1      144.5 fF 2233.0  1771.0
    eco_patch_1/Y                   OR2x2       45.4 fF  305.3  2298.1
    ...
    u_reduce.g_node[0].u_gate.u_icg/ENA                           3729.0
    slack (VIOLATED)                                             -2411.3

A copied gate stood at the mean of its loads, which lie in groups 550 to
900 um apart along the spine (the reducer's nodes and the controller at
the west end), so it drove a wire across the die with no buffer.

2. Changes
==========

The stage (``eco/eco.tcl``) changed as below; section 12 of the
specification gives the rules.

- Clock wires: each clock net is made a special net for the duration of a
  detailed route, with a copy of its wires as special shapes, which the
  router never moves. The layout is checked again afterwards, because the
  router's own final count reads each held net twice (65,431 cut shorts,
  all on clock nets, none left once they are turned back).
- Placement of copied gates at the median of their loads, a copy of a gate
  beside each group of loads more than 150 um away, and patched pins that
  read the nearest buffered copy of a base signal (about 230 pins on L6).
- Repair of every failing path and of the patch's gates, not only of port
  paths, with the setup repair called again while it gains, and pads
  trimmed on any failing path. The keep-out of 3 um around clock cells is
  gone.
- Gates that lose their loads stay in place, as in a metal-only ECO.
- One repeater on each data bit in the column, two on valid, last and
  ready.
- The stage runs at 4 threads, which ``eco/eco.mk`` pins.

The runs that led there were made on a copy of L6 under ``build/eco2``,
about 3 minutes each. They are listed in the table below, with the whole
top's setup slack by the stage's own timing and the cells that the stage
counted (added, removed, resized and moved summed, so a cell both resized
and moved counts twice there).

==========================================================  =========  ======
Run                                                         Setup ps   Cells
==========================================================  =========  ======
1. clock wires held, one repeater on data bits              -2,411     1,951
2. repair of every failing path and patch gate              -619       2,026
3. median of loads for copied gates                         -460       2,016
4. to 11. taps of buffered copies, no keep-out, copies      (loops)    1,828
   beside far loads, reuse of freed gates, gates without               to
   loads kept                                                          2,228
12. a buffer no longer reads its own output                 -127       1,301
13. to 16. pads on any failing path, slew margin, length    -223 to    1,340
    cuts before the first route, area price                 -113       to
                                                                       1,496
17. setup repair called again while it gains                +11.8      1,764
==========================================================  =========  ======

From run 4 to run 11 a tap could let a buffer read its own output. The
timer broke those loops, so the slacks of those runs (up to +8.7 ps) are
not given. Run 12 fixed the taps. Reusing freed gates for new cells (runs 7
to 9) was dropped, because a moved gate then counted once for what is
physically a removal and an addition. The slew margin and length cuts made
the repair's own buffers smaller and slower and were dropped as well.

3. Results
==========

``make check-eco`` on the ECO's final layout, built from a fresh clone at
commit 03a48d7, gave the figures below (setup / hold in ps).

=====================================  ======================  ======================
Figure                                 ECO on L6, before       ECO on L6, now
=====================================  ======================  ======================
Ingest inputs at 500 ps, SS            +17.8 / +46.5           +17.5 / +52.7
Ingest ready at 500 ps, SS             +58.0 / +337.2          +82.6 / +297.9
Transcript inputs at 650 ps, SS        +16.3 / +33.8           +15.0 / +44.0
Transcript outputs at 650 ps, SS       +56.8 / +132.4          +62.3 / +130.4
Transcript inputs at FF                +161.7 / +1.9           +161.3 / +6.4
Whole top, stage's own timing          not measured            +11.8 / +6.1
Top cells changed                      2,148                   1,734 (868 added, 715
                                                               removed, 112 resized,
                                                               69 moved)
Clock tree                             141 nets with moved     unchanged
                                       wire pieces
Detailed routing                       no violation            no violation
=====================================  ======================  ======================

The lanes, the scan chains (24 top chains of at most 638 flops, no new
flop) and the scan shift through every chain of the ECO netlist pass.

4. The logic does not match
===========================

The reset-from-X simulation of the ECO netlist (``make xprop-eco``) fails:
the merger flags a kind error on the ingest streams and no evaluation
leaves, while the patched RTL and the netlist synthesised from it pass the
same simulation. Sign-off's equivalence check on this layout finds the
cause in the netlist:

.. code-block:: text

    FAIL  equiv        5 of 6 items passed, 110 s
            fail registers: 240 of 14557 registers' next states differ from the
            synthesised netlist: u_finish.got_ab_q[5], u_finish.got_cw_q[7],
            u_ingest.g_buffer[0].u_buffer.count_q[0], ... and 235 more

``eco/netlist_patch.py`` matches the patched netlist's signals to the
base's by structure and by signatures from a random simulation, and its
own check passed (0 sinks differ). Two functions that differ only where
many signals take one value at once share their signatures, so such sinks
were never mended. The counterexamples of the equivalence checker are of
that kind, for example ``u_reduce.credit_q[4]`` with seven reducer
registers at 0 and ``sent_q`` at 1. Three repairs were tried on copies and
none gave an equal netlist:

- counting only signatures with enough ones and zeros found 602 sinks to
  mend instead of 438, and the simulation still failed;
- patterns biased towards 0 and 1 found 904 and copied 1,087 gates, and
  the simulation still failed;
- withdrawing the signature matches behind each point that the
  equivalence checker refuted, and mending every sink behind them, took
  nine rounds of 16 points each without an equal netlist. With the points
  widened to every bit of the same registers it copied 2,012 gates, over
  the cell limit, and ``u_ingest.g_buffer[1].u_buffer.head_q[0]`` stayed
  different, so the split of the ingest registers on valid is suspect too.

The project's own logic check now proves the ECO netlist against the
patched netlist with the equivalence checker, register by register, with
the spare flops set aside (``tools/eco_equivalence.py``). It fails on this
layout, fails on the base's unpatched netlist (``make test-eco-checks``),
and passes the patched netlist against itself.

5. Sign-off
===========

A whole sign-off run of the ECO revision (``signoff/scu_top_eco.toml``,
``-j 8``) ran from a fresh clone at commit 03a48d7 on this layout, in the
modes func, shift and capture, and ended SIGNOFF FAIL. Its checks are
summed up in the table below (report lines in
``runs/reports/2026-12-27-scu_top_eco-signoff-run1.txt``).

=================================================  ======================================
Checks                                             Result
=================================================  ======================================
lock, size, structure, crossings, design,          PASS
placement, frozen, grid, bench, parasitics,
macros, slack, corners, coverage, lvs,
exceptions, clocks, constrained, sdc, routing,
mutants
equiv, rtl                                         FAIL: 240 and 239 registers differ
gatesim                                            FAIL: every run on the final netlist
power, ir                                          ERROR: the workload fails on the final
                                                   netlist, so there is no activity
electrical                                         FAIL: ``tr_chal_tvalid`` and
                                                   ``tr_eval_tready`` lost their port
                                                   buffers to the copied logic
drc                                                PASS on the default draw of 922
                                                   of 4,608 windows
=================================================  ======================================

The frozen check passes with the ports, the clock tree and the outline of
the base's final DEF, the renamed register listed. Slack passes in every
mode and corner at the locked base budgets, which sign-off takes first for
these ports, with +7.4 ps of setup and +2.9 ps of hold at worst. Flat timing at the final budgets (``make flat-timing-eco``)
misses by 1.3 ps at SS on ``in_b_tready``, which ``make check-eco``,
counting from the mean arrival, reads at +82.6 ps, and has +2.9 ps of hold
at FF. ``make check-targets-eco`` passes utilization, SLVT share, clock skew
(27.3 / 24.4 ps) and balance (+4.7 / +8.9 ps), and fails on the static drop,
for which sign-off gave no figure.

A fix for the port buffers was tried on a copy: a tap of an input port
reads the port's buffer. The layout then missed setup by 8.0 ps at SS
(``u_reduce.hold_valid_q[3]`` to ``u_reduce.node_data_q[108]``), and the
fix was not kept.

6. Open
=======

- The ECO netlist is not equivalent to the patched RTL. The patch needs
  matches that are proved, not sampled, and the ingest split needs a
  check of its own, before the ECO revision can pass sign-off.
- The port buffers of ``tr_chal_tvalid`` and ``tr_eval_tready``, and the
  1.3 ps of flat timing on ``in_b_tready``.
- R3-10: the 216 spare flops still serve no step of the ECO.
