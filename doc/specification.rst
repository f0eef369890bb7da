==========================
Gwalior-SCU specification
==========================

1. Design
=========

Gwalior-SCU is the sparse R1CS sumcheck unit of the proof accelerator, which
carries 16 of them. For one proof segment a unit proves that the sum over the
segment's row space of eq(tau, x)·(A(x)·B(x) − C(x)) is the value that the
transcript expects, where A, B and C are the rows of Az, Bz and Cz. It takes
the three tables as sparse row streams, runs one sumcheck round for each row
variable, sends two sums a round to the transcript, binds each returned
challenge into the tables and finally sends A(r), B(r) and C(r).

The unit is built in ASAP7 at 1.0 GHz as eight hardened lane partitions
(``scu_lane``, instances ``u_lane0`` to ``u_lane7``) and the top level
``scu_top``. A lane holds up to 256 rows of its eighth of the row space and
runs the rounds over them. The top merges and steers the input, adds the
lanes' round sums, broadcasts the challenges, runs the last three rounds
across the lanes and holds the register ring. The planned size, taken from
the first synthesis, is about 47,000 cells a lane and 56,000 at the top, about
432,000 cells in all, with 8 × 11 = 88 SRAM macros. The first estimate of
8 × 27,000 + 14,000 = 230,000 cells left out the pipelined spine, the
reducer's registers and the finisher's store.

A segment has a row space of 2^n rows, with n from 4 to 20 set over the
register ring. The row index has n bits. Its top three bits select the lane,
and the remaining m = n − 3 bits are the lane-local row. Rounds bind the least
significant remaining variable first. The lanes run rounds 1 to m, and the
finisher in the top runs rounds m + 1 to n, whose variables are the three lane
bits.

What is seen at the ports and registers is specified in the interface
specification. The findings of the design review and the tests that cover
them are listed in the design review table.

2. Field encodings
==================

2.1 Base field
--------------

Values of A, B and C are elements of M31, the field of p = 2^31 − 1. A base
value is 31 bits wide and canonical, in [0, p − 1]. A 31-bit input field equal
to p (0x7FFF_FFFF) is taken as 0 where it enters the unit: row values and
weight limbs in the ingest merger, and challenge limbs at the challenge port.
Every value that the unit emits is canonical.

2.2 Extension field
-------------------

Weights, challenges, bound values and round sums are elements of QM31, the
degree-4 extension, built as a tower::

    CM31 = M31[i] / (i^2 + 1)
    QM31 = CM31[u] / (u^2 − (2 + i))
    element = (l0 + l1·i) + (l2 + l3·i)·u

A CM31 product takes three base products (Karatsuba). A QM31 product
(x + y·u)·(z + w·u) takes the three CM31 products x·z, y·w and (x + y)·(z + w),
since the factor 2 + i in y·w·(2 + i) costs additions only. The base products
of each kind of product are given in the table below.

=========================  =============
Product                    Base products
=========================  =============
base × base                1
base × extension           4
extension × extension      9
=========================  =============

2.3 Packing
-----------

An extension value occupies 124 bits, limb k at bits [31k + 30 : 31k], as the
following table shows. A base value in an extension word is limb 0, with
limbs 1 to 3 zero.

=====  ==========
Limb   Bits
=====  ==========
l0     [30:0]
l1     [61:31]
l2     [92:62]
l3     [123:93]
=====  ==========

3. Round arithmetic
===================

3.1 Lists and pair groups
-------------------------

A lane keeps its rows as a list of entries in ascending order of lane-local
row, each entry holding the row index and the values of A, B and C. A row that
is missing from one of the three input streams has the value 0 in that table.
Round j pairs the entries with rows 2i and 2i + 1 into pair group i. In the
formulas below, V0 and V1 stand for the values of table V in rows 2i and
2i + 1 of the current list.

3.2 Round sums
--------------

Each round gives two sums over the pair groups of the lane::

    g(0, i) = A0·B0 − C0
    g(2, i) = (2·A1 − A0)·(2·B1 − B0) − (2·C1 − C0)
    s_j(0)  = sum over i of w_j(i)·g(0, i)
    s_j(2)  = sum over i of w_j(i)·g(2, i)

