..
   ---------------------------------------------------------------------------
   2026-12-25-function-checks.rst: testbench and mutant runs of both levels
   ---------------------------------------------------------------------------

=========================================
Run record: testbench and mutant checks
=========================================

1. Runs
=======

The sign-off command's lock, design, bench and mutants checks were run on
both levels, first on commit 6745867 and again after the testbench was
extended and shortened. The lane is tested where it stands, as the eight
lane instances of the top-level testbench. All figures below come from those
runs at eight cores.

2. Testbench
============

On commit 34e0e74 the testbench failed six of its twelve runs. Three runs
expected ring behaviour that the interface description does not give (a
SEGMENT write while busy refused, done cleared by a ring reset), and the
expectations were corrected to the description. Two runs found a merger
fault: rows of two streams were merged while the third still waited for its
header, so lane 0 received rows 0 to 29 and then 0, 1, 3 again. The merger
now holds the merge until every open stream has found its header. The last
failure, in ``test=reset_min``, was the testbench's own: it sent a ring flit
in the cycle after ``ring_rst_n`` rose, before the ring's clocked reset
release, and it read a missing response as random data.

.. code-block:: text

   FAIL  bench        15 of 22 items passed, 86 s
           fail run/test=reset_min: BENCH FAIL 17617.4 ns: ring response fields 3e97fda4986c

All twelve runs pass since commit 6745867. The run times were then cut from
43.0 s to 24.7 s (both testbench binaries run one after another on an idle
machine) by a shorter transcript answer and fewer segments of the same
shape, with every case of the design review table kept. The throughput
figures are unchanged by that.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   figures: bench_lane_cycles=6426 bench_lane_multipliers=2 bench_spread_lane_cycles=50072

The dense workload gives 6,426 x 2 = 12,852 against the goal of 14,000. The
spread segment takes 50,072 cycles against a schedule of 49,774, which is
about 18 cycles of turnaround a round against the 72 that the goal allows at
two multipliers.

3. Mutants
==========

The table below gives the mutant results of the last runs (commit 3a6fc34).

=========  =====================  =======================  =======
Level      All modules (bar 85%)  Control logic (bar 70%)  Verdict
=========  =====================  =======================  =======
scu_lane   26 of 30               19 of 20                 pass
scu_top    25 of 30               17 of 20                 open
=========  =====================  =======================  =======

The lane's timing changes of commit cfd5938 moved the top's draw. Of its
five survivors, two were reasoned (not proved) to change no output: bit 26 of
the 32-bit difference ``width - level`` in ``scu_eval``, which is always 0 to
2, and the finisher's challenge gate in ``scu_chal_bcast``, since the
finisher waits for a challenge only in its own rounds. The multiplier's
all-ones carry case in ``scu_m31_mul`` was never reached by 2 million random
operand pairs. A multiplier slot select in ``scu_ext_mul`` was reasoned to
change only the operand of a slot that is not valid in that cycle. The
falling-edge clock of one lane's middle weight table shows only when two
different middle-table reads come in consecutive cycles, and no test reaches
that yet. The miss stands in the open items with these reasons.

Earlier survivors were answered with tests: a late header on each stream in
turn, and weight entries whose limbs name two lanes, addresses or tables. The
latter exposed a gap in the reference model, which now checks that the limbs
of an entry agree.

4. Checks of the testbench itself
=================================

The reset-window model and the assertion that every ready and valid output
changes only at its own clock edge were each shown failing on a scratch copy
of the RTL with a deliberate fault, which is not kept.

.. code-block:: text

   east port gating one edge late:
   BENCH FAIL 243.5 ns: tr_chal_tready while the core is in reset
   in_a_tready gated by the reset pin:
   Assertion failed in scu_tb...a_core_edge: core port output changed at 240.0 ns, not at a core_clk edge

5. Not checked
==============

Coverage is not yet measured, and the netlists have not been simulated
(gatesim). The 7-cycle reducer bound and one row per cycle at ingest are
checked by the top's unit tests only, because the testbench cannot see
inside the unit.
