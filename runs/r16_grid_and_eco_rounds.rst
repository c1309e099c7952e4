============================================================
r16 VSS rail vias, distance-grouped far sinks, ECO round two
============================================================

1. Changes
==========

Three causes found in r14b were fixed at the stage that makes them, and the
tile was rebuilt from the power grid on (``make route THREADS=14``, then
``make final THREADS=14``), reusing r14b's synthesis and floorplan, whose
inputs had not changed.

- Power grid (commit 0b4dd34). The 21.7 mV VSS hot spot of r14b lay on the
  VSS rail of the last row under the macro row, at y = 12.42 um. The
  placement halo of 0.54 um puts that rail on the halo's edge, and the SRAM
  grid's own halo of 0.54 um above and below each SRAM cut the core grid's
  M5 straps short of it, so the rail had no M5 via along each SRAM pair
  (33 um under bank 2 and 3). The core grid now keeps no halo above and
  below the SRAMs. The rail gets its 26 via stacks, and an M6 VSS strap now
  runs the whole width under the macro row. Nothing else in the grid moved,
  the 577 pass-through pins kept their tracks, and the bump feed points of
  ``make power-sources`` came out the same.
- Clock tree (0b4dd34). The far-sink step grouped the far registers of a
  tree buffer by count, so five registers 106 um apart (y = 26 to 132 um)
  shared one copy, and three of them saw 67 ps at the typical corner in
  sign-off. The step now groups them by distance (20 um from the group's
  first register). The tree builder adds no dummy loads, and the tree
  buffers that the step leaves without a load are removed (58).
- ECO stage (1d24ab1). A second round reads the first round's
  extraction and cuts each signal net still over 85 ps into a chain of
  buffers on the line from its driver to its slow loads. The count of
  pieces is the square root of the extracted transition over 50 ps, and at
  least two. On r14b's routed tile the round found 24 such nets and made 29
  buffers.

2. Stages
=========

The clock-tree stage gave the same timing as r14b's within a few ps, with
fewer endpoints below hold before its repair:

.. table:: Clock-tree stage, placement parasitics

   ============================== =============== ===============
   figure                         r14b            r16
   ============================== =============== ===============
   core_clk setup, SS             +3.9 ps         +6.2 ps
   hold before repair, FF         -18.0 ps (136)  -17.9 ps (40)
   far-sink copies                140             168
   unloaded buffers removed       0               58
   hold buffers (repair)          655 + 690       306 + 681
   design area                    21,293 um2      21,235 um2
   ============================== =============== ===============

Global route: 0 overflow, 855,444 um (853,838 in r14b), setup -0.1 ps
(core_clk) and -21.3 ps (fabric_clk, 20 endpoints) at SS after repair, hold
+6.6 ps at FF. The detailed route took 64.6 minutes to 0 violations after
iteration 24 (27,509, 5,901, 4,952 and 327 after iterations 0 to 3), peak
30.7 GB, with a rehearsal of ``make ci`` beside it. The swap stage's
extraction gave -20.1 ps (core_clk) and -36.7 ps (fabric_clk) at SS before
its swaps and +13.4 and +5.2 ps after them (r14b: +10.7 and +5.2), hold
+4.2 ps at FF, with 401 data pins over 90 ps at SS (411 in r14b). Its clock
driver swaps cost 5 ps of hold and were undone.

3. DRT-1231 in the ECO stage
============================

The first round's repairs matched r14b's (412 buffers in 487 nets, 69
split nets, 5 hold buffers, 561 new or resized cells and 1,039 nets
rerouted), and its estimate before the detailed route gave +13.5 ps of
setup at SS and +5.1 ps of hold at FF. Its detailed route then stopped in
the third iteration, 25 minutes in:

