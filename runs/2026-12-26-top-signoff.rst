..
   ---------------------------------------------------------------------------
   2026-12-26-top-signoff.rst: the top's whole sign-off run and flat timing
   ---------------------------------------------------------------------------

=====================================
Run record: top sign-off pass
=====================================

1. Runs
=======

This pass took up the open items of the first full pass (run record "First
full pass to GDS"): the top's test-mode hold miss, its whole sign-off run,
flat timing across the levels, and the bench checks of the reducer bound and
of the ingest rate. The RTL and the lane's layout were not changed: the
rebuilt lane gave the same DEF and timing views (SHA-256) as the one signed
off in the first pass. The top was rebuilt four times, with ``make top`` at
8 threads; each layout below names the commit that builds it.

====================  ========  ==========  ==========  ========  ==============
Top layout            Commit    Setup WNS   Hold WNS    Hold      Routing
                                SS (flow)   FF (flow)   buffers   violations
====================  ========  ==========  ==========  ========  ==============
first full pass       01aaa0b   +9.2 ps     +11.6 ps    13,303    0
L1: test_mode free    c31eb0d   +6.4 ps     +11.9 ps    14,772    0
L2: scan port rule    b72b04a   +12.5 ps    +12.1 ps    15,036    0
L3: 15 ps in hand     3fd8145   +15.3 ps    +10.5 ps    15,400    0
L4: M7 straps         cd19147   +15.6 ps    +10.9 ps    15,409    0
====================  ========  ==========  ==========  ========  ==============

Figures marked "flow" are the layout tool's own, on its own extraction.

2. Layout changes
=================

2.1 Test-mode hold of the reset pins
------------------------------------

The first pass left one hold miss in shift and capture: core_rst_n into
u_port_reset.copy_q[0], -13 ps at SS and -22 ps at FF. The reset
multiplexer is built of plain gates, and with test_mode held at 0 in the
flow's constraints, the timer cut the arc from its test input, so no hold
repair saw that path: the flow had buffered the pin's other arc into the
same gate (three hold buffers) and not this one.

.. code-block:: text

    capture, FF, before:
    363.97 v core_rst_n (in)
    382.98 v input1/Y (BUFx2_ASAP7_75t_R)
    395.88 v _080944_/Y (OA222x2_ASAP7_75t_L)
    408.34 v u_port_reset.copy_q[0]$_DFF_P_/D          slack -16.51 (flow)

The flow's constraints now leave test_mode free as well as scan_en (both on
the virtual 10 ns test clock with its multicycle), and cut only the setup
of the reset pins' paths through the multiplexers, so that their hold is
repaired. On L1 the path read +44.3 ps in shift and capture on the flow's
timing, and every test-mode hold item of the sign-off runs below passed.
Sign-off reads the functional mode as before.

2.2 Scan port wires over the south lanes
----------------------------------------

Sign-off run 4 (on L1) failed ``electrical`` on three scan_in buffers:

.. code-block:: text

    FAIL  electrical   10 of 19 items passed
          fail slew/func/SS: 3 pins over; worst input249/A 0.403 ns (at most
          0.32), input369/A 0.3997 ns (at most 0.32)

The scan ports stand on the south edge, as the plan puts them, and each
wire runs about 195 um on M7 over a south lane, where no top cell can stand,
to its buffer in the spine. Most of these wires read about 0.30 ns and
three read 0.40 ns; they run on neighbouring M7 tracks, and the cause of
the spread was not isolated further. The flow's own extraction read at most
0.27 ns, so its repair saw nothing. A non-default rule of twice the M7
width and spacing on every scan port net (L2), which lowers both the
wire's resistance and its coupling, took the worst buffer input to
0.199 ns on sign-off's extraction, and a run of ``electrical`` and
``slack`` alone passed both.

2.3 Setup kept in hand at the top
---------------------------------

