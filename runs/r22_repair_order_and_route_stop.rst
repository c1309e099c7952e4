========================================================================
r22 Repair sessions in the sign-off's reading order, shorter first route
========================================================================

One ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` of commit dad9732
in a fresh clone whose build folder held r21's databases, reports and logs
up to the global route, so that the run started at the detailed route.
The commit changes only the stages from the detailed route on: the repair
sessions (swap stage, both ECO rounds and the threshold swaps after each
ECO route) read the extraction before the constraints, as the sign-off
does, and the detailed-route stage stops after two router iterations. It
also carries the second ECO round's sizing of 985f093 (a BUFx5 driver to
BUFx12f, output port drivers sized from 77 ps), which no route had run
before. It gave ****SIGNOFF PASS** (28 checks), with every own
check passing but clock layers (52 of 720 nets, the fewest so far)**.

1. Runs
=======

No file that the stages up to the global route read changed between
1072aab (r21) and dad9732, and r20 and r21 showed that those stages repeat
at 14 threads, so the copied databases are the ones that a clean clone of
dad9732 builds. Their make targets were brought up to date by their file
times in the new clone, not rebuilt. r22 is therefore not a clean-checkout
run, and the README's figures from it name it as such.

r22 was started at 09:14 UTC. One commit reached it by fast-forward
while it ran: 6f34e35 (at 13:00, after the second ECO round's extraction
and before the sign-off command), which took the electrical row out of
``signoff/pending`` because that extraction listed no pin over a limit.
Every stage therefore ran from the files of dad9732, and the sign-off with
the pending list of 6f34e35. Beside it ran, at
one thread, a trial of the clock nets routed alone (section 4, stopped by
its memory cap) and a slew comparison of two extractions (section 3), and,
at the lowest priority, a rehearsal of ``make ci`` in a fresh clone of
dad9732 with an empty home folder (passed, 2,429 s).

.. table:: Stages of r22 (14 threads; times from the logs)

   ======================== ============ =================================================
   stage                    time         result
   ======================== ============ =================================================
   synthesis to global      reused       r21's databases (1 h 28 min in r21)
   route
   detailed route           37 min       router 34 min (r21: 86), stopped after
                                         iterations 0 and 1 with 27,327 and 5,998
                                         markers, as r21's route at those iterations
   swap stage               4 min        setup +1.2 / -40.2 ps before (r21: -7.0 /
                                         -25.5), +7.2 / +5.2 ps after 317 setup and 249
                                         slow-driver swaps to SLVT; hold +2.8 ps at FF;
                                         300 pins over a limit (r21: 291)
   ECO round 1              4 + 82 min   25 slow nets cut, 496 new or resized cells,
                                         919 nets rerouted (r21: 27, 500, 932); route 0
                                         violations after 24 iterations (router 75 min,
                                         peak 29.9 GB); on its extraction setup +0.8 /
                                         -8.0 ps (2 endpoints), +7.1 / +5.5 ps after 63
                                         swaps, hold +4.1 ps, 37 pins over a limit
   ECO round 2              3 + 96 min   261 slow drivers resized (r21: 45), among
                                         them ``pt_out_data[230]`` BUFx5 to BUFx12f
                                         at 88.1 ps and ``pt_out_ecc[16]`` BUFx3 to
                                         BUFx6f at 84.8 ps; 277 new or resized cells,
                                         554 nets rerouted; 1 pin over 90 ps on
                                         estimates (``pt_out_data[454]``, 98.3 ps, as
                                         in r21); route 0 violations after 24
                                         iterations (router 89 min, peak 30.0 GB); on
                                         its extraction setup +0.3 / +4.8 ps, +9.6 /
                                         +5.2 ps after 24 swaps, hold +4.5 ps; no pin
                                         over a limit (r21: 2)
   final and sign-off       1 + 31 min   SIGNOFF PASS (section 2); own checks and hand-off
                                         views beside it; 4 h 18 min from the detailed
                                         route on
   ======================== ============ =================================================

Setup figures are ``core_clk`` / ``fabric_clk`` at SS and hold the worst at
FF, from the flow's reports on its own estimates or extraction. From this
run on, the repair sessions read the extraction first, so their input
paths at SS carry the fast corner's early clock derate without the
optimism of the earlier reading order. The swap stage's -40.2 ps on
``fabric_clk`` before its swaps, against r21's -25.5 ps, holds both that
change and the shorter route; the two were not timed apart.

2. Sign-off
===========

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` (sign-off command with
``-j 10``):

::

   SIGNOFF PASS fsa_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``pt_in_data[159]`` to its
pass-through register (r21: from ``pt_in_data[381]``).
``runs/r22_signoff_excerpt.txt`` holds every item and the own checks'
summaries.

.. table:: r21 against r22, final tiles (sign-off unless marked own check)

   ======================================== ================== ==================
   figure                                   r21                r22
   ======================================== ================== ==================
   verdict                                  OPEN (electrical)  PASS
   setup, func SS / TT / FF                 +1.8 / +146.9 /    +16.2 / +154.9 /
                                            +201.9 ps          +204.7 ps
   hold, SS / TT / FF                       +27.2 / +17.6 /    +25.6 / +17.9 /
                                            +9.1 ps            +9.1 ps
   setup, shift SS                          +4,238 ps          +4,239 ps
   slew over 90 ps, SS / TT / FF            2 / 0 / 0          0 / 0 / 0 (worst
                                                               89.4 ps at SS)
   register clock pins at TT                26.2 ps            26.2 ps
   clock tree pins, own check               53.5 ps SS,        52.4 ps SS,
                                            41.9 ps FF         40.6 ps FF
   clock layers, own check                  68 of 720          52 of 720
   static drop VDD / VSS                    1.41 / 1.73 %      1.42 / 1.73 %
   power at the workload (estimate)         70.6 mW            70.6 mW
   standard cells, SLVT share               80,062, 1.95 %     80,068, 2.13 %
   cell area (sign-off figure)              10,281 um2         10,294 um2
   ======================================== ================== ==================

