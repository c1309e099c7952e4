=====================================================
r17 Clock distribution and splits at the tree stage
=====================================================

Trials of the clock-tree stage on r16's placed database (``3_place.odb``,
unchanged), to remove the clock-slew misses at the stage that makes them.
The 30 ps variant went on through the global route (section 4), the
detailed route and the swap stage (section 5); its ECO stage and whole
sign-off are not run yet.

1. Estimate against extraction
==============================

The clock-tree stage estimates clock wires with M5's values
(``set_wire_rc -clock -layer M5``). On the swap-stage tile of r16, the 94
clock tree pins that the own check found over 60 ps at SS on the extraction
were read again with that estimate on the same placement (scratch session,
one thread):

.. table:: Slew at SS, estimate against extraction (r16, swap-stage tile)

   ========================================================================== ========== ===========
   pin                                                                        estimate   extraction
   ========================================================================== ========== ===========
   ``clkbuf_3_2_0_core_clk_far_4/A``                                          128.9 ps   123.9 ps
   ``clkbuf_3_3_0_core_clk_far_7/A``                                          116.9 ps   110.9 ps
   ``clkbuf_3_4_0_core_clk_far_8/A``                                          102.9 ps   101.0 ps
   ``clkbuf_1_1_0_core_clk/Y``                                                72.0 ps    79.5 ps
   ``clkbuf_4_7__f_g_bank[0].u_pipe.p4_clock_far_120/A``                      63.6 ps    83.1 ps
   ``clkbuf_4_14__f_u_hot_cache.g_entry[2].u_gate.gated_clock_far_55/A``      49.7 ps    63.0 ps
   ========================================================================== ========== ===========

The estimate gave the upper nets within 8 ps and most others within 5 ps,
but under-read a few lower nets by up to 20 ps. The platform's default
clock wire (51 ohm/um) over-read them by 40 to 90 ps. So the misses exist
already at the tree stage, and the stage can judge its own nets; its target
of 50 ps leaves 10 ps for the nets that the estimate under-reads.

The misses had two causes. The tree builder joined the upper ``core_clk``
levels with long unbuffered nets: ``clkbuf_1_0_0_core_clk`` drove ten
buffers over 95 x 95 um and ``clkbuf_1_1_0_core_clk`` eleven over
123 x 44 um, 111 to 129 ps at their loads. Below the gates its leaf levels
were too wide: ``clkbuf_0_u_exporter.data_clock_clone_7`` drove 18
buffers over 25 x 20 um (69 ps), and bank pipe gates drove registers over
80 x 54 um.

2. Trials
=========

Each trial ran the stage up to the constraints after the tree, with one
thread, and read the estimate at every clock pin (10,293 to 10,829 pins),
the register arrivals and the timing before repair:

.. table:: Clock-tree stage trials, estimate before repair (core_clk)

   ============================== ======== ======== ================= ============ ============
   trial                          pins     worst    register arrival  FF hold      SS setup
                                  > 60 ps           p5 to p95         misses,      worst
                                                                      total
   ============================== ======== ======== ================= ============ ============
   r16 stage                      101      128.9    304 to 356 ps     3,964,       -36.8 ps
                                                                      -82.2 ns
   builder, buffers every 40 um   425      211.6    .                 .            .
   same, and at branches 30 um    261      190.9    .                 .            .
   no far-sink copies             81       122.4    .                 .            .
   splits and distribution        0        53.4     335 to 419 ps     3,802,       -88.7 ps
                                                                      -81.4 ns
   same, taps of 8, BUFx16f       3        93.0     328 to 401 ps     3,659,       -80.9 ps
                                                                      -79.5 ns
   same, balance to 50 ps         0        53.4     367 to 419 ps     4,038,       -69.7 ps
                                                                      -87.7 ns
   same, balance to 30 ps         0        53.4     384 to 420 ps     4,322,       -67.4 ps
                                                                      -94.2 ns
   same, balance to half a        0        53.4     407 to 432 ps     4,853,       -76.3 ps
   buffer delay                                                       -109.9 ns
   ============================== ======== ======== ================= ============ ============

