====================================
Gwalior-SCU interface specification
====================================

1. Top-level ports
==================

The ports of ``scu_top`` are listed below by interface. Port prefixes are
fixed, because the sign-off limits match on them. The port edges are given in
the specification, section 9.4. The ingest and transcript ports follow
AXI4-Stream, and a transfer takes place at a rising edge of core_clk at which
tvalid and tready are both high.

=========================  ====  =====  =========  =========================================
Port                       Dir   Width  Clock      Function
=========================  ====  =====  =========  =========================================
core_clk                   in    1                 core clock, 1.0 GHz
core_rst_n                 in    1      core_clk   core reset, active low, asynchronous
ring_clk                   in    1                 ring clock, 100 MHz
ring_rst_n                 in    1      ring_clk   ring reset, active low, asynchronous
in_a_tdata                 in    64     core_clk   stream A beat (section 2.1)
in_a_tvalid                in    1      core_clk   stream A beat valid
in_a_tready                out   1      core_clk   stream A ready
in_a_tlast                 in    1      core_clk   last beat of stream A for a segment
``in_b_*``, ``in_c_*``                  core_clk   streams B and C, as stream A
tr_chal_tdata              in    124    core_clk   challenge r_j
tr_chal_tvalid             in    1      core_clk   challenge valid
tr_chal_tready             out   1      core_clk   challenge ready
tr_eval_tdata              out   248    core_clk   evaluation beat (section 3.1)
tr_eval_tvalid             out   1      core_clk   evaluation beat valid
tr_eval_tready             in    1      core_clk   evaluation beat ready
tr_eval_tlast              out   1      core_clk   last beat of a segment
ring_in_valid              in    1      ring_clk   flit valid
ring_in_data               in    48     ring_clk   flit (section 4.1)
ring_out_valid             out   1      ring_clk   flit valid
ring_out_data              out   48     ring_clk   flit
test_mode                  in    1                 0 in func mode, 1 in shift and capture
scan_en                    in    1                 scan shift enable
scan_in                    in    152               scan chain inputs
scan_out                   out   152               scan chain outputs, tied to 0 in the RTL
=========================  ====  =====  =========  =========================================

Chain k of ``scan_in`` and ``scan_out`` is chain k of the specification,
section 8. The asynchronous reset pins are sampled by their own domain's
clock.

2. Ingest streams
=================

2.1 Beat formats
----------------

The kind of a beat is held in ``tdata[63:60]``, as listed below.

============  =========  ==========================================
Kind          [63:60]    Use
============  =========  ==========================================
row           0x0        one row of one table
header        0x1        start of a stream's segment
weight        0x2        one limb of a weight table entry
other         0x3-0xF    never valid
============  =========  ==========================================

The fields of the row, header and weight beats are given in the table below.
Bits not listed are ignored.

======  =========  ================================================
Kind    Bits       Field
======  =========  ================================================
row     [19:0]     row index
row     [50:20]    value (M31)
header  [7:0]      segment number
weight  [30:0]     limb value (M31)
weight  [33:32]    limb index, 0 to 3
weight  [41:34]    heap address
weight  [43:42]    table (0 low, 1 middle, 2 high, 3 invalid)
weight  [46:44]    lane, used for the high table only
======  =========  ================================================

A 31-bit value or limb equal to 0x7FFF_FFFF is taken as 0 (specification,
section 2.1). Heap addresses and table contents are defined in the
specification, section 4.2.

2.2 Stream order and segment flow
---------------------------------

For one segment each stream carries one header, then any number of weight
beats, then its row beats in strictly rising row order, with ``tlast`` on its
last beat. A stream with nothing to carry sends the header alone, with
``tlast``. A weight entry is sent as four consecutive weight beats of one
stream, limbs 0, 1, 2 and 3 in turn, and any stream may carry weight entries.

A stream is closed (``tready`` 0) while the unit is idle and after it has
delivered the ``tlast`` of the segment, until the next start. When a start
takes effect in the core, the three streams open, and each is first skipped:
every beat is accepted and discarded, unchecked, until a header whose segment
number equals SEGMENT[15:8] (section 4.2). That header begins the stream's
segment, and from then on every beat is checked (section 2.5) and used. When
all three streams have delivered their ``tlast`` without an error, the lanes
are started and the rounds begin. No more beats are accepted until the next
start.