Flat timing (section 4) of L2 on the sign-off run's outputs missed setup in
func at SS on two port paths to scan_out, by 2.8 ps (lane 3's last scan
flop to scan_out[54]) and 1.0 ps (a reducer register to scan_out[132]),
where the top's own sign-off had passed with +8.4 ps. The top's repairs
after the clock tree now keep 15 ps of setup in hand instead of 5 (L3). On
the flow's own extraction this took flat timing from +6.0 ps to +15.3 ps at
SS, with the same area and 364 more hold buffers.

2.4 M7 supply straps
--------------------

Run 6 (on L3) failed DRC on rule M7.W.2, the largest width of an M7 shape
(0.64 um), with 354 markers in the 922 windows that the deck drew, on the
supply straps:

.. code-block:: text

    FAIL  drc          3 of 4 items passed
          fail rule/M7.W.2: 354 of 'Max. horizontal width of M7 : 640nm' at
          (743.10, 239.49) in scu_top, (748.50, 239.49) in scu_top ...

The first pass had widened the M7 straps from 0.544 um to 0.864 um, and its
only top run with the new grid had been stopped during DRC. The straps are
now 0.576 um every 3.6 um (L4), the same 16% of M7 for each rail as the
0.864 um straps every 5.4 um.

2.5 Lane routing and hold buffers
---------------------------------

The lane's layout did not change in this pass. Its global route ended with
1 track over the adjusted capacity on 1 gcell edge, with free tracks there,
and detailed routing with no violation. Of its 6,955 hold buffers, the
chains of 9 end on SRAM inputs and of 6,012 on scan inputs (SI), so the
SRAM model's 50 ps hold, which the design review feared, costs few cells;
the scan paths between neighbouring flops cost the most. Freeing the kit's
HB delay cells for hold repair was tried on a copy of the lane: 7,603 hold
buffers and 9.3 ps of setup at SS instead of 50.3 ps, so it was dropped.

3. Sign-off
===========

3.1 Top
-------

The top's whole runs of this pass (``signoff run signoff/scu_top.toml -j 8
--record``, each from a fresh clone):

==============  ========  ==================================================
Run             Layout    Outcome
==============  ========  ==================================================
4               L1        every check passed up to electrical, which failed
                          (section 2.2); slack passed 54 of 54; stopped when
                          the layout was rebuilt, after 25 minutes
5               L2        every check that ended passed (size open) up to
                          lvs; stopped after 30 minutes, when flat timing
                          called for L3
6               L3        SIGNOFF FAIL: drc (section 2.4) and levels; 26
                          checks passed, size open; 116 minutes
==============  ========  ==================================================

Run 6, on commit 2d63835, ended as follows:

.. code-block:: text

    OPEN  size         fail cells: 55821 cells (at most 42000) [open]
    PASS  electrical   19 of 19    PASS  slack       54 of 54
    PASS  clocks       24 of 24    PASS  mutants      2 of 2
    PASS  gatesim      24 of 24    PASS  lvs          7 of 7
    PASS  routing      6 of 6      PASS  ir           2 of 2
    FAIL  drc          3 of 4      fail rule/M7.W.2: 354 of 'Max. horizontal
                                   width of M7 : 640nm'
    FAIL  levels       0 of 1      fail scu_lane: no run of its own has
                                   judged this GDS
    SIGNOFF FAIL scu_top (not signed off): 26 passed; failed: drc, levels;
    open: size

