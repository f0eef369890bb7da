..
   ---------------------------------------------------------------------------
   2026-12-26-first-full-pass.rst: both levels to GDS and sign-off
   ---------------------------------------------------------------------------

=======================================
Run record: first full pass to GDS
=======================================

1. Runs
=======

Both levels were taken from the committed RTL through clock tree, global
and detailed routing, repair on extracted wires and GDS, with ``make lane``
and ``make top`` at 8 threads. A build from an empty folder took 3 min 32 s
and gave the same DEF and netlist (SHA-256) as a second build in another
folder. The RTL was not changed. Figures marked "flow" are the layout tool's
own, on its own extraction; sign-off figures come from the sign-off
command's whole runs listed in section 4.

2. Lane
=======

2.1 SRAM clocks
---------------

The SRAM clock pins leave the clock net while the tree is built and join the
register tree afterwards. The first try joined each SRAM to the leaf whose
driver stood nearest. That put the three weight SRAMs on a leaf behind the
weight-write clock gate, which would have clocked them only on writes; it
was caught in the log before routing. Restricted to leaves of the free tree,
the nearest driver was up to 110 um away, and the SRAM clock arrived 237 ps
after its leaf buffer:

.. code-block:: text

    165.0   ^ clkbuf_leaf_47_core_clk/Y (BUFx12f_ASAP7_75t_L)
    237.4 402.5 ^ g_weight[1].u_weight.u_macro/clk (fakeram_256x128)
    -206.8   slack (VIOLATED)     hold, fast corner, wd_in[25]

Each SRAM now gets a leaf buffer of its own beside its clock pin, fed from
the nearest net that feeds register leaves. The worst SRAM hold miss before
repair fell from -206.8 ps to -58.5 ps and the SRAM endpoints below 10 ps
from 783 to 396.

2.2 Ports and hold
------------------

The first whole sign-off run failed ``electrical`` (264 ports met logic with
no buffer) and ``equiv``/``rtl`` (the stitched scan was not declared). The
lane now buffers its ports, and scan is listed as inserted in layout. The
fakeram model asks 50 ps of hold at every input, and the flow's scan paths
are hold-repaired at the core clock, so the final lane holds 6,955 hold
buffers, about 15% of its synthesized cell count. This is the cost that the
design review foresaw; it stands as a weakness of this pass.

3. Top
======

3.1 Spine height
----------------

With the 45 um spine that lanes flush with both core edges leave, global
routing overflowed where the finisher and reducer sit, because every long
wire in the spine runs east-west on M2, M4 and M6. Spreading the cells only
made it worse. The spine is now 90 um high, with a 43.6 um column of top
cells at each end to keep the die 2:1 (958.28 x 479.14 um).

=================================  ============  =============  ============
Top, global route                  45 um spine   45 um, density  90 um spine
                                   density 0.6   0.4, routability density 0.6
=================================  ============  =============  ============
Overflow of the first routes       228,233       221,367        not listed
(tracks)
Gcell edges over adjusted          2,015         17,772         224, all with
capacity at the end                                             free tracks
Setup WNS after repair (flow)      -495.4 ps     -597.0 ps      -57.0 ps
Hold WNS after repair (flow)       -53.8 ps      -33.3 ps       +7.1 ps
=================================  ============  =============  ============

3.2 Detailed routing
--------------------

The first detailed route of the 90 um floorplan left 649 violations and did
not converge (DRT-9910): 256 V6 cut-spacing faults in the supply's M6-M7 via
arrays, and shorts and spacing faults at the lanes' pins, where the routed
lane's LEF listed the lane's own wires beside each pin as obstructions. The
V6 arrays now use a 0.34 x 0.08 um cut pitch, and the lane's LEF blocks each
layer it uses over its whole area. The next route ended with no violation.

3.3 Scan ports
--------------

After repair on extracted wires, the worst path was a north lane's scan
output crossing a south lane on M7 to the south edge, about 200 um with no
room for a buffer:

.. code-block:: text

    -22.6 u_lane0 -> scan_out[8]
     -9.1 u_lane0 -> scan_out[7]
     -6.5 u_reduce.node_data_q[442] -> u_reduce.node_data_q[737]

The functional constraints now give the scan ports the 400 ps outside the
block that the limits give test pins in this mode (500 ps before).

