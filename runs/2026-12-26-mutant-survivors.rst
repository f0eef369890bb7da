..
   ---------------------------------------------------------------------------
   2026-12-26-mutant-survivors.rst: survivors of the top's mutant draw
   ---------------------------------------------------------------------------

===================================
Run record: top mutant survivors
===================================

1. Survivors
============

Sign-off's mutant check of ``scu_top`` leaves five survivors in its draw, and
no run of the sign-off testbench catches any of them. Each was examined on
the check's own mutated netlist, which the simulator ran with the mutant
selected, and with probes bound into the lanes of a scratch copy of the
testbench. The probes and the extra segments are not kept. No input was
found under which a survivor gives a port-level result that the
specification forbids, so the testbench is unchanged. The findings are
listed in the table below.

======  ==================  ==============================================  ==========================
Number  Unit                Change                                          Finding
======  ==================  ==============================================  ==========================
13      ``scu_chal_bcast``  every taken challenge also offered to the        no port-level difference
                            finisher, lane rounds' too
22      ``scu_eval``        bit 26 of the heap level difference stuck at 0  proved harmless
90      ``scu_bind``        a completion into collector entry 1 also        no input found
                            writes bit 1 of entry 0's group index
108     ``scu_pair_scan``   a released slot 0 is reused one cycle later     timing only
110     ``scu_lane_ctrl``   the last-weight flag set by any high-table      no port-level difference
                            read
======  ==================  ==============================================  ==========================

2. Findings
===========

2.1 Challenge routing (13)
--------------------------

The finisher uses ``chal_valid`` only in its challenge state, which it enters
when its own round's beat is loaded into the evaluations register. A lane
round's challenge is taken only while that round is outstanding, and every
lane has then still to bind before it sends its bound values, without which
the finisher does not leave its idle state. Between segments the unit stays
busy until the final beats have left, and a core reset returns the finisher
to idle. A lane round's challenge therefore never meets the finisher in its
challenge state, and no port can show the extra offer. The bound check
``a_finish_challenge`` (``make bench-targets``) stays as it is, outside the
sign-off testbench, which may observe ports only.

2.2 Heap level difference (22)
------------------------------

The evaluator's level proof (``tb/scu_eval_level.tcl``, ``make proofs``)
shows that bits 31 to 2 of ``width - level`` are 0 for the high table and
bits 31 to 3 for the other two, so a bit 26 stuck at 0 changes nothing. It
passed again on the current RTL.

2.3 Collector index (90)
------------------------

The mutant matters only when collector entry 0 holds a completed group that
the evaluator has not yet taken while the group in entry 1 completes, and the
two group indices differ in bit 1. The binder is granted the multiplier only
in cycles in which the evaluator requests nothing, and the evaluator requests
the first table product of a completed group at once, behind flush and
end-of-round products alone, while it holds fewer than three groups. The
collector never held two completed groups in the eight bench runs that were
probed (all but bad_input and the three reset runs), nor in about 430 further
segments of eight lanes each. These held random, clustered and spread rows,
and rows built so that a block-closing group is followed by two single-row
groups in the next middle or high block. Wherever it was measured, the next
group completed at least 5 cycles after the evaluator had taken the one
before, and the evaluator never held three group contexts. The survivor is not
proved unreachable.

2.4 Slot reuse (108)
--------------------

When the slot to be filled next still holds a valid group, that slot is always
the head slot, so the original compare is true whenever it is read, and the
mutant only delays the reuse of slot 0 by one cycle. In test=weights the two
segments "high part alone" each take 5 cycles longer, so their beats and all
that follow leave 5 and then 10 cycles late, with the same values. The other
seven runs compared (all but bad_input and the three reset runs) give
identical beats in identical cycles. The specification bounds throughput only
by the dense goal and by the turnaround allowance of 72 cycles a round at two
multipliers, so no check drawn from it can see this delay.

2.5 Last weight (110)
---------------------

The final pass issues its last-weight read in its first cycle, and the weight
is loaded 4 cycles later. The pass can complete only after r_m, whose round
beat must first cross the reducer's seven stages and return through the
challenge port, so an early flag is never read before the true one. In the
eight bench runs probed (all but bad_input, reset_alone, reset_handshake and
the second random seed), the final pass resumed at least 14 cycles after the
last weight was loaded, although high-table reads outside the final pass,
which set the mutant's flag early, occurred in all of them.

3. Sign-off runs
================

The commands were run from the project's root, six threads each:

.. code-block:: text

    signoff run signoff/scu_top.toml --only mutants -j 6
    signoff run signoff/scu_top.toml --only lock,design,bench,mutants -j 6
    signoff run signoff/scu_lane.toml --only lock,design,bench -j 6
    yosys -c tb/scu_eval_level.tcl

The top's runs gave the following lines.

.. code-block:: text

    PASS  bench        16 of 16 items passed, 135 s
    PASS  mutants      2 of 2 items passed, 1198 s
    all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The score before and after this examination is given in the table below.

===========  =====================  =======================  ======================
Run          All modules (bar 85%)  Control logic (bar 70%)  Survivors
===========  =====================  =======================  ======================
before       28 of 30               17 of 20                 13, 22, 90, 108, 110
after        28 of 30               17 of 20                 13, 22, 90, 108, 110
===========  =====================  =======================  ======================

The lane's run passed its lock, design and bench checks (bench 15 of 15
items, 155 s), testing the eight lanes through the top's testbench. Both
runs gave the figures bench_lane_cycles 6,426 and bench_spread_lane_cycles
50,072, as before.

4. CI grouping
==============

CI took about 30 and 28 minutes in its last two trials from a fresh clone
(1,790 s and 1,691 s). In the second, the top's function checks took 973 s and
the lane's 404 s, one after the other. The top's function checks write nothing
that another step reads, so ``scripts/ci.sh`` now starts them first, with 8
threads, and runs every other step beside them in the former order, its
sign-off runs with 7 threads (``-j 7``). The flow keeps its 8 threads, because
placement need not come out the same with another count, so for about a minute
of synthesis and placement the two groups ask for 16 threads. Each step still
runs and is counted, and a step left without a result counts as failed. From
the trial's step times, the other steps take about 800 s, so a landing should
take about as long as the top's function checks, 16 to 18 minutes. This is an
estimate. The grouping has not been timed, because a trial would occupy the
whole machine.

5. Open
=======

- All five survivors stand. Survivor 22 is proved harmless by the
  project's own proof, outside sign-off. Survivors 13 and 110 are shown
  harmless by reasoning alone, and 90 is neither reached nor proved.
- Survivor 108 changes only timing, which the specification does not bound
  closely enough to test.
- The challenge routing check ``a_finish_challenge`` still runs only in
  ``make bench-targets``.
- The CI grouping's wall time is estimated, not measured.
