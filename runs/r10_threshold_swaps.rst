=====================================
r10 threshold swaps, shift crossings and sign-off
=====================================

1. Runs
=======

The detailed-route database of r09 (``5_2_route.odb``, unchanged scripts)
went through the new swap stage (``make swap``, eight threads, about 7
minutes) and the final stage, and ``signoff run`` judged the result with
every check (run r10a). The shift SDC gained the register-port crossings, the
testbench stamps records only after the sweep, and the clock-layer check
counts loadless clock nets apart. The ECO stage, which repairs transitions
with an incremental detailed route, was started on the swapped tile beside
the sign-off run and is reported in section 5.

2. Swap stage
=============

The L, R and SL views of an ASAP7 cell differ only in the implant layers of
the LEF (LVTN, SLVTN), so a threshold swap keeps every pin and wire. The
stage extracts the routed tile, gives an SLVT driver to each clock net whose
sinks see more than 85 ps at the slow corner (2 nets), and swaps every L or R
cell on a path within 5 ps of a setup miss at the slow corner to SLVT (453
cells in one round, none in the second). The SLVT share rose from 1.56 % to
2.14 % of the cells.

Two traps were met on the way, and the stage now avoids both:

- The resizer's swap move ran inside a global-route incremental session (it
  crashed in ``GlobalRouter::addDirtyNet`` without one). Closing that session
  destroyed the wires of the 150 nets that the swapped cells touch, which the
  own transition check found as nets with pins and no wire. The resizer also
  sized one buffer up (``wire5276``, BUFx3 to BUFx4f), which no wire fits.
  The stage now uses its own loop with ``swapMaster``.
- Extraction rewrites every wire of the session's database in its own path
  order, with pieces such as a 3 nm M2 stub of zero extension, and the GDS
  stream lost 13 of them (sign-off ``lvs`` item ``gds/wires``). The stage now
  applies its 455 master changes to a fresh copy of ``5_2_route.odb``, and the
  final DEF's NETS section is byte-equal to that of r09.

Slack in the stage's own session (extracted parasitics, slow and fast corners
loaded together) is given below.

.. table:: Slack before and after the swap stage (ps, flow session)

   ============ ======== =============== =============== ===============
   clock        corner   setup before    setup after     hold after
   ============ ======== =============== =============== ===============
   core_clk     slow     -9.5            +6.2            +3.8
   fabric_clk   slow     -22.6           +5.2            +26.6
   core_clk     fast     +193.7          +194.2          -0.1
   fabric_clk   fast     +167.4          +184.2          +2.0
   ============ ======== =============== =============== ===============

3. Sign-off
===========

``signoff run`` with every check and ``--record`` took 68 minutes on four
cores, on a copy of the configuration whose [files] point at a second build
folder that holds the final stage's output (as in r09). The verdict was
SIGNOFF FAIL with 23 checks passed. Clocks and electrical were open against
``signoff/pending``. Slack, gatesim and record failed only because their
pending rows no longer matched a miss, and those rows were removed. Goals
failed on a measured rate of 999 per 1,000 cycles, because the workload's
measuring window began one cycle before the first record was offered; with
the window moved, ``--only lock,design,bench,goals --record`` gave 1,000 and
passed. The lines below are from the whole run's log.

::

   PASS  lvs          7 of 7 items passed, 489 s
   PASS  drc          3 of 3 items passed, 3800 s
   PASS  routing      6 of 6 items passed, 2719 s
   FAIL  slack        36 of 37 items passed, 1726 s
     fail pending/setup/func/SS: nothing fails under the pending row fsa_tile:slack:setup/func/SS: remove the row
   FAIL  gatesim      24 of 26 items passed, 3210 s
     fail pending/final/test=workload: nothing fails under the pending row fsa_tile:gatesim:final/test=workload: remove the row
   OPEN  electrical   7 of 13 items passed, 1724 s
     fail slew/func/SS: 598 pins over; worst _63875_/A 0.3924 ns (at most 0.09)
   OPEN  clocks       20 of 22 items passed, 2985 s
     fail slew/func/TT: 67.211 ps (at most 60), u_exporter.ded_flow[1]$_DFF_P_/CLK; 3 of 8714 pins over

