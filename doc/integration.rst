=====================================
fsa_tile integration notes
=====================================

1. Placement in the chip
========================

The tile is a hard block with its ports on all four edges. The metadata
link, the register port, the clocks and the resets enter on the north edge.
The export stream and the scan ports leave on the south edge. The
pass-through bus enters on the west edge and leaves on the east edge, across
the height of the SRAM row, so that neighbouring tiles can abut on it.

.. table:: Port budgets

   ============ ============== ================== ==================================
   interface    clock          budget in and out  edge
   ============ ============== ================== ==================================
   ``md_``      ``core_clk``   400 ps             north
   ``csr_``     ``reg_clk``    2,000 ps           north
   ``ex_``      ``core_clk``   450 ps             south
   ``pt_``      ``fabric_clk`` 500 ps             west in, east out
   ``scan_``    shift clock    3,000 ps           south (``scan_out`` 450 ps in func)
   ============ ============== ================== ==================================

The budgets count from the mean clock arrival at the tile's registers. Every
input is taken as driven by a BUFx2 and every output as loaded with 10 fF.

2. Clocks
=========

The three clocks are asynchronous to each other, and every path between them
passes a two-flop synchronizer (section 3). Each clock enters on the north
edge through a BUFx12f beside its pin, which drives the clock tree of its
domain. The SRAM clock pins hang on the ``core_clk`` register tree, each on
a buffer of its own.

The table gives the insertion delay of each clock at its rising-edge
register clock pins in functional mode, with the routed SPEF and the
long-life derates, as ``make handoff`` writes it to ``clock_latency.txt``
for the final tile of run r19.
The SRAM clock pins are not counted. The minimum is the earliest arrival
with the early derates and the maximum the latest with the late ones. The
mean is the average of each register's midpoint between the two, which is
where the port budgets count from.

.. table:: Clock insertion delay at the registers (ps)

   ====== ============== ========= ======= ======= =======
   corner clock          registers min     mean    max
   ====== ============== ========= ======= ======= =======
   SS     ``core_clk``   8,037     242.0   311.9   391.2
   SS     ``fabric_clk`` 579       248.7   295.0   337.1
   SS     ``reg_clk``    81        73.0    84.1    95.9
   FF     ``core_clk``   8,037     144.0   181.3   226.6
   FF     ``fabric_clk`` 579       146.2   169.3   193.3
   FF     ``reg_clk``    81        42.9    48.4    54.8
   ====== ============== ========= ======= ======= =======

In the shift mode one 100 MHz tester clock drives all three clock ports in
phase. The ``reg_clk`` tree reaches its flops about 200 ps before the
``core_clk`` tree, and the chains cross between the trees only through
lockup latches (section 7).

3. Clock-domain crossings
=========================

The tile has three crossings, and the chip must assume nothing of the
phase or frequency ratio of the clocks beyond the periods of the
specification.

.. table:: Crossings

   ================================ ============================== ==========================================
   crossing                         from and to                    what the chip must not assume
   ================================ ============================== ==========================================
   register port request            ``reg_clk`` to ``core_clk``    a fixed access latency: an access takes
                                                                   about 8 ``reg_clk`` cycles, varying with
                                                                   the phase of the clocks
   register port acknowledge, data  ``core_clk`` to ``reg_clk``    that ``csr_rdata`` is valid outside
                                                                   ``csr_ack``
   resets                           each pin to its own domain     that a reset acts at once: it acts two
                                                                   cycles of its clock after the pin falls
   ================================ ============================== ==========================================

The pass-through stage lives in ``fabric_clk`` alone, and the record path and
the export stream in ``core_clk`` alone. In the shift mode the register
port's crossings keep the bounds that they have in functional use and have no
hold check, because with ``scan_en`` high no flop samples its data input.
Section 7 gives the rule for capture cycles.

4. Resets
=========

Each reset acts on its own domain, and the resets may be released in any
order. Each clock must run while its reset is low. The minimum lengths are
given in the table below. The effects of each reset are given in the
interface document, section 7.

.. table:: Minimum reset lengths

   ================ ==============================================
   reset            minimum low time
   ================ ==============================================
   ``core_rst_n``   32 ``core_clk`` cycles and 5 ``reg_clk``
                    cycles (29.1 ns at the rated clocks)
   ``reg_rst_n``    4 ``reg_clk`` cycles (20 ns)
   ``fabric_rst_n`` 4 ``fabric_clk`` cycles (4 ns)
   ================ ==============================================

5. Bring-up
===========

After the core reset, software should wait for ``STATUS.ready``, then write
``EPOCH_LENGTH``, ``GRACE`` and ``CONTROL`` (tile ID and export enable). The
first epoch uses the values present when the sweep ends, and later writes of
``EPOCH_LENGTH`` and ``GRACE`` take effect at the next flip.

The record source must stamp each record's epoch bit from ``md_epoch`` and
keep its latency from that stamp to the port within ``GRACE`` - 24 cycles.
``md_epoch`` is undefined until the core reset has acted, and is 0 from the
cycle in which the reset acts until the first flip. A record stamped before
the reset acted can be counted in ``LATE_COUNT``.
The export receiver may stall ``ex_ready`` for any time. A stall that outlasts
an epoch stretches the next epoch and raises ``OVERRUN_COUNT``, so the
receiver should drain one export well within the shortest epoch of 4,096
cycles.

6. Power
========

The tile has one supply, VDD at 0.7 V, with VSS. Its grid reaches M9, where
the chip's bumps land on the tile's own straps. The grid and the drop
analysis assume the bump map below, which belongs to the chip. Each bump
feeds every point of its rail's M9 straps under its 16 um pad.

.. table:: Bump map

   ====== ============================== ===================== =======
   rail   first bump from the die's      pitch                 bumps
          south-west corner
   ====== ============================== ===================== =======
   VDD    (25, 25) um                    50 um in x and y      12
   VSS    (50, 50) um                    50 um in x and y      12
   ====== ============================== ===================== =======

Static drop stays within 3 % of the supply on each rail with these bumps.
On the final tile of run r19 it was 1.42 % on VDD and 1.74 % on VSS
(drop maps in ``runs/images/r19_drop_VDD.png`` and ``r19_drop_VSS.png``). The
power at the workload's activity (bench ``test=workload``) was 71.0 mW in
the same run. The sign-off's power report gives 44.9 mW of it to the eight
SRAMs, which is their view's own power at the workload's activity (24.9 mW,
3.1 mW for each instance) plus the fixed 2.5 mW for each SRAM that the
specification's power budget adds (20.0 mW). These figures rest on the kit's
typical-only SRAM view and are estimates.

7. Scan
=======

The tile has full scan in 16 chains of 543 or 544 flops, stitched by
location after placement. ``scan_en`` high selects the shift path of every
scan flop and opens every clock gate through its test enable. In the shift
mode one tester clock of up to 100 MHz drives ``core_clk``, ``fabric_clk``
and ``reg_clk`` in phase. A lockup latch (DLLx1) stands wherever a chain
passes from one clock tree to another, 17 in all, and no chain ends on the
first stage of a synchronizer. The scan flop (SDFHx1) has only an inverted
output, so each stage of a chain inverts the shifted data. The order of each chain, its
``scan_in`` and ``scan_out`` ports and its latches are written to
``netlist/scan_chains.txt`` by ``make handoff``.

``reg_clk`` and ``core_clk`` must not be pulsed in the same capture cycle, or
else the endpoints named below must be masked. In a capture cycle ``scan_en``
is low, and the patterns may have loaded the register port's handshake flops
with any value. With one tester clock on all three ports the ``reg_clk`` tree
reaches its flops about 200 ps before the ``core_clk`` tree. The paths from
the register port's held request (``u_csr_port.request_*``) into the core
registers, the read data register and the request synchronizer then race.
No mode times them. Run r09, made before the shift mode's exceptions on the
register port's crossings were added, had 91 endpoints failing hold at SS
across them (worst -114.4 ps).

8. Status of the views
======================

The tile is not signed off. The README gives the sign-off verdict, the
run that the views were built from and every check that is still open, and
``signoff/pending`` lists each miss with its figure and cause. The views
describe that tile as it is.

Every figure that involves the SRAMs rests on the kit's typical-only SRAM
view, with a 10 % derate at the slow corner, and is an estimate: the slack
and the model arcs of paths through the SRAMs, their hold requirement of
50 ps at every corner, the power at the workload and the static drop. The
kit's single set of extraction rules serves all three corners, so the SPEF
files differ only in name.

9. Hand-off views
=================

``make handoff`` builds the views below in ``build/fsa_tile/handoff/`` from
the final database of the flow. They describe the routed tile with its
fill, and they are not signed off while the tile itself is not.

.. table:: Hand-off views

   ========================================= ===============================================
   file                                      contents
   ========================================= ===============================================
   ``fsa_tile.gds``                          layout with fill, the GDS that sign-off reads
   ``fsa_tile.lef``                          abstract: size, pins, M9 supply pins, every
                                             used layer blocked over the whole tile
   ``lib/fsa_tile_slow.lib``                 late timing model at SS, for setup
   ``lib/fsa_tile_slow_early.lib``           early timing model at SS, for hold
   ``lib/fsa_tile_fast.lib``                 late timing model at FF, for setup
   ``lib/fsa_tile_fast_early.lib``           early timing model at FF, for hold
   ``netlist/fsa_tile.v``                    scan netlist without fill, tap and decap cells
   ``netlist/fsa_tile_phys.v``               scan netlist with every cell and the supplies
   ``netlist/scan_chains.txt``               chains traced in the database, scan_in to
                                             scan_out, with the lockup latches
   ``spef/fsa_tile_CORNER.spef``             parasitics at the slow, typical and fast corner
   ``sdc/``                                  constraints of the ``func`` and ``shift`` modes
                                             with the grade script beside them
   ``sdc/resolved/fsa_tile_MODE_CORNER.sdc`` resolved constraints of each mode at the slow
                                             and the fast corner, for chip tools
   ``clock_latency.txt``                     clock insertion delay at the registers
                                             (section 2)
   ========================================= ===============================================

9.1 Timing models
-----------------

The timing models are written from the functional constraints without the
input driving cell, and with ``scan_en`` and ``scan_in`` released so that
the scan ports are timed too. Each session loads one corner only. The
long-life derates are folded into the delays before the model is written,
because ``write_timing_model`` sets every derate aside and gives each output
a single clock-to-output figure, its late arrival.

The early model of a corner is the late model with every clock-to-output
table moved earlier by the difference between the output's late and early
arrival. On the final tile of run r19 that is 40.4 to 110.8 ps at SS and 16.6 to
48.9 ps at FF. Its input setup and hold arcs and its transition tables are
those of the late model. A chip reads the pair of a corner as follows:

.. code-block:: tcl

   read_liberty -max fsa_tile_slow.lib
   read_liberty -min fsa_tile_slow_early.lib

``make handoff`` times both models of each corner in a top of their own
against flat timing of the routed tile at 29 ports of every interface, and
fails if any setup or hold slack differs by more than 5 ps. The table gives
the range of the differences in ps (model less flat) on the final tile of
run r19.

.. table:: Models against flat timing

   ====== ============ =========== ============= ============
   corner input setup  input hold  output setup  output hold
   ====== ============ =========== ============= ============
   SS     0.0          0.0         +3.1 to +4.4  -0.7 to +0.8
   FF     0.0          0.0         +1.0 to +2.2  -0.9 to +0.2
   ====== ============ =========== ============= ============

Run once by hand on run r14b's final tile with the late model in place of
the early one, the same comparison failed at all 14 outputs, with hold 47 to 108 ps too high at SS
and 18 to 49 ps at FF. Paths through the SRAMs rest on the kit's
typical-only SRAM view with its 10 % derate, so their figures are
estimates.

A few ports carry no arc in the models. These are the clocks,
``md_data[63:51]``, which the tile does not read, and ``ex_data[127:123]``,
which are constant. The resets carry setup only, because the SDC cuts their
hold check.

9.2 Constraints
---------------