3.4 Clock tree
--------------

The tree builder balanced the top's registers within 17 ps on its estimates,
with the lanes' clock pins 222 ps ahead of them for the lanes' own
insertion. On extracted wires the registers spread over 64 ps (551 to
615 ps at SS, without derates), over the 50 ps target. The layout tool's
tree repair on the routed database did not lower it (its round reached
143 ps and was undone). The lanes' pins are reached at 357 to 375 ps, so
with the lane's own 201 ps a lane's registers lie within about 15 ps of the
top's mean. These figures are from the layout before the changes of
section 3.5, whose tree was built the same way, and from the flow's own
extraction. On the final layout with the sign-off command's extraction,
``make check-targets`` reads the figures below (without derates).

==========================================  ============  ============
Own check, final layouts                    SS            FF
==========================================  ============  ============
Lane core_clk skew (at most 50 ps)          49.6 ps       44.0 ps
Lane core_clk insertion, mean               191.1 ps      117.0 ps
Top core_clk skew (at most 50 ps)           44.2 ps       26.4 ps
Top core_clk insertion, mean                625.3 ps      398.7 ps
Lane registers against the top's (30 ps)    -19.0 ps      -5.3 ps
Top ring_clk skew                           3.9 ps        5.1 ps
Lane starting utilization (52% +- 2)        52.0%
Final utilization, lane / top beside lanes  57.2% / 9.8%
SLVT share, lane / top (at most 32%)        0% / 0%
==========================================  ============  ============

The lane's skew passes its 50 ps target by 0.4 ps.

3.5 After the top's first sign-off run
--------------------------------------

The first whole sign-off run of the top (not recorded) passed setup and hold
in every mode and corner, clocks, the testbench, gate-level runs and
coverage, and failed these checks:

.. code-block:: text

    FAIL  structure    fail unread_input: 27 unread inputs ... in_a_tdata[51] ...
    FAIL  crossings    fail unlisted/func: 35 crossings with no [[crossing]] entry
    ERROR rtl          read_slang: these cells are in no Liberty file and no
                       [[macro]]: $mem_v2
    FAIL  electrical   fail slew/func/SS: 5 pins over; worst input185/A 0.4061 ns
                       (at most 0.32)
    FAIL  ir           fail drop/VDD: 3.0924 % (at most 2), 21.6 mV at u_lane0

The unread bits are those that the interface description marks as ignored
and are now listed. The crossings got their entries. The spine bus's stage
registers, one gated clock per column, read as a memory with several write
clocks; packed, they read as flops, and the RTL check passed on a run of its
own. The slew misses were ring inputs at the end of 200 um of M7 over a
lane; the ring pins moved over the west end column, and the electrical check
then passed on a run of its own. For the drop, the M7 straps went from
0.544 um every 10.8 um to 0.864 um every 5.4 um, and M8 and M9 from every
21.6 um to every 10.8 um. The first run was stopped during DRC, after the
other checks had ended.

3.6 Final layouts
-----------------

The table below gives the flow's own figures of the final layouts, which
``make lane`` and ``make top`` rebuild from a clean checkout.

=================================  ============  ============
Final layouts (flow)               scu_lane      scu_top
=================================  ============  ============
Setup WNS at SS                    +50.3 ps      +9.2 ps
Hold WNS at FF                     +13.1 ps      +11.6 ps
Detailed routing violations        0             0
Clock buffers                      465 + 11      1,396
Hold buffers                       6,955         13,303
=================================  ============  ============

4. Sign-off
===========

4.1 Lane
--------

``signoff run signoff/scu_lane.toml --record`` on the final lane gave
``SIGNOFF PASS scu_lane: 27 passed`` in 35 minutes (report lines in
``runs/reports/2026-12-26-scu_lane-signoff.txt``, figures in
``runs/signoff.csv``): setup slack 60.9 ps and hold slack 12.8 ps over the
modes func, shift and capture at SS and FF, static drop 0.56% on VDD and
0.54% on VSS against 1.0%, power 75.4 mW, DRC within its bar on the 84
windows drawn, gate-level runs from all ones and at random passing. An
earlier run on the same layout failed the gate-level runs, where the
netlist's all-ones start showed an evaluation beat before the reset had
closed the port; the testbench now leaves the first four edges to its reset
monitors.