``tready`` is the output of a two-entry skid buffer per stream. The merger can
take one beat per stream and cycle, but it merges at most one union row a
cycle, so a stream's ``tready`` falls while its buffer is full or after a
beat with ``tlast`` (section 2.3).

2.3 Merge, union and steering
-----------------------------

The merger looks at the head of each open stream in every cycle. A stream that
has delivered its ``tlast`` drops out.

1. If any stream's head, after its header, is a beat other than a row, one
   such beat is taken this cycle, from the first of streams A, B and C that
   has one, and no row is merged. While a weight entry is in progress only
   its own stream is served (section 2.4). Weight beats are therefore served
   ahead of rows.
2. Otherwise, if the head of every stream that has not delivered its
   ``tlast`` is a row beat, the smallest row among the heads is taken from
   every stream whose head holds it. The union row carries the value of each
   of those streams and 0 for the others.
3. Otherwise the merge waits. A stream that is still being skipped, or that
   has no valid beat, holds up the merge.

Beats that are skipped, or drained after an error, are taken at one a cycle
on each stream, independently of the merge. A stream takes no beat in the
cycle after it takes a beat with ``tlast``, so each skipped beat with
``tlast`` costs one more cycle.

The union row is steered to lane row[n − 1 : n − 3] as its lane-local row
row[n − 4 : 0], appended after the rows already steered to that lane in this
segment. The values of A, B and C go to the lane together.

2.4 Weight loading
------------------

Weight entries are taken whole. Once limb 0 of an entry has been taken from a
stream, only that stream's weight beats are taken until its limb 3, and the
other streams and the rows wait. The four limbs must carry the same table and
heap address, and for the high table the same lane. When limb 3 is taken, the
124-bit entry is written into every lane for the low and middle tables, and
into the lane given by the beats for the high table. An entry written twice in
one segment holds the value written last. Every entry that the segment reads
must be sent, because the unit neither fills nor checks missing entries, and
an entry not sent holds whatever the table held before.

2.5 Input checks
----------------

The merger checks every beat that it takes after a stream's header. The error
causes and their codes are listed below.

=====  ========  ==============================================================
Code   Cause     Condition
=====  ========  ==============================================================
1      order     a row not strictly above the previous row of the same stream
2      range     a row at or above 2^n
3      kind      a header after the stream's header, a weight beat after a row
                 beat, a beat of kind 0x3 to 0xF, weight table 3, a heap
                 address at or above 255 (low, middle) or 7 (high), a limb index
                 other than the next in sequence, a limb whose table or
                 address, or for the high table whose lane, differs from limb 0
                 of its entry, or a row beat, a header or a ``tlast`` on a limb
                 other than 3 while an entry of the stream is incomplete
4      capacity  a 257th union row to one lane
5      size      n outside 4 to 20 when the start takes effect
=====  ========  ==============================================================

On the first error the unit sets STATUS.error and the cause. From then on,
every stream is accepted and discarded up to the ``tlast`` of the segment,
being skipped to its header first if it has not reached it. No more rows or
weights reach the lanes, the lanes are not started, and no beat of the
segment leaves on the evaluations port. STATUS.busy stays 1 until all three
streams have delivered that ``tlast`` and then clears, leaving done 0 and
error 1. A size error is found at the start, so all three streams are drained
at once.

The first error found is kept. A union row is checked in three steps: order
when it is merged, range one cycle later, and capacity when it is steered to
its lane, one more cycle later. Kind checks are made on the stream heads,
like the order check. When checks of different beats fail in the same cycle,
the error of the beat taken first is kept, so capacity ranks before range,
range before order, and order before kind. Several streams failing the same
check in one cycle give that one cause.

A segment whose header never arrives on some stream keeps the unit busy until
a core reset.

3. Transcript ports
===================

3.1 Evaluations
---------------

The unit sends one beat for each round j from 1 to n and then two beats of
final values, as listed below. Values are packed as in the specification,
section 2.3.

============  ==================  ==================  ======
Beat          [123:0]             [247:124]           tlast
============  ==================  ==================  ======
round j       s_j(0)              s_j(2)              0
final 1       A(r)                B(r)                0
final 2       C(r)                0                   1
============  ==================  ==================  ======