Setup and hold passed in every mode and corner, with 13.4 ps of setup at SS
on a reducer node (the design review's seven-cycle reducer path) and 3.9 ps
of hold at FF on an ingest input. The test-mode hold path of the first pass
now passes. The mutant draw caught 28 of 30 over all modules and 17 of 20
in control logic, besides mutants that the check proved equivalent. The
middle-table clock mutant that survived the first pass is caught now, by the
back-to-back middle-table reads added to test=weights. Section 5 gives the
survivors.

The levels check failed because the lane's GDS had been written again when
the lane's repair hook changed (section 2.3), with the same DEF, and no
lane run had judged the new file. Without that run the ir and power checks
also counted the lanes only by their views, so run 6's drop of 0.46% on VDD
leaves out the lanes' own current. The figures that run 6 recorded were not copied into
``runs/signoff.csv``; those quoted here come from its report.

On L4, the checks that the grid change can move were run on their own
(``signoff run signoff/scu_top.toml --only ...``), the first run beside the
lane's run of section 3.2 and the second after it. They are not a whole run
and give no verdict:

.. code-block:: text

    --only parasitics,slack,electrical,clocks,grid,ir,routing,lvs,drc
    PASS  grid         7 of 7      PASS  parasitics   3 of 3
    PASS  electrical  19 of 19     PASS  slack       54 of 54
    PASS  lvs          7 of 7      PASS  ir           2 of 2
    (stopped before clocks, routing and drc had ended)

    --only ir,power,levels
    PASS  power        4 of 4      note: each scu_lane counts with the
                                   75.44 mW of its own run
    PASS  ir           2 of 2      PASS  levels       1 of 1

Setup and hold passed in every mode and corner on L4, the worst being
+16.7 ps of setup at SS in func and +8.8 ps of hold at FF in capture (from
the runs' path reports). The first run's ir check ran while the lane's run
was under way and counted the lanes by their views alone, so the drop is
taken from the second run, which found the lane's run. DRC of L4 ended in
a third run of its own, at 12 cores, after 62 minutes:

.. code-block:: text

    --only drc
    PASS  drc          3 of 3 items passed
          note: the deck ran on 922 of the die's 4608 windows
          note: 1064382 markers lie in 16 rules that stock blocks break too,
          and are not judged

The M7 width fault of run 6 is gone. The clocks and routing checks and the
checks that do not read the layout were not run again on L4, so the top has
no whole run on it yet.

3.2 Lane
--------

The lane's layout is the one whose whole run gave SIGNOFF PASS in the first
pass (run record "First full pass to GDS", section 4.1), with the same DEF,
but its GDS had been written again. ``signoff run signoff/scu_lane.toml -j 8
--record`` on commit cd19147 gave ``SIGNOFF PASS scu_lane: 27 passed`` in 28
minutes, with the new bench tests and the lane's three coverage exclusions,
and the same figures as before in ``runs/signoff.csv`` (setup +60.9 ps, hold
+12.8 ps, 75.44 mW). Its report lines are in
``runs/reports/2026-12-26-scu_lane-signoff-run2.txt``, run 6's in
``runs/reports/2026-12-26-scu_top-signoff-run6.txt``, and those of the
three runs on L4 in ``runs/reports/2026-12-26-scu_top-l4-checks.txt``.

4. Flat timing
==============

``make flat-timing`` reads the lane's and the top's final netlists and the
sign-off runs' parasitics, links the eight lanes flat into the top, and
times func, shift and capture at SS and FF, a session each, in the layout
tool's timer (about 20 s and 2.2 GB a session; in the open timer a session
had taken 12 minutes and up to 10 GB). The port budgets count from the
reference pin that the top's sign-off run chose in each mode and corner.
The table below gives the worst slack over the three modes at each layout.

===========================  ==========  ==========  =================================
Layout (top run read)        Setup, SS   Hold, FF    Worst setup path
===========================  ==========  ==========  =================================
L2 (run 5)                   -2.8 ps     +11.2 ps    u_lane3 scan flop to scan_out[54]
L3 (run 6)                   +13.4 ps    +4.0 ps     reducer node to node
L4 (partial runs)            +4.1 ps     +2.7 ps     u_lane0 scan flop to scan_out[8]
===========================  ==========  ==========  =================================

Every mode and corner passes on L3 and L4, with no register left unclocked.
On L4 the port path to scan_out[8] reads +4.1 ps flat, where the top's own
sign-off, which times each lane by its view, found no path under +16.7 ps.
Hold on the ingest inputs at FF reads +2.7 ps flat against +8.8 ps, since
the lanes' clock pins load the top's tree. Both margins are thin.

``make test-flat-timing`` sees each of its seven bad inputs fail: a lane
master missing, a lane SPEF cut short, the top's SPEF missing, the top's
effective constraints missing, the clock at 700 ps, 200 ps of hold
uncertainty, and a lane's clock root disabled (its registers unclocked).

5. Own checks
=============

The project's own checks were run on L4 and the runs above. ``make
check-targets`` (with the drop of the second L4 run and the parasitics of
the first) gives the figures below, the clock figures at SS and FF without
derates; every target passes.

==========================================  ============  ============
Own check, final layouts                    SS            FF
==========================================  ============  ============
Lane core_clk skew (at most 50 ps)          49.6 ps       44.0 ps
Top core_clk skew (at most 50 ps)           38.6 ps       27.2 ps
Top core_clk insertion, mean                596.5 ps      377.4 ps
Lane registers against the top's (30 ps)    -24.0 ps      -9.6 ps
Top ring_clk skew                           3.9 ps        5.9 ps
Static drop, lane (at most 1.0%)            VDD 0.558%    VSS 0.543%
Static drop, top (at most 2.0%)             VDD 1.070%    VSS 1.041%
Drops added (at most 3%)                    VDD 1.627%    VSS 1.584%
SLVT share (at most 32%)                    lane 0%       top 0%
==========================================  ============  ============

``make scan-sim-top``, ``xprop-top`` and ``test-scan-checks`` pass on the
L4 netlists. ``make bench-targets`` passes all twelve bench runs, with a
worst reducer latency of 7 cycles and no cycle without a merged row while
every stream head held a row (2,048 such cycles in test=workload), and
``make test-bench-targets`` sees each assertion fail on its faulty RTL (an
extra reducer stage, a merger bubble). ``make proofs`` proves the
multiplier's carry vector never all ones and the evaluator's heap level
difference within two or three bits, and ``make test-proofs`` sees the
second fail on a widened level clamp. ``make test-targets`` sees its eleven
bad inputs fail.

The top's mutant survivors of run 6 were examined on scratch copies of the
RTL. The heap level difference of ``scu_eval`` (survivor 22) is now proved
harmless. For the other four no input was found that changes an output,
and none is proved:

- ``scu_bind`` entry index condition (survivor 90): it matters only while
  entry 0 still waits for the evaluator when a group completes into entry
  1, which the random, back-to-back, stall and weight runs and directed
  lane-5 patterns never reached.
- ``scu_pair_scan`` slot release (survivor 108): the next group starts one
  cycle later about 190 times a lane in test=workload, yet every
  evaluation beat left in the same cycle in the runs compared (workload,
  spread, random, back-to-back and three random lane-3 sequences), since
  the multiplier's rate absorbs the delay.
- ``scu_lane_ctrl`` last-weight flag (survivor 110): it can be set early by
  the evaluator's own high-table reads, but by reasoning it is read only in
  the final pass, long after the last-weight read has returned.
- ``scu_chal_bcast`` finisher gate (survivor 13): by reasoning, the
  finisher takes a challenge only while it waits for one, after every lane
  has sent its bound values.

The same examination found a difference between the RTL and the interface
description, section 3.2. The reducer takes a challenge accepted at the
same edge as a round's evaluation beat as that round's challenge, because
``round_open`` includes the beat's own handshake, while the description
discards such a challenge. No bench run sends a challenge at that edge, and
the difference is open.

The picture shows the top's routed layout L4.

.. image:: images/2026-12-26-scu_top-l4.png
   :width: 560
   :alt: routed top level, layout L4

6. Not done
===========

The top has no whole sign-off run on L4: its clocks and routing checks,
and the checks that do not read the layout, were not run on it. The
top's size stays open. The challenge-edge difference of section 5 needs a
decision between the RTL and the interface description, and then a test.
Four mutant survivors have neither a test nor a proof. The hold buffers
(6,955 in a lane, 15,409 at the top) are mostly on scan paths. The ECO
revision is not started.
