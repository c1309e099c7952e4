=====================================================
r13 SLVT drivers for slow nets in the swap stage
=====================================================

1. Run
======

The swap stage (``flow/scripts/swap.tcl``) gained a section that gives an
SLVT driver to every net whose sinks see more than its transition limit
less 2 ps at the slow corner: 58 ps on clock nets and 88 ps on data nets.
The L, R and SL views of a cell differ only in their implant layers, so the
swaps keep every pin and wire. Clock nets go first; each group of swaps is
undone if it costs hold slack at either corner. The setup swaps of r10 follow
unchanged.

The stage ran on the detailed-route database of r09 (the input of r10a) in
a scratch build folder, on four threads, in about 5 minutes. The final stage
filled and streamed it, and ``signoff run`` judged the result with every check
and ``--record`` (64 minutes on four cores, beside other runs), on a copy of
the configuration whose [files] point at that folder. The own checks ran on
the same final database (``make -k own-checks own-checks-bad``, 20 minutes).

2. Swap stage
=============

The stage's log gives the swaps below.

::

   swap: 17 drivers of clock nets to SLVT, worst hold -0.1 ps before, -0.1 ps after
   swap: 330 drivers of signal nets to SLVT, worst hold -0.1 ps before, -0.1 ps after
   swap: setup round 0, 352 cells to SLVT
   swap: setup round 1, 0 cells to SLVT
   swap: 699 masters changed in the routed database

Its own timing session (extracted parasitics, slow and fast corners loaded
together) gave core_clk setup +10.7 ps at the slow corner against +6.2 ps in
r10a, fabric_clk +5.2 ps as before, and the same hold (-0.1 ps on one fast
core_clk endpoint in this session; sign-off, one corner a session, reads
+1.8 ps).

3. Sign-off
===========

The verdict was SIGNOFF OPEN: 26 checks passed, and clocks and electrical
failed only on items that ``signoff/pending`` lists. The lines below are from
the run's log.

::

   OPEN  electrical   7 of 13 items passed, 915 s
     fail slew/func/SS: 411 pins over; worst _63875_/A 0.3859 ns (at most 0.09)
     fail slew/func/TT: 244 pins over; worst _63875_/A 0.3757 ns (at most 0.09)
     fail slew/func/FF: 217 pins over; worst _63875_/A 0.3709 ns (at most 0.09)
   PASS  slack        36 of 36 items passed, 918 s
   PASS  ir           2 of 2 items passed, 2384 s
   OPEN  clocks       20 of 22 items passed, 2722 s
     fail slew/func/TT: 67.213 ps (at most 60), u_exporter.ded_flow[1]$_DFF_P_/CLK; 3 of 8714 pins over
   PASS  drc          3 of 3 items passed, 3590 s
   SIGNOFF OPEN fsa_tile (not signed off): 26 passed; open: clocks, electrical

.. table:: Sign-off figures of r10a and r13 (SRAM paths and power are estimates)

   ================================ ======================== ========================
   figure                           r10a                     r13
   ================================ ======================== ========================
   setup slack, func SS / TT / FF   +8.1 / +148.4 / +194.6   +7.0 / +136.5 / +188.2
   hold slack, func SS / TT / FF    +7.9 / +11.3 / +1.8      +7.9 / +11.3 / +1.8
   pins over 90 ps, SS / TT / FF    598 / 261 / 225          411 / 244 / 217
   clock pins over 60 ps at TT      3 (67.2 ps)              3 (67.2 ps)
   clock skew                       82.9 ps                  73.9 ps
   leakage at the workload          1.149 mW                 1.154 mW
   power at the workload            70.7 mW                  70.7 mW
   static drop VDD / VSS            1.48 % / 2.97 %          1.48 % / 2.97 %
   ================================ ======================== ========================

4. Own checks
=============

The scan shift simulation through all 16 chains, the four-state run, the
SLVT share (1,935 of 79,113 cells, 2.45 %), the outline and the derate
readback passed, and every deliberate fault was caught. Three checks failed.

.. table:: Failing own checks, r10a against r13

   ============= =========================================== ===========================================
   check         r10a                                        r13
   ============= =========================================== ===========================================
   clock_slew    93 pins at SS (97.4 ps), 13 at FF (85.0)    55 pins at SS (97.4 ps), 13 at FF (85.0)
   transition    597 data and 93 clock pins at SS            410 data and 55 clock pins at SS
   clock_layers  95 of 556 nets                              95 of 556 nets
   ============= =========================================== ===========================================

5. Findings
===========

- A faster driver edge mends the nets that miss by a little: the data pins
  over 90 ps at SS fell by a third, and those left are the long M2 and M3
  nets behind BUFx2 to BUFx6f drivers (up to 386 ps), where the wire's own
  delay dominates. They need buffers.
- Why the global-route stage leaves them: in a scratch run of that stage,
  the transition repair on the first route's parasitics took the pins over
  the limit from 1,513 to 52, but after the full resistance-aware reroute
  that follows it 446 were over again, the count that r08 left. The new
  routes of the repaired nets are longer than the estimate that the repair
  judged them by. A second round of repair (slew margin 20 %) and reroute in
  the same scratch run left 219, but the reroute cost hold: -7.1 ps at the
  slow corner on 48 endpoints and -5.9 ps at the fast corner on 150, against
  +5.1 and 0.0 after one round (flow session, global-route parasitics).
  A third scratch run gave the one repair round a wire-length limit of
  60 um (3,147 buffers in 2,105 nets against 2,002 in 1,089): 322 pins were
  over after the reroute, but hold fell to -14.2 ps at the slow corner on 68
  endpoints and -11.4 ps at the fast corner on 206.
- The worst clock pins are the inputs of the upper core_clk buffers and of
  their far copies, on level-1 and level-2 nets that span up to 88 um. The
  clock-tree stage's own estimate (M5 resistance) already shows them at 84 to
  110 ps, so they can be mended there, before routing. In a scratch session
  on the clock-tree database of r07, that estimate put 25 clock nets over
  55 ps; sizing their drivers up the buffer ladder to BUFx24 mended 11. The
  other 14 are bound by their wire (spans of 80 to 130 um with 4 to 9 loads,
  the fabric_clk port buffer's single 85 um wire, and one ICGx1 gate), so
  they need split nets, moved drivers or a larger gate.
