==========================================================
r23 Clean-checkout run of the mended error-injection mask
==========================================================

One ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` of commit 1b4338a in
a fresh clone with an empty build folder. The commit combines the two
one-hot masks of a double ``ECC_INJECT`` by XOR in the bank pipe, so that
equal bit numbers leave the code word clean, and adds that case to
``test=ecc``. Its flow is that of 81f6b51, whose first ECO round's route
stops after two router iterations, here for the first time in a run. The
run took 3 h 36 min. Its verdict was **SIGNOFF FAIL**: the netlist of the
mended RTL came out 373 instances larger, the floorplan derived a die past
its area limit from it, and the clock tree stage left a weak ``fabric_clk``
trunk that caused the slew, shift hold and latency misses below.

1. Runs
=======

r23 was started at 22:09 UTC. One commit reached the clone while it ran:
b2bfee8 (at 01:20, after the second ECO round's extraction and before the
sign-off command), which added an electrical row to ``signoff/pending``
for the two pins that this extraction lists over 90 ps. Beside it ran, at
the lowest priority, a rehearsal of ``make ci`` in a fresh clone of 1b4338a
with an empty home folder (passed, 1,555 s), and at one or two threads the
probes and the clock tree trial of section 3.

.. table:: Stages of r23 (14 threads; times from the logs' file times)

   ======================== ============ =================================================
   stage                    time         result
   ======================== ============ =================================================
   synthesis to placement   18 min       52,650 instances in synthesis (r22: 52,277);
                                         die 222.91 x 159.84 um (r22: 222.53 x 159.57)
   clock tree               13 min       setup -2.3 ps (``core_clk``) at SS, hold
                                         -1.5 ps at FF on 40 endpoints before the global
                                         route's repair
   global route             39 min       setup -9.9 / -13.0 ps, hold +7.8 ps at FF
   detailed route           27 min       router 24 min, stopped after iterations 0 and 1
                                         with 27,197 and 5,544 markers
   swap stage               2 min        setup -30.0 / -23.2 ps before, +7.3 / +5.1 ps
                                         after 282 slow-driver and 304 setup swaps;
                                         hold +1.1 ps at FF
   ECO round 1              4 + 30 min   55 slow nets cut, 513 new or resized cells,
                                         967 nets rerouted; route stopped after two
                                         iterations (router 26 min, r22's round to 0
                                         violations: 75); on its extraction setup
                                         +3.1 / -29.8 ps, +6.3 / -0.7 ps after 91 swaps,
                                         25 pins over a limit
   ECO round 2              3 + 55 min   25 slow nets chained, 244 slow drivers resized;
                                         route 0 violations (router 49 min, peak
                                         30.0 GB); on its extraction setup +1.3 / +2.5
                                         ps, +7.3 / +3.2 ps after 49 swaps, hold +5.2 ps;
                                         2 pins over 90 ps (``wire39312/A`` 114.1 ps,
                                         ``wire39312_split_97/A`` 110.8 ps)
   final and sign-off       2 + 23 min   SIGNOFF FAIL (section 2); own checks and hand-off
                                         views beside it
   ======================== ============ =================================================

Setup figures are ``core_clk`` / ``fabric_clk`` at SS and hold the worst at
FF, from the flow's reports on its own estimates or extraction. Stopping the
first round's route after two iterations took 49 minutes off that round
against r22; the second round's route, which draws the whole tile again,
reached 0 violations as before.

2. Sign-off
===========

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` (sign-off command with
``-j 10``):

::

   SIGNOFF FAIL fsa_tile (not signed off): 24 passed; failed: slack, clocks, goals; open: electrical

