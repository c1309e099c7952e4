=====================================================
r24b Closing stage on r24's routed database
=====================================================

r24 (``r24_clean_checkout.rst``) met every target of r23 and missed setup
at SS by 2.5 ps on one endpoint: ``pt_in_valid`` to the enable of the
pass-through data gate copy ``u_passthrough.u_data_gate.u_cell_clone_2_split_49``.
r24b runs the closing stage of commit 0f2bf9d (``make close``,
``flow/scripts/close.tcl``) on r24's second-round database and
extraction, then the final stage, the sign-off command, the own checks
and the hand-off views. It is not a clean-checkout run: the databases up
to ``5_route.odb`` are r24's. Verdict **SIGNOFF PASS**.

1. Runs
=======

In r24's clone, brought to commit f859f03 (the stage, and the pending list
without the setup row), at 14:59 UTC:

- ``make final THREADS=14``: make rebuilt the closing stage (under a
  minute), the final stage and the GDS, and no earlier stage, since no
  file that feeds one had changed;
- ``signoff run signoff/fsa_tile.toml -j 4`` (42 min, beside the first
  stages of r25, without ``--record``);
- ``make -k own-checks own-checks-bad handoff handoff-bad THREADS=14``
  (at lower priority, beside r25).

2. Closing stage
================

From ``build/fsa_tile/logs/5_5_close.log``:

::

   close: u_passthrough.u_data_gate.u_cell_clone_2_split_49/ENA at -6.8 ps, u_passthrough.u_data_gate.u_cell_clone_2_split_49 from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L
   close: u_passthrough.u_data_gate.u_cell_clone_2/ENA at -2.8 ps, u_passthrough.u_data_gate.u_cell_clone_2 from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L
   close: gate round 0, 2 clock gates to a faster view
   close: gate round 1, 0 clock gates to a faster view
   swap: setup round 0, 16 cells to SLVT
   swap: setup round 1, 0 cells to SLVT
   close: setup -6.8 ps before, 5.1 ps after; hold 5.2 ps before, 5.2 ps after
   close: 2 clock gates and 16 cells swapped, 18 masters changed in the routed database

With the two gates at LVT, the gated clock of ``u_cell_clone_2_split_49``
reached its registers about 9 ps earlier at SS, and the input path from
``pt_in_data[258]`` to its pass-through register fell from +5.5 to
-3.8 ps in the stage's timing; the 16 SLVT swaps are the placement and
long-wire buffers of such paths. Before the stage was written, trials on
the same database (scratch sessions, not committed) timed both gates at
SLVT: the enables then met by 18.8 ps, but three pass-through input paths
missed by up to 9.2 ps before any swap, so the stage steps one threshold
at a time.

.. table:: Flow timing before and after the closing stage (ps, slow and fast corner both loaded)

   ============ ====== ========== ========= ==========
   clock        corner setup WS   hold WS   stage
   ============ ====== ========== ========= ==========
   core_clk     slow   +6.9       +15.3     before
   fabric_clk   slow   -6.8       +26.8     before
   core_clk     fast   +190.0     +5.2      before
   fabric_clk   fast   +184.3     +8.3      before
   core_clk     slow   +6.9       +15.3     after
   fabric_clk   slow   +5.1       +25.7     after
   core_clk     fast   +190.0     +5.2      after
   fabric_clk   fast   +188.2     +6.1      after
   ============ ====== ========== ========= ==========

3. Sign-off
===========

::

   SIGNOFF PASS fsa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. table:: r24 against r24b, final tiles (sign-off unless marked own check)

   ======================================== ================== ==================
   figure                                   r24                r24b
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

The worst setup path at SS is now ``u_epoch_ctrl.md_epoch`` to
``u_exporter.capture_data[31]`` (``core_clk``); the ``pt_in_valid`` path to
``u_cell_clone_2`` is the worst at TT and FF. The ``fabric_clk`` port skew grew by 8.7 ps at SS, since the registers
under the two LVT gates (pass-through port registers) are now clocked
earlier: ``u_passthrough.pt_out_data[214]`` at 254.0 ps against a mean of
278.6 ps, within the 50 ps limit. Insertion delay of ``fabric_clk`` at SS
(hand-off report): 226.9 / 278.5 / 328.0 ps (min / mean / max; r24:
236.4 / 281.0 / 328.0 ps). Every own check passes except clock layers (42
of 701 nets, as r24, on its pending row). The hand-off views build and
their checks pass and fail on the faulty inputs. Paths through the SRAMs
rest on the typical-only SRAM view, so every slack, power and drop figure
is an estimate.

4. Not run or not checked
=========================

- r24b is r24's databases with the closing stage added, not a
  clean-checkout run; r25 is the clean-checkout run of the same flow.
- The sign-off command ran without ``--record``, so ``runs/signoff.csv``
  holds no row of r24b. No excerpt, picture or drop map was made of r24b:
  18 threshold views changed and no wire, so r24's picture stands for its
  layout.
- The stage's undo branch (swaps that lower setup or make hold fail) did
  not trigger in this run.