::

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_bank\[0\].u_pipe.p2_op\[7\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 285 DRT-1231

The pin is a scan input beside cells that the round had placed, on a net
that the round had not touched. The stage was given a retry (commit
83069c0): it caught the error, removed the wires of the net of each such
pin and routed again in the same session, up to three times.

With the retry, the stage removed the wires of ``net46316`` and started
the detailed route again from its first iteration (7,999 and 1,612
violations after iterations 0 and 1). It stopped in the third iteration
again, on another scan input:

::

   [ERROR DRT-1231] Pin u_passthrough.pt_out_data\[439\]$_DFF_P_/SI does not have access point
   eco: wires of _03841_ removed after DRT-1231 at u_passthrough.pt_out_data\[439\]$_DFF_P_/SI

and began a third attempt. That attempt passed the third iteration (8,694,
2,309 and 2,127 violations after iterations 0 to 2) but did not converge:
it stayed at 1,505 to 1,514 violations from iteration 5 to iteration 27
(688 metal spacing, 311 shorts, 278 end-of-line keep-outs and 182 cut
spacing in the marker file of iteration 24, many of them on clock nets with
their wider rule), and it was stopped. A route that runs again in the
session that failed does not start clean, so the retry was taken out of
the stage again (the stage is that of commit 1d24ab1). Both pins are scan inputs that
the router cannot reach in its third iteration, on nets that the round did
not touch, and no cell of the round stands within 2 um of either. The next
step is a fresh session from the round's placed database
(``5_3_eco_placed.odb``), either with those nets' wires removed before the
route or with every wire removed and the global-route guides kept.
Section 5 gives the route that did finish, from the guides in a session
of its own.

4. Sign-off of the swap-stage tile
==================================

To judge the grid and the tree before the ECO stage, the swap stage's database went through the final
stage in a scratch folder, and ``signoff run --only ir,clocks -j 4`` judged
that tile (33 minutes):

::

   FAIL  ir           2 of 3 items passed, 748 s
           fail pending/drop/VSS: nothing fails under the pending row fsa_tile:ir:drop/VSS: remove the row
   FAIL  clocks       22 of 23 items passed, 1293 s
           fail pending/slew/*/TT: nothing fails under the pending row fsa_tile:clocks:slew/*/TT: remove the row

   drop/VDD  pass 1.4144 % (at most 3), 9.9 mV at g_bank[3].u_channel.g_memory[1].u_sram.u_macro (213.094, 54.864)
   drop/VSS  pass 1.7271 % (at most 3), 12.1 mV at g_bank[0].u_channel.g_memory[0].u_sram.u_macro (9.44, 54.864)
   slew/func/TT pass 26.88 ps (at most 60), g_bank[1].u_pipe.p4_operand[92]$_DFF_P_/CLK; 0 of 8714 pins over

Both checks fail only on their pending rows, which had nothing left to
hold, and the two rows were removed. The own checks on the same tile
(``make check-clock-slew check-clock-layers`` in the scratch clone) found
the upper ``core_clk`` tree worse than before:

::

   FAIL  clock_slew_func_slow   94 of 11883 clock tree pins over 60 ps, worst 123.9 ps (extracted parasitics)
   FAIL  clock_slew_func_fast   27 of 11883 clock tree pins over 60 ps, worst 100.5 ps (extracted parasitics)
   FAIL  func   slow     123.9 ps  cell      clkbuf_3_2_0_core_clk_far_4/A
   FAIL  clock_layers     95 of 509 clock nets above the leaves off M6 and M7 (1073 leaf nets)

The distance grouping made 168 far copies against 140, and each copy is a
load on a level-2 net of the upper tree, whose inputs now see up to
124 ps at SS (94 ps in r14b). The swap stage also undid its clock driver
swaps in r16, because they cost 5 ps of hold, where r14b kept 17 of them.
The sign-off's electrical check judges those buffer inputs against the
90 ps data limit, so the upper tree keeps it open whatever the ECO stage
does on signal nets.

.. table:: r14b against r16 (sign-off unless marked own check)

   ======================================== ================== ==================
   figure                                   r14b (final tile)  r16 (swap-stage
                                                               tile)
   ======================================== ================== ==================
   VSS / VDD drop                           3.09 / 1.48 %      1.73 / 1.41 %
   register clock pins over 60 ps, TT       3 (67.0 ps)        0 (26.9 ps)
   clock tree pins over 60 ps, SS / FF      54 / 13 (93.6 ps)  94 / 27 (123.9 ps)
   (own check)
   clock nets off M6 and M7 (own check)     107 of 556         95 of 509
   setup / hold, flow's extraction          +5.5 / +4.7 ps     +5.2 / +4.2 ps
   (SS setup, FF hold)
   ======================================== ================== ==================

The picture shows the swap-stage tile of r16 after the final stage's fill,
without its grid.

.. image:: images/r16_swap_stage.png

The drop figures rest on the typical-only SRAM view's power and are
estimates. The r16 column is the tile before the ECO stage, whose cells add
power, mostly away from the bottom edge that r14b's rail fed badly.

5. ECO stage from the guides
============================

Commit 97dc3c4 split each ECO round into two sessions: the repair
(``eco.tcl``), which ends in the legalized database ``5_3_eco_placed.odb``
or ``5_4_eco_placed.odb`` with the guides of the changed nets, and the route
(``eco_route.tcl``), which removes the wires of every signal and clock net
and routes the whole tile again from the guides that the database keeps.
The first round's placed database of section 3 was routed so, without its
repair being run again (its content is what the split ``eco.tcl`` writes),
and the second round then ran whole (``make eco2 THREADS=14``, with
``5_3_eco_placed.odb`` taken as up to date).

.. table:: ECO rounds of r16 (flow's extraction; SS setup, FF hold)

   ================================ ===================== =====================
   figure                           round 1               round 2
   ================================ ===================== =====================
   repair                           561 new or resized    24 nets over 85 ps
                                    cells, 1,039 nets     cut by 26 buffers, 50
                                                          nets rerouted
   estimate before the route        +13.5 / +5.1 ps       -8.2 / +1.6 ps
   violations after iterations 0-3  27,304, 5,944,        27,512, 5,630,
                                    4,688, 306            4,453, 299
   detailed route                   0 after iteration     0 after iteration
                                    28, 56.5 min (peak    28, 57.4 min (peak
                                    31.0 GB)              30.8 GB)
   extraction before swaps          -6.5 (core), -9.2     -11.2 (core, 28
                                    (fabric) / +4.3 ps    endpoints) / +2.5 ps
   after threshold swaps            +10.4 / +1.6 ps       +6.7 / +2.5 ps
                                    (34 cells to SLVT)    (62 cells to SLVT)
   ================================ ===================== =====================

Redrawn from the guides, the tile routes as the detailed-route stage does
(27,509, 5,901, 4,952 and 327 after iterations 0 to 3 there). The second
round's worst nets were those of r14b's report: ``net24036`` at 230.4 ps
(``g_bank[0].u_pipe.p3_record[8]$_DFF_P_/D``) and ``net34336`` at
200.4 ps were cut into three pieces, the rest into two. After it the flow's
report at SS lists no data pin over 90 ps, only the 21 upper ``core_clk``
buffer inputs.

6. Sign-off of the final tile
=============================

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on that build (final
stage, sign-off, own checks and hand-off views; about 21 minutes for the
sign-off command with ``-j 10``), at commit 97dc3c4 with ``signoff/pending`` as
before:

::

   OPEN  electrical   7 of 13 items passed, 362 s
           fail slew/func/SS: 21 pins over; worst clkbuf_3_2_0_core_clk_far_4/A 0.1162 ns (at most 0.09)
           fail slew/func/TT: 2 pins over; worst clkbuf_3_2_0_core_clk_far_4/A 0.1034 ns (at most 0.09)
           fail slew/func/FF: 1 pins over; worst clkbuf_3_2_0_core_clk_far_4/A 0.09941 ns (at most 0.09)
   PASS  slack        36 of 36 items passed, 370 s
   PASS  ir           2 of 2 items passed, 559 s
   PASS  clocks       22 of 22 items passed, 1124 s
   SIGNOFF OPEN fsa_tile (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but one passes, and the open one fails only on the 21 inputs
of upper ``core_clk`` tree buffers (``clkbuf_3_*_core_clk`` and their far
copies), in both modes; no data pin is over 90 ps at any corner. The
pending row now says so. ``runs/r16_signoff_excerpt.txt`` holds the items
of the timing, electrical, clock, drop, power, routing and physical checks
and the own checks' summaries (``make signoff-excerpt``).

.. table:: r14b against r16, final tiles (sign-off unless marked own check)

   ======================================== ================== ==================
   figure                                   r14b               r16
   ======================================== ================== ==================
   verdict                                  FAIL (VSS drop)    OPEN (electrical)
   setup SS / TT / FF, func                 +7.9 / +152.6 /    +9.2 / +157.0 /
                                            +210.4 ps          +210.4 ps
   hold SS / TT / FF                        +19.5 / +17.5 /    +16.9 / +15.5 /
                                            +8.8 ps            +6.8 ps
   data pins over 90 ps, SS / TT / FF       20 / 15 / 12       0 / 0 / 0
   clock buffer inputs over 90 ps, SS       (in the 20)        21 (116.2 ps)
   register clock pins over 60 ps, TT       3 (67.0 ps)        0 (25.8 ps)
   VSS / VDD drop                           3.09 / 1.48 %      1.73 / 1.41 %
   power at the workload (TT)               70.7 mW            70.0 mW
   placed cells                             79,610             79,167
   wire length                              721,785 um         720,008 um
   clock tree pins over 60 ps, SS / FF      54 / 13 (93.6 ps)  49 / 30 (116.2 ps)
   (own check)
   clock nets off M6 and M7 (own check)     107 of 556         87 of 509
   ======================================== ================== ==================

The own checks pass but for the three whose rows stand in
``signoff/pending``: clock slew, transition (its clock part; data 0 of
236,903 pins over 90 ps at SS and FF) and clock layers. The 16 chains
shift on the final netlist, the SLVT share is 2.57 %, the derates read back
in all six sessions, and the hand-off views build: the abstract matches the
database, and both timing models are within 5 ps of flat timing at all 58
port checks (40.4 to 110.2 ps between the late and early clock-to-output at
SS). Each check's run on its faulty input failed as it must.

.. image:: images/6_final.png

The picture is r16's final tile. The drop maps below come from the
sign-off's voltage tables of that run (``make drop-maps``: 1 um bins, each
showing its largest drop, scaled from dark blue at 0 to red at the rail's
largest drop, 9.9 mV on VDD and 12.1 mV on VSS; the SRAMs have no cell
terminals and stay black but for their supply pins; north is up). VSS is
highest along the bank channel of bank 0 at the west edge and in the south
strip, VDD along the channel of bank 3 at the east edge and in the middle
of the hub.

.. image:: images/r16_drop_VDD.png

.. image:: images/r16_drop_VSS.png

Slack through the SRAMs, the power and the
drop rest on the typical-only SRAM view and are estimates. The remaining
electrical and clock-slew misses belong to the tree builder's upper
``core_clk`` nets, which run r17 replaces at the clock-tree stage.
