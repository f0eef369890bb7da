..
   ---------------------------------------------------------------------------
   2026-12-27-eco-proved-patch.rst: ECO logic proved, and its second run
   ---------------------------------------------------------------------------

===========================================
Run record: ECO logic proved on layout L6
===========================================

1. Cause
========

The ECO revision on layout L6 (run record "ECO closure on layout L6") held
its limits and met its final budgets, but its netlist was not equivalent to
the patched RTL: sign-off's equiv found 240 registers whose next state
differed, and gatesim, power, ir and the reset-from-X simulation failed
with it. ``eco/netlist_patch.py`` had matched the patched netlist to the
routed base by structure and, where the base's repair had rebuilt the
logic, by random signatures alone, and functions that differ only where
many signals take one value at once share their signatures. Electrical
also failed, on two ports whose copied logic read the port without its
buffer, and flat timing missed the final budget by 1.3 ps on
``in_b_tready``.

2. Changes
==========

Logic edits (``eco/netlist_patch.py``)
--------------------------------------

A signature now only proposes a match. Both signals are encoded as clauses
from the cells' Liberty functions, back to register outputs, ports and the
signals already matched, and the equivalence checker's SAT solver must find
no values under which they differ. Where it finds values with the matched
signals taken as free inputs, which they need not be, the two cones are
encoded again back to registers and ports alone. A sink whose signature
agrees with the base's is proved the same way before it is left alone. The
first attempt kept the matched signals as free inputs only, and refuted
30,520 of 31,893 proposals, so that 9,806 sinks differed and 14,950 gates
were to be copied; encoding the cones back to the registers on a refusal
settled it. On the L6 base:

=======================================  ==================
Figure                                   Value
=======================================  ==================
Signals matched                          54,628
Signature matches proved                 10,894
Signature matches refuted                1,082
Solver calls                             20,692
Sinks that differ                        441
Gates copied                             347
Base gates rewired                       381 (1,023 pins)
Sinks rewired                            109
Run time                                 13 min 38 s
=======================================  ==================

The same counts as before within a few gates: most signature matches were
right, and the 1,082 that were not are what made the 240 registers wrong.
The edits alone, applied to the base database and written out before any
placement, are proved equal to the patched RTL's netlist by the
equivalence checker (``tools/eco_equivalence.py``).

``make test-eco-patch``, a CI step, runs the proofs on three small
netlists under ``tests/eco_patch``: a base that builds the same function
from NAND4 and NOR4 gates matches, and a base that differs from the new
netlist in 1 of 65,536 input values, whose signature agrees over 2,048
random patterns, does not (its sink is mended).

The logic check
---------------

``tools/eco_equivalence.py`` now writes a job file, with the equivalence
checker's rule against pulses on clocks, clears and crossings off. With
the rule on, the base's own routed netlist, which passes sign-off, came out
inconclusive against its synthesised netlist (control hazard at
``u_chal_bcast.ready_q``, whose input is the same inverter of
``u_port_reset.copy_q[1]`` in both netlists). Sign-off's equiv does not
judge glitches either. With the rule off, the base netlist passes against
its synthesised netlist, the unpatched base fails against the patched
netlist (16 failing points, ``make test-eco-checks``), and the ECO netlist
passes.

The stage (``eco/eco.tcl``)
---------------------------

- Taps of input ports read the port's buffer, and the stage stops if any
  signal port meets a cell other than a buffer once the repeaters are in.
- Each repeater goes in on the port's side of those made before it, for
  outputs as well as inputs. On L6 the output order was the wrong way
  round: the far repeater of ``in_b_tready`` drove the last 190 um to the
  pin (70 ps, 214 ps slew). Valid, last and ready also get a repeater 5 um
  above the core's edge.
- The special copies of the clock trunks' wires, on M4 and above and 1 um
  or longer, are widened by the non-default rule's spacing less the
  default. Without it, new wires took the track beside the M6 trunk
  ``clknet_5_1_0_core_clk``, whose capacitance grew from 16.5 to 24.7 fF,
  and the challenge broadcast's launch clock came 23 ps later (top setup
  +2.3 ps by the stage's timing).