The beat of round j + 1 is sent only after r_j has been accepted, and the
final beats only after r_n. ``tr_eval_tvalid`` stays high until the beat is
accepted, and a low ``tr_eval_tready`` stalls the unit without loss.

3.2 Challenges and outstanding rounds
-------------------------------------

``tr_chal_tdata`` carries a challenge in the packing of the specification,
section 2.3. Round j is outstanding after the edge at which its evaluation
beat is accepted, up to and including the edge at which the next challenge is
accepted, and that challenge is r_j. A challenge accepted while no round is
outstanding is discarded, and so is a challenge accepted at the same edge as
an evaluation beat. At most one round is outstanding at a time.

``tr_chal_tready`` is 1 whenever the core is out of reset, whether a round is
outstanding or not, so stale challenges are drained rather than left waiting.
The transcript session must be aborted before the first start after a core
reset, with no challenge still on its way, because a late challenge accepted
while round 1 of the new segment is outstanding would be taken as r_1.

4. Register ring
================

4.1 Flit
--------

The ring has no back-pressure. Every unit on it registers each flit and sends
it on one ring_clk cycle later. The fields of a flit are given below.

========  =================================================
Bits      Field
========  =================================================
[47:44]   hop count
[43]      write
[42]      response
[41:40]   response code
[39:32]   register address
[31:0]    data
========  =================================================

The unit treats a valid flit as listed in the following table. Every flit
leaves on ``ring_out`` one ring_clk cycle after it arrives, and a cycle
without a valid flit gives one without a valid flit on ``ring_out``.

===============================  ==========================================================
Flit arriving                    Flit leaving
===============================  ==========================================================
response 0, hop count 0          executed here, and leaves with response 1, the code, and
                                 the read value or the written data, its hop count, write
                                 bit and address unchanged
response 0, hop count not 0      forwarded with the hop count less one
response 1                       forwarded unchanged
===============================  ==========================================================

The response codes are listed below.

=====  ========  ======================================================
Code   Name      Meaning
=====  ========  ======================================================
0      done      read or write carried out
1      refused   write to SEGMENT or CONTROL refused (section 4.2)
2      no reg    no register at this address
=====  ========  ======================================================

4.2 Registers
-------------

The registers are listed below. Bits not listed read 0 and ignore writes.

=====  =======  ======  ============  =======================================
Addr   Name     Access  Reset value   Fields
=====  =======  ======  ============  =======================================
0x00   SEGMENT  RW      0x0000_0000   [4:0] n, [15:8] segment number
0x01   CONTROL  W       reads 0       [0] start
0x02   STATUS   R       section 4.3   [0] busy, [1] done, [2] error,
                                      [3] core_in_reset, [8:4] round,
                                      [15:12] error cause
0x03   ID       R       0x05C0_0001   constant
=====  =======  ======  ============  =======================================

The outcome of each access is given in the table below. A read of a
register returns its value, and every other response echoes the flit's data,
an access to an unknown address included.

==================================================  =====  =======================================
Access                                              Code   Effect
==================================================  =====  =======================================
read of SEGMENT, CONTROL, STATUS or ID              0      none
write of SEGMENT or CONTROL while STATUS shows      1      none
core_in_reset
write of CONTROL with start 1 while STATUS shows    1      none
busy
write of SEGMENT otherwise                          0      SEGMENT written
write of CONTROL with start 1 otherwise             0      start accepted (section 4.4)
write of CONTROL with start 0 otherwise             0      none
write of STATUS or ID                               0      none
read or write of any other address                  2      none
==================================================  =====  =======================================

4.3 Status
----------

The core's status fields have the meanings listed below.

===================  ==========================================================
Field                Meaning
===================  ==========================================================
busy                 a segment is in progress, from the start until the final
                     beat 2 is accepted, or after an error until all three
                     streams are drained
done                 set when final beat 2 is accepted, and cleared by the
                     next accepted start or a core reset
error                set with the cause on the first input error, and cleared
                     by the next accepted start or a core reset
core_in_reset        the core's reset, as the ring sees it through its
                     synchronizer
round                j while round j (1 to n) is computed or outstanding, n
                     during the final bind, 0 otherwise. Round j + 1 begins
                     when r_j is accepted.
error cause          code of section 2.5, 0 for none
===================  ==========================================================

STATUS shows the first of the following that applies.

1. While the ring sees the core in reset, STATUS shows core_in_reset 1 and
   every other field 0.