The weight is w_j(i) = eq(tau_{j+1..n}, (i, lane)), with eq(t, 0) = 1 − t and
eq(t, 1) = t. Bit b of i is variable j + 1 + b, and lane bits 0, 1 and 2 are
variables n − 2, n − 1 and n. The factor eq(tau_j, X) of the current variable
and the product of the factors of the earlier rounds are left out of the
weights (Gruen's split). The unit therefore never holds tau, and variable 1
never appears in a weight. The transcript side restores the left-out factors
and recovers s_j(1) from the previous claim.

The reducer adds the eight lanes' sums (section 6.4), and the unit sends
s_j(0) and s_j(2) for every round j from 1 to n.

3.3 Binding
-----------

After challenge r_j is returned, the binder writes, for every pair group i and
every table V of A, B and C::

    V_{j+1}(i) = V0 + r_j·(V1 − V0)

The result is written into the other bank as the entry with row index i, in
the same ascending order. The list count after round j is the number of pair
groups of round j.

3.4 Finisher rounds and final values
------------------------------------

After round m a lane holds at most one entry, with row index 0. Its bound
values A, B and C (all zero for an empty lane) and its last weight (section
4.2) go to the finisher. The finisher treats the eight lanes as a list indexed
by lane number and runs rounds m + 1 to n with the formulas of sections 3.2
and 3.3. Round m + 1 pairs lanes 2k and 2k + 1 for k from 0 to 3, round m + 2
pairs the four results, and round n pairs the last two. Its weights are given
in section 4.5. After r_n the finisher binds once more, and the two values of
the last pair give A(r), B(r) and C(r).

3.5 Missing partners and empty lanes
------------------------------------

A missing partner counts as zero in both evaluation and binding, so a lone
row 2i binds to (1 − r_j)·V0 and a lone row 2i + 1 binds to r_j·V1.

A lane with no rows takes part in every round. It reports a list count of
zero, sends zero sums in each of rounds 1 to m, waits for each challenge like
the other lanes, and then sends zero bound values together with its last
weight, which the finisher's weights need. Every walk over a bank is bounded
by the list count, so values left in a bank by an earlier segment are never
read.

4. Equality weights
===================

4.1 Weight split
----------------

The weighted lane variables are 2 to m, sixteen at most. They are split into
three tables per lane as listed below. The lane factor is
eq(tau_{n−2}, lane[0])·eq(tau_{n−1}, lane[1])·eq(tau_n, lane[2]).

======  ====  ==========  ======  =====================
Table   Code  Variables   Levels  Extra factor
======  ====  ==========  ======  =====================
low     0     2 to 8      0 to 7  none
middle  1     9 to 15     0 to 7  none
high    2     16 and 17   0 to 2  lane factor
======  ====  ==========  ======  =====================

The low and middle tables are equal in every lane and in every unit of the
accelerator, so they are computed outside the unit and loaded as weight beats
at the head of each segment's ingest streams. The high table differs from lane
to lane. All three tables are read-only during the rounds.

4.2 Heap layout
---------------

Each table is a heap of levels. For a table whose variables run from lo to hi,
the entry of level L with index q is::

    w(L, q) = F · product over v from lo + L to min(hi, m) of eq(tau_v, bit (v − lo − L) of q)

F is the lane factor for the high table and 1 otherwise, and an empty product
is 1. The last level of the low and middle tables (address 254) is therefore
1, and high-table entry 6 is the lane factor alone. That entry is the lane's
last weight. The base address and the size of each level are given in the
table below, where the low and middle base is 256 − 2^(8 − L).

=======  =================  ===============  ==========  ============
Level L  Low, middle base   Entries          High base   Entries
=======  =================  ===============  ==========  ============
0        0                  128              0           4
1        128                64               4           2
2        192                32               6           1
3        224                16
4        240                8
5        248                4
6        252                2
7        254                1
=======  =================  ===============  ==========  ============

Address 255 of the low and middle tables and addresses 7 and above of the high
table are not part of any level. Each level is the pair sum of the one above
it, w(L + 1, q) = w(L, 2q) + w(L, 2q + 1), but the unit neither computes nor
checks this. Every entry that a segment reads must be sent. Entries whose
index has a bit at or above position min(hi, m) − lo − L + 1 are never read
and need not be sent.

4.3 Addressing per round
------------------------

In round j the pair index i is split, from its least significant bit, into a
low part, a middle part and a high part::

    L_low  = min(j − 1, 7)             b_low  = 7 − L_low
    L_mid  = min(max(j − 8, 0), 7)     b_mid  = 7 − L_mid
    L_high = min(max(j − 15, 0), 2)    b_high = 2 − L_high

    q_low  = i mod 2^b_low
    q_mid  = (i >> b_low) mod 2^b_mid
    q_high = (i >> (b_low + b_mid)) mod 2^b_high

Each table is read at the base of its level plus its part. A part of zero bits
is 0. When m is below 17 the upper bits of i are zero. The weight of the pair
group is w_j(i) = w_low · w_mid · w_high. The levels and part widths per round
are listed in the table below.

==========  ===============  ===============  ===============
Round j     Low L, bits      Middle L, bits   High L, bits
==========  ===============  ===============  ===============
1 to 8      j − 1, 8 − j     0, 7             0, 2
9 to 15     7, 0             j − 8, 15 − j    0, 2
16          7, 0             7, 0             1, 1
17          7, 0             7, 0             2, 0
==========  ===============  ===============  ===============

4.4 Nested accumulation
-----------------------

The evaluator applies the three factors by nested accumulation, so that in
the common case a pair group is scaled by its low factor alone. It holds three pairs
of extension accumulators, inner (I0, I2), middle (M0, M2) and outer (O0, O2),
all cleared at the start of a round. The middle and high parts of a pair group
form its block. Groups are taken in ascending order of i. When group i follows
group i' of the same round, the evaluator does the following, in order:

1. If the middle or the high part differs from that of i', the middle flush
   runs: M += w_mid(q_mid of i')·I, then I = 0.
2. If the high part differs, the high flush then runs:
   O += w_high(q_high of i')·M, then M = 0.
3. I0 += w_low(q_low of i)·g(0, i) and I2 += w_low(q_low of i)·g(2, i).

A flush always applies the factor of the block that it closes. A change of the
high part alone flushes both levels. At the end of the round both flushes run
with the factors of the last group, and O0 and O2 are the lane's s_j(0) and
s_j(2). A round without pair groups gives zero. Since the list is ascending,
the groups of one block are contiguous, and the result equals the sum of
w_low·w_mid·w_high·g over the groups exactly.

4.5 Finisher weights
--------------------

Let lw(k) be the last weight of lane k. The finisher derives its weights by
pair sums::

    round m + 1, pair k of lanes 2k and 2k + 1:  wf1(k) = lw(2k) + lw(2k + 1)     k = 0 to 3
    round m + 2, pair k:                         wf2(k) = wf1(2k) + wf1(2k + 1)   k = 0, 1
    round n:                                     wf3    = wf2(0) + wf2(1)

For consistent tables wf3 is 1, but the finisher uses the computed value.

5. Throughput
=============

5.1 Cost per pair group
-----------------------

``scu_ext_mul`` schedules the products of a pass onto the lane's base
multipliers, whose number M is ``LANE_MULTIPLIERS`` (planned 3, accepted 2 or
3). A pass takes ceil(products / M) cycles. A pair group takes an evaluate
pass and a bind pass, and every flush level that it triggers adds a pass of
two extension products. The evaluate pass holds two table products and two
weight products, and the bind pass one product per table. In round 1 the table
values are base-field elements. The cost does not depend on whether the
partner is present. Clustered rows flush only at the end of a round, which is
counted in the turnaround. Spread rows close a middle block, or a middle and
a high block, at almost every pair group. The costs in cycles are given in the
table below.

===================================  ========  ========  =====  =====  =====  =====
Pass or pair group                   Products  Products  M = 3  M = 3  M = 2  M = 2
                                     round 1   later     rd 1   later  rd 1   later
===================================  ========  ========  =====  =====  =====  =====
evaluate                             10        36        4      12     5      18
bind                                 12        27        4      9      6      14
one flush level                      18        18        6      6      9      9
clustered pair group                 22        63        8      21     11     32
spread, middle block closed          40        81        14     27     20     41
spread, middle and high closed       58        99        20     33     29     50
===================================  ========  ========  =====  =====  =====  =====

5.2 Dense workload and throughput goal
--------------------------------------

The dense workload is a segment with n = 20 in which every lane holds
lane-local rows 0 to 255 in all three tables. Round 1 has 128 pair groups,
rounds 2 to 8 have 64, 32, 16, 8, 4, 2 and 1, and rounds 9 to 17 have one
each, so 136 groups fall in extension rounds. The rows are clustered, so the
schedule takes::

    M = 3:  128 × 8  + 136 × 21 = 3,880 cycles
    M = 2:  128 × 11 + 136 × 32 = 5,760 cycles

Each of the 17 lane rounds adds a turnaround. It holds the end-of-round flush
(12 cycles at M = 3, 18 at M = 2), the drain of the multiplier and accumulator
pipeline, the 7 cycles to the evaluations port (section 11.3) and the
challenge broadcast back into the lanes. The turnaround is about 30 cycles at
M = 3 (an estimate), and the workload run measures it.

The throughput goal is lane_cycles × lane_multipliers ≤ 14,000. The goal is
3 × (3,880 + 17 × 45) = 13,935 rounded to 14,000, so it allows a turnaround of
45 cycles a round at three multipliers. At two multipliers it leaves
7,000 − 5,760 = 1,240 cycles for 17 turnarounds, 72.9 a round.

lane_cycles is the number of core_clk cycles from the acceptance of the last of
the three streams' tlast beats to the acceptance of the round-m evaluation
beat, less the cycles in which a round was outstanding (interface
specification, section 3.2). It therefore includes the start of the lanes and leaves out the
bind of round m, and both differences fall within the turnaround allowance.
The workload run (test=workload) answers each round after a fixed latency and
prints ``FIGURE lane_cycles`` and ``FIGURE lane_multipliers``, the latter being
``scu_pkg::LANE_MULTIPLIERS``.

5.3 Spread segment
------------------

The spread segment has n = 20, and every lane holds lane-local rows 512·k for
k from 0 to 127 in all three tables. Every pair group of rounds 1 to 9 has one
member, and from round 10 on the list is dense. In each of rounds 1 to 15
every group after the first closes a middle block, and exactly one of them
also closes a high block. The schedule per round is given in the table below.

============  ===========  ===========  ===========
Round         Pair groups  M = 3        M = 2
============  ===========  ===========  ===========
1             128          1,792        2,560
2 to 9, each  128          3,456        5,248
10            64           1,728        2,624
11            32           864          1,312
12            16           432          656
13            8            216          328
14            4            108          164
15            2            54           82
16, 17, each  1            21           32
total         1,280        32,884       49,774
============  ===========  ===========  ===========

The spread run (test=spread) prints ``FIGURE spread_lane_cycles``, measured as
in section 5.2. Its turnaround, (spread_lane_cycles − total) / 17, must not
exceed the dense goal's allowance of 45 cycles at M = 3 or 72 cycles at M = 2.

6. Units
========

6.1 Top
-------

The top contains the units listed below, in data-flow order.

===================  ==================  =====================================================
Unit                 Module              Function
===================  ==================  =====================================================
Ingest merger        ``scu_ingest``      two-entry skid buffer per stream (registered tready),
                                         compare, select and advance of the three stream heads
                                         in one cycle, union of equal rows, lane steering,
                                         weight assembly and input checks
Row and weight bus   ``scu_spine_bus``   down bus along the spine, one register stage at each
                                         lane column (stage c feeds lanes c and c + 4)
Challenge broadcast  ``scu_chal_bcast``  port register at the east edge, one mid-spine stage,
                                         fan-out to the eight lanes and the finisher
Reducer              ``scu_reduce``      one up-beat register per lane, one adder node per lane
                                         column chained west to east, output register
Finisher             ``scu_finish``      rounds m + 1 to n and the final bind, with
                                         ``FINISH_MULTIPLIERS`` (2) base multipliers
Register ring        ``scu_ring``        ring_clk registers, crossings to and from core_clk
Reset synchronizers  ``scu_reset_sync``  one per reset port, built on ``scu_sync``
Reset copies         ``scu_reset_copy``  registered core reset for the port edges and for
                                         each region of the register tree
===================  ==================  =====================================================

6.2 Lane
--------

The lane contains the units listed below. SRAMs, clock gates and
synchronizers are used only through their wrappers.

==================  ======================  ====================================================
Unit                Module                  Function
==================  ======================  ====================================================
Sequencer           ``scu_lane_ctrl``       commands, round sequence, credits, up beats
Pair scanner        ``scu_pair_scan``       walks the current bank and forms pair groups
Evaluator           ``scu_eval``            g(0, i) and g(2, i), nested accumulation
Binder              ``scu_bind``            bound values into the other bank
Product scheduler   ``scu_ext_mul``         extension products on the base multipliers
Base multiplier     ``scu_m31_mul``         pipelined 31 × 31 product with Mersenne reduction
SRAM wrapper        ``scu_sram_256x128``    value banks (6) and weight tables (3)
SRAM wrapper        ``scu_sram_256x32``     row-index banks (2)
Clock gate          ``scu_clock_gate``      ICGx1 family
==================  ======================  ====================================================

The value banks hold A, B and C in ping-pong pairs, one 124-bit value an
entry. The row-index banks hold the 17-bit lane-local row of each entry.

6.3 Segment sequence
--------------------

A segment runs as follows.

1. Software writes SEGMENT and then CONTROL.start on the register ring. The
   core takes n and the segment number and sends CLEAR to every lane.
2. The merger opens the three streams, skips each up to the header of the
   expected segment, writes the weight entries into the lanes and then merges
   the rows and steers them to the lanes.
3. When all three streams have delivered their tlast without an error, the
   merger sends START(n) to the lanes.
4. In each round 1 to m every lane sends its sums, the reducer sends their
   total on the evaluations port, the challenge is broadcast, and the lanes
   bind.
5. After the bind of round m every lane sends its bound values and last
   weight. The finisher runs rounds m + 1 to n with the transcript in the same
   way and then sends the two beats of final values.

6.4 Reducer and finisher
------------------------

The top holds one up-beat register per lane and returns the lane's credit when
it frees the register. When all eight registers hold a sums beat of the round,
the beats go down the chain. Node c adds the sums of north lane c and south
lane c + 4 to its west input, with two extension additions for each of s(0)
and s(2), and registers the result. Nodes 0 to 3 run west to east and feed the
output register of the evaluations port. Bound-value beats pass down the same
chain one lane at a time, with the other inputs zero, and the finisher stores
A, B, C and the last weight of each lane.

7. Clocks, resets and modes
===========================

7.1 Clocks and crossings
------------------------

The two clocks are listed below.

==========  =========  ==================================  ==========================
Clock       Frequency  Source                              Units
==========  =========  ==================================  ==========================
core_clk    1.0 GHz    the HBM controller's DFI clock      all but the register ring
ring_clk    100 MHz    asynchronous to core_clk            the register ring
==========  =========  ==================================  ==========================

Rows arrive on the controller's own clock, so ingest needs no crossing.

The only crossings are between the register ring and the core, through
``scu_sync`` two-flop synchronizers and toggle handshakes. The start request
goes from ring to core as a toggle, and the ring holds a copy of SEGMENT,
taken when it accepted the start, stable while the request is pending. The core takes a start when its synchronized copy of the
toggle differs from its own, and echoes the toggle in its status. The status
goes from core to ring as a snapshot held stable with a toggle. The ring
captures the snapshot when the synchronized toggle changes and returns the
toggle as its acknowledgement. The core sends a new snapshot whenever its
status has changed and the previous one is acknowledged, and it resends its
full status after a reset of either domain. Each domain's reset state crosses
to the other through ``scu_sync``.

7.2 Reset synchronizers
-----------------------

Each reset port (core_rst_n and ring_rst_n, active low) drives its own
``scu_reset_sync``, two flops clocked by its domain. Assertion and release are
both clocked, so the synchronized reset changes only at a clock edge. It
asserts at the second rising edge that samples the pin low and releases at
the second rising edge that samples it high. A pin change too close to an edge
to meet its setup is sampled one edge later. Asynchronous assertion was
rejected because a ready or valid output that falls between edges can show a
neighbour a half-completed handshake.

While asserted, the synchronized reset holds every ready and valid output of
its domain at 0 and resets every other flop of the domain synchronously. The
gated outputs are ``in_a_tready``, ``in_b_tready``, ``in_c_tready``,
``tr_chal_tready`` and ``tr_eval_tvalid`` for the core and ``ring_out_valid``
for the ring. The ring's synchronizer gates its output directly.

The core's synchronizer output crosses the whole block, so it is registered
again before use. One flop at the west edge gates the ingest ports and one at
the east edge the transcript ports, which therefore close at the third rising
edge that samples core_rst_n low and open at the third that samples it high.
The register tree takes a stage of its own and then one fan-out flop for each
region (merger and control, spine bus, challenge port, reducer, finisher and
each lane column), so the top's flops are reset at the fifth rising edge that
samples the pin low. The lane registers its reset once more, so lane flops are
reset one edge after the top's. ``tr_chal_tready`` rises at the fourth edge
that samples the pin high, the edge at which the register tree releases.
Transfers that complete at edges before the ports close are accepted normally
and then lost with the reset.

In test mode (test_mode = 1) the synchronizer is bypassed and its outputs
follow the pin, so its flops stay off the scan chains. The port and fan-out
flops are scanned, and in test mode they follow the pin one edge later.

7.3 Minimum reset lengths
-------------------------

A reset must last long enough for its own synchronizer, one reset cycle of
every flop behind it, the other domain's synchronizer seeing it, and the
crossing handshakes being cleared on both sides. The steps for core_rst_n are
given in the table below.

======================================================================  ===============
Step                                                                    Time
======================================================================  ===============
Synchronizer: the first edge may miss the falling pin, then two stages  3 core_clk
Ring samples the core's reset state, asynchronous to it                 2 ring_clk
Ring synchronizer stages                                                2 ring_clk
Ring cancels a pending start and clears its start request               1 ring_clk
Cleared request reaches the core's synchronizer (3 core_clk at most)    1 ring_clk
One reset cycle of the core with the cleared request in place           1 core_clk
Total                                                                   4 core_clk +
                                                                        6 ring_clk
======================================================================  ===============

The core's ports close one edge after the synchronizer output falls, the top's
flops are reset two edges later and the lanes' three edges later, well within
this time, and the release is delayed by the same edges. The steps for ring_rst_n are given in the
table below.

======================================================================  ===============
Step                                                                    Time
======================================================================  ===============
Synchronizer: the first edge may miss the falling pin, then two stages  3 ring_clk
One reset cycle: ring flops reset, start request cleared                1 ring_clk
Core's synchronizers take the ring's reset state and cleared request    1 ring_clk
Core aligns its copy of the request and restarts its status sender      1 ring_clk
Total                                                                   6 ring_clk
======================================================================  ===============

core_rst_n must be held low for at least 4 core_clk cycles plus 6 ring_clk
cycles, 64 ns in func mode. ring_rst_n must be held low for at least 6
ring_clk cycles (60 ns). The two resets may overlap in any way, as long as
each meets its own length, and the order of their release is free. These
lengths apply in func mode, the only mode in which the crossings carry
traffic. The reset tests (test=reset_min) use exactly these lengths.

7.4 Reset of one domain alone
-----------------------------

A core reset alone clears the merger, the spine bus, the challenge broadcast,
the reducer, the finisher and the lanes, and the segment in progress is lost.
The ring keeps running, shows the core as in reset, refuses writes to SEGMENT
and CONTROL and cancels a pending start. After the reset the core is idle, its
stream inputs stay closed until the next start, and after that start each
stream is skipped up to the header of the expected segment. The core resends
its status (idle, done 0, error 0). SRAM contents are not cleared, which is
harmless because the list counts are. The transcript session must be aborted
before the first start after a core reset, with no challenge still to come,
because a late challenge accepted while a round of the new segment is
outstanding would be taken as that round's challenge.

A ring reset alone returns the ring registers to their reset values and loses
every flit in flight, while the core keeps running its segment. A start that
the ring accepted before its reset took effect is carried out. After the reset
the core resends its full status, so STATUS again shows the true state of the
core.

What the ring shows and accepts during and after each reset, including the
first cycle after it, is given in the interface specification, sections 4.3
and 5.

7.5 Modes
---------

The design is timed in three modes, named as below in every constraint and
limits file.

=======  ==========================  =================================
Mode     Settings                    Clocks
=======  ==========================  =================================
func     test_mode 0, scan_en 0      core_clk 1.0 ns, ring_clk 10 ns
shift    test_mode 1, scan_en 1      both 10 ns
capture  test_mode 1, scan_en 0      both 10 ns
=======  ==========================  =================================

Clock uncertainty is 30 ps for setup and 8 ps for hold in every mode. Timing
is closed at SS, 0.63 V, 100 C, and checked at the fast corner too, with 5%
OCV.

8. Test
=======

The design has full scan with clock gating. Flops are swapped to SDFH scan
flops after the floorplan and stitched by location after global placement,
within each level. Once the clock tree is built, each chain is reordered by
clock leaf before any timing repair, keeping its flops and its first and
last flop, so that neighbours on a chain share a leaf wherever they can and
the shift links need few hold buffers. The 152 chains are numbered as in the
table below, and each chain holds flops of one clock domain only, so no
chain needs a lockup latch. Hold repair closes the links between leaves that
the reorder leaves.

===============  ==================  ======================
Chains           Level               Clock domain
===============  ==================  ======================
16k to 16k + 15  lane k (0 to 7)     core_clk
128 to 150       top                 core_clk
151              top                 ring_clk
===============  ==================  ======================

No chain holds more than 1,000 flops, the ECO spares of section 12 included,
so a load takes at most 10 us at 100 MHz. Clock gates take ``scan_en`` on
their test enable, and each gate's enable includes the reset, so that
registers behind a gate take their reset values. The flops of
``scu_reset_sync`` stay off the chains, and no chain ends on the first stage of
a data synchronizer. The flow leaves ``scan_en`` free, so shift paths get hold
repair, and the sign-off modes set it by case analysis. In the RTL the scan
outputs are tied to 0. The chain lengths are set by the first scan insertion
and checked by the scan shift simulation.

9. Floorplan
============

9.1 Lane outline
----------------

The lane is a rectangle sized for 52% starting utilization, cells and macros
over the core area, from the cell area of the first synthesis. The macro area
is fixed::

    9 × 16.72 × 84 um (fakeram_256x128) + 2 × 8.36 × 42 um (fakeram7_256x32)
    = 12,640 + 702 = 13,343 um^2

The width must hold four macro pairs of section 9.2, 4 × (2 × 16.72 + 8) =
166 um, and the height two macro heights, 2 × 84 = 168 um, each with some
margin. The outline is the near-square rectangle of the required area that
meets both. For the planning figure of 4,000 um^2 of cells (an estimate), the
area is (4,000 + 13,343) / 0.52 = 33,352 um^2, which gives 182 × 183 um
(33,306 um^2, 52.1%). The outline is set after the first synthesis.

The lane is one master, placed as is (R0) in the north row and mirrored (MX)
in the south row, so that its port edge always faces the spine.

9.2 Macro arrangement
---------------------

fakeram_256x128 measures 16.72 × 84 um with all pins on one 84 um edge, and
fakeram7_256x32 measures 8.36 × 42 um with all pins on one 42 um edge. The pins
are on M4, which runs horizontally, so every macro stands upright with its pin
edge vertical. The eleven macros of a lane are placed as listed below.

=============================  ===============  =====  ======================================
Macros                         Type             Count  Place
=============================  ===============  =====  ======================================
A banks 0 and 1                fakeram_256x128  2      band at the edge away from the spine
B banks 0 and 1                fakeram_256x128  2      band, next pair
C banks 0 and 1                fakeram_256x128  2      band, next pair
low and middle weight tables   fakeram_256x128  2      band, fourth pair
high weight table              fakeram_256x128  1      one end of the spine side, pins inward
row-index banks 0 and 1        fakeram7_256x32  2      other end of the spine side, stacked,
                                                       pins inward
=============================  ===============  =====  ======================================

The two macros of each pair stand face to face (MY and R0) across a channel of
8 to 10 um that holds the bank mux, the read registers and the hold buffers.
With 8 um channels the four pairs fill 4 × 41.4 = 166 um of the 182 um band,
84 um deep. That leaves a datapath region of about 147 × 92 um between the
end macros and the band, against the port edge, where the multipliers sit
between the macro channels and the ports.

9.3 Block outline
-----------------

The block is a 2:1 rectangle with the top's spine running west to east through
the middle, four lanes above and four below it, and a column of top cells at
each end. Lane columns are separated by plain channels of 10 um, which carry
no cells. Every long wire inside the spine runs east-west on M2, M4 and M6,
since the lanes leave the top only M7 above them, so the spine's height sets
its routing room. A 45 um spine, the height that the lanes leave when the
rows fill the width of a 2:1 die, overflowed global routing by over 20,000
tracks. The spine is therefore 90 um high, which gives about 2,300 tracks on
M2, 1,870 on M4 and 1,400 on M6, and the 2:1 outline then leaves the end
columns. With the lane's 209.30 x 193.32 um, a core margin of 1.296 um and
lanes on a 0.432 um grid, the outline follows::

    height      = 2 x 193.32 + 89.64 + 2 x 1.296 = 479.14 um
    width       = 2 x 479.14 = 958.28 um
    lane rows   = 4 x 209.30 + 3 x 10.15 = 867.67 um
    end columns = (958.28 - 2 x 1.296 - 867.67) / 2 = 44.01 um,
                  43.63 um on the lane grid, the rest at the east end

The west end holds the merger and its skid registers beside the ingest pins,
and the east end holds the challenge and evaluation port registers beside the
transcript pins. Lanes ``u_lane0`` to ``u_lane3`` form the north row from west
to east (columns 0 to 3), and ``u_lane4`` to ``u_lane7`` the south row, with
lane c + 4 below lane c.

9.4 Pins and routing layers
---------------------------

The port edges are listed below.

================================  =====================================
Ports                             Edge
================================  =====================================
ingest (``in_*``)                 west (south, west end, after the ECO)
transcript (``tr_*``)             east
register ring (``ring_*``)        north
core_clk, core_rst_n              west
ring_clk, ring_rst_n              north
test_mode, scan_en, ``scan_*``    south
================================  =====================================

Ring pins lie on the north edge above the west end column, where their port
buffers and ``scu_ring`` stand beside them. Routed over a lane, 200 um of M7
with no room for a buffer broke the slew limit at the spine. Lanes route on M1 to M6 and the top on M1 to M7,
and M8 and M9 carry power. East-west buses in the spine use M2, M4 and M6,
because the top's M7 runs north-south and is the only top layer over the
lanes. Every lane port lies on the lane's spine edge.

9.5 Clock distribution
----------------------

core_clk enters at the west edge and ring_clk at the north edge. The lanes
have their own trees, and the top's tree is balanced against the lanes' mean
register insertion delay. That figure is measured on the routed lane and
given to the tree builder in a copy of the lane's timing view, whose
clock-tree-path arcs otherwise follow the lane's latest register. Flat timing
of the whole block checks the result. The SRAM clock pins are sinks of the
register tree, balanced with their registers rather than on a tree of their
own, so that their 50 ps hold requirement does not cost thousands of
buffers.

Wire estimates during placement, tree building and global routing are made
from the extraction rules. With the platform's correlation values instead,
the top's trunks on M6 and M7 were priced at M5's resistance, and a tree
balanced to 22 ps showed 73 ps of skew once extracted.

The trees are held to the targets below, which the project's own check
measures on the final layouts at the slow and fast corners, from the tree's
own arrivals without the timing derates.

==============================================  ===============================
Figure                                          Target
==============================================  ===============================
skew at register and SRAM clock pins, a level   at most 50 ps (5% of the period)
lane insertion plus the top's arrival at the    within 30 ps of the mean arrival
lane clock pin                                  at the top's registers
clock-pin slew at the typical corner            at most 60 ps (sign-off check)
final utilization of a level                    at most 70%
==============================================  ===============================

The utilization limit keeps room for routing; the top's figure counts its own
cells over the core area that the lanes leave.

10. Power
=========

At the top, M8 and M9 form the supply mesh, which drops through M7 to the
lanes' M6 straps and to the spine's rails. Each SRAM is taken at 3 mW at
1.0 GHz, 33 mW for the eleven macros of a lane and 264 mW for the block. The
power of the cells comes from the activity of the workload run and is set
after the first synthesis. The static drop limit of 3% per rail is shared out
between the levels, because their drops add: 1.0% inside a lane and 2.0% at
the top. The project's own script checks the sum for each lane. The Vt mix
may hold at most 32% SLVT cells at each level.

11. Timing
==========

11.1 Port budgets
-----------------

The port budgets, counted from the mean clock arrival at the port registers,
are given in the table below. The ECO revision tightens them to the final
values.

===============================  ============  ============
Interface                        Base          After ECO
===============================  ============  ============
Transcript, in and out           550 ps        650 ps
Ingest data and ready            400 ps        500 ps
Ring, in and out                 4 ns (40%)    4 ns (40%)
===============================  ============  ============

At the final transcript budget the challenge has 1,000 − 650 = 350 ps from pin
to register, from which setup and the 30 ps uncertainty still come off, and
the evaluations have the same 350 ps from register to pin. The challenge and
evaluation port registers are therefore placed at the east edge
from the first floorplan, and the broadcast to the eight lanes starts from the
registered challenge. The ingest merge's compare, select and advance completes
in one cycle behind the skid registers.

11.2 Lane boundary
------------------

Every ``dn_*`` input and ``up_*`` output is registered inside the lane, and the
top registers both buses at the lane column, so a lane boundary costs one
cycle and no budget is shared across it. ``lane_id`` is registered at the
port like the buses, although the top ties it. The lane is constrained with
an input and output delay of 650 ps at every port in every mode, which leaves
350 ps inside the lane between a port and its register. The top's side of
each path must fit the 650 ps, because its long wires lie in the spine and
the channels.

11.3 Reducer bound
------------------

Evaluations leave at most 7 cycles after the last lane's accumulator is final.
The path has exactly seven register stages: the lane's up register, the top's
up-beat register, nodes 0 to 3 and the output register. ``tr_eval_tvalid``
therefore rises no later than the seventh rising edge after the edge at which
the last lane's outer accumulators take their final value, unless the port is
still holding an earlier beat. There is no spare stage, so each node's two
modular additions and about 200 um of wire (one column pitch, 182 + 12 um) must fit
in one cycle, about 890 ps after clock-to-output, setup and uncertainty. The
placed and routed timing of the chain at SS shows whether it closes.

11.4 Inside the lane
--------------------

Every SRAM output is registered right after the bank mux, with nothing else in
that cycle, because the macro's clock-to-output of 218 ps carries a 10%
derate for its typical-only timing view. SRAM inputs come straight from
registers placed at the macro's pin edge. The base multiplier is pipelined to
three or four stages, so that no stage holds more than about 600 ps of logic
at the slow corner. Figures that rest on the SRAM's typical-only view are
estimates. The lane's cell estimate of 27,000 applies to the synthesized
netlist, and tree, hold and repair buffers are reported apart from it. The
number of base multipliers is set after the first synthesis to the value,
2 or 3, whose lane cell count lies nearest 27,000.

12. ECO revision
================

The ECO revision moves the ingest bus to the south edge and holds the ingest
and transcript ports to the final budgets of section 11.1. It is a scripted
stage on the routed base top, the database that the base's repair on
extracted wires leaves, so the base revision's RTL and scripts stay as they
are and make still rebuilds the base. Two RTL changes of the top, kept as
patches in ``eco/`` and applied by make to a copy of ``rtl/``, shorten the
paths from ``in_*_tvalid`` and ``tr_eval_tready`` (section 12.5). The ports
behave in every cycle as in the base revision. The stage works under four
limits: the clock tree stays frozen, the lane masters stay untouched, at
most 2,000 top cells are added, resized or moved, and new flops join
existing clock leaves and scan chains.

The stage finds the column, the spine, the pins and the clock tree by query,
so it depends on no instance or net name of a particular base layout beyond
the RTL's port and register names. The figures of sections 12.1 to 12.4
were measured on layout L5, section 12.9 gives those of layout L6 and
section 12.12 those of layout L7.

12.1 Pins
---------

The new ingest pins stand on the south edge below the west end column. The
column is 43.63 um wide (section 9.3). Its rows take the west 33.48 um, and
the rest is a channel beside lane 4. The 201 pins are the 64 data bits, last,
valid and ready of each of the three streams. They alternate between M5
(pitch 0.048 um) and M7 (pitch 0.064 um). Each pin is set 0.096 um past the
one before and then moved up to the next track of its own layer, so the
pins stand 0.128 um apart on average and take 25.6 um of the edge, within
the column's 33.48 um of rows. They start 1 um inside the core's west edge
and stay at least 1 um from the edge's other pins, the nearest of which is
test_mode at 32.1 um. The pin order from west to
east is given in the table below.

=======  =========================================================  ===========
Stream   Pins, west to east                                         First layer
=======  =========================================================  ===========
a        ``in_a_tdata[0]`` to ``in_a_tdata[63]``, ``in_a_tlast``,   M5
         ``in_a_tvalid``, ``in_a_tready``
b        ``in_b_tdata[0]`` to ``in_b_tdata[63]``, ``in_b_tlast``,   M7
         ``in_b_tvalid``, ``in_b_tready``
c        ``in_c_tdata[0]`` to ``in_c_tdata[63]``, ``in_c_tlast``,   M5
         ``in_c_tvalid``, ``in_c_tready``
=======  =========================================================  ===========

On L5 and L6 the pins run from x = 2.30 um to x = 27.90 um. On L7 the base
places ``test_mode`` at x = 28.72 um, so the pins step past it, with
``in_c_tlast`` at 27.66 um and ``in_c_tvalid`` at 29.78 um, and run from
x = 2.32 um to x = 29.92 um.

12.2 Route and buffering
------------------------

The merger's skid registers stand at the north side of the spine's west end,
262 to 283 um above the south edge, so every ingest wire runs about 280 um
north through the column. Each data bit gets one BUFx12f repeater in the
column's rows, halfway to the spine's north edge (142 um). Each last, valid
and ready wire gets three, at one and two thirds of the way (95 and 190 um)
and 5 um above the core's edge beside its pin, since their paths carry more
logic behind the wire. Each repeater goes in on the port's side of those
made before it, for outputs as for inputs, so the chain runs far, near and
pin from the spine to the pin either way. No cell stands on a
lane, and the channels stay plain. The pieces route on M3 to M7 in the
column. With the platform's wire values (M5 0.019 kohm and 0.17 fF a
micron) a 95 um piece and its repeater cost about 40 ps at SS, so 120 to
130 ps lie between the pin and the first gate in the spine. A data bit with
one repeater, driven by the port's BUFx4, takes about 10 ps more by the same
estimate, and on L6
that left the data inputs 15 to 20 ps inside the budget while saving 192
cells. The driver of each ready output in the spine drives the piece to the
far repeater, so it is sized to BUFx12f too.

The pins' old wires and the wires of every changed net are removed, and an
incremental global route and the detailed router lay them again. A step
that would remove the wires of a clock net stops the stage. The router
moves the wires of a routed net where a neighbour needs the room, whatever
the net's flags or the wire's type, but it never moves a special net. For
each detailed route the stage therefore makes every clock net special,
with a copy of its wires as special shapes, and turns it back afterwards
with its own wires untouched. A special shape keeps only the default
spacing, while the tree's trunks were routed under a rule of double
spacing, so the copy of each trunk wire on M4 and above, 1 um or longer, is
widened on both sides by the rule's spacing less the default, and new
wires keep the rule's distance from the trunk. The router's count at the
end of the route reads the held nets twice, as wires and as their copy, so
the stage checks the layout again once they are back. A route that leaves
violations is followed by up to two further calls from its wires, and the
stage stops at any violation left after the third.

12.3 Budgets
------------

A port path has the period less the port delay, from the mean clock arrival
at the registers, to reach its register. At SS the launch counts from the
mean arrival with the late derate, and the capture register's clock comes
with the early derate, so 5% OCV on an insertion of about 690 ps takes
about 70 ps of the path's time, on top of the register's own place in the
tree. At FF the same derates work the other way, so each input path must
take 45 to 55 ps before the capture edge for hold. The budgets at SS are
worked from the routed base in the table below.

=====================================  ===============  ===============
Item, setup at SS                      Ingest input     Transcript input
=====================================  ===============  ===============
Period                                 1,000 ps         1,000 ps
Port delay                             500 ps           650 ps
Mean arrival with late derate          742 ps           742 ps
Capture clock with early derate        610 ps           637 ps
Clock uncertainty                      30 ps            30 ps
Setup time                             20 to 35 ps      18 to 30 ps
Left from pin to register              about 300 ps     about 195 ps
=====================================  ===============  ===============

The ingest ready outputs fit once the wire is in place. The data and last
inputs fit too where their pads can go, because the wire delays each bit
more at FF than the base's pads did. In the base revision the valid inputs
do not fit. A stream's valid gates the load enable of all 65 bits of both
skid entries, so behind the 120 to 130 ps of wire it meets the accept gate,
the enable logic, a fan-out tree to 130 loads and the load multiplexer. On
L5 the base misses the 500 ps budget on its ingest inputs by 71.0 ps at SS
with the pins on the west edge, and with the pins moved the worst valid
path missed by 127.8 ps (section 12.8), so the logic behind the wire takes
about 300 ps, not the 230 ps first estimated.

The transcript's port registers stand beside their pins, but at 650 ps
their inputs miss on the base by 61 to 67 ps at SS. The base's hold repair
padded each input with up to six buffers for the 550 ps budget. The pad
buffers' delay at SS is 1.7 to 2.1 times their delay at FF in the
library, so the 195 ps at SS hold a pad of about 100 ps at FF, against a
hold need of 55 to 65 ps, and the stage keeps only as many pads as hold
needs. The table applies the 5% derate to the clocks only. With the data
paths derated by 5% as well, about 289 ps are left on the ingest inputs
and 176 ps on the transcript inputs.

12.4 Repair
-----------

The stage repairs the port paths, the paths that the patched logic breaks
and the patch's own gates, with every other cell and net held, so that
paths the ECO does not reach keep their cells. It first takes out the pad
buffers of failing paths that drive at most two loads within 10 um, where
5 ps of hold stays in hand at FF. At the skid entries these pads now delay
the patched load enables as well, while the 280 um ingest wire gives their
hold. It then mends slew and load limits, sizes and buffers the failing
paths against the budgets with the top's setup margin of 15 ps added on the
port paths, and repairs their hold. The cells that may change are those of
the failing paths, the patch's gates and nets, and every net that a
rewired pin reads with its driver, since the new load may stand far from
that driver. On extracted wires one call of the setup repair changes a few
cells at a time for five rounds, so it is called again while it gains. At
its default effort and area price the repair stopped on L7 with ends 50 to
90 ps short on wires that only buffering could mend, so it runs at high
effort, with 1% of the period priced at 20% of area (the ECO is held to a
cell count, not to area) and going on with the ends in reach when one end
cannot gain. Apart from the edits of section 12.5, no logic is rebuilt, no
register is copied and no register, clock buffer, clock gate or lane is
sized or moved. The repair's own legalization may still shift a neighbour
by a site, a register included, so each step puts registers and clock
cells back where it found them and locks them, and puts back the other
cells that the repair shifted, left free for the legalizer. The port paths keep 5 ps of
hold in hand in place of the flow's 10 ps. By the library's ratio of
section 12.3 the window on the transcript inputs is about 40 ps, wider
than one pad step, so the flow's 10 ps would fit as well.

12.5 RTL changes
----------------

Two patches change the top's RTL. They are applied in this order to a copy
of ``rtl/`` by ``make eco-rtl``, and the copy is synthesised as the base
was, against the ECO's constraints (``make synth-eco``). Each patch gives
its reason in its header.

=========================  ===================================================
Patch                      Change
=========================  ===================================================
``eco/skid_load.patch``    A free skid entry loads the stream's data in every
                           cycle, and only the count says which entries hold a
                           beat. Valid reaches the count, ready and tlast
                           registers alone, not the 130 data loads.
``eco/eval_ready.patch``   ``tr_eval_tready`` reaches only ``sent_q``, which
                           registers the handshake. In the cycle after a
                           transfer the output register counts as empty, the
                           round opens and ``segment_done`` rises from
                           ``sent_q``. ``done_q`` is no longer needed.
=========================  ===================================================

The first change is sound because every read of a head in the merger is
qualified by its valid: the pops, the phase changes, the order check, the
weight lock and the merge stage's payload, which is only used with a valid
merge or weight beat. The second keeps every port and the outstanding round
exactly as before in every cycle, since ``tr_eval_tvalid`` is low in the
cycle after a transfer in both revisions and a waiting beat loads at its
end. The 7-cycle reducer bound is therefore unchanged. The sign-off
testbench and the bound checks of ``make bench-targets-eco`` run on the
patched copy.

No tool computes the netlist change, so ``eco/netlist_patch.py`` derives
it. It matches the patched netlist to the routed base's by register and
port names, and the logic between them by structure (seen through buffers
and inverter pairs). Where the base's repair rebuilt the logic, signatures
from a random simulation of both netlists from the same register values
propose a match, and a SAT solver must prove it before it is taken: both
signals are encoded back to register outputs, ports and signals already
matched (and, where the solver then finds values, back to registers and
ports alone), and the solver must show that no values make them differ.
A match that is not proved is not taken, so the sink behind it is mended.
Every register input, clock-gate
enable, lane input and output whose signal has no match is mended. A base
gate is rewired in place where every load of it wants the change, and the
patched netlist's gates are copied where not. The logic behind
``in_*_tvalid``, ``in_*_tlast`` and ``tr_eval_tready`` is always copied.

Before anything is copied, sinks that differ only in shared signals are
mended at those signals. The skid entries' load enables changed, but the
base still builds each bit of an entry as a multiplexer whose select lines
are shared by the whole entry, while synthesis of the patched RTL built the
bits another way, so a bit's gate has no partner of the same function and
copying would add a gate for every bit. Sinks that differ are grouped by
the shared signals (read by at least 8 of them) that bound their base logic
within three gates, and groups that share a signal are taken together.
For every pattern of the random simulation, each assignment of the group's
shared signals is tried on every sink of the group, which gives the values
that each shared signal must take wherever only one value fits. A signal
of the patched netlist with those values (copied from it where it has no
match, up to four gates), or one two-input gate over two of its shared
signals, then takes the loads of the shared signal that serve the group
alone, buffers included. A buffer that serves mostly the group follows it,
and its other loads go back to the old signal. The values are only
proposed this way: every sink is then compared again, each match proved
as above, and a sink that still differs is mended by copying.
The count, ready and tlast registers of each stream are rebuilt as two
copies of their logic, for valid low and for valid high, which valid picks
at an AO22 in front of each register, because synthesis left valid six
gates deep there. ``sent_q`` takes the cell of ``done_q`` (``eco/registers.txt``), so it
keeps that cell's place, clock leaf and scan chain position, and the ECO
adds no flop.

The patched logic is not local. The reducer's stall passes along the spine
from the output register to every node's clock gate, 550 um, and the
controller at the west end reads the reducer's registers 860 um away. The
stage therefore places and connects the copied gates by three rules.

- A copied gate goes to the median of the cells that it drives. The mean
  of two far groups of loads left gates halfway between them, driving wires
  of 145 fF.
- A copied gate whose loads include a group more than 150 um away gets a
  copy of its own beside that group, reading the same signals.
- A new or rewired pin that reads a base signal reads the buffered copy of
  that signal whose driver stands nearest, so that the base's buffers keep
  their loads and no new wire runs across the die beside them. Copies
  behind hold pads, copies that reach an output port, and the pin's own
  output take no new load. A pin that reads an input port reads the
  port's buffer instead, so every signal port still meets a buffer and
  nothing else; the stage stops if one does not.

The registers have an inverting output only, so a register's true signal
comes from an inverter that the base placed for the bulk of its loads.
Where a new gate of an output port's fan-in reads such an inverter, through
buffers, more than 50 um from the register, it reads instead a new INVx4
beside the register. On L7 the true signal of ``out_valid_q`` came from an
inverter 114 um west of the register and of the ``tr_eval_tvalid`` pin.

Gates that the patch leaves without a load stay in place with their inputs
connected, as in a metal-only ECO, and only their output nets are removed.
Removing them would change the routed base for no gain but their leakage.

New gates must not slow the output ports. A gate output that reaches an
output port through buffers and inverters takes no new load, and a copy of
its gate serves the new loads instead. A new gate that reads a net of an
output port's fan-in stands among that net's drivers. A copied gate off
the ports' paths, or a rewired base gate, reads a register of such a
fan-in through a buffer beside the register. Without these rules the first
runs with the rebuilt registers met the ingest inputs but missed
``tr_eval_tlast`` by up to 767 ps, since a register beside its pin then
drove 88 to 140 fF.

The spare flops of the region ``eco_spares`` (x = 1.30 to 21.30 um across
the spine's west end, 216 SDFHx1, 72 a stream) serve neither change. A
register slice between pin and skid buffer would cost a cycle and a third
skid entry, 131 flops a stream against the 72 spares, and is not needed.

12.6 Limits
-----------

How each limit is held in the stage and measured afterwards is given in
the table below. ``make check-eco`` runs the measurements against the
base's final layout and ``make test-eco-checks`` shows each of them failing
on its bad input under ``tests/cases``. A removed cell changes the routed
base as an added one does, so it counts against the 2,000. The clock tree
counts as frozen only if no clock buffer, gate or clock net is added,
removed, resized or moved, no sink changes and no clock wire is moved or
removed. A register that takes a base register's cell is compared under
the base register's name, since it keeps that cell's place, leaf and
chain.

=========================  ===========================================  ==============================================
Limit                      Held by                                      Measured by
=========================  ===========================================  ==============================================
Clock tree frozen          holding the clock nets, the cells that       tracing the clock network from ``core_clk``
                           drive them, the registers and the lanes,     and ``ring_clk`` in both DEFs and comparing
                           making the clock nets special in each        nets, wires, cells, places and sinks, and by
                           detailed route, and stopping at any step     sign-off's frozen ``clock_tree``
                           that would route a clock net again
Lane masters untouched     holding the lanes and reading the lane's     comparing each lane's place and orientation,
                           views from the base's folders                the lane's LEF, SS and FF views with the
                                                                        hashes that the base's last stage and the
                                                                        ECO stage recorded, and the lane cell of the
                                                                        ECO's GDS with the base's
At most 2,000 top cells    changing only the repeaters, the cells of    counting and listing the added, removed,
added, resized or moved    failing port paths and the logic of the      resized and moved cells of both DEFs, each
                           RTL changes                                  cell once, fill left out
New flops on leaves and    adding no flop: the new register takes       finding each new flop on a leaf net of the
chains                     the cell of the one that the RTL change      base tree and on a traced chain, holding the
                           makes unneeded                               top chains to 1,000 flops, and by ``make
                                                                        scan-sim-eco`` through every chain
=========================  ===========================================  ==============================================

12.7 Sign-off
-------------

The ECO revision is signed off by ``signoff/scu_top_eco.toml``. It includes
the top's locked limits, reads the patched RTL through the design
description that ``make eco-rtl`` writes beside it, takes the patched
netlist as its synthesised reference, times the functional mode with
``constraints/scu_top_eco.func.sdc`` and the test modes with the base's
constraints, and freezes the ports, the clock tree and the outline against
the base's final DEF. The logic is not frozen against the base, whose
function the patches change. Its equivalence with the patched netlist is
sign-off's equivalence check. The locked base budgets of the
transcript and ingest ports match those ports first, so the sign-off run
holds the ECO's constraints only to 550 ps and 400 ps. ``make check-eco``
therefore times the ECO's layout at SS and FF with its extracted parasitics,
one corner a session, confirms that the constraints set 650 ps and 500 ps
on those ports, and reports their setup and hold slack.

12.8 Trial on layout L5
-----------------------

The stage ran on a copy of layout L5. The port figures come from
``make check-eco``, one corner a session with the stage's extracted
parasitics, and the base's from the same check on the base layout. The
results are given in the table below.

=======================================  =============================  =============================
Figure                                   Base L5, pins west             ECO on L5
=======================================  =============================  =============================
Ingest inputs at 500 ps, SS              setup -71.0 ps, hold +110.5    setup -127.8 ps, hold +71.0
Ingest ready at 500 ps, SS               setup +206.6, hold +166.5      setup +61.3, hold +292.8
Ingest at FF                                                            inputs +144.2 and +39.3,
                                                                        ready +211.2 and +175.1
Transcript inputs at 650 ps, SS          setup -54.2, hold +73.7        setup -54.2, hold +45.7
Transcript outputs at 650 ps, SS         setup +77.4, hold +117.8       setup +77.4, hold +117.8
Transcript at FF                                                        inputs +130.3 and +4.7,
                                                                        outputs +198.8 and +57.1
Top cells added, resized or moved                                       410 (402 added, 8 resized,
                                                                        5 moved), 883 pads removed
Clock tree                                                              unchanged, 1,502 nets, 1,500
                                                                        buffers and gates, 14,777 sinks
Lanes                                                                   unchanged in place, views and
                                                                        GDS
Scan chains                                                             152 traced, top chains at most
                                                                        638 flops, no new flop
Detailed routing                                                        no violation after each route
=======================================  =============================  =============================

The ECO revision does not yet meet the final budgets. Its ingest inputs
miss by 128 ps at SS and its transcript inputs by 54 ps, as much as on the
base. The worst ingest path runs from ``in_b_tvalid`` to a head entry's
register, and about 40 data and last bits miss as well, because many of
their pads and gates stand within 3 um of a leaf clock buffer and are held.
Without that hold a trial reached -66 ps on the ingest inputs and -32 ps on
the transcript inputs, but moved the pin access of two clock nets. The
worst transcript path runs from ``tr_eval_tready`` to the reducer's
``open_lane_q``. The ingest valid paths need the skid buffer change of
section 12.5, and the other port paths need pads that are placed on the
branches that lack hold and wires that keep clear of the clock's, neither
of which the stage does yet. Sign-off's frozen check passes on the trial's
layout (ports, logic, clock tree and outline).

12.9 ECO on layout L6
---------------------

The stage ran with both RTL patches on a copy of layout L6, and ``make
check-eco`` measured the results given in the table below (setup and hold
slack in ps). The run record "ECO revision on layout L6" has the details.

=======================================  ==================================
Figure                                   ECO on L6, patched
=======================================  ==================================
Ingest inputs at 500 ps, SS              +17.8 / +46.5
Ingest ready at 500 ps, SS               +58.0 / +337.2
Ingest inputs and ready at FF            +209.7 / +20.6, +206.2 / +209.7
Transcript inputs at 650 ps, SS          +16.3 / +33.8
Transcript outputs at 650 ps, SS         +56.8 / +132.4
Transcript inputs and outputs at FF      +161.7 / +1.9, +186.9 / +58.3
Logic against the patched netlist        every register, clock-gate, lane
                                         and output input matches
Top cells added, removed, resized or     2,148: 761 added, 1,384 removed,
moved                                    3 resized, 3 moved
Clock tree                               cells, places and sinks unchanged,
                                         wires of 147 nets changed
Scan chains                              no new flop, top chains at most
                                         638 flops
=======================================  ==================================

Every port group now meets its final budget at SS and FF. The stage still
breaks two of its limits: the router moves clock wires beside the nets
that it routes again, and the cell count exceeds 2,000 once removed cells
are counted. The ECO revision is therefore not yet ready for sign-off.

12.10 ECO closure on layout L6
------------------------------

The stage as described in sections 12.2 to 12.5 ran on layout L6 at 4
threads, and ``make check-eco`` measured the results given in the table
below (setup and hold slack in ps). The run record "ECO closure on layout
L6" has the details.

=======================================  ==================================
Figure                                   ECO on L6
=======================================  ==================================
Ingest inputs at 500 ps, SS              +17.5 / +52.7
Ingest ready at 500 ps, SS               +82.6 / +297.9
Ingest inputs and ready at FF            +209.9 / +23.8, +214.5 / +192.5
Transcript inputs at 650 ps, SS          +15.0 / +44.0
Transcript outputs at 650 ps, SS         +62.3 / +130.4
Transcript inputs and outputs at FF      +161.3 / +6.4, +198.0 / +56.8
Whole top, the stage's own timing        setup +11.8, hold +6.1
Top cells added, removed, resized or     1,734: 868 added, 715 removed,
moved                                    112 resized, 69 moved
Clock tree                               nets, wires, cells, places and
                                         sinks unchanged
Lanes                                    unchanged in place, views and GDS
Scan chains                              no new flop, top chains at most
                                         638 flops
=======================================  ==================================

That layout held every limit and met the final budgets, and sign-off's
routing, DRC, LVS, frozen and timing checks passed on it. Its logic did not
match the patched RTL. Sign-off's equivalence check found 240 of 14,557
registers whose next state differed from the patched netlist's (the ingest
skid entries and counts among them), and the reset-from-X simulation of
the ECO netlist ended with a kind error on the ingest streams, while the
patched netlist itself passed it. ``eco/netlist_patch.py`` then matched the
two netlists by random signatures alone, and functions that differ only
where many signals take one value at once share their signatures. Section
12.11 gives the ECO with matches proved.

12.11 ECO with the proved patch on layout L6
--------------------------------------------

With every signature match proved (section 12.5), the input taps on the
ports' buffers, the repeaters in order with one beside each control pin,
and the clock trunks' spacing held (section 12.2), the stage on layout L6
gave the figures below, measured by ``make check-eco`` (setup and hold
slack in ps; run record "ECO logic proved on layout L6").

=======================================  ==================================
Figure                                   ECO on L6, proved patch
=======================================  ==================================
Logic                                    proved equal to the patched RTL's
                                         netlist
Ingest inputs at 500 ps, SS              +29.1 / +46.8
Ingest ready at 500 ps, SS               +81.3 / +288.8
Ingest inputs and ready at FF            +214.7 / +23.9, +248.0 / +160.6
Transcript inputs at 650 ps, SS          +15.8 / +41.9
Transcript outputs at 650 ps, SS         +59.4 / +130.5
Transcript inputs and outputs at FF      +163.3 / +4.9, +188.7 / +57.6
Whole top, the stage's own timing        setup +13.7, hold +5.0
Flat timing at the final budgets         setup +7.5, hold +4.1
Top cells added, removed, resized or     1,792: 826 added, 779 removed,
moved                                    155 resized, 66 moved
Clock tree                               nets, wires, cells, places and
                                         sinks unchanged
Lanes                                    unchanged in place, views and GDS
Scan chains                              no new flop, top chains at most
                                         638 flops
=======================================  ==================================

The transcript inputs end with 4.9 ps of hold at FF, 0.1 ps under the
stage's aim of section 12.4, once routed. A whole sign-off run of the ECO
revision (run 2, from a fresh clone at commit bdf826a, in the modes func,
shift and capture) ends SIGNOFF PASS with 30 checks. Its worst setup is
+7.9 ps at SS, on the challenge broadcast's path to lane 4 that the ECO
does not touch, and its worst hold +4.0 ps at FF, from ``tr_chal_tvalid``.
Its equiv and rtl checks prove the ECO netlist, gatesim passes all 24 bench
runs on it, power reads 611.8 mW and static drop 1.07% (VDD) and 1.04%
(VSS). The project's flat timing at the final budgets, reset from X, scan
shift and targets checks pass on the same layout.

12.12 ECO on layout L7
----------------------

The top RTL was repaired after release 1.0, and the base was laid out again
as layout L7. The stage as described in sections 12.2 to 12.5, with the
shared signals of section 12.5, ran on it at 4 threads, and ``make
check-eco`` measured the results given in the table below (setup and hold
slack in ps; run record "ECO revision on layout L7 within its cell limit").

=======================================  ==================================
Figure                                   ECO on L7
=======================================  ==================================
Logic                                    proved equal to the patched RTL's
                                         netlist
Ingest inputs at 500 ps, SS              +13.4 / +34.5
Ingest ready at 500 ps, SS               +105.3 / +256.8
Ingest inputs and ready at FF            +199.9 / +24.3, +266.8 / +137.5
Transcript inputs at 650 ps, SS          +17.4 / +46.7
Transcript outputs at 650 ps, SS         +60.8 / +134.7
Transcript inputs and outputs at FF      +164.1 / +2.5, +197.1 / +62.4
Whole top, the stage's own timing        setup +11.5, hold +1.3
Top cells added, removed, resized or     1,804: 1,009 added, 525 removed,
moved                                    196 resized, 148 moved
Clock tree                               nets, wires, cells, places and
                                         sinks unchanged
Lanes                                    unchanged in place, views and GDS
Scan chains                              no new flop, top chains at most
                                         638 flops
=======================================  ==================================

Every port group meets its final budget at SS and FF, and the stage keeps
its cell limit. The three ``head_q`` banks of the skid entries are mended
at their select lines (section 12.5), and 350 gates are copied. The
``spare_q`` bits are still copied, since one of their group's
shared signals has no source within the step's reach. The transcript
inputs keep 2.5 ps of hold at FF, under the stage's aim of 5 ps. A whole
sign-off run of the ECO revision on L7 (from a fresh clone at commit
11692f9, in the modes func, shift and capture; run record "ECO revision on
layout L7 signed off") ends SIGNOFF PASS with 30 checks. Its worst setup
is +0.9 ps at SS, from ``in_c_tdata[3]`` into stream C's skid entry, and
its worst hold +1.5 ps at FF, from ``tr_chal_tvalid``. Its equiv and rtl
checks prove the ECO netlist, power reads 611.8 mW and static drop 1.07%
(VDD) and 1.04% (VSS).
