=====================================================
r12 whole make signoff from a clean checkout
=====================================================

1. Run
======

Commit 9a840eb was cloned into an empty folder, and ``make signoff
THREADS=14`` ran there with an empty HOME and only PATH, FLOW_HOME and
PDK_ROOT set (``env -i``). Every result therefore came from committed files
and the installed tools. The target runs every flow stage from synthesis to
GDS (the chain of that commit ends with its swap stage and the final stage),
then ``signoff run signoff/fsa_tile.toml`` on ten cores, with ``make -k
own-checks own-checks-bad`` beside it. Other runs (r13's sign-off and
scratch runs of the clock-tree and global-route stages, on two to four
threads at low priority) shared the machine for most of the time.

2. Stages
=========

The times come from the logs' dates. Each database was compared byte for
byte with the cached one of the run that last built that stage on eight
threads.

.. table:: Stages of r12 (14 threads)

   ================================ ========= ===================================================
   stage                            time      database against the cached stage
   ================================ ========= ===================================================
   synthesis                        3 min     ``1_synth.v`` equal to r07's
   floorplan, grid, scan            2 min     ``2_1_floorplan``, ``2_2_pdn``, ``2_3_scan`` equal
   placement and its picture        27 min    ``3_place.odb`` equal to r07's
   clock tree and timing repair     17 min    ``4_cts_hold.odb`` equal; ``4_cts.odb`` differs
   global route and timing repair   70 min    ``5_1_grt.odb`` equal to r08's
   detailed route                   2 h 04    ``5_2_route.odb`` equal to r09's; 0 violations
   swap stage                       5 min     455 masters changed, as in r10a
   fill and GDS                     2 min     ``6_final.odb`` and ``.def`` equal to r10a's
   sign-off and own checks          29 min    see sections 3 and 4
   ================================ ========= ===================================================

``4_cts.odb`` differs from r07's only in the last mirroring pass of the
clock-tree stage (``optimize_mirroring`` mirrored 28,262 cells against
28,263, and the stage's wire estimate moved by 0.3 um). The global-route
stage legalises the tile again, and its database is equal to r08's. The
detailed route took 2 h 00 min on 14 threads (3 h 05 min on eight in r09),
with the same violation count in every iteration, 0 after the last, and a
peak of 30.7 GB. The GDS has the size of r10a's, and its 1,384 differing
bytes all lie inside the date fields of its library and cell header records
(checked record by record); the GDS check matched all 505,759 instances and
every via cut with the database again.

So a clean checkout of the flow rebuilds the decisive tile exactly, also at
another thread count, and r10a's figures are those of this run.

3. Sign-off
===========

The whole target took 4 h 39 min of wall time (``/usr/bin/time``: 678 % of
a CPU on average, 31.4 GB peak). The sign-off command's verdict was SIGNOFF
OPEN: 27 checks passed, record among them, and clocks and electrical failed
only on items that commit 9a840eb's ``signoff/pending`` lists. Every figure
equals r10a's, as the equal final database implies. The lines below are from
the run's log.

::

   OPEN  electrical   7 of 13 items passed, 548 s
     fail slew/func/SS: 598 pins over; worst _63875_/A 0.3924 ns (at most 0.09)
     fail slew/func/TT: 261 pins over; worst _63875_/A 0.3789 ns (at most 0.09)
     fail slew/func/FF: 225 pins over; worst _63875_/A 0.3727 ns (at most 0.09)
   PASS  slack        36 of 36 items passed, 550 s
   PASS  ir           2 of 2 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 1401 s
   OPEN  clocks       20 of 22 items passed, 1652 s
     fail slew/func/TT: 67.211 ps (at most 60), u_exporter.ded_flow[1]$_DFF_P_/CLK; 3 of 8714 pins over
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN fsa_tile (not signed off): 27 passed; open: clocks, electrical

Setup slack in func was +8.1 ps at SS, +148.4 at TT and +194.6 at FF; hold
+7.9, +11.3 and +1.8 ps; the VSS drop 2.97 %; the workload power 70.7 mW
(an estimate on the typical-only SRAM view).

4. Own checks
=============

Beside the sign-off command, ``make -k own-checks own-checks-bad`` passed
the scan shift simulation through all 16 chains of the final netlist, the
four-state run, the SLVT share (1,691 of 79,113 cells, 2.14 %), the outline
(core 220.374 x 157.410 um, 1.4000:1) and the derate readback in all six
sessions, and every deliberate fault was caught. Clock slew (93 pins over
60 ps at SS, worst 97.4 ps; 13 at FF), transition (597 data and 93 clock
pins at SS; 225 and 13 at FF) and clock layers (95 of 556 nets) failed, as
in r10a and as the pending list says. ``make signoff`` therefore ended with
exit status 2, since the target fails when any own check fails.

5. Findings
===========

- The flow repeats exactly from a clean checkout and across thread counts
  for every stage but the clock tree's last mirroring pass, whose one-cell
  difference the global-route stage's legalisation removes.
- On 14 threads the whole target takes under five hours. The detailed
  route is 43 % of it: its first four iterations took 25, 33, 26 and 16
  minutes (28,925, 5,779, 4,897 and 271 violations left), and the later ones
  about a quarter of an hour in all for the last 57 to 2 markers.
- r13 starts from the same routed database (``5_2_route.odb`` of r09, equal
  to this run's), so its swap stage and sign-off are those of the current
  chain.
