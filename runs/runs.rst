=====================================
fsa_tile runs
=====================================

1. Table of runs
================

Each row is one run of the flow on the full tile. Timing is setup at SS
(0.63 V, 100 C) with the grade script's derates and 27.3 ps of uncertainty,
on ``core_clk``, from estimated parasitics before routing. Overflow is the
global-route estimate after placement. Area is the standard-cell area with
taps, without the SRAMs (11,236 um2). The SRAM timing rests on the kit's
typical-only view with a 10 % derate, so every slack figure is an estimate.

From r09 on, the figures are the sign-off run's on extracted parasitics:
worst setup over both modes at SS, hold over both modes and all corners,
and the router's violations in the DRC column.

.. table:: Runs

   ===== ========= ===================== ========== =========== ======= =========== ===== ============
   run   commit    stage reached         WNS (ps)   TNS (ps)    hold    overflow    DRC   area (um2)
   ===== ========= ===================== ========== =========== ======= =========== ===== ============
   r01   e0a3cc8   synthesis, 16 entries .          .           .       .           .     7,728
   r02   9a13184   placement, 10 entries -316.5     -5,195.5    .       1,845       .     8,597
   r03   06afc36   placement             -45.9      -259.0      .       1,933       .     8,632
   r04   68b1faf   placement             -1.2       -1.2        .       2,020       .     8,829
   r05   586d773   placement             -15.7      -135.4      .       0           .     8,801
   r06   1cd3cca   clock tree            -0.5       -0.5        -1.1    0 (GR)      .     9,888
   r07   9e1f3f0   clock tree            3.9        0.0         -18.0   0 (GR)      .     10,057
   r08   75b07e4   global route          -10.2      -35.8       -46.6   0           .     .
   r09   70dd54b   GDS, sign-off         -20.6      -180        -114.4  0           0     10,227
   r10a  e37da31   swap stage, sign-off  +8.1       0           +1.8    0           0     10,227
   r11   b0f84b9   ECO stage, sign-off   -141.2     -1,365      -23.6   0           0     10,269
   r12   9a840eb   make signoff (clean)  +8.1       0           +1.8    0           0     10,227
   r13   8a2ba48   swap stage, sign-off  +7.0       0           +1.8    0           0     10,227
   r14a  .         ECO stage, sign-off   -24.4      -171.1      pass    0           0     .
   r14b  b0d762d   ECO stage, sign-off   +7.9       0           +8.8    0           0     10,285
   r16   0b4dd34   swap stage, ir+clocks +5.2       0           +4.2    0           0     .
   r16   97dc3c4   ECO rounds, sign-off  +9.2       0           +6.8    0           0     10,220
   r17   28b5f64   swap stage, partial   +6.7       0           +0.5    0           0     .
   r18   6c9cf3c   clean clone, sign-off +3.8       0           +7.8    0           0     10,343
   r19   b3443c4   clean clone, sign-off +1.5       0           +8.8    0           0     10,423
   r19b  .         global route (trial)  -8.1       -30.4       +1.9    0           .     .
   r20   1072aab   ECO 1 place (stopped) +5.0       0           +5.0    0           0     .
   r21   1072aab   clean clone, sign-off +1.8       0           +9.1    0           0     10,281
   r22   dad9732   from grt, sign-off    +16.2      0           +9.1    0           0     10,294
   r23   1b4338a   clean clone, sign-off +10.4      0           -9.1    0           0     10,343
   r24   b4f40f0   clean clone, sign-off -2.5       -2.5        +8.3    0           0     10,357
   r24b  f859f03   close stage, sign-off +14.3      0           +8.3    0           0     10,357
   r25   f859f03   clean clone, sign-off +14.3      0           +8.3    0           0     10,357
   ===== ========= ===================== ========== =========== ======= =========== ===== ============

r11 ran the ECO stage on the tile of r10a. Its result is worse in setup and
hold, so the final stage reads the swap stage's database again and r10a
remains the decisive run (``r11_eco_stage.rst``).

r12 ran the whole ``make signoff`` from a clean checkout and rebuilt the
tile of r10a exactly (``r12_clean_checkout.rst``).

r13 ran the swap stage with SLVT drivers for the nets over their transition
limits on the routed database of r09, which r12 rebuilt byte for byte
(``r13_transition_swaps.rst``). It
passes every check that r10a passed, with a third fewer transition misses, and
was the decisive run until r14b.