A chip tool should read ``sdc/resolved/fsa_tile_MODE_CORNER.sdc`` for the
mode and corner that it times. Each file is written by ``write_sdc`` from a
session that reads the routed tile, its SPEF and the mode's files in the
order of the sign-off configuration, as the sign-off does. It holds the
grade's derates and limits of that corner, and every port budget carries
the register clock pin nearest the mean clock arrival as its reference
pin. The reference pins differ between SS and FF, which is why there is a
file for each corner. Times are in ps and loads in fF.

Note that the kit's clock gate view passes no clock in OpenSTA while
``scan_en`` is held high, so in the ``shift`` files the mean is taken over
the registers behind no clock gate. Their reference pins sit 19 ps
(``core_clk``) and 42 ps (``fabric_clk``) ahead of the mean of all
registers at SS, which the sign-off uses. Against the 3,000 ps shift
budgets this is small, but a chip tool with the kit's view also times no
register behind a clock gate in ``shift``.

The copies in ``sdc/func``, ``sdc/shift`` and ``sdc/grade`` are the
committed constraints. They find the mean clock arrival through the
sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), so they can
be read only where that command is installed, and ``sdc/modes.txt`` lists
the files of each mode in the order that they are read.

9.3 Parasitics and abstract
---------------------------

The kit's extraction rules hold one process corner, so the three SPEF files
are one extraction under three names. The abstract blocks M9 over the
whole tile, its supply pins included, because the bumps land on the tile's
own M9 straps and the chip routes nothing there.

10. Pin order
=============

Every signal pin is a single shape on the die edge. The table gives each
pin's edge, layer and the centre of its shape along that edge, measured
from the south-west corner of the die, with each bus in the order of its
bits. VDD and VSS are straps on M9 across the tile.

.. BEGIN PIN ORDER (generated by flow/scripts/pin_order.tcl with make handoff, do not edit)