The main figures against r09 are given below. Every SRAM path and the power
rest on the typical-only SRAM view, so they are estimates.

.. table:: Sign-off figures of r09 and r10a

   ================================ ======================== ========================
   figure                           r09                      r10a
   ================================ ======================== ========================
   setup slack, func SS / TT / FF   -20.6 / +121.6 / +178.6  +8.1 / +148.4 / +194.6
   hold slack, func SS / TT / FF    +19.7 / +11.3 / +1.8     +7.9 / +11.3 / +1.8
   hold slack, shift SS / TT / FF   -114.4 / -88.0 / -83.2   +7.9 / +11.3 / +1.8
   pins over 90 ps, SS / TT / FF    611 / 262 / 225          598 / 261 / 225
   clock pins over 60 ps at TT      3 (67.2 ps)              3 (67.2 ps)
   SLVT share                       1.56 %                   2.14 %
   power at the workload            70.7 mW                  70.7 mW
   static drop VDD / VSS            1.48 % / 2.96 %          1.48 % / 2.97 %
   gate simulation, final netlist   2 of 24 fail             24 of 24 pass
   ================================ ======================== ========================

The shift-mode hold misses are gone because the shift SDC now gives the
register-port crossings the bounds and hold exceptions that they have in
functional use. The gate-simulation failures were a testbench fault: records
were stamped from ``md_epoch`` before the core reset had acted. The worst
hold at SS moved from +19.7 to +7.9 ps (``md_epoch`` to a bank pipe's scan
input), which the faster swapped cells would explain; the path was not
analysed further. The VSS drop stands 0.03 points
under its limit.

4. Own checks
=============

``make -k own-checks own-checks-bad`` on the r10a tile took about 25
minutes. The scan shift simulation passed through all 16 chains of the
final netlist, and the four-state run, SLVT share (2.14 %), outline and the
derate readback in all six sessions passed. Every deliberate fault was
caught. Three checks failed, as the table shows.

.. table:: Own checks that failed in r10a

   ============== ===========================================================
   check          result
   ============== ===========================================================
   clock slew     93 of 13,133 tree pins over 60 ps at SS (worst 97.4 ps at
                  ``clkbuf_3_2_0_core_clk_far_2/A``), 13 at FF (85.0 ps)
   transition     597 data pins over 90 ps and 93 clock pins over 60 ps at
                  SS, 225 and 13 at FF
   clock layers   95 of 556 nets above the leaves with wire below M6 away
                  from their pins; 23 clock nets have a driver and no load
   ============== ===========================================================

The clock-layer check now finishes: the 23 nets that stopped it in r09 are
buffers that the tree builder left without a load, which is wasted power but
nothing to route.

5. ECO stage
============

The ECO stage (``make eco``) started from the swapped database with the
repairs of r09: 465 buffers and 134 resized cells for 525 slew misses, 17
threshold swaps for setup and 8 hold buffers, 599 cells legalized (at most
21.1 um) and the wires of 1,084 nets destroyed. Its detailed route reached
80 % of iteration 0 with 6,162 violations in 26 minutes, against 1,308,934
at 30 % in an earlier run of the same stage on a database that had been
through extraction, which supports the cause given in section 2 for the
failure of r09. The run was then stopped by the kernel's out-of-memory
killer at 28.9 GB, with the sign-off run beside it, so the stage has not yet
finished. At this rate, iterations 0 to 2, which keep every untouched wire,
take about 30 minutes each on eight threads.

6. Open
=======

The transition misses (long nets on M2 and M3 driven by small buffers) and
the clock slew need the ECO stage in the chain to GDS. The three clock pins
over 60 ps at TT are ``u_exporter.ded_flow`` flops on a level-2 ``core_clk``
net (``clknet_2_1_0_clock_group_core_clk_4``, an SLVT BUFx12f with 14 loads).
In a separate timing session at TT on the sign-off parasitics, a BUFx16f
there gave 63.9 ps and a BUFx24 62.2 ps, so the wire dominates and a leaf
buffer beside those flops is needed. The clock nets that
leave M6 and M7, the loadless clock buffers, the hold buffers (12.7 % of the
cells) and the cell count against the planned 48,000 remain open.