The own checks pass except clock layers: scan shift through all 16 chains
of the final netlist, the four-state run, SLVT share, outline, clock slew
(0 of 12,305 pins over 60 ps), transition (0 of 238,311 data pins over
90 ps at SS and FF in both modes) and the derate readback; each deliberate
fault is caught. The hand-off views build and their checks pass. Paths
through the SRAMs rest on the typical-only SRAM view, so every slack,
power and drop figure is an estimate.

3. Findings
===========

- The route that the ECO rounds redraw. The detailed-route stage's wires
  serve only the extraction of the swap stage and of the first ECO round,
  whose route removes every wire and draws the tile again from the guides.
  r21's stage ran to 0 violations in 86 minutes, r22's stopped after two
  iterations in 34, from the same placement and guides. A session at one
  thread read r21's routed database with each stage's extraction at SS
  and listed every pin over 45 ps: 64,172 pins on r21's, 64,054 on r22's,
  and of the 65,453 pins in either list the slew differed by more than
  2 ps on 9,669, by more than 5 ps on 929, by more than 10 ps on 44, and by
  at most 19.4 ps (``place34590/A``, 19.4 ps lower on r22's). Over 90 ps
  were 492 pins on r21's extraction and 467 on r22's. The repairs of the
  first round therefore start from nearly the same figures, and the
  difference is small against what a redraw does to the nets that a
  round repairs on estimates (``place34610/A``: 178.6 ps before r21's
  first round, under 90 ps on its estimate, 150.3 ps after its route; in
  r22 159.6 ps).
- A route that keeps the wires of the nets that a round did not change.
  In a scratch session on r21's second-round database, whose 110 changed
  nets had no wire, the router kept the other nets' wires: its iteration 0
  took 11 minutes with 476 markers (the redraw's: 16 minutes with
  27,316), iteration 1 11 minutes with 287, and iteration 2 stopped with
  ``[ERROR DRT-1231] Pin u_passthrough.pt_out_data\[267\]$_DFF_P_/SI does
  not have access point``, 30 minutes in, as in r16's attempts in the
  repair session itself. The error arises when a pin that a kept wire
  touches has no access point inside the router's tile, which a kept wire
  that reached the pin at another point, under the pin access of another
  placement, can give. Without a way round it the rounds keep the redraw.
- The setup margin of the input paths. With the extraction read first,
  the repair sessions saw the input paths at the slow corner a few
  picoseconds worse than the sign-off (the fast corner's early clock
  derate) instead of better, and the flow's last report gave +5.2 ps on
  ``fabric_clk`` where the sign-off found +16.2 ps (r21: +5.7 ps in the
  flow, +1.8 ps at sign-off). The worst path at SS is still an input path
  of the pass-through bus.
- The second round's sizing. Both of r21's misses were sized
  (``pt_out_data[230]`` BUFx5 to BUFx12f, ``pt_out_ecc[16]`` from 84.8 ps,
  over the new 77 ps port threshold), 261 drivers in all, and the round's
  route left no pin over 90 ps at any corner; the worst slew at SS is
  89.4 ps at ``_62372_/B``, inside the limit by 0.6 ps.
- Clock layers. 52 of 720 nets fail on the final tile (r21: 68, r19: 69,
  r18: 65); 18 of them have no wire on M6 or M7, among them the three
  clock port nets (1.6 to 2.3 um below M6). Nothing in this run aimed at
  them: the change of count comes from the route alone, which shows how
  much the router's choice of layer varies from one route to the next.
- Run time. From the detailed route to the end of the sign-off r22 took
  4 h 18 min (r21: 5 h 5 min). The second round's route took 96 minutes
  (router 89 min, r21: 77), since its iterations 5 to 7 kept 22 to 39
  markers where r21's kept 8 or fewer. With the first 1 h 28 min of r21's
  stages, a whole run of dad9732 takes about 5 h 46 min.

4. Trial: the clock nets above the leaves routed alone
======================================================

A scratch session at one thread removed every wire from r21's
second-round database, kept the guides (with the M6 and M7 twins) of the
720 clock nets above the leaves only and ran the detailed route, to see
whether those nets keep to M6 and M7 when nothing else is routed. Under a
14 GB memory cap, set so that it could not endanger r22, it stopped with
``Error: out of memory`` in iteration 0 after 50 minutes (40 % of the
tile, 78 markers, 12.1 GB); the router's grid and pin access take about as much
memory for 720 nets as for all of them. It gave no result, and needs a
run with the full memory of the machine.

5. Next
=======

The first ECO round's route now stops after two iterations as well
(commit after 6f34e35), since the second round redraws the tile: about 35
minutes less, which brings a whole run to about 5 h 10 min on 14 threads.
That change has not been through a run. The next run is a whole ``make
signoff`` from a fresh clone with an empty build folder.

Three of the 18 clock nets without M6 or M7 wire are the port nets, from
each M5 port pin on the north edge to the A pin of its BUFx12f port buffer.
On r22's final database (read at one thread) the A pins of
``clock_port_buffer_core_clk`` and ``clock_port_buffer_reg_clk`` lie
1.57 um below their port pins and that of ``clock_port_buffer_fabric_clk``
2.1 um, one row lower: the buffers stand two and three rows below the top
row of the core, where the clock-tree stage's move clear of the supply
straps left them. The own check allows wire below M6 within 1.5 um of a
pin, so a port buffer one row higher, with its A pin under its port, would
take these three nets off the list; it needs a place in the top rows that
clears the straps.