.. table:: Items that did not pass

   ================================= ====================================================
   item                              figure
   ================================= ====================================================
   goals ``die_area_um2``            35,630 um2, at most 35,510
   slack ``hold/shift/SS``           -9.1 ps, ``scan_in[14]`` to
                                     ``u_passthrough.pt_out_ecc[63]``, 3 endpoints
   slack ``hold/shift/FF``           -3.8 ps, ``scan_in[13]`` to
                                     ``u_passthrough.pt_out_data[508]``, 2 endpoints
   clocks ``port_skew/func/SS/``     50.5 ps, at most 45.45 ps,
   ``core_clk``                      ``u_input_stage.record[5]`` at 285.1 ps against a
                                     mean of 335.6 ps, 6 of 256 port registers
   electrical ``slew/*`` (pending)   ``wire39312/A`` 114.1 ps and
                                     ``wire39312_split_97/A`` 110.8 ps at SS,
                                     ``wire39312/A`` 93.4 ps at TT
   ================================= ====================================================

The sign-off command was then run again on the same build with the pending
list of commit adc59b2, which lists every miss of the table with its
figure and cause:

::

   SIGNOFF OPEN fsa_tile (not signed off): 24 passed; open: slack, clocks, electrical, goals

``runs/r23_signoff_excerpt.txt`` holds the items of that second call and
the own checks' summaries, and ``runs/signoff.csv`` its figures.

.. table:: r22 against r23, final tiles (sign-off unless marked own check)

   ======================================== ================== ==================
   figure                                   r22                r23
   ======================================== ================== ==================
   verdict                                  PASS               FAIL
   setup, func SS / TT / FF                 +16.2 / +154.9 /   +10.4 / +146.6 /
                                            +204.7 ps          +199.0 ps
   hold, func SS / TT / FF                  +25.6 / +17.9 /    +21.2 / +17.9 /
                                            +9.1 ps            +7.8 ps
   hold, shift SS / TT / FF                 +25.6 / +17.9 /    -9.1 / +4.4 /
                                            +9.1 ps            -3.8 ps
   setup, shift SS                          +4,239 ps          +4,155 ps
   slew over 90 ps, SS / TT / FF            0 / 0 / 0          2 / 1 / 0
   register clock pins at TT                26.2 ps            22.5 ps
   ``fabric_clk`` port registers, mean      292.9 ps           351.3 ps
   arrival at SS
   clock tree pins over 60 ps, own check    0 (52.4 ps SS)     3 (114.1 ps SS)
   clock layers, own check                  52 of 720          51 of 681
   static drop VDD / VSS                    1.42 / 1.73 %      1.46 / 1.73 %
   power at the workload (estimate)         70.6 mW            70.6 mW
   standard cells, SLVT share               80,068, 2.13 %     80,541, 2.36 %
   die area                                 35,509.8 um2       35,630 um2
   ======================================== ================== ==================

Every other own check passes: scan shift through all 16 chains of the final
netlist, the four-state run, SLVT share, outline aspect and derates, and
each deliberate fault is caught. The transition check fails on the same
three clock tree pins as the clock slew check, with 0 of 239,054 data pins
over 90 ps. The hand-off views build, and their checks pass. Paths through
the SRAMs rest on the typical-only SRAM view, so every slack, power and
drop figure is an estimate.

3. Findings
===========

- Die area. The floorplan sized the core at 52 % utilization of each new
  netlist. The XOR in the bank pipe, a one-operator change, gave a netlist
  of 52,650 instances against r22's 52,277, and the derived die of 222.91 x
  159.84 um exceeds the 35,510 um2 limit by 120 um2. The outline is fixed
  at RTL freeze, so the floorplan now builds the core of that outline
  (583 rows of 4,081 sites, die 222.53 x 159.57 um). On r23's netlist the
  floorplan stage alone gives 52.2 % starting utilization, inside the
  floorplan check's 52 +- 0.5 %.
- The ``fabric_clk`` trunk. The clock tree stage's log has

  ::

     [INFO RSZ-0047] Found 1 long wires.
     [INFO RSZ-0048] Inserted 7 buffers in 1 nets.
     clock distribution: fabric_clk, 0 tree buffers replaced by 1, 1 sinks, 0 levels below the hub

  The tree builder placed the ``fabric_clk`` root at (187, 32) um, beside
  the pass-through gates on the east side, 165 um from the port on the
  north edge, and its long-wire repair put seven small SLVT buffers
  (``wire39308`` to ``wire39314``, BUFx2 to BUFx6f) on that net. The
  designed distribution walks the upper tree through tree-builder buffers
  (``clkbuf*``) only, so it took ``wire39314`` for the only top sink and
  put its hub beside the port. The chain stayed, the clock splits copied
  its far end, and ``wire39313`` (BUFx3 at (129, 140) um) drove
  ``wire39312`` 165 um away and its copy 121 um away. A session with placement
  estimates on the clock tree stage's database put every clock tree pin
  under 40 ps, and the extraction gave 114.1 and 110.8 ps. The same trunk made the pass-through registers' clock
  about 60 ps later on average than in r22, and the first flops of chains
  13 and 14, pass-through registers, 402 ps late against the 300 ps from
  which the scan inputs are timed. The repair sessions do not time
  ``scan_in`` to ``fabric_clk``, so these hold misses were not repaired.
- Trial fix of the trunk, on r23's placement in a scratch folder: the walk
  also takes ``wire*`` buffers as tree buffers. At the clock tree stage (2
  threads):

  ::

     clock distribution: fabric_clk, 13 tree buffers replaced by 6, 7 sinks, 1 levels below the hub
     clock balance: fabric_clk, 5 buffers, mean register arrival from 308.8 to 333.1 ps

  The repeaters stand 28 to 60 um apart, and the longest ``fabric_clk``
  piece left is 81 um from a BUFx12f to a balance buffer. The fabric reset
  synchronizer is clocked at 323 ps (r23: 418 ps) and the earliest
  pass-through gate at 157 ps (r23: 254 ps). At the end of the stage setup
  is -2.2 / +6.4 ps at SS and hold -1.5 ps at FF on 39 endpoints (r23: -2.3
  / +8.2 ps and 40 endpoints). The global route stage on that database
  (2 threads, then 4) stopped both times at the first move of its setup
  repair:

  ::

     [CRITICAL ODB-0445] No undo_updateField support for type dbTechNonDefaultRule

  The same stage at 4 threads on r23's own clock tree database went past
  that point into the hold repair. The database carries the tree
  builder's 70 non-default rules (``CTS_NDR_*``) on 138 clock nets against
  146 in r23's. Why the repair touches a rule was not found, so the change
  was taken out of the flow again (commit fc8c1eb, reverted by f2ef8ce),
  and the trunk remains open.
- Port skew of ``core_clk``. Six input-stage registers are clocked more
  than 45.45 ps before the mean of the 256 port registers at SS (r22:
  29.7 ps worst). A session with placement estimates on the clock tree
  stage's database put the clocks of 230 input-stage and export-stream
  registers between 247 and 290 ps at SS, with ``u_input_stage.record[5]``
  not among the earliest, so the spread that the sign-off finds arises
  after that stage. Its cause was not traced.

4. Not run or not checked
=========================

- No run from a clean checkout of the fixed floorplan: the outline, the
  shift hold, the slew and the port skew are open in ``signoff/pending``.
- ``signoff run --release`` was not run on r23, and the release views
  remain those of r19.