- A detailed route that leaves violations is followed by up to two further
  calls from its wires. With the widened copies, the first call left 3
  (a short on M6 between two signal nets) and the second none.
- The setup repair gets a last call with its finishing steps while it
  still misses.

3. Stage runs
=============

Each run of the stage on the L6 base took about 3 to 8 minutes at 4
threads. The table gives the whole top's setup and hold by the stage's own
timing at SS and FF, and the cells that the stage counted.

=========================================================  ==========  =========  ======
Run                                                        Setup ps    Hold ps    Cells
=========================================================  ==========  =========  ======
1. proved patch, port taps on buffers, port check before   stopped     stopped    --
   the repeaters
2. check after the repeaters, repeaters beside the pins    -64.4       +1.0       1,425
   (outputs in the old order)
3. repeater order fixed for outputs                        +2.3        +0.1       1,929
4. clock trunk copies widened                              stopped     stopped    --
5. up to three routing calls                               +13.7       +5.0       1,826
=========================================================  ==========  =========  ======

Run 1 stopped at its own port check, since ``in_a_tdata[0]`` met an AO32
before its repeater was in; the check now follows the repeaters. Run 4
stopped with 3 routing violations left (a short on M6 between two signal
nets), which a second routing call cleared in run 5.

In run 2 every ready output ran through its repeaters from the pin's end,
the setup repair spent its rounds on those four-repeater paths and never
buffered the merger, and the ingest ports missed by up to 57.9 ps. Run 5
is the layout signed off below.

4. Results
==========

``make check-eco`` on run 5's final layout (commit f8744fe):

.. code-block:: text

    PASS  logic          proved equal to the patched RTL's netlist register by register, 216 spare flops aside
    PASS  clock tree     nets, wires, cells and places unchanged: 1249 clock nets, 1247 buffers and gates, 14777 sinks in the base; 14777 sinks in the ECO, 0 new flops on existing leaves
    PASS  lanes          8 lanes in place and orientation, 3 views as the base and the ECO stage read them, GDS: cell scu_lane equal
    PASS  changed cells  1792 top cells added, removed, resized or moved (at most 2000): 826 added, 779 removed, 155 resized, 66 moved
    PASS  scan           152 chains traced, 24 of the top's at most 638 flops (at most 1000); 0 new flops, 0 of them on a chain
    PASS  port budgets   ingest at 500 ps, slow: input setup +29.1 ps, input hold +46.8 ps, output setup +81.3 ps, output hold +288.8 ps
    PASS  port budgets   transcript at 650 ps, slow: input setup +15.8 ps, input hold +41.9 ps, output setup +59.4 ps, output hold +130.5 ps
    PASS  port budgets   ingest at 500 ps, fast: input setup +214.7 ps, input hold +23.9 ps, output setup +248.0 ps, output hold +160.6 ps
    PASS  port budgets   transcript at 650 ps, fast: input setup +163.3 ps, input hold +4.9 ps, output setup +188.7 ps, output hold +57.6 ps

The transcript inputs keep 4.9 ps of hold at FF, 0.1 ps under the 5 ps that
the stage's hold repair aims for, once routed. ``make xprop-eco`` passes on
the patched RTL and on the ECO netlist (6 evaluation beats, no unknown
output bit after reset), ``make scan-sim-eco`` shifts through all 152
chains of the ECO netlist (31,724 bits compared), and
``make test-eco-checks`` sees every limit check fail on its bad input.

5. Sign-off
===========

Run 2 of the ECO revision (``signoff/scu_top_eco.toml``, ``-j 12``) ran from
a fresh clone at commit bdf826a, which differs from f8744fe in
signoff/pending alone, in the modes func, shift and capture, and ended
SIGNOFF PASS with 30 checks in 104 minutes (report lines in
``runs/reports/2026-12-27-scu_top_eco-signoff-run2.txt``). A first start
at f8744fe was stopped after 8 minutes: its equiv check passed, and so
failed on the stale pending row of the L6 layout, which sign-off removes
from no check by itself.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 310 s
    PASS  electrical   19 of 19 items passed, 987 s
    PASS  slack        54 of 54 items passed, 1012 s
    PASS  gatesim      24 of 24 items passed, 1206 s
    PASS  rtl          7 of 7 items passed, 1339 s
    PASS  power        4 of 4 items passed, 1488 s
    PASS  ir           2 of 2 items passed, 3230 s
    PASS  drc          3 of 3 items passed, 6198 s
            note: the deck ran on 922 of the die's 4608 windows; --seed draws others
    SIGNOFF PASS scu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Slack at SS and FF in the functional mode:

=========================  ==========  ====================================================
Item                       Slack ps    Path
=========================  ==========  ====================================================
setup, SS                  +7.9        ``u_chal_bcast.mid_data_q[111]`` to ``u_lane4``
output setup, SS           +59.4       ``u_reduce.out_data_q[49]`` to ``tr_eval_tdata[49]``
hold, FF                   +4.0        ``tr_chal_tvalid`` to ``u_chal_bcast.port_finish_q``
output hold, FF            +55.6       ``u_ring.out_data_q[0]`` to ``ring_out_data[0]``
=========================  ==========  ====================================================

The worst setup path is the base's own, which the ECO does not touch. On
the base's layout it had +19.5 ps by the flow's timing, and on the ECO's
run 3, with the trunk beside it crowded, +2.3 ps. Power reads 611.8 mW
(611.6 mW on the base, top run 10) and static drop 1.07% on VDD and 1.04%
on VSS.

6. Own checks on the same layout
================================

================================  ======  ===========================================
Check                             Result  Figures
================================  ======  ===========================================
``make check-eco``                PASS    section 4
``make test-eco-checks``          PASS    every limit check fails on its bad input,
                                          the logic check on the unpatched base
``make xprop-eco``                PASS    RTL and netlist, no unknown output bit
``make scan-sim-eco``             PASS    152 chains, 31,724 bits compared
``make flat-timing-eco``          PASS    setup +7.5 ps (func, SS), hold +4.1 ps
                                          (FF), budget reference
                                          ``u_finish.sum_q[27]`` at SS
``make check-targets-eco``        PASS    skew 32.9 / 21.9 ps, balance +10.4 /
                                          +12.0 ps, SLVT 0%, static drop 1.068%
                                          / 1.040%, summed with the lane 1.484%
``make bench-targets-eco``        PASS    reducer bound, merge rate and challenge
                                          routing on the patched RTL
``make test-eco-rtl``             PASS    both faulty copies of the patched RTL
                                          fail the bench
``make handoff-top-eco``          built   GDS, LEF, Liberty at SS, TT and FF,
                                          netlist, SPEF, SDC; pin order unchanged
================================  ======  ===========================================

In flat timing no endpoint fails, and ``in_b_tready``, which missed by
1.3 ps on the earlier ECO layout, is not among the paths that its report
lists. The picture of the
ECO's final layout is ``runs/images/2026-12-27-scu_top_eco-l6-proved.png``.

7. Not checked, and open
========================

- DRC: run 2 checked sign-off's default draw of 922 of the die's 4,608
  windows. One more draw ran on the same layout (GDS sha256 cec010a1...,
  ``signoff run signoff/scu_top_eco.toml --only drc --seed 1 -j 14`` from a
  fresh clone at commit abbdc80, its own out folder, 74 minutes; report
  lines in ``runs/reports/2026-12-27-scu_top_eco-drc-seed1.txt``) and
  passed on its 922 windows. ``scripts/drc_windows.py`` counts 613 of them
  new, so the two draws checked 1,535 distinct windows (33.3% of the die),
  350 of the 1,152 in the south-west quarter where the ECO works (30.4%).
  The release's second extra draw was not run, and 3,073 windows have not
  been checked on this layout.
- The transcript inputs keep 4.9 ps of hold at FF by ``make check-eco``,
  0.1 ps under the stage's aim; sign-off reads +4.0 ps.
- The patch's proofs take about 14 minutes, about 20,700 solver calls made
  one at a time.
- ``make signoff`` has not run as one command over both revisions, and no
  run was held to the release bars.