2. While a start is pending (section 4.4), STATUS shows busy 1 and every
   other field 0.
3. After a ring reset, until the core's first status after it has arrived or
   the ring has seen the core in reset, STATUS shows busy 1 and every other
   field 0, and a start is refused, because the ring cannot yet tell whether
   the core is busy. The status arrives within 8 ring_clk cycles after
   ring_rst_n rises.
4. Otherwise STATUS shows the last status received from the core. When the
   ring sees the core in reset, it replaces its copy with the idle status (all
   fields 0), which the status that the core resends after the reset confirms.

By these rules STATUS reads 0x0000_0008 (core_in_reset) during a core reset
and 0x0000_0000 as soon as the ring sees the core out of reset. After a ring
reset it reads 0x0000_0001 (busy) until the core's status arrives, and then
the core's true state, including a done or error that the ring reset did not
clear. STATUS shows a state of the core within 8 ring_clk cycles after it
begins, so a shorter state may never appear.

4.4 Start
---------

A start is a write of CONTROL with bit 0 set. It is accepted when STATUS
shows busy 0 and core_in_reset 0, and refused with code 1 otherwise. The ring
takes n and the segment number from SEGMENT when it accepts the start and
holds them for the core, so a later write of SEGMENT only affects the next
start. From the cycle in which the ring accepts a start, STATUS shows busy 1
with done and error 0, so a read executed in the very next ring_clk cycle
already sees the new segment as busy. The ring holds this until the core's status echoes that
start, or until a reset of either domain cancels it. The status that echoes a
start with n outside 4 to 20 already shows error 1 with cause 5.

5. Resets at the ports
======================

The reset synchronizers, the edge at which each reset takes effect and the
minimum reset lengths are given in the specification, sections 7.2 and 7.3.
No port accepts a transfer while the logic behind it is in reset. What each
port shows is given in the table below.

==================  ============================================  ==========================================
Port                During the reset of its domain                After the reset
==================  ============================================  ==========================================
``in_*_tready``     0 from the edge at which the reset takes      0 until the next start. Each stream is
                    effect. Beats already accepted are lost.      then skipped to its header (section 2.2).
tr_chal_tready      0                                             1 from the fourth rising edge that samples
                                                                  core_rst_n high, at the latest
tr_eval_tvalid      0, and a beat not yet accepted is lost        0 until round 1 of a new segment
ring_out_valid      0, and flits in flight or arriving are lost   The flit arriving in the first cycle is
                                                                  handled normally.
==================  ============================================  ==========================================

A reset that falls in the middle of a transfer between the two clocks has the
outcomes listed below.

================================================  ========================================================
Reset during                                      Outcome
================================================  ========================================================
a pending start, core reset                       The start is cancelled, or the segment that it began
                                                  is cleared. The unit is idle after the reset.
a pending start, ring reset                       A start accepted before the reset took effect is
                                                  carried out, and its response flit may be lost.
                                                  STATUS shows busy once the core's status arrives.
a status transfer, either reset                   The transfer is abandoned, and the core sends its full
                                                  status after the reset.
================================================  ========================================================

6. Lane partition
=================

6.1 Ports
---------

The ports of ``scu_lane`` are listed below. All of them are timed by
core_clk, and every ``dn_*`` input and ``up_*`` output is registered inside
the lane.

=============  ====  =====  ==================================================================
Port           Dir   Width  Function
=============  ====  =====  ==================================================================
core_clk       in    1      core clock
core_rst_n     in    1      the top's synchronized reset, registered again inside the lane
lane_id        in    3      lane number, tied at the top
dn_valid       in    1      command valid
dn_op          in    3      1 CLEAR, 2 ROW, 3 WEIGHT, 4 START, other values ignored
dn_lane        in    3      target lane of ROW and of high-table WEIGHT
dn_addr        in    17     ROW: lane-local row; WEIGHT: [9:8] table, [7:0] heap address;
                            START: [4:0] n
dn_data        in    124    ROW: [30:0] A, [61:31] B, [92:62] C; WEIGHT: the entry
dn_chal_valid  in    1      challenge broadcast valid, one cycle
dn_chal_data   in    124    challenge r_j
dn_credit      in    1      the lane's up-beat register at the top was freed, one pulse a beat
up_valid       out   1      up beat valid, one cycle
up_kind        out   2      0 round sums, 1 bound A and B, 2 bound C and last weight
up_data        out   248    kind 0: [123:0] s(0), [247:124] s(2); kind 1: [123:0] A,
                            [247:124] B; kind 2: [123:0] C, [247:124] last weight
