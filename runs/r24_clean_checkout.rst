==============================================================
r24 Clean-checkout run with the fixed outline and a held tree
==============================================================

One ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` of commit b4f40f0 in
a fresh clone with an empty build folder, of the same RTL as r23 (1b4338a,
the mended error-injection mask). Against r23 the flow changed in four
ways: the floorplan builds the outline fixed at RTL freeze (3d15ba7); the
clock tree stage no longer asks the tree builder for its long-wire repair
and stops if a foreign buffer stands on a clock's upper tree; the timing
repairs after the tree hold every clock net and its driver don't-touch;
and the repair sessions keep the hold check from the scan inputs to chain
heads in ``fabric_clk`` and ``reg_clk`` (b4f40f0, 1636843). Every miss of
r23 is met. The run has one new miss, setup at SS by 2.5 ps on one
endpoint, so its verdict is **SIGNOFF FAIL**, and **SIGNOFF OPEN** with
that miss on the pending list.

1. Runs
=======

r24 was started at 03:58 UTC. Two commits reached the clone while it ran,
each before the stage that reads it: 1636843 (at 04:03, during placement),
which lets the check for foreign buffers on the upper tree take the
splits' copies of top sinks for top sinks (on r23's placement it had
stopped the clock tree stage at ``clock_group_buffer_core_clk_4_split_91``),
and e3ac879 (after the first sign-off call), the pending list of section 2.
Beside it ran a trial of the clock tree stage on r23's placement at one
thread (stopped after the stage's hold repair) and, from 06:14 to 06:56 at
the lowest priority, a rehearsal of ``.ci/run`` in a fresh clone of
343134e with an empty home folder (passed, 42 min), which slowed the
detailed route and the first ECO round.

.. table:: Stages of r24 (14 threads; times from the logs' file times)

   ======================== ============ =================================================
   stage                    time         result
   ======================== ============ =================================================
   synthesis to placement   21 min       52,650 instances in synthesis (as r23); die
                                         222.534 x 159.570 um, 52.2 % starting
                                         utilization
   clock tree               17 min       ``fabric_clk``: 6 tree buffers replaced by 6, 7
                                         top sinks (r23: 0 by 1, 1 sink); setup repair
                                         to +4.3 ps with the tree held; setup +6.9 /
                                         +11.6 ps at SS, hold -2.1 ps at FF on 41
                                         endpoints before the global route's repair
   global route             44 min       setup repair to +5.3 ps on its estimate, no
                                         error (r23: -12.1 ps); after the reroute setup
                                         -4.8 / -7.7 ps, hold +7.4 ps at FF
   detailed route           37 min       stopped after two iterations, as designed
   swap stage               4 min        setup -8.4 / -17.5 ps before, +7.7 / +6.3 ps
                                         after; hold +1.3 ps at FF
   ECO round 1              5 + 42 min   route 0 antenna violations (router 36 min); on
                                         its extraction setup +6.0 / -6.5 ps, hold
                                         +3.8 ps
   ECO round 2              3 + 73 min   route 0 violations (router 65 min, peak
                                         29.9 GB); 31 setup swaps; setup +6.9 / -6.8 ps
                                         (2 ``fabric_clk`` endpoints), hold +5.2 ps;
                                         0 pins over a slew limit
   final and sign-off       1 + 31 min   SIGNOFF FAIL (section 2); own checks and hand-off
                                         views beside it
   ======================== ============ =================================================

Setup figures are ``core_clk`` / ``fabric_clk`` at SS and hold the worst at
FF, from the flow's reports on its own estimates or extraction. The whole
command took 4 h 40 min, against r23's 3 h 36 min; the CI rehearsal beside
it and the sign-off's 31 minutes account for part of the difference, which
was not analysed further.

2. Sign-off
===========

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` (sign-off command with
``-j 10``), with r23's pending list:

::

   SIGNOFF FAIL fsa_tile (not signed off): 24 passed; failed: slack, clocks, electrical, goals

Every pending row of r23 failed as ``nothing fails under the pending row``:
die area, shift hold, ``core_clk`` port skew and slew are met. The one item
that failed on its own is

::

   fail setup/func/SS: -0.002509 ns (at least 0), pt_in_valid to u_passthrough.u_data_gate.u_cell_clone_2_split_49/ENA; 1 of 18574 endpoints miss

The pending list of commit e3ac879 drops r23's rows, keeps clock layers
with r24's figure and lists this setup miss. The sign-off command run again
on the same build with it (``signoff run signoff/fsa_tile.toml -j 10
--record``) gave:

::

   SIGNOFF OPEN fsa_tile (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/r24_signoff_excerpt.txt`` holds the items of that second call and
the own checks' summaries, and ``runs/signoff.csv`` its figures.

.. table:: r23 against r24, final tiles (sign-off unless marked own check)

   ======================================== ================== ==================
   figure                                   r23                r24
   ======================================== ================== ==================
   verdict                                  FAIL               FAIL (setup)
   setup, func SS / TT / FF                 +10.4 / +146.6 /   -2.5 / +138.8 /
                                            +199.0 ps          +198.7 ps
   hold, func SS / TT / FF                  +21.2 / +17.9 /    +22.0 / +16.9 /
                                            +7.8 ps            +8.3 ps
   hold, shift SS / TT / FF                 -9.1 / +4.4 /      +22.0 / +16.9 /
                                            -3.8 ps            +8.3 ps
   setup, shift SS                          +4,155 ps          +4,250 ps
   slew over 90 ps, SS / TT / FF            2 / 1 / 0          0 / 0 / 0 (worst
                                                               87.9 ps SS)
   register clock pins at TT                22.5 ps            24.0 ps
   port skew at SS, ``core_clk`` /          50.5 / 21.3 ps     24.1 / 15.9 ps
   ``fabric_clk``
   clock tree pins over 60 ps, own check    3 (114.1 ps SS)    0 (53.6 ps SS,
                                                               44.8 ps FF)
   transition, own check                    3 clock pins       0 data, 0 clock
   clock layers, own check                  51 of 681          42 of 701
   static drop VDD / VSS                    1.46 / 1.73 %      1.42 / 1.74 %
   power at the workload (estimate)         70.6 mW            70.6 mW
   standard cells, SLVT share               80,541, 2.36 %     80,927, 2.12 %
   die area                                 35,630 um2         35,509.8 um2
   ======================================== ================== ==================

Every other own check passes: scan shift through all 16 chains of the final
netlist, the four-state run, SLVT share, outline aspect and derates, and
each deliberate fault is caught. The hand-off views build; the abstract
matches the database, and the timing models are within 5 ps of flat timing
at 58 port checks per corner. Insertion delay at SS (``make handoff``):
``core_clk`` 285.7 / 344.3 / 406.1 ps, ``fabric_clk`` 236.4 / 281.0 /
328.0 ps (min / mean / max). Paths through the SRAMs rest on the
typical-only SRAM view, so every slack, power and drop figure is an
estimate.

3. Findings
===========

- ``core_clk`` port skew. Probes on r23's databases (clock arrival at SS
  against the mean of all 8,037 ``core_clk`` registers) put
  ``u_input_stage.record[5]`` at +14.0 ps on the clock tree stage's
  estimate and at -50.9 ps on the detailed route's extraction. Its clock
  path had been changed in between: the global route's setup repair had
  swapped the port buffer and the seven distribution buffers down to that
  branch from LVT to SLVT and put seven ``rebuffer*`` cells on their side
  branches (16 more SLVT clock drivers in ``5_1_grt.odb`` than in
  ``4_cts.odb``). A port budget counts from a reference register's clock
  pin, so the timer runs those paths down the tree from the clock port,
  and the repair took the tree for data path. With the tree held, the
  same probe on r24's detailed route puts every ``core_clk`` register
  between -29.0 and +24.0 ps of the mean (r23: -51.1 to +38.5 ps), and the
  sign-off's port skew is 24.1 ps.
- The ``fabric_clk`` trunk. Without the long-wire repair the distribution
  replaces the tree builder's six upper buffers by its own six, over seven
  top sinks, as the trial of r23's record did. The global route's setup
  repair, which stopped on ODB-0445 in that trial, ran through on r24 with
  the tree held. Whether the held tree is what avoided the error was not
  tested. No clock tree pin is over 60 ps.
- Shift hold. The repair sessions time the scan inputs to ``fabric_clk``
  and ``reg_clk`` chain heads for hold (the timer reports STA-1010, no
  common period, and compares the first edges); shift hold is +22.0 ps at
  SS and +8.3 ps at FF, the same worst paths as the functional mode.
- Setup. The one miss is ``pt_in_valid`` to a copy of the pass-through
  data gate's enable, -2.5 ps at SS; the same input was the worst path of
  r23 (+10.4 ps) and r19 (+1.5 ps). The flow's own last report had
  ``fabric_clk`` at -6.8 ps on 2 endpoints after the second ECO round's
  setup swaps, so the flow knew of the miss and did not close it. The
  repairs can no longer speed up the tree to the reference register, which
  made input paths look faster in the flow than at sign-off; how much of
  r23's margin on this path came from that was not measured. In the
  sign-off's report the input arrives 500 ps after its reference register
  (clocked at 310.7 ps), reaches the enable through six buffers and an OR2
  that are all SLVT already (250 ps), and the gate copy, a top sink one
  level below the hub, is clocked at 156.0 ps, 125 ps before the
  ``fabric_clk`` register mean from which the budget counts. A scripted
  ECO on the routed database for the ``pt_in_valid`` fan-out has not been
  written.

4. Not run or not checked
=========================

- The setup miss is open on its pending row; no ECO for it was run.
- ``signoff run --release`` was not run on r24, and the release views
  remain those of r19.
- The clock tree trial on r23's placement was stopped after the stage's
  hold repair; it was not carried to the global route.

5. Pictures
===========

.. image:: images/r24_final.png

Static drop at the workload (``make drop-maps`` on the second sign-off
call's voltages; estimates, SRAM at typical):

.. image:: images/r24_drop_VDD.png

.. image:: images/r24_drop_VSS.png