.. table:: Signal pins from the south-west corner

   ==================== ====== ===== ===========
   pin                  side   layer offset (um)
   ==================== ====== ===== ===========
   ``md_data[0]``       north  M5         97.692
   ``md_data[1]``       north  M5         98.796
   ``md_data[2]``       north  M5         99.132
   ``md_data[3]``       north  M5         99.324
   ``md_data[4]``       north  M5         97.932
   ``md_data[5]``       north  M5         98.748
   ``md_data[6]``       north  M5         98.268
   ``md_data[7]``       north  M5         99.420
   ``md_data[8]``       north  M5         99.084
   ``md_data[9]``       north  M5        100.140
   ``md_data[10]``      north  M5         98.124
   ``md_data[11]``      north  M5         98.172
   ``md_data[12]``      north  M5         98.652
   ``md_data[13]``      north  M5         99.276
   ``md_data[14]``      north  M5         98.892
   ``md_data[15]``      north  M5         97.884
   ``md_data[16]``      north  M5         99.804
   ``md_data[17]``      north  M5         98.844
   ``md_data[18]``      north  M5        100.044
   ``md_data[19]``      north  M5         98.076
   ``md_data[20]``      north  M5         99.660
   ``md_data[21]``      north  M5         99.948
   ``md_data[22]``      north  M5         98.028
   ``md_data[23]``      north  M5         97.980
   ``md_data[24]``      north  M5         99.228
   ``md_data[25]``      north  M5         98.700
   ``md_data[26]``      north  M5         99.996
   ``md_data[27]``      north  M5         99.612
   ``md_data[28]``      north  M5         97.740
   ``md_data[29]``      north  M5         99.756
   ``md_data[30]``      north  M5         98.604
   ``md_data[31]``      north  M5         99.900
   ``md_data[32]``      north  M5         97.836
   ``md_data[33]``      north  M5         98.556
   ``md_data[34]``      north  M5         99.468
   ``md_data[35]``      north  M5         99.036
   ``md_data[36]``      north  M5         98.508
   ``md_data[37]``      north  M5        100.092
   ``md_data[38]``      north  M5         99.516
   ``md_data[39]``      north  M5         98.460
   ``md_data[40]``      north  M5         98.940
   ``md_data[41]``      north  M5         98.412
   ``md_data[42]``      north  M5         99.852
   ``md_data[43]``      north  M5         99.372
   ``md_data[44]``      north  M5         99.708
   ``md_data[45]``      north  M5         98.364
   ``md_data[46]``      north  M5         99.564
   ``md_data[47]``      north  M5         98.220
   ``md_data[48]``      north  M5        100.236
   ``md_data[49]``      north  M5         98.316
   ``md_data[50]``      north  M5         99.180
   ``md_data[51]``      north  M5         97.644
   ``md_data[52]``      north  M5         97.596
   ``md_data[53]``      north  M5         97.548
   ``md_data[54]``      north  M5         97.500
   ``md_data[55]``      north  M5         97.452
   ``md_data[56]``      north  M5         97.404
   ``md_data[57]``      north  M5         97.356
   ``md_data[58]``      north  M5         97.308
   ``md_data[59]``      north  M5         97.260
   ``md_data[60]``      north  M5         97.212
   ``md_data[61]``      north  M5         97.164
   ``md_data[62]``      north  M5         97.116
   ``md_data[63]``      north  M5         97.068
   ``md_epoch``         north  M5         97.788
   ``md_valid``         north  M5         98.988
   ``md_ready``         north  M5        100.188
   ``core_clk``         north  M5        106.812
   ``core_rst_n``       north  M5        106.860
   ``fabric_clk``       north  M5        111.228
   ``fabric_rst_n``     north  M5        111.276
   ``reg_rst_n``        north  M5        115.692
   ``reg_clk``          north  M5        115.740
   ``csr_addr[0]``      north  M5        122.316
   ``csr_addr[1]``      north  M5        122.364
   ``csr_addr[2]``      north  M5        122.412
   ``csr_addr[3]``      north  M5        122.460
   ``csr_addr[4]``      north  M5        122.508
   ``csr_addr[5]``      north  M5        122.556
   ``csr_rdata[0]``     north  M5        122.604
   ``csr_rdata[1]``     north  M5        123.132
   ``csr_rdata[2]``     north  M5        123.660
   ``csr_rdata[3]``     north  M5        123.804
   ``csr_rdata[4]``     north  M5        123.852
   ``csr_rdata[5]``     north  M5        123.900
   ``csr_rdata[6]``     north  M5        123.948
   ``csr_rdata[7]``     north  M5        123.996
   ``csr_rdata[8]``     north  M5        124.044
   ``csr_rdata[9]``     north  M5        124.092
   ``csr_rdata[10]``    north  M5        122.652
   ``csr_rdata[11]``    north  M5        122.700
   ``csr_rdata[12]``    north  M5        122.748
   ``csr_rdata[13]``    north  M5        122.796
   ``csr_rdata[14]``    north  M5        122.844
   ``csr_rdata[15]``    north  M5        122.892
   ``csr_rdata[16]``    north  M5        122.940
   ``csr_rdata[17]``    north  M5        122.988
   ``csr_rdata[18]``    north  M5        123.036
   ``csr_rdata[19]``    north  M5        123.084
   ``csr_rdata[20]``    north  M5        123.180
   ``csr_rdata[21]``    north  M5        123.228
   ``csr_rdata[22]``    north  M5        123.276
   ``csr_rdata[23]``    north  M5        123.324
   ``csr_rdata[24]``    north  M5        123.372
   ``csr_rdata[25]``    north  M5        123.420
   ``csr_rdata[26]``    north  M5        123.468
   ``csr_rdata[27]``    north  M5        123.516
   ``csr_rdata[28]``    north  M5        123.564
   ``csr_rdata[29]``    north  M5        123.612
   ``csr_rdata[30]``    north  M5        123.708
   ``csr_rdata[31]``    north  M5        123.756
   ``csr_req``          north  M5        124.140
   ``csr_wdata[0]``     north  M5        124.188
   ``csr_wdata[1]``     north  M5        124.716
   ``csr_wdata[2]``     north  M5        125.244
   ``csr_wdata[3]``     north  M5        125.388
   ``csr_wdata[4]``     north  M5        125.436
   ``csr_wdata[5]``     north  M5        125.484
   ``csr_wdata[6]``     north  M5        125.532
   ``csr_wdata[7]``     north  M5        125.580
   ``csr_wdata[8]``     north  M5        125.628
   ``csr_wdata[9]``     north  M5        125.676
   ``csr_wdata[10]``    north  M5        124.236
   ``csr_wdata[11]``    north  M5        124.284
   ``csr_wdata[12]``    north  M5        124.332
   ``csr_wdata[13]``    north  M5        124.380
   ``csr_wdata[14]``    north  M5        124.428
   ``csr_wdata[15]``    north  M5        124.476
   ``csr_wdata[16]``    north  M5        124.524
   ``csr_wdata[17]``    north  M5        124.572
   ``csr_wdata[18]``    north  M5        124.620
   ``csr_wdata[19]``    north  M5        124.668
   ``csr_wdata[20]``    north  M5        124.764
   ``csr_wdata[21]``    north  M5        124.812
   ``csr_wdata[22]``    north  M5        124.860
   ``csr_wdata[23]``    north  M5        124.908
   ``csr_wdata[24]``    north  M5        124.956
   ``csr_wdata[25]``    north  M5        125.004
   ``csr_wdata[26]``    north  M5        125.052
   ``csr_wdata[27]``    north  M5        125.100
   ``csr_wdata[28]``    north  M5        125.148
   ``csr_wdata[29]``    north  M5        125.196
   ``csr_wdata[30]``    north  M5        125.292
   ``csr_wdata[31]``    north  M5        125.340
   ``csr_write``        north  M5        125.724
   ``csr_ack``          north  M5        125.772
   ``pt_out_data[0]``   east   M6         13.008
   ``pt_out_data[1]``   east   M6         13.136
   ``pt_out_data[2]``   east   M6         13.264
   ``pt_out_data[3]``   east   M6         13.392
   ``pt_out_data[4]``   east   M6         13.520
   ``pt_out_data[5]``   east   M6         13.584
   ``pt_out_data[6]``   east   M6         13.712
   ``pt_out_data[7]``   east   M6         14.224
   ``pt_out_data[8]``   east   M6         14.352
   ``pt_out_data[9]``   east   M6         14.480
   ``pt_out_data[10]``  east   M6         14.544
   ``pt_out_data[11]``  east   M6         14.672
   ``pt_out_data[12]``  east   M6         14.800
   ``pt_out_data[13]``  east   M6         14.928
   ``pt_out_data[14]``  east   M6         15.056
   ``pt_out_data[15]``  east   M6         15.120
   ``pt_out_data[16]``  east   M6         15.248
   ``pt_out_data[17]``  east   M6         15.376
   ``pt_out_data[18]``  east   M6         15.504
   ``pt_out_data[19]``  east   M6         15.632
   ``pt_out_data[20]``  east   M6         15.696
   ``pt_out_data[21]``  east   M6         15.824
   ``pt_out_data[22]``  east   M6         15.952
   ``pt_out_data[23]``  east   M6         16.080
   ``pt_out_data[24]``  east   M6         16.144
   ``pt_out_data[25]``  east   M6         16.272
   ``pt_out_data[26]``  east   M6         16.784
   ``pt_out_data[27]``  east   M6         16.912
   ``pt_out_data[28]``  east   M6         17.040
   ``pt_out_data[29]``  east   M6         17.104
   ``pt_out_data[30]``  east   M6         17.232
   ``pt_out_data[31]``  east   M6         17.360
   ``pt_out_data[32]``  east   M6         17.488
   ``pt_out_data[33]``  east   M6         18.384
   ``pt_out_data[34]``  east   M6         18.448
   ``pt_out_data[35]``  east   M6         18.576
   ``pt_out_data[36]``  east   M6         18.704
   ``pt_out_data[37]``  east   M6         18.832
   ``pt_out_data[38]``  east   M6         18.960
   ``pt_out_data[39]``  east   M6         19.024
   ``pt_out_data[40]``  east   M6         19.152
   ``pt_out_data[41]``  east   M6         19.280
   ``pt_out_data[42]``  east   M6         19.408
   ``pt_out_data[43]``  east   M6         19.536
   ``pt_out_data[44]``  east   M6         19.600
   ``pt_out_data[45]``  east   M6         19.728
   ``pt_out_data[46]``  east   M6         19.856
   ``pt_out_data[47]``  east   M6         19.984
   ``pt_out_data[48]``  east   M6         20.112
   ``pt_out_data[49]``  east   M6         20.176
   ``pt_out_data[50]``  east   M6         20.304
   ``pt_out_data[51]``  east   M6         20.432
   ``pt_out_data[52]``  east   M6         20.560
   ``pt_out_data[53]``  east   M6         20.688
   ``pt_out_data[54]``  east   M6         20.752
   ``pt_out_data[55]``  east   M6         20.880
   ``pt_out_data[56]``  east   M6         21.008
   ``pt_out_data[57]``  east   M6         21.136
   ``pt_out_data[58]``  east   M6         21.264
   ``pt_out_data[59]``  east   M6         21.328
   ``pt_out_data[60]``  east   M6         21.456
   ``pt_out_data[61]``  east   M6         21.584
   ``pt_out_data[62]``  east   M6         21.712
   ``pt_out_data[63]``  east   M6         21.840
   ``pt_out_data[64]``  east   M6         21.904
   ``pt_out_data[65]``  east   M6         22.032
   ``pt_out_data[66]``  east   M6         22.160
   ``pt_out_data[67]``  east   M6         22.288
   ``pt_out_data[68]``  east   M6         22.352
   ``pt_out_data[69]``  east   M6         22.480
   ``pt_out_data[70]``  east   M6         22.608
   ``pt_out_data[71]``  east   M6         22.736
   ``pt_out_data[72]``  east   M6         22.864
   ``pt_out_data[73]``  east   M6         22.928
   ``pt_out_data[74]``  east   M6         23.824
   ``pt_out_data[75]``  east   M6         23.952
   ``pt_out_data[76]``  east   M6         24.080
   ``pt_out_data[77]``  east   M6         24.208
   ``pt_out_data[78]``  east   M6         24.272
   ``pt_out_data[79]``  east   M6         24.400
   ``pt_out_data[80]``  east   M6         24.528
   ``pt_out_data[81]``  east   M6         25.040
   ``pt_out_data[82]``  east   M6         25.168
   ``pt_out_data[83]``  east   M6         25.232
   ``pt_out_data[84]``  east   M6         25.360
   ``pt_out_data[85]``  east   M6         25.488
   ``pt_out_data[86]``  east   M6         25.616
   ``pt_out_data[87]``  east   M6         25.744
   ``pt_out_data[88]``  east   M6         25.808
   ``pt_out_data[89]``  east   M6         25.936
   ``pt_out_data[90]``  east   M6         26.064
   ``pt_out_data[91]``  east   M6         26.192
   ``pt_out_data[92]``  east   M6         26.320
   ``pt_out_data[93]``  east   M6         26.384
   ``pt_out_data[94]``  east   M6         26.512
   ``pt_out_data[95]``  east   M6         26.640
   ``pt_out_data[96]``  east   M6         26.768
   ``pt_out_data[97]``  east   M6         26.896
   ``pt_out_data[98]``  east   M6         26.960
   ``pt_out_data[99]``  east   M6         27.088
   ``pt_out_data[100]`` east   M6         27.600
   ``pt_out_data[101]`` east   M6         27.728
   ``pt_out_data[102]`` east   M6         27.856
   ``pt_out_data[103]`` east   M6         27.920
   ``pt_out_data[104]`` east   M6         28.048
   ``pt_out_data[105]`` east   M6         28.176
   ``pt_out_data[106]`` east   M6         28.304
   ``pt_out_data[107]`` east   M6         29.200
   ``pt_out_data[108]`` east   M6         29.264
   ``pt_out_data[109]`` east   M6         29.392
   ``pt_out_data[110]`` east   M6         29.520
   ``pt_out_data[111]`` east   M6         29.648
   ``pt_out_data[112]`` east   M6         29.712
   ``pt_out_data[113]`` east   M6         29.840
   ``pt_out_data[114]`` east   M6         29.968
   ``pt_out_data[115]`` east   M6         30.096
   ``pt_out_data[116]`` east   M6         30.224
   ``pt_out_data[117]`` east   M6         30.288
   ``pt_out_data[118]`` east   M6         30.416
   ``pt_out_data[119]`` east   M6         30.544
   ``pt_out_data[120]`` east   M6         30.672
   ``pt_out_data[121]`` east   M6         30.800
   ``pt_out_data[122]`` east   M6         30.864
   ``pt_out_data[123]`` east   M6         30.992
   ``pt_out_data[124]`` east   M6         31.120
   ``pt_out_data[125]`` east   M6         31.248
   ``pt_out_data[126]`` east   M6         31.376
   ``pt_out_data[127]`` east   M6         31.440
   ``pt_out_data[128]`` east   M6         31.568
   ``pt_out_data[129]`` east   M6         31.696
   ``pt_out_data[130]`` east   M6         31.824
   ``pt_out_data[131]`` east   M6         31.952
   ``pt_out_data[132]`` east   M6         32.016
   ``pt_out_data[133]`` east   M6         32.144
   ``pt_out_data[134]`` east   M6         32.272
   ``pt_out_data[135]`` east   M6         32.400
   ``pt_out_data[136]`` east   M6         32.528
   ``pt_out_data[137]`` east   M6         32.592
   ``pt_out_data[138]`` east   M6         32.720
   ``pt_out_data[139]`` east   M6         32.848
   ``pt_out_data[140]`` east   M6         32.976
   ``pt_out_data[141]`` east   M6         33.104
   ``pt_out_data[142]`` east   M6         33.168
   ``pt_out_data[143]`` east   M6         33.296
   ``pt_out_data[144]`` east   M6         33.424
   ``pt_out_data[145]`` east   M6         33.552
   ``pt_out_data[146]`` east   M6         33.680
   ``pt_out_data[147]`` east   M6         33.744
   ``pt_out_data[148]`` east   M6         34.640
   ``pt_out_data[149]`` east   M6         34.768
   ``pt_out_data[150]`` east   M6         34.896
   ``pt_out_data[151]`` east   M6         35.024
   ``pt_out_data[152]`` east   M6         35.088
   ``pt_out_data[153]`` east   M6         35.216
   ``pt_out_data[154]`` east   M6         35.344
   ``pt_out_data[155]`` east   M6         35.856
   ``pt_out_data[156]`` east   M6         35.920
   ``pt_out_data[157]`` east   M6         36.048
   ``pt_out_data[158]`` east   M6         36.176
   ``pt_out_data[159]`` east   M6         36.304
   ``pt_out_data[160]`` east   M6         36.432
   ``pt_out_data[161]`` east   M6         36.496
   ``pt_out_data[162]`` east   M6         36.624
   ``pt_out_data[163]`` east   M6         36.752
   ``pt_out_data[164]`` east   M6         36.880
   ``pt_out_data[165]`` east   M6         37.008
   ``pt_out_data[166]`` east   M6         37.072
   ``pt_out_data[167]`` east   M6         37.200
   ``pt_out_data[168]`` east   M6         37.328
   ``pt_out_data[169]`` east   M6         37.456
   ``pt_out_data[170]`` east   M6         37.584
   ``pt_out_data[171]`` east   M6         37.648
   ``pt_out_data[172]`` east   M6         37.776
   ``pt_out_data[173]`` east   M6         37.904
   ``pt_out_data[174]`` east   M6         38.416
   ``pt_out_data[175]`` east   M6         38.544
   ``pt_out_data[176]`` east   M6         38.608
   ``pt_out_data[177]`` east   M6         38.736
   ``pt_out_data[178]`` east   M6         38.864
   ``pt_out_data[179]`` east   M6         38.992
   ``pt_out_data[180]`` east   M6         39.120
   ``pt_out_data[181]`` east   M6         39.184
   ``pt_out_data[182]`` east   M6         40.080
   ``pt_out_data[183]`` east   M6         40.208
   ``pt_out_data[184]`` east   M6         40.336
   ``pt_out_data[185]`` east   M6         40.464
   ``pt_out_data[186]`` east   M6         40.528
   ``pt_out_data[187]`` east   M6         40.656
   ``pt_out_data[188]`` east   M6         40.784
   ``pt_out_data[189]`` east   M6         40.912
   ``pt_out_data[190]`` east   M6         41.040
   ``pt_out_data[191]`` east   M6         41.104
   ``pt_out_data[192]`` east   M6         41.232
   ``pt_out_data[193]`` east   M6         41.360
   ``pt_out_data[194]`` east   M6         41.488
   ``pt_out_data[195]`` east   M6         41.616
   ``pt_out_data[196]`` east   M6         41.680
   ``pt_out_data[197]`` east   M6         41.808
   ``pt_out_data[198]`` east   M6         41.936
   ``pt_out_data[199]`` east   M6         42.064
   ``pt_out_data[200]`` east   M6         42.128
   ``pt_out_data[201]`` east   M6         42.256
   ``pt_out_data[202]`` east   M6         42.384
   ``pt_out_data[203]`` east   M6         42.512
   ``pt_out_data[204]`` east   M6         42.640
   ``pt_out_data[205]`` east   M6         42.704
   ``pt_out_data[206]`` east   M6         42.832
   ``pt_out_data[207]`` east   M6         42.960
   ``pt_out_data[208]`` east   M6         43.088
   ``pt_out_data[209]`` east   M6         43.216
   ``pt_out_data[210]`` east   M6         43.280
   ``pt_out_data[211]`` east   M6         43.408
   ``pt_out_data[212]`` east   M6         43.536
   ``pt_out_data[213]`` east   M6         43.664
   ``pt_out_data[214]`` east   M6         43.792
   ``pt_out_data[215]`` east   M6         43.856
   ``pt_out_data[216]`` east   M6         43.984
   ``pt_out_data[217]`` east   M6         44.112
   ``pt_out_data[218]`` east   M6         44.240
   ``pt_out_data[219]`` east   M6         44.368
   ``pt_out_data[220]`` east   M6         44.432
   ``pt_out_data[221]`` east   M6         44.560
   ``pt_out_data[222]`` east   M6         45.456
   ``pt_out_data[223]`` east   M6         45.584
   ``pt_out_data[224]`` east   M6         45.712
   ``pt_out_data[225]`` east   M6         45.776
   ``pt_out_data[226]`` east   M6         45.904
   ``pt_out_data[227]`` east   M6         46.032
   ``pt_out_data[228]`` east   M6         46.160
   ``pt_out_data[229]`` east   M6         46.672
   ``pt_out_data[230]`` east   M6         46.736
   ``pt_out_data[231]`` east   M6         46.864
   ``pt_out_data[232]`` east   M6         46.992
   ``pt_out_data[233]`` east   M6         47.120
   ``pt_out_data[234]`` east   M6         47.248
   ``pt_out_data[235]`` east   M6         47.312
   ``pt_out_data[236]`` east   M6         47.440
   ``pt_out_data[237]`` east   M6         47.568
   ``pt_out_data[238]`` east   M6         47.696
   ``pt_out_data[239]`` east   M6         47.824
   ``pt_out_data[240]`` east   M6         47.888
   ``pt_out_data[241]`` east   M6         48.016
   ``pt_out_data[242]`` east   M6         48.144
   ``pt_out_data[243]`` east   M6         48.272
   ``pt_out_data[244]`` east   M6         48.336
   ``pt_out_data[245]`` east   M6         48.464
   ``pt_out_data[246]`` east   M6         48.592
   ``pt_out_data[247]`` east   M6         48.720
   ``pt_out_data[248]`` east   M6         49.232
   ``pt_out_data[249]`` east   M6         49.296
   ``pt_out_data[250]`` east   M6         49.424
   ``pt_out_data[251]`` east   M6         49.552
   ``pt_out_data[252]`` east   M6         49.680
   ``pt_out_data[253]`` east   M6         49.808
   ``pt_out_data[254]`` east   M6         49.872
   ``pt_out_data[255]`` east   M6         50.000
   ``pt_out_data[256]`` east   M6         50.896
   ``pt_out_data[257]`` east   M6         51.024
   ``pt_out_data[258]`` east   M6         51.152
   ``pt_out_data[259]`` east   M6         51.216
   ``pt_out_data[260]`` east   M6         51.344
   ``pt_out_data[261]`` east   M6         51.472
   ``pt_out_data[262]`` east   M6         51.600
   ``pt_out_data[263]`` east   M6         51.728
   ``pt_out_data[264]`` east   M6         51.792
   ``pt_out_data[265]`` east   M6         51.920
   ``pt_out_data[266]`` east   M6         52.048
   ``pt_out_data[267]`` east   M6         52.176
   ``pt_out_data[268]`` east   M6         52.304
   ``pt_out_data[269]`` east   M6         52.368
   ``pt_out_data[270]`` east   M6         52.496
   ``pt_out_data[271]`` east   M6         52.624
   ``pt_out_data[272]`` east   M6         52.752
   ``pt_out_data[273]`` east   M6         52.880
   ``pt_out_data[274]`` east   M6         52.944
   ``pt_out_data[275]`` east   M6         53.072
   ``pt_out_data[276]`` east   M6         53.200
   ``pt_out_data[277]`` east   M6         53.328
   ``pt_out_data[278]`` east   M6         53.456
   ``pt_out_data[279]`` east   M6         53.520
   ``pt_out_data[280]`` east   M6         53.648
   ``pt_out_data[281]`` east   M6         53.776
   ``pt_out_data[282]`` east   M6         53.904
   ``pt_out_data[283]`` east   M6         54.032
   ``pt_out_data[284]`` east   M6         54.096
   ``pt_out_data[285]`` east   M6         54.224
   ``pt_out_data[286]`` east   M6         54.352
   ``pt_out_data[287]`` east   M6         54.480
   ``pt_out_data[288]`` east   M6         54.608
   ``pt_out_data[289]`` east   M6         54.672
   ``pt_out_data[290]`` east   M6         54.800
   ``pt_out_data[291]`` east   M6         54.928
   ``pt_out_data[292]`` east   M6         55.056
   ``pt_out_data[293]`` east   M6         55.120
   ``pt_out_data[294]`` east   M6         55.248
   ``pt_out_data[295]`` east   M6         55.376
   ``pt_out_data[296]`` east   M6         56.272
   ``pt_out_data[297]`` east   M6         56.400
   ``pt_out_data[298]`` east   M6         56.464
   ``pt_out_data[299]`` east   M6         56.592
   ``pt_out_data[300]`` east   M6         56.720
   ``pt_out_data[301]`` east   M6         56.848
   ``pt_out_data[302]`` east   M6         56.976
   ``pt_out_data[303]`` east   M6         57.424
   ``pt_out_data[304]`` east   M6         57.552
   ``pt_out_data[305]`` east   M6         57.680
   ``pt_out_data[306]`` east   M6         57.808
   ``pt_out_data[307]`` east   M6         57.936
   ``pt_out_data[308]`` east   M6         58.000
   ``pt_out_data[309]`` east   M6         58.128
   ``pt_out_data[310]`` east   M6         58.256
   ``pt_out_data[311]`` east   M6         58.384
   ``pt_out_data[312]`` east   M6         58.512
   ``pt_out_data[313]`` east   M6         58.576
   ``pt_out_data[314]`` east   M6         58.704
   ``pt_out_data[315]`` east   M6         58.832
   ``pt_out_data[316]`` east   M6         58.960
   ``pt_out_data[317]`` east   M6         59.088
   ``pt_out_data[318]`` east   M6         59.152
   ``pt_out_data[319]`` east   M6         59.280
   ``pt_out_data[320]`` east   M6         59.408
   ``pt_out_data[321]`` east   M6         59.536
   ``pt_out_data[322]`` east   M6         60.048
   ``pt_out_data[323]`` east   M6         60.112
   ``pt_out_data[324]`` east   M6         60.240
   ``pt_out_data[325]`` east   M6         60.368
   ``pt_out_data[326]`` east   M6         60.496
   ``pt_out_data[327]`` east   M6         60.624
   ``pt_out_data[328]`` east   M6         60.688
   ``pt_out_data[329]`` east   M6         61.584
   ``pt_out_data[330]`` east   M6         61.712
   ``pt_out_data[331]`` east   M6         61.840
   ``pt_out_data[332]`` east   M6         61.968
   ``pt_out_data[333]`` east   M6         62.032
   ``pt_out_data[334]`` east   M6         62.160
   ``pt_out_data[335]`` east   M6         62.288
   ``pt_out_data[336]`` east   M6         62.416
   ``pt_out_data[337]`` east   M6         62.480
   ``pt_out_data[338]`` east   M6         62.608
   ``pt_out_data[339]`` east   M6         62.736
   ``pt_out_data[340]`` east   M6         62.864
   ``pt_out_data[341]`` east   M6         62.992
   ``pt_out_data[342]`` east   M6         63.056
   ``pt_out_data[343]`` east   M6         63.184
   ``pt_out_data[344]`` east   M6         63.312
   ``pt_out_data[345]`` east   M6         63.440
   ``pt_out_data[346]`` east   M6         63.568
   ``pt_out_data[347]`` east   M6         63.632
   ``pt_out_data[348]`` east   M6         63.760
   ``pt_out_data[349]`` east   M6         63.888
   ``pt_out_data[350]`` east   M6         64.016
   ``pt_out_data[351]`` east   M6         64.144
   ``pt_out_data[352]`` east   M6         64.208
   ``pt_out_data[353]`` east   M6         64.336
   ``pt_out_data[354]`` east   M6         64.464
   ``pt_out_data[355]`` east   M6         64.592
   ``pt_out_data[356]`` east   M6         64.720
   ``pt_out_data[357]`` east   M6         64.784
   ``pt_out_data[358]`` east   M6         64.912
   ``pt_out_data[359]`` east   M6         65.040
   ``pt_out_data[360]`` east   M6         65.168
   ``pt_out_data[361]`` east   M6         65.296
   ``pt_out_data[362]`` east   M6         65.360
   ``pt_out_data[363]`` east   M6         65.488
   ``pt_out_data[364]`` east   M6         65.616
   ``pt_out_data[365]`` east   M6         65.744
   ``pt_out_data[366]`` east   M6         65.872
   ``pt_out_data[367]`` east   M6         65.936
   ``pt_out_data[368]`` east   M6         66.064
   ``pt_out_data[369]`` east   M6         66.192
   ``pt_out_data[370]`` east   M6         67.088
   ``pt_out_data[371]`` east   M6         67.216
   ``pt_out_data[372]`` east   M6         67.280
   ``pt_out_data[373]`` east   M6         67.408
   ``pt_out_data[374]`` east   M6         67.536
   ``pt_out_data[375]`` east   M6         67.664
   ``pt_out_data[376]`` east   M6         68.176
   ``pt_out_data[377]`` east   M6         68.240
   ``pt_out_data[378]`` east   M6         68.368
   ``pt_out_data[379]`` east   M6         68.496
   ``pt_out_data[380]`` east   M6         68.624
   ``pt_out_data[381]`` east   M6         68.688
   ``pt_out_data[382]`` east   M6         68.816
   ``pt_out_data[383]`` east   M6         68.944
   ``pt_out_data[384]`` east   M6         69.072
   ``pt_out_data[385]`` east   M6         69.200
   ``pt_out_data[386]`` east   M6         69.264
   ``pt_out_data[387]`` east   M6         69.392
   ``pt_out_data[388]`` east   M6         69.520
   ``pt_out_data[389]`` east   M6         69.648
   ``pt_out_data[390]`` east   M6         69.776
   ``pt_out_data[391]`` east   M6         69.840
   ``pt_out_data[392]`` east   M6         69.968
   ``pt_out_data[393]`` east   M6         70.096
   ``pt_out_data[394]`` east   M6         70.224
   ``pt_out_data[395]`` east   M6         70.352
   ``pt_out_data[396]`` east   M6         70.800
   ``pt_out_data[397]`` east   M6         70.928
   ``pt_out_data[398]`` east   M6         71.056
   ``pt_out_data[399]`` east   M6         71.184
   ``pt_out_data[400]`` east   M6         71.312
   ``pt_out_data[401]`` east   M6         71.376
   ``pt_out_data[402]`` east   M6         71.504
   ``pt_out_data[403]`` east   M6         72.400
   ``pt_out_data[404]`` east   M6         72.528
   ``pt_out_data[405]`` east   M6         72.656
   ``pt_out_data[406]`` east   M6         72.720
   ``pt_out_data[407]`` east   M6         72.848
   ``pt_out_data[408]`` east   M6         72.976
   ``pt_out_data[409]`` east   M6         73.104
   ``pt_out_data[410]`` east   M6         73.232
   ``pt_out_data[411]`` east   M6         73.296
   ``pt_out_data[412]`` east   M6         73.424
   ``pt_out_data[413]`` east   M6         73.552
   ``pt_out_data[414]`` east   M6         73.680
   ``pt_out_data[415]`` east   M6         73.808
   ``pt_out_data[416]`` east   M6         73.872
   ``pt_out_data[417]`` east   M6         74.000
   ``pt_out_data[418]`` east   M6         74.128
   ``pt_out_data[419]`` east   M6         74.256
   ``pt_out_data[420]`` east   M6         74.384
   ``pt_out_data[421]`` east   M6         74.448
   ``pt_out_data[422]`` east   M6         74.576
   ``pt_out_data[423]`` east   M6         74.704
   ``pt_out_data[424]`` east   M6         74.832
   ``pt_out_data[425]`` east   M6         74.896
   ``pt_out_data[426]`` east   M6         75.024
   ``pt_out_data[427]`` east   M6         75.152
   ``pt_out_data[428]`` east   M6         75.280
   ``pt_out_data[429]`` east   M6         75.408
   ``pt_out_data[430]`` east   M6         75.472
   ``pt_out_data[431]`` east   M6         75.600
   ``pt_out_data[432]`` east   M6         75.728
   ``pt_out_data[433]`` east   M6         75.856
   ``pt_out_data[434]`` east   M6         75.984
   ``pt_out_data[435]`` east   M6         76.048
   ``pt_out_data[436]`` east   M6         76.176
   ``pt_out_data[437]`` east   M6         76.304
   ``pt_out_data[438]`` east   M6         76.432
   ``pt_out_data[439]`` east   M6         76.560
   ``pt_out_data[440]`` east   M6         76.624
   ``pt_out_data[441]`` east   M6         76.752
   ``pt_out_data[442]`` east   M6         76.880
   ``pt_out_data[443]`` east   M6         77.776
   ``pt_out_data[444]`` east   M6         77.904
   ``pt_out_data[445]`` east   M6         77.968
   ``pt_out_data[446]`` east   M6         78.096
   ``pt_out_data[447]`` east   M6         78.224
   ``pt_out_data[448]`` east   M6         78.352
   ``pt_out_data[449]`` east   M6         78.480
   ``pt_out_data[450]`` east   M6         78.544
   ``pt_out_data[451]`` east   M6         79.056
   ``pt_out_data[452]`` east   M6         79.184
   ``pt_out_data[453]`` east   M6         79.312
   ``pt_out_data[454]`` east   M6         79.440
   ``pt_out_data[455]`` east   M6         79.504
   ``pt_out_data[456]`` east   M6         79.632
   ``pt_out_data[457]`` east   M6         79.760
   ``pt_out_data[458]`` east   M6         79.888
   ``pt_out_data[459]`` east   M6         80.016
   ``pt_out_data[460]`` east   M6         80.080
   ``pt_out_data[461]`` east   M6         80.208
   ``pt_out_data[462]`` east   M6         80.336
   ``pt_out_data[463]`` east   M6         80.464
   ``pt_out_data[464]`` east   M6         80.592
   ``pt_out_data[465]`` east   M6         80.656
   ``pt_out_data[466]`` east   M6         80.784
   ``pt_out_data[467]`` east   M6         80.912
   ``pt_out_data[468]`` east   M6         81.040
   ``pt_out_data[469]`` east   M6         81.104
   ``pt_out_data[470]`` east   M6         81.616
   ``pt_out_data[471]`` east   M6         81.744
   ``pt_out_data[472]`` east   M6         81.872
   ``pt_out_data[473]`` east   M6         82.000
   ``pt_out_data[474]`` east   M6         82.064
   ``pt_out_data[475]`` east   M6         82.192
   ``pt_out_data[476]`` east   M6         82.320
   ``pt_out_data[477]`` east   M6         83.216
   ``pt_out_data[478]`` east   M6         83.344
   ``pt_out_data[479]`` east   M6         83.408
   ``pt_out_data[480]`` east   M6         83.536
   ``pt_out_data[481]`` east   M6         83.664
   ``pt_out_data[482]`` east   M6         83.792
   ``pt_out_data[483]`` east   M6         83.920
   ``pt_out_data[484]`` east   M6         83.984
   ``pt_out_data[485]`` east   M6         84.112
   ``pt_out_data[486]`` east   M6         84.240
   ``pt_out_data[487]`` east   M6         84.368
   ``pt_out_data[488]`` east   M6         84.496
   ``pt_out_data[489]`` east   M6         84.560
   ``pt_out_data[490]`` east   M6         84.688
   ``pt_out_data[491]`` east   M6         84.816
   ``pt_out_data[492]`` east   M6         84.944
   ``pt_out_data[493]`` east   M6         85.072
   ``pt_out_data[494]`` east   M6         85.136
   ``pt_out_data[495]`` east   M6         85.264
   ``pt_out_data[496]`` east   M6         85.392
   ``pt_out_data[497]`` east   M6         85.520
   ``pt_out_data[498]`` east   M6         85.648
   ``pt_out_data[499]`` east   M6         85.712
   ``pt_out_data[500]`` east   M6         85.840
   ``pt_out_data[501]`` east   M6         85.968
   ``pt_out_data[502]`` east   M6         86.096
   ``pt_out_data[503]`` east   M6         86.224
   ``pt_out_data[504]`` east   M6         86.288
   ``pt_out_data[505]`` east   M6         86.416
   ``pt_out_data[506]`` east   M6         86.544
   ``pt_out_data[507]`` east   M6         86.672
   ``pt_out_data[508]`` east   M6         86.800
   ``pt_out_data[509]`` east   M6         86.864
   ``pt_out_data[510]`` east   M6         86.992
   ``pt_out_data[511]`` east   M6         87.120
   ``pt_out_ecc[0]``    east   M6         87.248
   ``pt_out_ecc[1]``    east   M6         87.312
   ``pt_out_ecc[2]``    east   M6         87.440
   ``pt_out_ecc[3]``    east   M6         87.568
   ``pt_out_ecc[4]``    east   M6         87.696
   ``pt_out_ecc[5]``    east   M6         88.592
   ``pt_out_ecc[6]``    east   M6         88.656
   ``pt_out_ecc[7]``    east   M6         88.784
   ``pt_out_ecc[8]``    east   M6         88.912
   ``pt_out_ecc[9]``    east   M6         89.040
   ``pt_out_ecc[10]``   east   M6         89.168
   ``pt_out_ecc[11]``   east   M6         89.232
   ``pt_out_ecc[12]``   east   M6         89.360
   ``pt_out_ecc[13]``   east   M6         89.872
   ``pt_out_ecc[14]``   east   M6         90.000
   ``pt_out_ecc[15]``   east   M6         90.128
   ``pt_out_ecc[16]``   east   M6         90.192
   ``pt_out_ecc[17]``   east   M6         90.320
   ``pt_out_ecc[18]``   east   M6         90.448
   ``pt_out_ecc[19]``   east   M6         90.576
   ``pt_out_ecc[20]``   east   M6         90.704
   ``pt_out_ecc[21]``   east   M6         90.768
   ``pt_out_ecc[22]``   east   M6         90.896
   ``pt_out_ecc[23]``   east   M6         91.024
   ``pt_out_ecc[24]``   east   M6         91.152
   ``pt_out_ecc[25]``   east   M6         91.280
   ``pt_out_ecc[26]``   east   M6         91.344
   ``pt_out_ecc[27]``   east   M6         91.472
   ``pt_out_ecc[28]``   east   M6         91.600
   ``pt_out_ecc[29]``   east   M6         91.728
   ``pt_out_ecc[30]``   east   M6         91.856
   ``pt_out_ecc[31]``   east   M6         91.920
   ``pt_out_ecc[32]``   east   M6         92.432
   ``pt_out_ecc[33]``   east   M6         92.560
   ``pt_out_ecc[34]``   east   M6         92.688
   ``pt_out_ecc[35]``   east   M6         92.816
   ``pt_out_ecc[36]``   east   M6         92.880
   ``pt_out_ecc[37]``   east   M6         93.008
   ``pt_out_ecc[38]``   east   M6         93.136
   ``pt_out_ecc[39]``   east   M6         94.032
   ``pt_out_ecc[40]``   east   M6         94.160
   ``pt_out_ecc[41]``   east   M6         94.224
   ``pt_out_ecc[42]``   east   M6         94.352
   ``pt_out_ecc[43]``   east   M6         94.480
   ``pt_out_ecc[44]``   east   M6         94.608
   ``pt_out_ecc[45]``   east   M6         94.672
   ``pt_out_ecc[46]``   east   M6         94.800
   ``pt_out_ecc[47]``   east   M6         94.928
   ``pt_out_ecc[48]``   east   M6         95.056
   ``pt_out_ecc[49]``   east   M6         95.184
   ``pt_out_ecc[50]``   east   M6         95.248
   ``pt_out_ecc[51]``   east   M6         95.376
   ``pt_out_ecc[52]``   east   M6         95.504
   ``pt_out_ecc[53]``   east   M6         95.632
   ``pt_out_ecc[54]``   east   M6         95.760
   ``pt_out_ecc[55]``   east   M6         95.824
   ``pt_out_ecc[56]``   east   M6         95.952
   ``pt_out_ecc[57]``   east   M6         96.080
   ``pt_out_ecc[58]``   east   M6         96.208
   ``pt_out_ecc[59]``   east   M6         96.336
   ``pt_out_ecc[60]``   east   M6         96.400
   ``pt_out_ecc[61]``   east   M6         96.528
   ``pt_out_ecc[62]``   east   M6         96.656
   ``pt_out_ecc[63]``   east   M6         96.784
   ``pt_out_valid``     east   M6         96.912
   ``scan_in[0]``       south  M5          7.788
   ``scan_in[1]``       south  M5         21.564
   ``scan_in[2]``       south  M5         35.340
   ``scan_in[3]``       south  M5         49.116
   ``scan_in[4]``       south  M5         62.892
   ``scan_in[5]``       south  M5         76.620
   ``scan_in[6]``       south  M5         90.396
   ``scan_in[7]``       south  M5        104.172
   ``scan_in[8]``       south  M5        117.948
   ``scan_in[9]``       south  M5        131.724
   ``scan_in[10]``      south  M5        145.500
   ``scan_in[11]``      south  M5        159.276
   ``scan_in[12]``      south  M5        173.052
   ``scan_in[13]``      south  M5        186.828
   ``scan_in[14]``      south  M5        200.604
   ``scan_in[15]``      south  M5        214.380
   ``scan_out[0]``      south  M5          8.172
   ``scan_out[1]``      south  M5         21.948
   ``scan_out[2]``      south  M5         35.724
   ``scan_out[3]``      south  M5         49.500
   ``scan_out[4]``      south  M5         63.276
   ``scan_out[5]``      south  M5         77.004
   ``scan_out[6]``      south  M5         90.780
   ``scan_out[7]``      south  M5        104.556
   ``scan_out[8]``      south  M5        118.332
   ``scan_out[9]``      south  M5        132.108
   ``scan_out[10]``     south  M5        145.884
   ``scan_out[11]``     south  M5        159.660
   ``scan_out[12]``     south  M5        173.436
   ``scan_out[13]``     south  M5        187.212
   ``scan_out[14]``     south  M5        200.988
   ``scan_out[15]``     south  M5        214.764
   ``ex_data[0]``       south  M5        107.436
   ``ex_data[1]``       south  M5        111.756
   ``ex_data[2]``       south  M5        112.236
   ``ex_data[3]``       south  M5        109.116
   ``ex_data[4]``       south  M5        109.980
   ``ex_data[5]``       south  M5        112.284
   ``ex_data[6]``       south  M5        108.492
   ``ex_data[7]``       south  M5        108.252
   ``ex_data[8]``       south  M5        107.916
   ``ex_data[9]``       south  M5        112.812
   ``ex_data[10]``      south  M5        112.956
   ``ex_data[11]``      south  M5        110.460
   ``ex_data[12]``      south  M5        113.148
   ``ex_data[13]``      south  M5        110.124
   ``ex_data[14]``      south  M5        110.076
   ``ex_data[15]``      south  M5        110.028
   ``ex_data[16]``      south  M5        111.708
   ``ex_data[17]``      south  M5        113.196
   ``ex_data[18]``      south  M5        109.932
   ``ex_data[19]``      south  M5        109.884
   ``ex_data[20]``      south  M5        109.836
   ``ex_data[21]``      south  M5        113.244
   ``ex_data[22]``      south  M5        109.740
   ``ex_data[23]``      south  M5        111.804
   ``ex_data[24]``      south  M5        111.420
   ``ex_data[25]``      south  M5        109.644
   ``ex_data[26]``      south  M5        113.292
   ``ex_data[27]``      south  M5        111.852
   ``ex_data[28]``      south  M5        109.548
   ``ex_data[29]``      south  M5        111.228
   ``ex_data[30]``      south  M5        113.340
   ``ex_data[31]``      south  M5        109.404
   ``ex_data[32]``      south  M5        109.356
   ``ex_data[33]``      south  M5        109.308
   ``ex_data[34]``      south  M5        111.948
   ``ex_data[35]``      south  M5        109.260
   ``ex_data[36]``      south  M5        109.212
   ``ex_data[37]``      south  M5        113.388
   ``ex_data[38]``      south  M5        111.996
   ``ex_data[39]``      south  M5        109.164
   ``ex_data[40]``      south  M5        109.068
   ``ex_data[41]``      south  M5        112.044
   ``ex_data[42]``      south  M5        111.084
   ``ex_data[43]``      south  M5        108.972
   ``ex_data[44]``      south  M5        109.596
   ``ex_data[45]``      south  M5        112.092
   ``ex_data[46]``      south  M5        108.924
   ``ex_data[47]``      south  M5        109.788
   ``ex_data[48]``      south  M5        113.436
   ``ex_data[49]``      south  M5        112.140
   ``ex_data[50]``      south  M5        108.876
   ``ex_data[51]``      south  M5        108.828
   ``ex_data[52]``      south  M5        112.188
   ``ex_data[53]``      south  M5        110.316
   ``ex_data[54]``      south  M5        108.780
   ``ex_data[55]``      south  M5        110.508
   ``ex_data[56]``      south  M5        113.484
   ``ex_data[57]``      south  M5        108.732
   ``ex_data[58]``      south  M5        110.700
   ``ex_data[59]``      south  M5        108.684
   ``ex_data[60]``      south  M5        109.452
   ``ex_data[61]``      south  M5        111.036
   ``ex_data[62]``      south  M5        108.636
   ``ex_data[63]``      south  M5        112.332
   ``ex_data[64]``      south  M5        112.620
   ``ex_data[65]``      south  M5        109.020
   ``ex_data[66]``      south  M5        108.588
   ``ex_data[67]``      south  M5        112.380
   ``ex_data[68]``      south  M5        113.532
   ``ex_data[69]``      south  M5        108.540
   ``ex_data[70]``      south  M5        112.428
   ``ex_data[71]``      south  M5        108.444
   ``ex_data[72]``      south  M5        108.396
   ``ex_data[73]``      south  M5        109.500
   ``ex_data[74]``      south  M5        112.476
   ``ex_data[75]``      south  M5        113.580
   ``ex_data[76]``      south  M5        108.348
   ``ex_data[77]``      south  M5        109.692
   ``ex_data[78]``      south  M5        112.524
   ``ex_data[79]``      south  M5        108.300
   ``ex_data[80]``      south  M5        108.204
   ``ex_data[81]``      south  M5        112.572
   ``ex_data[82]``      south  M5        108.156
   ``ex_data[83]``      south  M5        108.108
   ``ex_data[84]``      south  M5        108.060
   ``ex_data[85]``      south  M5        113.628
   ``ex_data[86]``      south  M5        108.012
   ``ex_data[87]``      south  M5        110.748
   ``ex_data[88]``      south  M5        107.964
   ``ex_data[89]``      south  M5        112.668
   ``ex_data[90]``      south  M5        107.868
   ``ex_data[91]``      south  M5        107.820
   ``ex_data[92]``      south  M5        112.716
   ``ex_data[93]``      south  M5        107.772
   ``ex_data[94]``      south  M5        107.724
   ``ex_data[95]``      south  M5        111.660
   ``ex_data[96]``      south  M5        112.764
   ``ex_data[97]``      south  M5        107.676
   ``ex_data[98]``      south  M5        113.676
   ``ex_data[99]``      south  M5        107.628
   ``ex_data[100]``     south  M5        112.860
   ``ex_data[101]``     south  M5        111.180
   ``ex_data[102]``     south  M5        111.324
   ``ex_data[103]``     south  M5        111.132
   ``ex_data[104]``     south  M5        113.724
   ``ex_data[105]``     south  M5        112.908
   ``ex_data[106]``     south  M5        111.372
   ``ex_data[107]``     south  M5        110.988
   ``ex_data[108]``     south  M5        110.940
   ``ex_data[109]``     south  M5        110.892
   ``ex_data[110]``     south  M5        110.844
   ``ex_data[111]``     south  M5        110.796
   ``ex_data[112]``     south  M5        111.900
   ``ex_data[113]``     south  M5        111.468
   ``ex_data[114]``     south  M5        113.004
   ``ex_data[115]``     south  M5        110.652
   ``ex_data[116]``     south  M5        110.604
   ``ex_data[117]``     south  M5        111.516
   ``ex_data[118]``     south  M5        110.556
   ``ex_data[119]``     south  M5        113.052
   ``ex_data[120]``     south  M5        111.564
   ``ex_data[121]``     south  M5        110.412
   ``ex_data[122]``     south  M5        110.364
   ``ex_data[123]``     south  M5        113.100
   ``ex_data[124]``     south  M5        111.612
   ``ex_data[125]``     south  M5        110.268
   ``ex_data[126]``     south  M5        110.220
   ``ex_data[127]``     south  M5        110.172
   ``ex_valid``         south  M5        107.484
   ``ex_ready``         south  M5        107.532
   ``ex_last``          south  M5        107.580
   ``scan_en``          south  M5        111.276
   ``pt_in_data[0]``    west   M6         13.008
   ``pt_in_data[1]``    west   M6         13.136
   ``pt_in_data[2]``    west   M6         13.264
   ``pt_in_data[3]``    west   M6         13.392
   ``pt_in_data[4]``    west   M6         13.520
   ``pt_in_data[5]``    west   M6         13.584
   ``pt_in_data[6]``    west   M6         13.712
   ``pt_in_data[7]``    west   M6         14.224
   ``pt_in_data[8]``    west   M6         14.352
   ``pt_in_data[9]``    west   M6         14.480
   ``pt_in_data[10]``   west   M6         14.544
   ``pt_in_data[11]``   west   M6         14.672
   ``pt_in_data[12]``   west   M6         14.800
   ``pt_in_data[13]``   west   M6         14.928
   ``pt_in_data[14]``   west   M6         15.056
   ``pt_in_data[15]``   west   M6         15.120
   ``pt_in_data[16]``   west   M6         15.248
   ``pt_in_data[17]``   west   M6         15.376
   ``pt_in_data[18]``   west   M6         15.504
   ``pt_in_data[19]``   west   M6         15.632
   ``pt_in_data[20]``   west   M6         15.696
   ``pt_in_data[21]``   west   M6         15.824
   ``pt_in_data[22]``   west   M6         15.952
   ``pt_in_data[23]``   west   M6         16.080
   ``pt_in_data[24]``   west   M6         16.144
   ``pt_in_data[25]``   west   M6         16.272
   ``pt_in_data[26]``   west   M6         16.784
   ``pt_in_data[27]``   west   M6         16.912
   ``pt_in_data[28]``   west   M6         17.040
   ``pt_in_data[29]``   west   M6         17.104
   ``pt_in_data[30]``   west   M6         17.232
   ``pt_in_data[31]``   west   M6         17.360
   ``pt_in_data[32]``   west   M6         17.488
   ``pt_in_data[33]``   west   M6         18.384
   ``pt_in_data[34]``   west   M6         18.448
   ``pt_in_data[35]``   west   M6         18.576
   ``pt_in_data[36]``   west   M6         18.704
   ``pt_in_data[37]``   west   M6         18.832
   ``pt_in_data[38]``   west   M6         18.960
   ``pt_in_data[39]``   west   M6         19.024
   ``pt_in_data[40]``   west   M6         19.152
   ``pt_in_data[41]``   west   M6         19.280
   ``pt_in_data[42]``   west   M6         19.408
   ``pt_in_data[43]``   west   M6         19.536
   ``pt_in_data[44]``   west   M6         19.600
   ``pt_in_data[45]``   west   M6         19.728
   ``pt_in_data[46]``   west   M6         19.856
   ``pt_in_data[47]``   west   M6         19.984
   ``pt_in_data[48]``   west   M6         20.112
   ``pt_in_data[49]``   west   M6         20.176
   ``pt_in_data[50]``   west   M6         20.304
   ``pt_in_data[51]``   west   M6         20.432
   ``pt_in_data[52]``   west   M6         20.560
   ``pt_in_data[53]``   west   M6         20.688
   ``pt_in_data[54]``   west   M6         20.752
   ``pt_in_data[55]``   west   M6         20.880
   ``pt_in_data[56]``   west   M6         21.008
   ``pt_in_data[57]``   west   M6         21.136
   ``pt_in_data[58]``   west   M6         21.264
   ``pt_in_data[59]``   west   M6         21.328
   ``pt_in_data[60]``   west   M6         21.456
   ``pt_in_data[61]``   west   M6         21.584
   ``pt_in_data[62]``   west   M6         21.712
   ``pt_in_data[63]``   west   M6         21.840
   ``pt_in_data[64]``   west   M6         21.904
   ``pt_in_data[65]``   west   M6         22.032
   ``pt_in_data[66]``   west   M6         22.160
   ``pt_in_data[67]``   west   M6         22.288
   ``pt_in_data[68]``   west   M6         22.352
   ``pt_in_data[69]``   west   M6         22.480
   ``pt_in_data[70]``   west   M6         22.608
   ``pt_in_data[71]``   west   M6         22.736
   ``pt_in_data[72]``   west   M6         22.864
   ``pt_in_data[73]``   west   M6         22.928
   ``pt_in_data[74]``   west   M6         23.824
   ``pt_in_data[75]``   west   M6         23.952
   ``pt_in_data[76]``   west   M6         24.080
   ``pt_in_data[77]``   west   M6         24.208
   ``pt_in_data[78]``   west   M6         24.272
   ``pt_in_data[79]``   west   M6         24.400
   ``pt_in_data[80]``   west   M6         24.528
   ``pt_in_data[81]``   west   M6         25.040
   ``pt_in_data[82]``   west   M6         25.168
   ``pt_in_data[83]``   west   M6         25.232
   ``pt_in_data[84]``   west   M6         25.360
   ``pt_in_data[85]``   west   M6         25.488
   ``pt_in_data[86]``   west   M6         25.616
   ``pt_in_data[87]``   west   M6         25.744
   ``pt_in_data[88]``   west   M6         25.808
   ``pt_in_data[89]``   west   M6         25.936
   ``pt_in_data[90]``   west   M6         26.064
   ``pt_in_data[91]``   west   M6         26.192
   ``pt_in_data[92]``   west   M6         26.320
   ``pt_in_data[93]``   west   M6         26.384
   ``pt_in_data[94]``   west   M6         26.512
   ``pt_in_data[95]``   west   M6         26.640
   ``pt_in_data[96]``   west   M6         26.768
   ``pt_in_data[97]``   west   M6         26.896
   ``pt_in_data[98]``   west   M6         26.960
   ``pt_in_data[99]``   west   M6         27.088
   ``pt_in_data[100]``  west   M6         27.600
   ``pt_in_data[101]``  west   M6         27.728
   ``pt_in_data[102]``  west   M6         27.856
   ``pt_in_data[103]``  west   M6         27.920
   ``pt_in_data[104]``  west   M6         28.048
   ``pt_in_data[105]``  west   M6         28.176
   ``pt_in_data[106]``  west   M6         28.304
   ``pt_in_data[107]``  west   M6         29.200
   ``pt_in_data[108]``  west   M6         29.264
   ``pt_in_data[109]``  west   M6         29.392
   ``pt_in_data[110]``  west   M6         29.520
   ``pt_in_data[111]``  west   M6         29.648
   ``pt_in_data[112]``  west   M6         29.712
   ``pt_in_data[113]``  west   M6         29.840
   ``pt_in_data[114]``  west   M6         29.968
   ``pt_in_data[115]``  west   M6         30.096
   ``pt_in_data[116]``  west   M6         30.224
   ``pt_in_data[117]``  west   M6         30.288
   ``pt_in_data[118]``  west   M6         30.416
   ``pt_in_data[119]``  west   M6         30.544
   ``pt_in_data[120]``  west   M6         30.672
   ``pt_in_data[121]``  west   M6         30.800
   ``pt_in_data[122]``  west   M6         30.864
   ``pt_in_data[123]``  west   M6         30.992
   ``pt_in_data[124]``  west   M6         31.120
   ``pt_in_data[125]``  west   M6         31.248
   ``pt_in_data[126]``  west   M6         31.376
   ``pt_in_data[127]``  west   M6         31.440
   ``pt_in_data[128]``  west   M6         31.568
   ``pt_in_data[129]``  west   M6         31.696
   ``pt_in_data[130]``  west   M6         31.824
   ``pt_in_data[131]``  west   M6         31.952
   ``pt_in_data[132]``  west   M6         32.016
   ``pt_in_data[133]``  west   M6         32.144
   ``pt_in_data[134]``  west   M6         32.272
   ``pt_in_data[135]``  west   M6         32.400
   ``pt_in_data[136]``  west   M6         32.528
   ``pt_in_data[137]``  west   M6         32.592
   ``pt_in_data[138]``  west   M6         32.720
   ``pt_in_data[139]``  west   M6         32.848
   ``pt_in_data[140]``  west   M6         32.976
   ``pt_in_data[141]``  west   M6         33.104
   ``pt_in_data[142]``  west   M6         33.168
   ``pt_in_data[143]``  west   M6         33.296
   ``pt_in_data[144]``  west   M6         33.424
   ``pt_in_data[145]``  west   M6         33.552
   ``pt_in_data[146]``  west   M6         33.680
   ``pt_in_data[147]``  west   M6         33.744
   ``pt_in_data[148]``  west   M6         34.640
   ``pt_in_data[149]``  west   M6         34.768
   ``pt_in_data[150]``  west   M6         34.896
   ``pt_in_data[151]``  west   M6         35.024
   ``pt_in_data[152]``  west   M6         35.088
   ``pt_in_data[153]``  west   M6         35.216
   ``pt_in_data[154]``  west   M6         35.344
   ``pt_in_data[155]``  west   M6         35.856
   ``pt_in_data[156]``  west   M6         35.920
   ``pt_in_data[157]``  west   M6         36.048
   ``pt_in_data[158]``  west   M6         36.176
   ``pt_in_data[159]``  west   M6         36.304
   ``pt_in_data[160]``  west   M6         36.432
   ``pt_in_data[161]``  west   M6         36.496
   ``pt_in_data[162]``  west   M6         36.624
   ``pt_in_data[163]``  west   M6         36.752
   ``pt_in_data[164]``  west   M6         36.880
   ``pt_in_data[165]``  west   M6         37.008
   ``pt_in_data[166]``  west   M6         37.072
   ``pt_in_data[167]``  west   M6         37.200
   ``pt_in_data[168]``  west   M6         37.328
   ``pt_in_data[169]``  west   M6         37.456
   ``pt_in_data[170]``  west   M6         37.584
   ``pt_in_data[171]``  west   M6         37.648
   ``pt_in_data[172]``  west   M6         37.776
   ``pt_in_data[173]``  west   M6         37.904
   ``pt_in_data[174]``  west   M6         38.416
   ``pt_in_data[175]``  west   M6         38.544
   ``pt_in_data[176]``  west   M6         38.608
   ``pt_in_data[177]``  west   M6         38.736
   ``pt_in_data[178]``  west   M6         38.864
   ``pt_in_data[179]``  west   M6         38.992
   ``pt_in_data[180]``  west   M6         39.120
   ``pt_in_data[181]``  west   M6         39.184
   ``pt_in_data[182]``  west   M6         40.080
   ``pt_in_data[183]``  west   M6         40.208
   ``pt_in_data[184]``  west   M6         40.336
   ``pt_in_data[185]``  west   M6         40.464
   ``pt_in_data[186]``  west   M6         40.528
   ``pt_in_data[187]``  west   M6         40.656
   ``pt_in_data[188]``  west   M6         40.784
   ``pt_in_data[189]``  west   M6         40.912
   ``pt_in_data[190]``  west   M6         41.040
   ``pt_in_data[191]``  west   M6         41.104
   ``pt_in_data[192]``  west   M6         41.232
   ``pt_in_data[193]``  west   M6         41.360
   ``pt_in_data[194]``  west   M6         41.488
   ``pt_in_data[195]``  west   M6         41.616
   ``pt_in_data[196]``  west   M6         41.680
   ``pt_in_data[197]``  west   M6         41.808
   ``pt_in_data[198]``  west   M6         41.936
   ``pt_in_data[199]``  west   M6         42.064
   ``pt_in_data[200]``  west   M6         42.128
   ``pt_in_data[201]``  west   M6         42.256
   ``pt_in_data[202]``  west   M6         42.384
   ``pt_in_data[203]``  west   M6         42.512
   ``pt_in_data[204]``  west   M6         42.640
   ``pt_in_data[205]``  west   M6         42.704
   ``pt_in_data[206]``  west   M6         42.832
   ``pt_in_data[207]``  west   M6         42.960
   ``pt_in_data[208]``  west   M6         43.088
   ``pt_in_data[209]``  west   M6         43.216
   ``pt_in_data[210]``  west   M6         43.280
   ``pt_in_data[211]``  west   M6         43.408
   ``pt_in_data[212]``  west   M6         43.536
   ``pt_in_data[213]``  west   M6         43.664
   ``pt_in_data[214]``  west   M6         43.792
   ``pt_in_data[215]``  west   M6         43.856
   ``pt_in_data[216]``  west   M6         43.984
   ``pt_in_data[217]``  west   M6         44.112
   ``pt_in_data[218]``  west   M6         44.240
   ``pt_in_data[219]``  west   M6         44.368
   ``pt_in_data[220]``  west   M6         44.432
   ``pt_in_data[221]``  west   M6         44.560
   ``pt_in_data[222]``  west   M6         45.456
   ``pt_in_data[223]``  west   M6         45.584
   ``pt_in_data[224]``  west   M6         45.712
   ``pt_in_data[225]``  west   M6         45.776
   ``pt_in_data[226]``  west   M6         45.904
   ``pt_in_data[227]``  west   M6         46.032
   ``pt_in_data[228]``  west   M6         46.160
   ``pt_in_data[229]``  west   M6         46.672
   ``pt_in_data[230]``  west   M6         46.736
   ``pt_in_data[231]``  west   M6         46.864
   ``pt_in_data[232]``  west   M6         46.992
   ``pt_in_data[233]``  west   M6         47.120
   ``pt_in_data[234]``  west   M6         47.248
   ``pt_in_data[235]``  west   M6         47.312
   ``pt_in_data[236]``  west   M6         47.440
   ``pt_in_data[237]``  west   M6         47.568
   ``pt_in_data[238]``  west   M6         47.696
   ``pt_in_data[239]``  west   M6         47.824
   ``pt_in_data[240]``  west   M6         47.888
   ``pt_in_data[241]``  west   M6         48.016
   ``pt_in_data[242]``  west   M6         48.144
   ``pt_in_data[243]``  west   M6         48.272
   ``pt_in_data[244]``  west   M6         48.336
   ``pt_in_data[245]``  west   M6         48.464
   ``pt_in_data[246]``  west   M6         48.592
   ``pt_in_data[247]``  west   M6         48.720
   ``pt_in_data[248]``  west   M6         49.232
   ``pt_in_data[249]``  west   M6         49.296
   ``pt_in_data[250]``  west   M6         49.424
   ``pt_in_data[251]``  west   M6         49.552
   ``pt_in_data[252]``  west   M6         49.680
   ``pt_in_data[253]``  west   M6         49.808
   ``pt_in_data[254]``  west   M6         49.872
   ``pt_in_data[255]``  west   M6         50.000
   ``pt_in_data[256]``  west   M6         50.896
   ``pt_in_data[257]``  west   M6         51.024
   ``pt_in_data[258]``  west   M6         51.152
   ``pt_in_data[259]``  west   M6         51.216
   ``pt_in_data[260]``  west   M6         51.344
   ``pt_in_data[261]``  west   M6         51.472
   ``pt_in_data[262]``  west   M6         51.600
   ``pt_in_data[263]``  west   M6         51.728
   ``pt_in_data[264]``  west   M6         51.792
   ``pt_in_data[265]``  west   M6         51.920
   ``pt_in_data[266]``  west   M6         52.048
   ``pt_in_data[267]``  west   M6         52.176
   ``pt_in_data[268]``  west   M6         52.304
   ``pt_in_data[269]``  west   M6         52.368
   ``pt_in_data[270]``  west   M6         52.496
   ``pt_in_data[271]``  west   M6         52.624
   ``pt_in_data[272]``  west   M6         52.752
   ``pt_in_data[273]``  west   M6         52.880
   ``pt_in_data[274]``  west   M6         52.944
   ``pt_in_data[275]``  west   M6         53.072
   ``pt_in_data[276]``  west   M6         53.200
   ``pt_in_data[277]``  west   M6         53.328
   ``pt_in_data[278]``  west   M6         53.456
   ``pt_in_data[279]``  west   M6         53.520
   ``pt_in_data[280]``  west   M6         53.648
   ``pt_in_data[281]``  west   M6         53.776
   ``pt_in_data[282]``  west   M6         53.904
   ``pt_in_data[283]``  west   M6         54.032
   ``pt_in_data[284]``  west   M6         54.096
   ``pt_in_data[285]``  west   M6         54.224
   ``pt_in_data[286]``  west   M6         54.352
   ``pt_in_data[287]``  west   M6         54.480
   ``pt_in_data[288]``  west   M6         54.608
   ``pt_in_data[289]``  west   M6         54.672
   ``pt_in_data[290]``  west   M6         54.800
   ``pt_in_data[291]``  west   M6         54.928
   ``pt_in_data[292]``  west   M6         55.056
   ``pt_in_data[293]``  west   M6         55.120
   ``pt_in_data[294]``  west   M6         55.248
   ``pt_in_data[295]``  west   M6         55.376
   ``pt_in_data[296]``  west   M6         56.272
   ``pt_in_data[297]``  west   M6         56.400
   ``pt_in_data[298]``  west   M6         56.464
   ``pt_in_data[299]``  west   M6         56.592
   ``pt_in_data[300]``  west   M6         56.720
   ``pt_in_data[301]``  west   M6         56.848
   ``pt_in_data[302]``  west   M6         56.976
   ``pt_in_data[303]``  west   M6         57.424
   ``pt_in_data[304]``  west   M6         57.552
   ``pt_in_data[305]``  west   M6         57.680
   ``pt_in_data[306]``  west   M6         57.808
   ``pt_in_data[307]``  west   M6         57.936
   ``pt_in_data[308]``  west   M6         58.000
   ``pt_in_data[309]``  west   M6         58.128
   ``pt_in_data[310]``  west   M6         58.256
   ``pt_in_data[311]``  west   M6         58.384
   ``pt_in_data[312]``  west   M6         58.512
   ``pt_in_data[313]``  west   M6         58.576
   ``pt_in_data[314]``  west   M6         58.704
   ``pt_in_data[315]``  west   M6         58.832
   ``pt_in_data[316]``  west   M6         58.960
   ``pt_in_data[317]``  west   M6         59.088
   ``pt_in_data[318]``  west   M6         59.152
   ``pt_in_data[319]``  west   M6         59.280
   ``pt_in_data[320]``  west   M6         59.408
   ``pt_in_data[321]``  west   M6         59.536
   ``pt_in_data[322]``  west   M6         60.048
   ``pt_in_data[323]``  west   M6         60.112
   ``pt_in_data[324]``  west   M6         60.240
   ``pt_in_data[325]``  west   M6         60.368
   ``pt_in_data[326]``  west   M6         60.496
   ``pt_in_data[327]``  west   M6         60.624
   ``pt_in_data[328]``  west   M6         60.688
   ``pt_in_data[329]``  west   M6         61.584
   ``pt_in_data[330]``  west   M6         61.712
   ``pt_in_data[331]``  west   M6         61.840
   ``pt_in_data[332]``  west   M6         61.968
   ``pt_in_data[333]``  west   M6         62.032
   ``pt_in_data[334]``  west   M6         62.160
   ``pt_in_data[335]``  west   M6         62.288
   ``pt_in_data[336]``  west   M6         62.416
   ``pt_in_data[337]``  west   M6         62.480
   ``pt_in_data[338]``  west   M6         62.608
   ``pt_in_data[339]``  west   M6         62.736
   ``pt_in_data[340]``  west   M6         62.864
   ``pt_in_data[341]``  west   M6         62.992
   ``pt_in_data[342]``  west   M6         63.056
   ``pt_in_data[343]``  west   M6         63.184
   ``pt_in_data[344]``  west   M6         63.312
   ``pt_in_data[345]``  west   M6         63.440
   ``pt_in_data[346]``  west   M6         63.568
   ``pt_in_data[347]``  west   M6         63.632
   ``pt_in_data[348]``  west   M6         63.760
   ``pt_in_data[349]``  west   M6         63.888
   ``pt_in_data[350]``  west   M6         64.016
   ``pt_in_data[351]``  west   M6         64.144
   ``pt_in_data[352]``  west   M6         64.208
   ``pt_in_data[353]``  west   M6         64.336
   ``pt_in_data[354]``  west   M6         64.464
   ``pt_in_data[355]``  west   M6         64.592
   ``pt_in_data[356]``  west   M6         64.720
   ``pt_in_data[357]``  west   M6         64.784
   ``pt_in_data[358]``  west   M6         64.912
   ``pt_in_data[359]``  west   M6         65.040
   ``pt_in_data[360]``  west   M6         65.168
   ``pt_in_data[361]``  west   M6         65.296
   ``pt_in_data[362]``  west   M6         65.360
   ``pt_in_data[363]``  west   M6         65.488
   ``pt_in_data[364]``  west   M6         65.616
   ``pt_in_data[365]``  west   M6         65.744
   ``pt_in_data[366]``  west   M6         65.872
   ``pt_in_data[367]``  west   M6         65.936
   ``pt_in_data[368]``  west   M6         66.064
   ``pt_in_data[369]``  west   M6         66.192
   ``pt_in_data[370]``  west   M6         67.088
   ``pt_in_data[371]``  west   M6         67.216
   ``pt_in_data[372]``  west   M6         67.280
   ``pt_in_data[373]``  west   M6         67.408
   ``pt_in_data[374]``  west   M6         67.536
   ``pt_in_data[375]``  west   M6         67.664
   ``pt_in_data[376]``  west   M6         68.176
   ``pt_in_data[377]``  west   M6         68.240
   ``pt_in_data[378]``  west   M6         68.368
   ``pt_in_data[379]``  west   M6         68.496
   ``pt_in_data[380]``  west   M6         68.624
   ``pt_in_data[381]``  west   M6         68.688
   ``pt_in_data[382]``  west   M6         68.816
   ``pt_in_data[383]``  west   M6         68.944
   ``pt_in_data[384]``  west   M6         69.072
   ``pt_in_data[385]``  west   M6         69.200
   ``pt_in_data[386]``  west   M6         69.264
   ``pt_in_data[387]``  west   M6         69.392
   ``pt_in_data[388]``  west   M6         69.520
   ``pt_in_data[389]``  west   M6         69.648
   ``pt_in_data[390]``  west   M6         69.776
   ``pt_in_data[391]``  west   M6         69.840
   ``pt_in_data[392]``  west   M6         69.968
   ``pt_in_data[393]``  west   M6         70.096
   ``pt_in_data[394]``  west   M6         70.224
   ``pt_in_data[395]``  west   M6         70.352
   ``pt_in_data[396]``  west   M6         70.800
   ``pt_in_data[397]``  west   M6         70.928
   ``pt_in_data[398]``  west   M6         71.056
   ``pt_in_data[399]``  west   M6         71.184
   ``pt_in_data[400]``  west   M6         71.312
   ``pt_in_data[401]``  west   M6         71.376
   ``pt_in_data[402]``  west   M6         71.504
   ``pt_in_data[403]``  west   M6         72.400
   ``pt_in_data[404]``  west   M6         72.528
   ``pt_in_data[405]``  west   M6         72.656
   ``pt_in_data[406]``  west   M6         72.720
   ``pt_in_data[407]``  west   M6         72.848
   ``pt_in_data[408]``  west   M6         72.976
   ``pt_in_data[409]``  west   M6         73.104
   ``pt_in_data[410]``  west   M6         73.232
   ``pt_in_data[411]``  west   M6         73.296
   ``pt_in_data[412]``  west   M6         73.424
   ``pt_in_data[413]``  west   M6         73.552
   ``pt_in_data[414]``  west   M6         73.680
   ``pt_in_data[415]``  west   M6         73.808
   ``pt_in_data[416]``  west   M6         73.872
   ``pt_in_data[417]``  west   M6         74.000
   ``pt_in_data[418]``  west   M6         74.128
   ``pt_in_data[419]``  west   M6         74.256
   ``pt_in_data[420]``  west   M6         74.384
   ``pt_in_data[421]``  west   M6         74.448
   ``pt_in_data[422]``  west   M6         74.576
   ``pt_in_data[423]``  west   M6         74.704
   ``pt_in_data[424]``  west   M6         74.832
   ``pt_in_data[425]``  west   M6         74.896
   ``pt_in_data[426]``  west   M6         75.024
   ``pt_in_data[427]``  west   M6         75.152
   ``pt_in_data[428]``  west   M6         75.280
   ``pt_in_data[429]``  west   M6         75.408
   ``pt_in_data[430]``  west   M6         75.472
   ``pt_in_data[431]``  west   M6         75.600
   ``pt_in_data[432]``  west   M6         75.728
   ``pt_in_data[433]``  west   M6         75.856
   ``pt_in_data[434]``  west   M6         75.984
   ``pt_in_data[435]``  west   M6         76.048
   ``pt_in_data[436]``  west   M6         76.176
   ``pt_in_data[437]``  west   M6         76.304
   ``pt_in_data[438]``  west   M6         76.432
   ``pt_in_data[439]``  west   M6         76.560
   ``pt_in_data[440]``  west   M6         76.624
   ``pt_in_data[441]``  west   M6         76.752
   ``pt_in_data[442]``  west   M6         76.880
   ``pt_in_data[443]``  west   M6         77.776
   ``pt_in_data[444]``  west   M6         77.904
   ``pt_in_data[445]``  west   M6         77.968
   ``pt_in_data[446]``  west   M6         78.096
   ``pt_in_data[447]``  west   M6         78.224
   ``pt_in_data[448]``  west   M6         78.352
   ``pt_in_data[449]``  west   M6         78.480
   ``pt_in_data[450]``  west   M6         78.544
   ``pt_in_data[451]``  west   M6         79.056
   ``pt_in_data[452]``  west   M6         79.184
   ``pt_in_data[453]``  west   M6         79.312
   ``pt_in_data[454]``  west   M6         79.440
   ``pt_in_data[455]``  west   M6         79.504
   ``pt_in_data[456]``  west   M6         79.632
   ``pt_in_data[457]``  west   M6         79.760
   ``pt_in_data[458]``  west   M6         79.888
   ``pt_in_data[459]``  west   M6         80.016
   ``pt_in_data[460]``  west   M6         80.080
   ``pt_in_data[461]``  west   M6         80.208
   ``pt_in_data[462]``  west   M6         80.336
   ``pt_in_data[463]``  west   M6         80.464
   ``pt_in_data[464]``  west   M6         80.592
   ``pt_in_data[465]``  west   M6         80.656
   ``pt_in_data[466]``  west   M6         80.784
   ``pt_in_data[467]``  west   M6         80.912
   ``pt_in_data[468]``  west   M6         81.040
   ``pt_in_data[469]``  west   M6         81.104
   ``pt_in_data[470]``  west   M6         81.616
   ``pt_in_data[471]``  west   M6         81.744
   ``pt_in_data[472]``  west   M6         81.872
   ``pt_in_data[473]``  west   M6         82.000
   ``pt_in_data[474]``  west   M6         82.064
   ``pt_in_data[475]``  west   M6         82.192
   ``pt_in_data[476]``  west   M6         82.320
   ``pt_in_data[477]``  west   M6         83.216
   ``pt_in_data[478]``  west   M6         83.344
   ``pt_in_data[479]``  west   M6         83.408
   ``pt_in_data[480]``  west   M6         83.536
   ``pt_in_data[481]``  west   M6         83.664
   ``pt_in_data[482]``  west   M6         83.792
   ``pt_in_data[483]``  west   M6         83.920
   ``pt_in_data[484]``  west   M6         83.984
   ``pt_in_data[485]``  west   M6         84.112
   ``pt_in_data[486]``  west   M6         84.240
   ``pt_in_data[487]``  west   M6         84.368
   ``pt_in_data[488]``  west   M6         84.496
   ``pt_in_data[489]``  west   M6         84.560
   ``pt_in_data[490]``  west   M6         84.688
   ``pt_in_data[491]``  west   M6         84.816
   ``pt_in_data[492]``  west   M6         84.944
   ``pt_in_data[493]``  west   M6         85.072
   ``pt_in_data[494]``  west   M6         85.136
   ``pt_in_data[495]``  west   M6         85.264
   ``pt_in_data[496]``  west   M6         85.392
   ``pt_in_data[497]``  west   M6         85.520
   ``pt_in_data[498]``  west   M6         85.648
   ``pt_in_data[499]``  west   M6         85.712
   ``pt_in_data[500]``  west   M6         85.840
   ``pt_in_data[501]``  west   M6         85.968
   ``pt_in_data[502]``  west   M6         86.096
   ``pt_in_data[503]``  west   M6         86.224
   ``pt_in_data[504]``  west   M6         86.288
   ``pt_in_data[505]``  west   M6         86.416
   ``pt_in_data[506]``  west   M6         86.544
   ``pt_in_data[507]``  west   M6         86.672
   ``pt_in_data[508]``  west   M6         86.800
   ``pt_in_data[509]``  west   M6         86.864
   ``pt_in_data[510]``  west   M6         86.992
   ``pt_in_data[511]``  west   M6         87.120
   ``pt_in_ecc[0]``     west   M6         87.248
   ``pt_in_ecc[1]``     west   M6         87.312
   ``pt_in_ecc[2]``     west   M6         87.440
   ``pt_in_ecc[3]``     west   M6         87.568
   ``pt_in_ecc[4]``     west   M6         87.696
   ``pt_in_ecc[5]``     west   M6         88.592
   ``pt_in_ecc[6]``     west   M6         88.656
   ``pt_in_ecc[7]``     west   M6         88.784
   ``pt_in_ecc[8]``     west   M6         88.912
   ``pt_in_ecc[9]``     west   M6         89.040
   ``pt_in_ecc[10]``    west   M6         89.168
   ``pt_in_ecc[11]``    west   M6         89.232
   ``pt_in_ecc[12]``    west   M6         89.360
   ``pt_in_ecc[13]``    west   M6         89.872
   ``pt_in_ecc[14]``    west   M6         90.000
   ``pt_in_ecc[15]``    west   M6         90.128
   ``pt_in_ecc[16]``    west   M6         90.192
   ``pt_in_ecc[17]``    west   M6         90.320
   ``pt_in_ecc[18]``    west   M6         90.448
   ``pt_in_ecc[19]``    west   M6         90.576
   ``pt_in_ecc[20]``    west   M6         90.704
   ``pt_in_ecc[21]``    west   M6         90.768
   ``pt_in_ecc[22]``    west   M6         90.896
   ``pt_in_ecc[23]``    west   M6         91.024
   ``pt_in_ecc[24]``    west   M6         91.152
   ``pt_in_ecc[25]``    west   M6         91.280
   ``pt_in_ecc[26]``    west   M6         91.344
   ``pt_in_ecc[27]``    west   M6         91.472
   ``pt_in_ecc[28]``    west   M6         91.600
   ``pt_in_ecc[29]``    west   M6         91.728
   ``pt_in_ecc[30]``    west   M6         91.856
   ``pt_in_ecc[31]``    west   M6         91.920
   ``pt_in_ecc[32]``    west   M6         92.432
   ``pt_in_ecc[33]``    west   M6         92.560
   ``pt_in_ecc[34]``    west   M6         92.688
   ``pt_in_ecc[35]``    west   M6         92.816
   ``pt_in_ecc[36]``    west   M6         92.880
   ``pt_in_ecc[37]``    west   M6         93.008
   ``pt_in_ecc[38]``    west   M6         93.136
   ``pt_in_ecc[39]``    west   M6         94.032
   ``pt_in_ecc[40]``    west   M6         94.160
   ``pt_in_ecc[41]``    west   M6         94.224
   ``pt_in_ecc[42]``    west   M6         94.352
   ``pt_in_ecc[43]``    west   M6         94.480
   ``pt_in_ecc[44]``    west   M6         94.608
   ``pt_in_ecc[45]``    west   M6         94.672
   ``pt_in_ecc[46]``    west   M6         94.800
   ``pt_in_ecc[47]``    west   M6         94.928
   ``pt_in_ecc[48]``    west   M6         95.056
   ``pt_in_ecc[49]``    west   M6         95.184
   ``pt_in_ecc[50]``    west   M6         95.248
   ``pt_in_ecc[51]``    west   M6         95.376
   ``pt_in_ecc[52]``    west   M6         95.504
   ``pt_in_ecc[53]``    west   M6         95.632
   ``pt_in_ecc[54]``    west   M6         95.760
   ``pt_in_ecc[55]``    west   M6         95.824
   ``pt_in_ecc[56]``    west   M6         95.952
   ``pt_in_ecc[57]``    west   M6         96.080
   ``pt_in_ecc[58]``    west   M6         96.208
   ``pt_in_ecc[59]``    west   M6         96.336
   ``pt_in_ecc[60]``    west   M6         96.400
   ``pt_in_ecc[61]``    west   M6         96.528
   ``pt_in_ecc[62]``    west   M6         96.656
   ``pt_in_ecc[63]``    west   M6         96.784
   ``pt_in_valid``      west   M6         96.912
   ==================== ====== ===== ===========

.. END PIN ORDER
