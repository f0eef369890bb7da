..
   ---------------------------------------------------------------------------
   2026-12-26-eco-l6.rst: the ECO revision with its RTL patches on layout L6
   ---------------------------------------------------------------------------

=============================================
Run record: ECO revision on layout L6
=============================================

1. Cause
========

On a copy of layout L5 the ECO stage held its limits but missed the final
budgets at SS: the ingest inputs by 127.8 ps (``in_b_tvalid`` into the
skid registers, since valid gated the load enable of all 65 bits of both
entries) and the transcript inputs by 54.2 ps (``tr_eval_tready`` to the
reducer's ``open_lane_q``). Neither path could be mended by sizing or
buffering, so the RTL was changed for both (specification, section 12.5).

2. Changes
==========

``eco/skid_load.patch`` lets a free skid entry load the stream's data in
every cycle, so valid reaches only the count, ready and tlast registers.
``eco/eval_ready.patch`` registers the evaluation handshake in ``sent_q``
beside its pin, treats the output register as empty in the next cycle and
opens the round from ``sent_q``. ``make eco-rtl`` applies both to a copy of
``rtl/`` and ``make synth-eco`` synthesises it. ``eco/netlist_patch.py``
turns the difference into edits of the routed base, and ``sent_q`` takes
the cell of ``done_q``, which the patch makes unneeded.

The stage started from a copy of layout L6 (clock tree rebuilt, chains
reordered by leaf), with 4 threads, about 90 s a run. The netlist
comparison found 438 register, clock-gate and output inputs whose function
differs. The reducer change reaches further than its few lines suggest,
because every reader of the output register's full flag (the chain's
stall, ``finish_taken``, the node clock gates) now reads it with
``sent_q``.

.. code-block:: text

    netlist_patch: 55033 of the new netlist's signals matched, 438 sinks differ
    netlist_patch: 341 gates copied, 1016 pins of 378 base gates rewired,
                   108 sinks rewired, 19 base gates kept for other loads
    netlist_patch: 8 buffers keep rewired gates off the output ports' paths
    eco: patch added 349 gates, removed 704 gates that lost their loads
    eco: 680 buffers taken off the port paths
    PASS  logic   netlist_patch: 55623 of the new netlist's signals matched, 0 sinks differ

3. Verification of the patched RTL
==================================

The runs on the patched copy are listed in the table below.

=================================================  ===============================================
Run                                                Result
=================================================  ===============================================
Sign-off ``--only lock,design,bench``, Verilator   PASS, 16 of 16 bench items; lane_cycles 6,426,
                                                   spread_lane_cycles 50,072, as on the base RTL
``make bench-targets-eco``, the project's          12 of 12 runs pass, reducer bound 7 cycles at
simulator                                          worst in every run, merge rate held
``make test-eco-rtl``                              both faulty copies caught: an unqualified head
                                                   fails test=stalls, a valid held after its
                                                   transfer fails 4 of 4 runs
=================================================  ===============================================

The first fault went unnoticed at first with the runs workload, random and
back_to_back, whose streams never run empty in the row phase, so the
target now runs stalls as well.

4. Results
==========

``make check-eco`` on the ECO's final layout gave the figures below, with
the trial on L5 for comparison.

=====================================  ======================  ======================
Figure                                 ECO on L5               ECO on L6, patched
=====================================  ======================  ======================
Ingest inputs at 500 ps, SS            -127.8 / +71.0          +17.8 / +46.5
Ingest ready at 500 ps, SS             +61.3 / +292.8          +58.0 / +337.2
Ingest at FF, inputs and ready         +144.2 / +39.3,         +209.7 / +20.6,
                                       +211.2 / +175.1         +206.2 / +209.7
Transcript inputs at 650 ps, SS        -54.2 / +45.7           +16.3 / +33.8
Transcript outputs at 650 ps, SS       +77.4 / +117.8          +56.8 / +132.4
Transcript at FF, inputs and outputs   +130.3 / +4.7,          +161.7 / +1.9,
                                       +198.8 / +57.1          +186.9 / +58.3
Top cells added, removed, resized or   1,293                   2,148 (761 added, 1,384
moved                                                          removed, 3 resized, 3 moved)
Clock tree                             unchanged               141 clock nets with wire
                                                               pieces moved, 6 with pieces
                                                               added; cells, places and
                                                               sinks unchanged
Scan chains                            no new flop             no new flop, 24 top chains
                                                               at most 638 flops
=====================================  ======================  ======================

Slacks are setup / hold in ps. Every port group meets its final budget at
both corners. The worst ingest input is now a data bit
(``in_c_tdata[29]``), and the tightest hold is 1.9 ps on
``tr_chal_tvalid`` at FF, under the stage's own 5 ps. Two limits are
broken. The cell count is over once removals count: 402 repeaters, 349
patch gates and 10 hold pads were added, and 1,121 buffers (680 hold pads
and the old cones' buffers) and 263 gates removed. The router moved clock
wires beside the patched nets. Of the 141 nets with moved pieces, 135 lie
around the reducer and the finisher (x = 700 to 900 um) and 6 at the west
end.

5. Runs on the way
==================

The first runs copied the patched netlist's logic behind valid as it was.
The valid paths then still missed by 38.9 ps at SS through six gates of
the count and ready logic, since synthesis had left valid deep in it. The
next runs rebuilt those registers as two copies of their logic for either
value of valid, picked at an AO22. By the stage's own port report the
ingest inputs met 500 ps (+16.7 and +21.4 ps), but the new gates pulled
long wires onto nets of the output paths: ``u_reduce.out_last_q`` drove 88
to 140 fF, so ``tr_eval_tlast`` missed by 647 to 767 ps, and the ingest
ready outputs missed by 18 to 22 ps. Three rules of the netlist patch
mended that (specification, section 12.5): no new load on a gate that
drives an output port, new gates placed among the drivers of a port's
fan-in that they read, and a buffer beside a port register for the loads
off the ports' paths.

6. Open
=======

- The router moves clock wires beside rerouted nets (finding R3-5). Only
  treating the clock wiring as fixed, in a session that routes the changed
  nets alone, would hold them.
- 2,148 cells against 2,000, counting removals. Fewer pads taken off, and
  one repeater on the data bits, are the next candidates.
- 1.9 ps of hold at FF on the transcript inputs, under the stage's 5 ps.
- Sign-off's frozen check passed, 4 of 4 items (ports, clock tree and
  outline, with the renamed register listed), but it compares the tree's
  cells, places and sinks and not its wires. The scan shift through the ECO netlist
  passed (``make scan-sim-eco``: 152 chains, 104,003 flops). Sign-off's
  routing check, run on an earlier layout of this work, was stopped
  unfinished to keep within the memory left beside another run. Not run:
  sign-off's routing, gate simulation and equivalence, and a whole sign-off
  run of the ECO revision.
- After the last run the description in ``eco/netlist_patch.py`` was
  brought up to date, so make will derive the edits again.