r14 put the ECO stage back in the chain with estimates for every net that it
makes, and rebuilt the tile from an empty build folder
(``r14_eco_repairs.rst``). r14a, with a clock leaf buffer, missed setup by
24.4 ps; r14b, without it and with threshold swaps on the stage's own
extraction, meets setup and hold, takes the transition misses at SS from 411
to 20 pins, and raises the VSS drop to 3.09 %. r14b is the decisive run.

r15 is a study of the clock-tree stage in scratch runs (``r15_clock_net_study.rst``);
it changed no stage.

r16 rebuilt the tile from the power grid on with VSS vias along the rail
under the macro row, far sinks grouped by distance, no dummy loads and a
second ECO round (``r16_grid_and_eco_rounds.rst``). Its WNS and hold are
the flow's own extraction after the swap stage, since the sign-off judged
only the drop and the clocks, on the swap stage's tile: VSS 1.73 % and VDD
1.41 %, and no register clock pin over 60 ps at TT. The ECO stage's
detailed route stopped with DRT-1231 on a different scan input in each of
two attempts, and a third did not converge, so the stages after it did not
run.
Its second row is the same tile after the ECO stage from the guides
(commit 97dc3c4, both rounds routed in a session of their own) and the
whole ``make signoff``: SIGNOFF OPEN, with every check passing but the
electrical one, which fails only on 21 inputs of the tree builder's upper
``core_clk`` buffers. No data pin is over 90 ps. r16 was the decisive run until r18.

r17 tried the clock-tree stage on r16's placement with clock net splits, a
designed upper distribution and a latency balance (``r17_clock_distribution.rst``),
and routed the chosen tree to the swap stage: its row gives the flow's
extraction there. On that tile the own check finds no clock tree pin over
60 ps (worst 51.9 ps at SS) and sign-off's electrical check no clock pin
over 90 ps. Its first ECO round routed to 0 violations with setup +5.7 ps
and hold +4.7 ps on the flow's extraction; its second round and whole
sign-off have not run.

r18 is the first whole ``make signoff`` from a fresh clone with an empty
build folder since r12, with r17's clock-tree stage and M6 and M7 guide
twins for the clock nets above the leaves (``r18_clean_checkout.rst``).
Its stages up to the global route repeat r17's exactly. SIGNOFF OPEN: 27
checks pass, and the electrical check fails only on its pending row, at 7
pins over 90 ps at SS, five of them output ports of the pass-through ECC
bus whose wires now run on M2 and M3. The own clock slew check passes (0 of
12,311 pins over 60 ps), and the clock layer check finds 65 of 723 nets
off M6 and M7. r18 was the decisive run until r19.

r19 is the second whole ``make signoff`` from a fresh clone with an empty
build folder, with the second ECO round's sizing of slow output port
drivers (``r19_clean_checkout.rst``). **SIGNOFF PASS**: 28 checks pass,
with no pin over 90 ps at any corner (r18: 7 at SS), setup +1.5 ps and hold
+8.8 ps. Every own check passes except clock layers (69 of 721 nets).
r19 is the decisive run.

r19b tried three changes on r18's databases in a scratch folder beside r19
(``r19b_clock_access_trial.rst``): clock tree cells moved clear of the M5
and M6 supply straps and locked, hold leftover buffers placed at the pins
that they feed instead of at an SRAM's corner, and the second ECO round
sizing every slow buffer, not only port drivers. Through the global route
the tile stays within the spread of r18 and r19, with 7 pins over 90 ps at
the clock-tree stage where r18 had 269. No detailed route has run with
these changes.

r20 was a whole ``make signoff`` of commit 1072aab from a fresh clone,
stopped with the machine during the first ECO round's route; its row gives
the flow's figures on estimates after that round's repairs. Its build
folder was lost with it.