up_count       out   9      current list count
up_busy        out   1      segment in progress
scan_en        in    1      clock gates' test enable
scan_in        in    16     lane scan chain inputs
scan_out       out   16     lane scan chain outputs, tied to 0 in the RTL
=============  ====  =====  ==================================================================

6.2 Commands
------------

The down bus has no back-pressure, and the lane accepts a command in every
cycle. A command acts one cycle after it is sampled, behind the lane's input
register. The commands are listed below.

=======  ==========================  =====================================================
Op       Lanes that act              Action
=======  ==========================  =====================================================
CLEAR    every lane                  list count 0, idle, one credit, any segment abandoned
ROW      lane dn_lane                row appended at position up_count, or ignored when
                                     the list already holds 256 rows
WEIGHT   every lane for tables 0     entry written at dn_addr[7:0] of table dn_addr[9:8]
         and 1, lane dn_lane for 2
START    every lane                  n taken from dn_addr[4:0], round 1 begins
=======  ==========================  =====================================================

A challenge on ``dn_chal_valid`` is taken only while the lane waits for the
challenge of its current round, and is ignored otherwise, for example during
the finisher's rounds.

6.3 Up beats and credits
------------------------

After START the lane sends one kind-0 beat for each round j from 1 to m, each
time waiting for r_j and binding before the next round. After the bind of
round m it sends one kind-1 beat and then one kind-2 beat, and clears
``up_busy``. The last weight is high-table entry 6 (specification, section
4.2). A lane with an empty list sends zero sums and zero bound values, and
its last weight in the kind-2 beat.

The lane holds at most one unacknowledged up beat. It has one credit after
reset and after CLEAR, a beat uses the credit, and each ``dn_credit`` pulse
returns it. A ``dn_credit`` pulse while the lane already holds its credit is
ignored. ``up_count`` shows the list count at every cycle, including while
rows are loaded. ``up_busy`` is 1 from START until the kind-2 beat has been
sent, and 0 after reset and CLEAR.

7. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

==============================================  ==============================================================
Case                                            Outcome
==============================================  ==============================================================
equal rows on two or three streams in one       One union row, taken from every stream that holds it, with
cycle                                           0 for the other tables (section 2.3). The merge waits
                                                until every open stream shows a row, so equal rows always
                                                meet as heads.
a weight beat and row beats at the heads        The weight beat is taken, and the rows wait.
weight beats on several streams in one cycle    One beat a cycle, stream A before B before C, and an entry
                                                once begun is finished first (section 2.4). The order is
                                                free for the result, since every entry is sent once. An
                                                entry sent twice holds the last one written.
evaluations and challenges of back-to-back      Final beat 2 of a segment precedes round 1 of the next,
segments                                        which cannot start before busy clears. Challenges
                                                accepted between r_n of one segment and the round 1 beat
                                                of the next are discarded.
a challenge while no round is outstanding       Accepted and discarded (section 3.2).
a challenge at the edge of an evaluation        Discarded.
beat's acceptance
ring access during a segment                    Reads are served, and STATUS follows the core (section
                                                4.3). SEGMENT may be written for the next segment, and a
                                                start is refused (code 1).
ring access during a core reset                 Reads are served, and STATUS shows core_in_reset. Writes
                                                of SEGMENT and CONTROL are refused (code 1).
ring access during a ring reset                 The flit is lost, and no response leaves.
ring access in the first cycle after a reset    Handled normally. After a ring reset, STATUS shows busy
                                                and a start is refused (code 1) until the core's status
                                                arrives (section 4.3).
a start while busy                              Refused (code 1), with no effect on STATUS or the segment.
bad input on several streams at once            The first error found is kept. Of errors found in one
                                                cycle, that of the beat taken first is kept (section
                                                2.5). Every stream is drained.
both resets together                            Each acts as it does alone. The order of release is free,
                                                and the core sends its status after both have ended.
a reset in each cycle of a transfer             Section 5.
down-bus weights and rows                       One command a cycle. All weights precede the first row,
                                                because of the merge rule of section 2.3.
==============================================  ==============================================================
