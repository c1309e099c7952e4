==============================================================
r25 Clean-checkout run with the closing stage
==============================================================

One ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` of commit f859f03
in a fresh clone with an empty build folder, of the same RTL as r23 and
r24 (1b4338a). Against r24 the flow adds one stage at the end of the
chain on the routed tile: the closing stage (``make close``,
``flow/scripts/close.tcl``, commit 0f2bf9d), which gives a clock gate
whose enable misses setup the next faster threshold view, and the paths
that the earlier gated clock shortens SLVT views, without touching a
wire. The pending list of f859f03 holds only clock layers. Verdict
**SIGNOFF PASS**, the first of the current RTL from a clean checkout.

1. Runs
=======

r25 was started at 14:58 UTC; no commit reached the clone while it ran.
Beside it ran r24b (``r24b_closing_stage.rst``: the closing stage, the
final stage, ``signoff run -j 4``, the own checks and the hand-off views
on r24's databases, 14:59 to about 16:30) and, from 15:56 to 16:17 at the
lowest priority, a rehearsal of ``.ci/run`` in a fresh clone of 9b91a99
with an empty home folder (passed, 21 min).

Every database of r25 up to the second ECO round's placement
(``5_4_eco_placed.odb``) is byte for byte the same as r24's, compared by
MD5 sum: synthesis, floorplan, grid, scan, placement, the clock tree
stage's hold database, global route and its guides, detailed route, swap
stage, and both rounds' databases. ``4_cts.odb`` alone differs in its
bytes; the global route that reads it gives the same database.
The closing stage's database, the final database and its DEF are also
byte for byte r24b's, so r25's tile is r24b's; the SPEF differs only in
its date line.

.. table:: Stages of r25 (14 threads; times from the databases' file times)

   ======================== ============ =================================================
   stage                    time         result
   ======================== ============ =================================================
   synthesis to placement   22 min       as r24
   clock tree               18 min       as r24
   global route             42 min       as r24
   detailed route           29 min       as r24, stopped after two iterations
   swap stage               3 min        as r24
   ECO round 1              4 + 31 min   as r24
   ECO round 2              2 + 61 min   as r24: 24 chain buffers, 251 drivers
                                         sized, 31 setup swaps; setup +6.9 / -6.8 ps (2
                                         ``fabric_clk`` endpoints), hold +5.2 ps
   closing stage            2 min        2 clock gates RVT to LVT, 16 cells to SLVT;
                                         setup +6.9 / +5.1 ps, hold +5.2 ps
   final and sign-off       1 + 26 min   SIGNOFF PASS (section 2); own checks and
                                         hand-off views beside it
   ======================== ============ =================================================

Setup figures are ``core_clk`` / ``fabric_clk`` at SS and hold the worst
at FF, from the flow's reports. The whole command took 4 h 01 min (r24:
4 h 40 min, with a CI rehearsal beside its detailed route and first ECO
round). It ended with exit status 2, because ``make signoff`` fails when
any own check fails, and the clock layer check fails (section 3).

2. Sign-off
===========

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` (sign-off command with
``-j 10``) with the pending list of f859f03, which holds only the clock
layer row of the own checks:

::

   SIGNOFF PASS fsa_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/r25_signoff_excerpt.txt`` holds the items and the own checks'
summaries, and ``runs/signoff.csv`` the recorded figures.

.. table:: r24 against r25, final tiles (sign-off unless marked own check)

   ======================================== ================== ==================
   figure                                   r24                r25
   ======================================== ================== ==================
   verdict                                  FAIL (setup)       PASS
   setup, func SS / TT / FF                 -2.5 / +138.8 /    +14.3 / +149.2 /
                                            +198.7 ps          +203.6 ps
   hold, func and shift, SS / TT / FF       +22.0 / +16.9 /    +22.0 / +16.9 /
                                            +8.3 ps            +8.3 ps
   setup, shift SS                          +4,250 ps          +4,249.9 ps
   slew over 90 ps, SS / TT / FF            0 / 0 / 0          0 / 0 / 0 (worst
                                                               87.9 ps SS)
   register clock pins at TT                24.0 ps            24.0 ps
   port skew at SS, ``core_clk`` /          24.1 / 15.9 ps     24.1 / 24.6 ps
   ``fabric_clk``
   clock tree pins over 60 ps, own check    0 (53.6 ps SS)     0 (53.6 ps SS,
                                                               44.8 ps FF)
   transition, own check                    0 data, 0 clock    0 data, 0 clock
   clock layers, own check                  42 of 701          42 of 701
   static drop VDD / VSS                    1.42 / 1.74 %      1.42 / 1.74 %
   power at the workload (estimate)         70.6 mW            70.6 mW
   standard cells, SLVT share               80,927, 2.12 %     80,927, 2.14 %
   die area                                 35,509.8 um2       35,509.8 um2
   ======================================== ================== ==================

The worst setup path at SS is ``u_epoch_ctrl.md_epoch`` to
``u_exporter.capture_data[31]`` (``core_clk``, +14.3 ps); ``pt_in_valid``
to the enable of ``u_passthrough.u_data_gate.u_cell_clone_2`` is the worst
at TT and FF. The ``fabric_clk`` port skew at SS rose from 15.9 to 24.6 ps
(limit 50 ps): the pass-through port registers under the two LVT gates
are clocked earlier, ``u_passthrough.pt_out_data[214]`` at 254.0 ps
against a mean of 278.6 ps. Insertion delay at SS (``make handoff``):
``core_clk`` 285.7 / 344.3 / 406.1 ps, ``fabric_clk`` 226.9 / 278.5 /
328.0 ps (min / mean / max; r24: 236.4 / 281.0 / 328.0 ps). Paths through
the SRAMs rest on the typical-only SRAM view, so every slack, power and
drop figure is an estimate.

3. Own checks and hand-off views
================================

Every own check passes except clock layers: scan shift through all 16
chains of the final netlist, the four-state run, SLVT share (1,732 of
80,927 cells, 2.14 %), outline, clock slew (0 of 12,349 tree pins over
60 ps), transition at SS and FF (0 data pins over 90 ps, 0 clock pins over
60 ps) and the derates; each fails on its deliberate faults. Clock layers
fails on its pending row: 42 of 701 clock nets above the leaves have wire
below M6 away from their pins (the three clock port nets, and nets whose
pins lie a few microns apart or with short pieces on M2 to M5). The
hand-off views build; the abstract matches the database, and the timing
models are within 5 ps of flat timing at 58 port checks per corner at SS
and FF.

4. Against the targets of r22
=============================

r22, of the RTL before the mend, met every target but clock layers. r25
meets each of them with the mended RTL from a clean checkout: die area
35,509.8 um2 (at most 35,510), setup in both modes at SS, TT and FF, hold
in both modes at SS, TT and FF (worst +8.3 ps), port skew of ``core_clk``
(24.1 ps, at most 45.45) and ``fabric_clk`` (24.6 ps, at most 50), no pin
over 90 ps at any corner, and the own clock slew and transition checks
pass. Clock layers fails at 42 of 701 nets, against r22's 52 of 720.

5. Not run or not checked
=========================

- ``signoff run --release`` was not run on r25; the release views remain
  those of r19.
- The closing stage's undo branch did not trigger; it has not been seen to
  act on a database.
- The run repeats r24 byte for byte up to the second ECO round at 14
  threads; other thread counts were not tried.

6. Pictures
===========

.. image:: images/r25_final.png

Static drop at the workload (``make drop-maps`` on the sign-off's
voltages; estimates, SRAM at typical):

.. image:: images/r25_drop_VDD.png

.. image:: images/r25_drop_VSS.png
