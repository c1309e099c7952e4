===================================================================
r18 Clean-checkout sign-off run with the designed clock tree
===================================================================

One ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from a fresh clone
with an empty build folder, the first whole run with the clock-tree stage of
r17 and the first with M6 and M7 guide twins for the clock nets above the
leaves.

1. Run
======

The clone was made at commit ebfae6d and started at 09:53 UTC. Two commits
reached it by fast-forward while it ran, each before the stage that reads
the files it changes:

- 1eb4930, before the detailed route (started 11:27): ``clock_guides.tcl``
  (new), its use in ``droute.tcl`` and ``eco_route.tcl``, and the route
  stages' prerequisites in ``flow/flow.mk``. No stage before the detailed
  route reads these files, and the running make kept its parsed rules,
  whose recipes are unchanged.
- b35d580 (before the detailed route) and 6c9cf3c (at 14:39, after the
  second ECO round's extraction and before the sign-off command):
  ``signoff/pending`` only. The first removed the electrical row of r16,
  whose clock buffer pins the new tree no longer has; the second put a row
  back for the slew misses that the second round's own extraction listed,
  since sign-off fails a row under which nothing fails and reads the list
  when it starts.

So every stage ran from files equal to those of 6c9cf3c, in one build
folder that started empty; the results up to the global route repeat r17's
exactly (same repair counts, setup -4.5 and -10.2 ps, hold +6.9 ps after
the global route's repair).

.. table:: Stages of r18 (14 threads; times from the logs)

   ======================== ============ =================================================
   stage                    time         result
   ======================== ============ =================================================
   synthesis to placement   22 min       as r17 (r16's placement)
   clock tree               10 min       as r17
   global route and repair  51 min       0 overflow; setup -4.5 / -10.2 ps, hold +6.9 ps
   detailed route           62.5 min     0 violations after 25 iterations, peak 30.2 GB;
                                         5,419 guide twins on 723 clock nets
   swap stage               3 min        setup +5.4 / +5.9 ps, hold -0.3 ps at FF
                                         (flow's extraction; 549 masters changed)
   ECO round 1              4 + 58.5 min 439 new or resized cells, 822 nets rerouted;
                                         route 0 violations, peak 31.6 GB; setup
                                         +8.4 / +5.5 ps, hold +4.8 ps after 95 swaps
   ECO round 2              3 + 56 min   11 slow nets cut by 12 chain buffers, 23 nets
                                         rerouted; route 0 violations, peak 31.2 GB;
                                         setup +7.1 / -0.9 ps before and then 15
                                         swaps, hold +4.0 ps (flow's extraction)
   final and sign-off       1 + 25 min   SIGNOFF OPEN (section 4); own checks and
                                         hand-off views beside it; 5 h 14 min in all
   ======================== ============ =================================================

2. Clock nets on M6 and M7
==========================

On r17's tile the own check found 108 of 723 clock nets above the leaves
with wire below M6 away from their pins. Read piece by piece (scratch
session on r17's first-ECO tile), most of those pieces were jogs: an M5
piece of 0.1 to 1.2 um between two M6 tracks, or an M4 piece between two
M7 tracks, just beyond the check's 1.5 um of pin reach. The global route
gives these nets M6 and M7 only, and M1 to M5 in the cells of their pins;
a run on one upper layer had no guide on the other, so the router took
its jog off the guides on whichever layer was cheapest, M5 as readily as
M7.

``clock_guides.tcl`` gives every M6 guide of these nets an M7 twin and every
M7 guide an M6 twin before each detailed route (5,419 twins before the
detailed route, 5,414 before each ECO route, whose incremental global route
writes the guides anew). The router's iterations kept pace with r17's
(22,258 and 5,588 violations after iterations 0 and 1, against 22,525 and
5,987) and ended at 0.

.. table:: Own clock layer check, clock nets above the leaves with wire below M6 away from pins

   ================================ ================ ================
   tile                             r17 (no twins)   r18 (twins)
   ================================ ================ ================
   detailed route (``5_2_route``)   108 of 723       62 of 723
   final tile                       .                65 of 723
   ================================ ================ ================

Of the 62 nets left after r18's detailed route, 12 have no wire on M6 or
M7 at all: their pins lie a few microns apart (two are chains of balance
buffers 1.7 um apart, routed on M2), and the router does not climb to M6
for them. The other 50 carry runs of 1 to 6 um on M2 to M5 off the guides
(265 pieces in all), where the router left the upper layers near a pin
cell. The twins do not reach these; the next step is to keep the pin cells'
lower guides to the pins themselves, and to place chained balance buffers
apart or replace a chain by one delay cell.

3. Output ports of the pass-through ECC bus
===========================================

The flow's extraction after the first ECO round lists output ports of the
pass-through ECC bus over 90 ps at SS (``pt_out_ecc[22]`` at 98.5 ps, then
``[47]``, ``[28]``, ``[24]``), as on r17's tile (``pt_out_ecc[22]`` at
98.8 ps). Their BUFx3 drivers stand 19 to 20 um from the east edge, as on
r16, but the port nets now run on M2 and M3 (``pt_out_ecc[22]``: 18.7 um
on M2, 13.1 um on M3) where r16 routed them on M6. The second ECO round
cuts slow nets by chains of buffers towards their slow cell inputs only,
so it leaves output ports as they are.

The second round's extraction still listed them (8 pins: 5 ports, the
outputs of ``output36184`` and ``hold_buffer_27``, and ``_63969_/A`` at
91.96 ps), and sign-off found 7 of them at SS (section 4). r16's second
round, whose port wires ran on M6, left none. A chain of buffers cannot end
on a port, so ``eco.tcl`` now gives the second round a step that sizes the
driver of each output port whose port or driver output is over 85 ps on
the extraction, to the next buffer strength at its threshold voltage
(``size_slow_port_drivers``). Tried on r18's first-round tile in a scratch
repair session (8 threads, the route not run), it took 22 port drivers from
BUFx3 to BUFx6f, 11 of them on the ECC bus and 11 on ``pt_out_data``
(85.0 to 98.5 ps), and the repair's own estimate then listed one pin over
90 ps, ``hold_buffer_27/Y`` at 90.8 ps, whose loads the chains do not
reach since its own output is the slow pin. The next whole run judges it
on the extraction.

4. Sign-off
===========

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` (sign-off command with
``-j 10``, 25 minutes):

::

   OPEN  electrical   11 of 13 items passed, 434 s
           fail slew/func/SS: 7 pins over; worst pt_out_ecc[22] 0.09795 ns (at most 0.09), pt_out_ecc[47] 0.09769 ns (at most 0.09)
           fail slew/shift/SS: 7 pins over; worst pt_out_ecc[22] 0.09795 ns (at most 0.09), pt_out_ecc[47] 0.09769 ns (at most 0.09)
   PASS  slack        36 of 36 items passed, 442 s
   PASS  ir           2 of 2 items passed, 646 s
   PASS  clocks       22 of 22 items passed, 1504 s
   SIGNOFF OPEN fsa_tile (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own transition check names the seven: ``pt_out_ecc[22]`` 97.9 ps,
``pt_out_ecc[47]`` 97.7, ``pt_out_ecc[24]`` 92.8, ``pt_out_ecc[28]`` 91.2,
``hold_buffer_27/Y`` 91.0, ``pt_out_ecc[51]`` 90.9 and ``output36184/Y``
90.5 ps, all at SS; FF has none. ``runs/r18_signoff_excerpt.txt`` holds the
sign-off's items and the own checks' summaries.

.. table:: r16 against r18, final tiles (sign-off unless marked own check)

   ======================================== ================== ==================
   figure                                   r16                r18
   ======================================== ================== ==================
   verdict                                  OPEN (electrical)  OPEN (electrical)
   setup SS / TT / FF, func                 +9.2 / +157.0 /    +3.8 / +143.9 /
                                            +210.4 ps          +197.9 ps
   hold SS / TT / FF                        +16.9 / +15.5 /    +23.2 / +14.3 /
                                            +6.8 ps            +7.8 ps
   pins over 90 ps at SS                    21 clock buffer    7 data (5 output
                                            inputs             ports)
   clock tree pins over 60 ps (own check)   49 SS, 30 FF       0 (51.0 ps SS,
                                                               39.7 ps FF)
   register clock pins at TT                25.8 ps            26.1 ps
   clock nets off M6/M7 (own check)         87 of 509          65 of 723
   drop VDD / VSS                           1.41 / 1.73 %      1.41 / 1.74 %
   power (estimate)                         70.0 mW            70.8 mW
   standard cells                           79,167             80,616
   SLVT share                               2.57 %             2.26 %
   ======================================== ================== ==================

Clock insertion at the register clock pins (hand-off views, func mode, SS):
``core_clk`` 298.2 to 431.2 ps (mean 353.5 ps) over 8,037 registers,
``fabric_clk`` 248.0 to 334.3 ps (mean 293.0), ``reg_clk`` 73.7 to 95.7 ps.
The hand-off checks pass: the abstract matches the database, and both
timing models are within 5 ps of flat timing at 58 port checks a corner;
each check fails on its deliberate faults.

.. image:: images/r18_final.png

The drop maps of both rails are ``images/r18_drop_VDD.png`` and
``images/r18_drop_VSS.png`` (``make drop-maps``). Every slack, power and drop
figure rests on the typical-only SRAM view and is an estimate.