.. image:: images/2026-12-26-scu_lane-final.png
   :width: 420
   :alt: routed lane

4.2 Top
-------

The top's whole runs:

==============  ===========================  ==================================
Run             Layout                       Outcome
==============  ===========================  ==================================
1               before section 3.5           failed structure, crossings, rtl,
                                             electrical and ir (section 3.5);
                                             stopped during DRC
2               final, first constraints     three test-mode hold misses from
                                             reset pins; killed when the machine
                                             ran out of memory (the sign-off
                                             process held 24 GB beside other
                                             jobs), after 23 minutes
3               final, test-mode exceptions  recorded, below
==============  ===========================  ==================================

Run 2's misses were ring_rst_n into the core's synchronizer of the ring's
reset state (-446 ps at SS), core_rst_n into its own reset synchronizer
(-80 ps) and core_rst_n into a port reset copy (-13 ps). The first two
enter a synchronizer's first stage and have no hold check in the test modes
now, as the functional mode has none on crossings into synchronizers. The
third is a real test-mode path past the reset synchronizer, which the
functional constraints declare false, so no repair of the flow saw it. A
capture-mode hold repair in the fix stage was tried on a copy of the
layout; under the layered constraints it also read setup at the core
period and changed cells for it, so it was dropped, and the miss stays open
in ``signoff/pending``.

Run 3 (``signoff run signoff/scu_top.toml --record``, on commit 66c2032)
passed every check that had ended when the session had to stop, 84
minutes in, with DRC still running:

.. code-block:: text

    OPEN  size         fail cells: 55821 cells (at most 42000) [open]
    PASS  structure    7 of 7      PASS  crossings   10 of 10
    PASS  equiv        6 of 6      PASS  bench       16 of 16
    PASS  coverage     6 of 6      PASS  electrical  19 of 19
    FAIL  slack        48 of 54    fail hold/shift/SS: -0.013419 ns (at least
                                   0), core_rst_n to u_port_reset.copy_q[0]
    PASS  gatesim      24 of 24    PASS  rtl          7 of 7
    PASS  lvs          7 of 7      PASS  clocks      24 of 24
    PASS  sdc          30 of 30    PASS  ir           2 of 2
    PASS  routing      6 of 6      PASS  mutants      2 of 2

The slack items that fail are the one test-mode hold path of the previous
paragraph in shift and capture at SS, TT and FF (-13 to -22 ps); setup and
hold in func pass at every corner. The drop read from the run's voltage
files is 1.21% on VDD and 1.14% on VSS against the top's 2.0%, so the
lane's 0.56% and the top's add to under 1.8% a rail. The run's verdict,
its DRC and its figures for ``runs/signoff.csv`` were not reached, so the
top has no recorded whole run yet; the report lines are kept in
``runs/reports/2026-12-26-scu_top-signoff.txt``.

.. image:: images/2026-12-26-scu_top-final.png
   :width: 560
   :alt: routed top level

The second picture shows the spine at a larger scale.

.. image:: images/2026-12-26-scu_top-final-spine.png
   :width: 700
   :alt: routed spine of the top level

5. Own checks
=============

``make scan-sim-lane`` and ``scan-sim-top`` shift through every chain of the
routed netlists, 16 chains of at most 698 flops in the lane and 152 chains
at the top with the eight lane netlists, and pass; ``make xprop-top`` finds
no control output unknown after reset on the RTL or the routed netlists;
``make test-scan-checks`` sees each of its six bad inputs fail. ``make
check-targets`` gives the figures of section 3.4, and the lane's and top's
drops sum to under 3% a rail; ``make test-targets`` sees its eleven bad
inputs fail. ``make flat-timing`` has not been run on the final layouts in
full: on the routed lane with a stand-in of the top's clock-tree stage it
missed setup by 111 ps in the finisher and hold by 32 ps on ``scan_in`` at
SS (the port reference then averages the lanes' registers too), two FF
sessions ran past 10 GB, and in shift mode the clock-gate cell passes no
rising edge in the timer while its test enable is held, so most flops there
go untimed and the check fails on that count.

6. Not done
===========

The ECO revision and its spare-gate use, a lower hold-buffer count, the
top's size, and a passing flat timing run are left for the next pass. The
bench assertions of the reducer bound and of one row per cycle at ingest are
not landed; those targets rest on the top unit tests.