The worst setup before repair in every trial is an input path
(``ex_ready`` to ``u_exporter.reserved[3]``), whose budget counts from the
mean register arrival, so a register clocked earlier than the mean loses
by the difference.

The tree builder's own spacing options made the upper nets worse, and
removing the far-sink copies only moved the misses to the far registers.
The splits and the designed distribution remove every miss of the
estimate. The taps of eight sinks with BUFx16f left three pins over 60 ps
(the fabric clock's hub drove its five sinks directly).

3. Clock-tree stage with repair
===============================

Three of the trials ran the whole stage (``cts.tcl``: tree, SRAM leaves,
constraints, repair of design, setup and hold, hold leftovers), with two
threads, in scratch folders:

.. table:: Clock-tree stage at its end (placement parasitics)

   ============================ ============= ============= ============= =============
   figure                       r16           no balance    half a delay  30 ps
   ============================ ============= ============= ============= =============
   hold endpoints before repair 6,017         5,600         6,458         6,106
   hold buffers (repair and     9,304 + 681   8,106 + 1,944 10,238 +      9,365 +
   leftovers, by name)                                      1,378         1,229
   core_clk setup, SS           +6.2 ps       +1.0 ps       +3.6 ps       +4.6 ps
   fabric_clk setup, SS         +3.3 ps       -9.4 ps       -9.2 ps       -2.7 ps
   core_clk hold, FF            -17.9 ps (40) -1.7 ps (21)  -1.5 ps (39)  -1.4 ps (38)
   port registers' spread from  38.5 / 35.3   31.4 / 40.6   8.4 / 11.6    23.2 / 22.3
   the mean, core / fabric      ps            ps            ps            ps
   (estimate)
   design area                  21,235 um2    21,266 um2    21,406 um2    21,320 um2
   ============================ ============= ============= ============= =============

The hold buffers are counted by their names in the stage's database
(``hold`` and ``hold_buffer_`` instances, as ``make cell-classes`` does):
the resizer's own message reports far fewer (306 in r16), because it
counts only its last pass. The port registers' spread is the largest
distance of a register on a port path from the mean arrival at the slow
corner, with this stage's estimate; sign-off measured 20.6 and 23.9 ps on
r16's routed tile against limits of 45.5 and 50 ps.

Without balance, the top sinks' mean register arrivals stay 331 to 415 ps
apart; the port paths, whose budgets count from the mean arrival, lose
setup (fabric_clk ends at -9.4 ps), and the hold repair's worst endpoint is
a scan shift path between two sinks (-86.4 ps at
``g_bank[1].u_pipe.p2_op[23]$_DFF_P_/SI`` before its last pass). Each
balance buffer lies on the clock path of its own sink's registers, where
the long-life derates act on it (0.92 early against 1.05 late at FF), so a
tight balance costs hold on every path that leaves the sink: 11,616 hold
buffers at half a buffer delay. The 30 ps tolerance is the stage's setting
from this run on. It makes 609 more hold buffers than r16's tree (6 %) and
544 more than no balance; the fabric_clk miss is the pass-through data
gate's enable (``u_passthrough.u_data_gate.u_cell/ENA``), which the
global-route stage repairs.

With the 30 ps tolerance the stage made 57 splits and 5 larger drivers in
four passes, replaced 24 tree buffers of ``core_clk`` by 64 (80 top sinks,
five levels below the hub) and 5 of ``fabric_clk`` by 6, and put 127
balance buffers in front of ``core_clk`` sinks (mean register arrivals
from 385.0 to 415.0 ps).

4. Global route
===============

The 30 ps tile went on through the global-route stage (``route.tcl``, four
threads beside other runs, 55 minutes):

.. table:: Global-route stage (r16 against r17)

   ================================== ================== ==================
   figure                             r16                r17
   ================================== ================== ==================
   overflow, wire length              0, 855,444 um      0, 856,279 um
   setup before repair, SS            -19.7 ps (66),     -22.4 ps (137),
   (core, fabric)                     -10.9 ps (3)       -2.6 ps (1)
   setup after repair, SS             -0.1 ps (1),       -4.5 ps (2),
                                      -21.3 ps (20)      -10.2 ps (13)
   hold after repair, FF              +6.6 ps            +6.9 ps
   pins in the flow's slew and        452                256
   capacitance report, SS
   hold buffers (by name)             10,286 + 681       10,969 + 1,229
   cells                              .                  80,213
   ================================== ================== ==================

So at the global route the new tree costs 1,231 more hold buffers than
r16's (11 %), and it halves the flow's electrical report.

5. Detailed route and swap stage
================================

The detailed route of that database (``droute.tcl``, 14 threads) reached 0
violations after iteration 28 in 62.4 minutes (28,368, 6,318, 5,062 and
314 after iterations 0 to 3; peak 30.6 GB; 731,714 um), and the swap stage
followed. The swap stage's tile then went through the final stage in a
scratch clone and was judged by the own checks and by
``signoff run --only electrical,clocks``:

.. table:: Swap-stage tiles, r16 against r17

   ======================================== ================== ==================
   figure                                   r16                r17
   ======================================== ================== ==================
   setup SS (core, fabric), hold FF,        +13.4, +5.2,       +6.7, +5.0,
   flow's extraction                        +4.2 ps            +0.5 ps
   clock tree pins over 60 ps, SS / FF      94 / 27            0 / 0
   (own check, extracted)                   (worst 123.9 ps)   (worst 51.9 and
                                                               40.3 ps)
   clock pins over 90 ps in sign-off's      21                 0
   electrical check, SS
   data pins over 90 ps, SS (sign-off)      401 (flow's        238
                                            report)
   clock nets off M6 and M7 (own check)     95 of 509          108 of 723
   sign-off's clocks check                  pass               pass
   register clock pins, TT (sign-off)       26.9 ps, 0 over    24.9 ps, 0 over
   port registers' spread from the mean,    20.6 / 23.9 ps     25.9 / 17.7 ps
   SS, core / fabric (sign-off; limits      (final tile)
   45.5 and 50 ps)
   mean core_clk arrival at the port        273.3 ps           352.6 ps
   registers, SS (sign-off)                 (final tile)
   ======================================== ================== ==================

The clock slew misses are gone on the extraction, at every tree pin and
in both modes, with 8 ps to spare at SS. The electrical check fails only
on data pins, which the ECO stage's two rounds repair (r16 went from 401
to 0). The upper clock nets are more (723 above the leaves against 509),
and 108 of them leave M6 and M7 for short pieces, so the clock layer check
stays open. Hold at FF is 3.7 ps lower before the ECO stage, which repairs
to a 5 ps margin.

The picture shows r17's swap-stage tile after the final stage's fill.

.. image:: images/r17_swap_stage.png

The first ECO round then ran on that tile (``eco.tcl`` and
``eco_route.tcl``, ``ECO_ROUND=1``, 14 threads, 65 minutes): 442 new or
resized cells and 835 nets rerouted, a detailed route from the guides to 0
violations after iteration 28 (56.9 minutes, peak 31.1 GB), and setup
+5.7 ps (core) and +5.9 ps (fabric) at SS and hold +4.7 ps at FF after its
53 threshold swaps, on the flow's extraction. The flow's slew report at SS
then lists 14 pins, none of them on a clock net (r16's first round: 35, 21
of them upper ``core_clk`` buffer inputs).

6. Open
========

- The second ECO round, the final stage and the whole sign-off of this
  tree are not run; of the sign-off, only the electrical and clocks checks
  judged its swap-stage tile.
- The insertion delay is about 80 ps longer at SS than r16's, which the
  port budgets follow (they count from the mean arrival).
- Clock nets that leave M6 and M7: 108 of 723 upper nets.
- The balance buffers cost hold on the paths that leave their sinks. A
  balance that shares more of the path (earlier divergence for the scan
  neighbours) is not tried.