r21 is the same run again, from a fresh clone with an empty build folder
(``r21_clean_checkout.rst``), and the first whole run with the clock tree
cells moved clear of the supply straps, the hold leftover buffers at their
pins and the second ECO round sizing every slow buffer. Every figure of
r20's stage reports, as read while it ran, repeats in r21. SIGNOFF OPEN:
27 checks pass, and the electrical check is open on its pending row for 2
output ports of the pass-through bus over 90 ps at SS, which the second
ECO round did not size (a BUFx5 driver with no next size, and a port at
84.0 ps under the round's threshold before its route). The own clock slew
check passes, and clock layers stay at 68 of 720 nets (r19: 69 of 721).
r19 remains the last run that passed.

r22 ran ``make signoff`` of commit dad9732 in a fresh clone whose build
folder held r21's databases up to the global route, which no changed file
feeds (``r22_repair_order_and_route_stop.rst``). Its repair sessions read
the extraction before the constraints, as the sign-off does, its detailed
route stops after two iterations, and its second ECO round sizes a BUFx5
to BUFx12f and output port drivers from 77 ps. **SIGNOFF PASS**: 28 checks
pass, with no pin over 90 ps at any corner, setup +16.2 ps at SS and hold
+9.1 ps at FF. Every own check passes except clock layers (52 of 720
nets). It is not a clean-checkout run; r22 is the decisive run, and r19
remains the last clean-checkout run that passed.

r23 ran the whole ``make signoff`` of commit 1b4338a, the mended
error-injection mask, from a fresh clone with an empty build folder
(``r23_clean_checkout.rst``), in 3 h 36 min. **SIGNOFF FAIL**: the netlist
of the mended RTL grew the die that the floorplan derived from it to
35,630 um2, past its limit, and the tree builder's long-wire buffers on
the ``fabric_clk`` trunk, which the designed distribution did not replace,
left 2 clock pins over 90 ps, 5 shift-mode hold misses from ``scan_in``
(-9.1 ps at SS) and the pass-through registers about 60 ps later than in
r22. ``core_clk`` port skew was 50.5 ps against 45.45. The floorplan now
keeps the outline fixed at RTL freeze, judged at the floorplan stage only.
A distribution that replaces those buffers stopped the global route's
setup repair on ODB-0445 in a trial and is not in the flow. r23 is the
decisive run of the current RTL. r22, of the RTL before the mend, is the
last run that passed, and r19 the last clean-checkout run that passed.

r24 ran the whole ``make signoff`` of commit b4f40f0, the same RTL as
r23, from a fresh clone with an empty build folder
(``r24_clean_checkout.rst``), in 4 h 40 min. Its floorplan builds the
outline fixed at RTL freeze, its clock tree stage does without the tree
builder's long-wire repair, its timing repairs after the tree hold every
clock net and its driver, and its repair sessions keep the hold check from
the scan inputs into every clock domain. Every miss of r23 is met: die
area 35,509.8 um2, hold in both modes (worst +8.3 ps at FF), ``core_clk``
port skew 24.1 ps, no pin over 90 ps and no clock tree pin over 60 ps.
**SIGNOFF FAIL** on one new item, setup at SS by -2.5 ps on
``pt_in_valid`` to a copy of the pass-through data gate, and **SIGNOFF OPEN**
with that item pending. r24 is the decisive run of the current RTL. r22,
of the RTL before the mend, is the last run that passed, and r19 the last
clean-checkout run that passed.

r24b ran the closing stage of commit 0f2bf9d, the final stage and the
sign-off command on r24's databases up to the second ECO round
(``r24b_closing_stage.rst``). The stage gave the two pass-through data gate
copies whose enables missed setup LVT views in place of RVT, and 16 cells
of the paths that their earlier gated clock shortened SLVT views, with no
wire touched. **SIGNOFF PASS** with 29 checks: setup +14.3 ps at SS, hold
+8.3 ps at FF, ``fabric_clk`` port skew 24.6 ps. Every own check passes
except clock layers (42 of 701 nets). It is not a clean-checkout run.

r25 ran the whole ``make signoff`` of commit f859f03, with the closing
stage at the end of the chain, from a fresh clone with an empty build
folder (``r25_clean_checkout.rst``), in 4 h 01 min. Every database up to
the second ECO round is byte for byte r24's, and the final database is
r24b's. **SIGNOFF PASS** with 28 checks: setup +14.3 ps at SS, hold
+8.3 ps at FF, die area 35,509.8 um2, port skew 24.1 ps (``core_clk``) and
24.6 ps (``fabric_clk``), no pin over 90 ps. Every own check passes except
clock layers (42 of 701 nets), which stays pending. r25 is the decisive
run of the current RTL and the first clean-checkout run of it that
passed.
