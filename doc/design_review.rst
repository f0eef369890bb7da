============================
Gwalior-SCU design review
============================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it, and reviewed a second time after the first fixes. A third review, given
only the requirements and the specification, took the ECO revision's plan
(section 12) and the clock and scan changes of layout L6 (sections 8 and
9.5); its findings are R3-1 to R3-14. The findings are listed
in the table below with their failing case, severity, fix and the test or run
that covers them. Tests are runs of the top-level testbench ``tb/scu_tb.sv``
selected by plusarg, and section numbers refer to the specification unless
the interface specification is named. A run marked planned does not exist
yet.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-O1
     - With n = 20, lane 0 holds lane-local rows 0 and 65,536. Their round-1
       pair groups differ in the high part of the pair index only. A flush
       that waits for a change of the middle part never runs, so both groups
       are scaled by the second group's high factor.
     - serious
     - Any change above the low part flushes, from the inner to the middle
       and then to the outer sums, with the factor of the block being closed
       (section 4.4).
     - test=weights (these rows, and random rows whose high part changes
       alone), test=random with seeds 1 and 2, test=review
   * - DR-O2
     - A heap over eight middle variables needs 511 entries in a 256-entry
       macro. Rewriting it level by level through one port costs about 765
       cycles, which cannot overlap the single-group rounds 9 to 16.
     - serious
     - Variable 1 needs no weight, so variables 2 to 17 are split 7, 7 and 2,
       with the lane factor in the high table. Every heap fits in 255 entries,
       and the tables are read-only during rounds (sections 4.1 to 4.3).
     - test=weights (n = 20, every heap level of all three tables, rounds 9
       to 17), test=workload
   * - DR-O3
     - A lane with 128 rows at lane-local multiples of 512 starts a new middle
       block at every pair group. The two extra extension products take a
       group to 14 cycles in round 1 and 27 later, not 8 and 21, and the dense
       workload never shows it.
     - serious
     - ``scu_ext_mul`` schedules the flush products. The cost per pair group
       is stated for clustered and spread rows, with the schedule of a spread
       segment (sections 5.1 and 5.3).
     - test=spread (``FIGURE spread_lane_cycles`` against section 5.3)
   * - DR-O4
     - After r_n the transcript needs A(r), B(r) and C(r) to close the check,
       but the evaluation stream ended with the last round's sums.
     - serious
     - The finisher binds after r_n and sends (A(r), B(r)) and (C(r), 0), the
       second beat with tlast (section 3.4, interface specification section
       3.1).
     - every run checks the final beats against the model, in particular
       test=workload and test=random with seeds 1 and 2
   * - DR-O5
     - A lane filled in one segment and empty in the next sends entry 0 of a
       bank that still holds the old values. A sequencer driven by list
       entries may never report its sums, and the reducer then stalls.
     - serious
     - Lanes report a list count. An empty lane sends zero sums in every round,
       zero bound values and its last weight (section 3.5, interface
       specification section 6.3).
     - test=back_to_back (a full segment, then one with empty lanes),
       test=stalls
   * - DR-L1
     - With a synchronously reset ready register, core_rst_n falling between
       two edges leaves ``in_a_tready`` high for three more edges. The
       upstream sees beats taken that the reset then clears.
       ``tr_chal_tready`` and ``tr_eval_tvalid`` fail in the same way.
     - serious
     - First fixed by asynchronous assertion of the reset synchronizers, whose
       output gated every ready and valid output. That fix was replaced by
       clocked assertion (R2-2). The case is now covered by the specified
       behaviour: a beat accepted before the reset takes effect at the second
       clock edge is lost with the reset, and no port accepts a transfer while
       the logic behind it is in reset (section 7.2, interface specification
       section 5).
     - test=reset_handshake (reset in each cycle of a transfer on every
       interface)
   * - DR-L2
     - A ring reset in round 7 shows the core idle, so software can start a
       busy core. A core reset leaves the ring showing busy for good, and a
       start written during a core reset is accepted. After a core reset the
       merger reads the rest of the old segment as a header.
     - serious
     - Each domain's reset state crosses to the other. Writes of SEGMENT and
       CONTROL are refused during a core reset. Status crosses as a level and
       is resent after either reset. After a ring reset STATUS shows busy,
       and a start is refused, until it has arrived. The merger skips each stream
       to the matching header (section 7.4, interface specification sections
       2.2 and 4.3).
     - test=reset_alone (each reset alone in mid-segment, an access in the
       first cycle after each), test=reset_min (minimum lengths, alone and
       together, in each cycle of a ring transfer)
   * - DR-L3
     - A duplicate or out-of-order row, row 1,280 with n = 10, a 257th row in
       one lane, or n = 22 passes unchecked and gives wrong sums.
     - serious
     - The merger checks order, range, beat kind, lane capacity and n, sets
       the error status and cause, drains every stream to its tlast and sends
       no sums (interface specification section 2.5).
     - test=bad_input (one case for each cause)
   * - DR-L4
     - Asynchronous-reset flops have no scan twin and would hold the reset in
       capture. Registers behind a closed gate miss the reset. ``scan_en`` on
       the gates' test enable leaves gated registers untimed in shift.
       Stitching by location mixes ring_clk and core_clk flops in one chain.
     - serious
     - The reset synchronizers are bypassed by test_mode and stay off the
       chains. The reset is part of every gate's enable. ``scan_en`` is left
       free in the flow and set by case analysis at sign-off. Each chain holds
       one clock domain (sections 7.2 and 8).
     - scan shift simulation through every chain of both routed netlists
       (run record "First full pass to GDS", section 5), shift and capture
       timing in the whole sign-off runs of both levels (run record "Top
       sign-off pass", section 3.1), test=reset_min (gated registers reset from a
       random start state)
   * - DR-L5
     - A register slice in the south middle channel breaks the plain
       channels. Its flops would sit 176 um from the nearest clock leaf, far
       over the clock slew limit, and about 390 flops would overrun the chain
       lengths and the leaf capacity.
     - serious
     - The new ingest pins sit at the west end of the south edge, and their
       wires run on M7 over the south-west lane to the merger's skid
       registers. Any slice goes into a region reserved at the spine's west
       end, whose spare scan flops are already on the tree and the chains and
       are counted (section 12).
     - whole ECO sign-off runs on L6 and L7 with their frozen check (run
       records "ECO logic proved on layout L6" and "ECO revision on layout
       L7 signed off"); make check-eco for the counts of changed cells and
       chain lengths
   * - DR-B1
     - With all pins on one 84 um M4 edge, upright macros along three sides
       offer about 467 um of inner edge against 840 um of pin edge, so some
       macros face the blocked backs of others.
     - serious
     - All macros stand upright, the banks face to face across 8 to 10 um
       channels, four pairs fill an 84 um band away from the spine, and the
       high weight table and row banks stand at the ends of the spine side
       (section 9.2).
     - lane placement (run record "Lane and top trial placement"); lane global
       route ended with 1 track over its adjusted capacity on 1 gcell edge,
       with free tracks, and detailed routing with no violation (run record
       "Top sign-off pass", section 2.5)
   * - DR-B2
     - A lane's 1,326 SRAM inputs, at a 50 ps hold requirement and about five
       buffers each, add about 6,600 cells a lane outside the cell budget.
     - serious
     - The SRAM clock pins hang on the register tree, the input registers
       stand at the pin edge, and the synthesized count is reported apart
       from tree and hold buffers (sections 9.5 and 11.4).
     - lane layout (run record "Top sign-off pass", section 2.5): of 6,955
       hold buffers, chains into SRAM inputs hold 9 and chains into scan
       inputs 6,012, so the scan paths, not the SRAM hold, carry the cost
   * - DR-B3
     - The stated occupancy of 85% was 11,384 / 14,000, which is 81%. The
       schedule alone takes 3 × 3,880 = 11,640, which leaves 46 cycles a round
       for 17 serial turnarounds, and the transcript latency was not stated.
     - serious
     - The goal is derived as 3 × (3,880 + 17 × 45), and lane_cycles leaves
       out the cycles in which a round is outstanding (section 5.2).
     - test=workload (``FIGURE lane_cycles``, ``FIGURE lane_multipliers``)
   * - DR-B4
     - Bound values and last weights of eight lanes sent in parallel need
       8 × 496 = 3,968 wires, against about 2,500 east-west tracks in the
       spine.
     - serious
     - They travel as beats on the 248-bit lane bus and down the reducer
       chain (section 6.4, interface specification section 6.3).
     - top global route with a 90 um spine: 386 tracks over adjusted
       capacity on 298 gcell edges, all with free tracks, and detailed
       routing with no violation on the final layout (run record "First
       full pass to GDS", section 3.1, and the run table)
   * - DR-B5
     - The far lanes' sums take exactly seven register steps, so each reducer
       node's two modular additions and about 200 um of wire must fit in
       about 890 ps.
     - noted, not a fault
     - None needed. The budget closes without margin and remains a risk
       (section 11.3).
     - top sign-off run 6: the worst func setup path at SS is a reducer
       node to the next node, +13.4 ps (run record "Top sign-off pass",
       section 3.1)
   * - DR-B6
     - The example lane outline gave 54% utilization, not 52%.
     - minor
     - The example is 182 × 183 um a lane and 844 × 422 um for the block
       (sections 9.1 and 9.3).
     - lane outline sized for 52.0% starting utilization (README, section
       1.1), measured by ``make check-targets``
   * - DR-B7
     - ECO spare flops can push a chain past 1,000 flops.
     - minor
     - Chain lengths count the spares (section 8).
     - scan shift simulation with the chain lengths: at most 698 flops in a
       lane chain and 638 in a top chain, the 216 spare flops of the ECO
       region counted (run record "First full pass to GDS", section 5)
   * - R2-1
     - Stream resynchronisation after core reset. A core reset in mid-ingest
       leaves every upstream part way through the old segment. After the next
       start the merger reads the old tails as the new segment, and the three
       streams fall out of step.
     - serious
     - Headers carry a segment number and SEGMENT holds the expected one.
       After each start the merger skips every stream to the matching header
       (interface specification section 2.2).
     - test=reset_alone, test=review
   * - R2-2
     - Asynchronous reset assertion at the ports. A synchronizer that asserts
       between edges drops a ready or valid output in mid-cycle, so a
       neighbour can sample a glitch or a half-completed handshake.
     - serious
     - Assertion and release are both clocked, and the reset takes effect at
       the second rising edge that samples the pin low (section 7.2).
     - test=reset_handshake, test=reset_min
   * - R2-3
     - Stale challenge after core reset. A challenge of the old segment that
       reaches the port after a core reset either blocks the port or is taken
       as r_1 of the next segment.
     - serious
     - Challenges accepted while no round is outstanding are discarded,
       including one accepted at the very edge that takes a round's beat,
       and the transcript session must be aborted before the first start
       after a core reset (interface specification section 3.2).
     - test=review, test=reset_alone; the top unit test ``challenge``
   * - R2-4
     - Status read just after start. A STATUS read right after a start is
       answered before the core's status crosses back, and shows done from
       the previous segment, so software takes the new segment as finished.
     - serious
     - When the ring accepts a start it shows busy with done and error
       cleared, until the core echoes that start or a reset cancels it
       (interface specification section 4.4).
     - test=review, test=back_to_back
   * - R3-1
     - At SS the ingest valid inputs have 303 to 318 ps from pin to register, and the path through the skid logic needs 350 to 360 ps. The trial on L5 measured -127.8 ps. The only repair named is an RTL change, which the stage rules out.
     - serious
     - ``eco/skid_load.patch`` takes valid out of the skid entries' load enables. The stage copies the change into the routed base and rebuilds the count, ready and tlast registers so that valid picks their next state at the last gate. The sign-off configuration reads the patched RTL and netlist. On L6 the ingest inputs meet 500 ps with +29.1 ps at SS (specification, section 12.11).
     - make check-eco on L6 (run record "ECO logic proved on layout L6"); sign-off bench on the patched RTL; ECO sign-off run 2
   * - R3-2
     - tr_eval_tready to the reducer's open_lane_q misses 650 ps by 54 ps before and after the trial. The steps left are hold and routing measures.
     - serious
     - ``eco/eval_ready.patch`` registers the handshake in ``sent_q`` beside the pin, and the reducer treats the output register as empty in the next cycle, so the ports behave as before. On L6 the transcript inputs meet 650 ps with +15.8 ps at SS (specification, section 12.11).
     - make check-eco on L6, make bench-targets-eco, make test-eco-rtl
   * - R3-3
     - The plan's clock slew target is at the typical corner. A tree built to 60 ps there reads 84 to 95 ps at SS.
     - minor
     - No SDC change: the SDC sets no clock-path slew limit, and the 60 ps figure is sign-off's own clock check at TT. The tree is built to a 55 ps slew aim.
     - sign-off clocks check, lane run 4
   * - R3-4
     - The frozen-tree check forbids every new leaf sink, so only the 216 west-end spares can serve, though R3-2 needs flops at the east end.
     - moderate
     - No flop is added: ``sent_q`` takes the cell, place, leaf and chain position of ``done_q``, which its patch makes unneeded. The freeze stays as the requirements state it, with sinks and wires compared, and a new flop would be allowed on an existing leaf with its stub wire only.
     - make check-eco on L6 (scan: no new flop)
   * - R3-5
     - A 3 um keep-out around every clock cell holds about half of the spine's cells and still leaves the register clock pins' access free to move.
     - moderate
     - The keep-out is gone. For each detailed route the stage makes every clock net special, with a copy of its wires as special shapes, which the router never moves, and checks the layout again afterwards (specification, section 12.2). On L6 no clock net, wire, cell, place or sink changes.
     - make check-eco on L6 (clock tree passes); eco_clock_wire_moved in make test-eco-checks
   * - R3-6
     - The ECO's sign-off configuration holds the base budgets (550 and 400 ps), so it would pass a transcript path that misses 650 ps.
     - moderate
     - check-eco measures the ECO's 650 and 500 ps budgets and says so, since sign-off takes the lock's budget first.
     - make check-eco (trial on L5: fails on both budgets)
   * - R3-7
     - The trial's cell count does not add up (402 + 8 + 5 is 415, not 410), and the 883 removed cells are left out.
     - moderate
     - Removed cells count against the limit and each cell counts once (a cell both resized and moved on L5 explains 410). On L6 the whole ECO, patches and repair included, changes 1,792 cells: data bits take one repeater, and gates that lose their loads stay in place.
     - make check-eco on L6 (changed cells passes)
   * - R3-8
     - With the top balanced on the lanes' mean insertion, a lane's port registers can sit 80 ps or more from the top's, and dn_* hold at FF would be about 25 ps short.
     - moderate
     - Hold repair at the top sees the lane's port arcs, and flat timing times the lanes' own registers against the top's.
     - make flat-timing on L6 (run record "Clock tree and hold repair (layout L6)")
   * - R3-9
     - SRAM clocks balanced with their registers would need 1 to 4 hold buffers on each of a lane's 1,326 SRAM inputs for the 50 ps hold.
     - moderate
     - None: on L6, 151 hold buffers serve SRAM inputs in a lane (430 on L5), since the input registers stand at the pins.
     - scripts/hold_report.tcl on L6 (run record "Clock tree and hold repair (layout L6)")
   * - R3-10
     - The 216 spare flops serve no step of the ECO plan as it stands.
     - minor
     - Kept, and the earlier plan to remove them before the release is dropped. Neither RTL change uses them (specification, section 12.5), but they stand on the scan chains, pass the scan shift simulation with the rest, take 79 um2 (216 SDFHx1, 0.02% of the top's cell area) and remain for a later metal-only change. Removing them would change the signed-off base layout.
     - make scan-sim-top, scan-sim-eco on L6
   * - R3-11
     - The stated pin pitch (0.096 um) does not give the stated span of 25.6 um.
     - minor
     - Each pin is moved up to its own layer's next track, so the pins stand 0.128 um apart on average over 25.6 um (section 12.1).
     - the stage's pins.txt on L6: 2.296 to 27.900 um
   * - R3-12
     - The base figure of the ingest miss is given as 83 ps in the text and -71.0 ps in the table.
     - minor
     - The text uses the measured -71.0 ps and takes the logic's share from the trial (section 12.3).
     - trial on L5 (section 12.8)
   * - R3-13
     - The SS to FF ratio of 2.5 for hold pads disagrees with the library (1.73 to 2.13), and the trial's transcript hold of +4.7 ps is under the stage's own 5 ps.
     - minor
     - The ratio is given as 1.7 to 2.1 with the derate's reach stated (section 12.3). The stage keeps 5 ps of hold on port paths. On L6 the transcript inputs end at +4.9 ps of hold at FF once routed, 0.1 ps under that aim, and sign-off reads +4.0 ps.
     - make check-eco on L6
   * - R3-14
     - Section 8 keeps a lockup-latch rule that never applies, since every chain has one clock, and does not say how links between leaves are closed.
     - minor
     - Section 8 states that hold repair closes the links between leaves and that no chain needs a lockup latch.
     - make scan-sim-lane, scan-sim-top on L6
