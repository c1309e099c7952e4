=====================================
fsa_tile verification plan
=====================================

1. Testbench
============

The top-level testbench ``fsa_tile_tb`` (``tb/fsa_tile_tb.sv``) holds one
instance of the tile and checks it against the interface document only. It
drives the three clocks at their stated periods with random phases, so that
the domains meet in every alignment. Inputs change 0.1 ns after the clock
edge and outputs are sampled at the edge. Every run is self-checking, ends
with ``BENCH PASS`` when nothing differed, and stops with ``BENCH FAIL`` and
``$error`` otherwise. A watchdog ends a run that hangs.

The scoreboard keeps the 1,024 flow records of both epoch memories. A record
that moves on the ``md_`` link is counted in the memory named by its epoch
bit when that memory is current or in its grace window, and is otherwise
counted as late. Records whose lookup may fall on either side of the end of
grace are kept aside. At the export the counted ones must form a prefix of
them in arrival order, and the rest must appear in ``LATE_COUNT``. Every
export word is compared with the model: the header, the 16 record words with
their status bits, and the CRC-32 trailer. The scoreboard also follows the
flips and their timing, ``OVERRUN_COUNT``, the registers and the error
counters.

Monitors run in each domain throughout every run:

- the export stream keeps a word stable until it moves, sends no word outside
  an export, and has no gap while ``ex_ready`` stays high;
- ``md_ready`` and ``ex_valid`` stay low during a core reset and the sweep,
  and ``md_ready`` rises 256 cycles after the core reset ends;
- ``csr_ack`` rises once for each request and never without one, falls in
  the cycle after ``csr_req`` falls, stays low during a register reset, and
  ``csr_rdata`` is stable while it is high;
- ``pt_out_valid`` equals ``pt_in_valid`` of the cycle before in every cycle,
  and the data follows the valid rule and the fabric reset rule.

The SRAM model ``tb/fakeram_256x128.sv`` replaces the word on a write,
returns the old word on the same edge and holds its output while disabled.
The kit's model ORs every write into the old word (R9).

2. Tolerances
=============

The interface document leaves some timing to the design. The testbench
accepts the ranges below and no more.

.. table:: Timing accepted by the testbench

   ==================================================== ==================
   item                                                 accepted
   ==================================================== ==================
   flip after the epoch length                          within 3 cycles
   lookup after the record moves                        24 cycles at most
   end of grace against ``GRACE``                       within 4 cycles
   reset acting after the port falls                    4 clock edges
   ``md_ready`` after the core reset ends               256 to 268 cycles
   first export word after the close                    100 cycles at most
   words still unsent when a waiting flip happens       8 at most
   flip after a stalled export ends                     40 cycles at most
   register access without a reset                      20 ``reg_clk`` cycles at most
   ==================================================== ==================

3. Runs
=======

Each run is one entry of ``bench.plusargs`` in ``design.json``. The table
gives what each run covers and the review findings that it answers.

.. table:: Testbench runs

   =========================== ======================================================== ===============
   run                         covers                                                   review item
   =========================== ======================================================== ===============
   ``test=workload``           records every cycle, no bank twice in four, stamped      R7, R9
                               with ``md_epoch``, over three epochs with three full
                               exports; prints ``FIGURE updates_per_kcycle``
   ``test=bursts``             register map, fields and limits; every flow once;        R10
                               bursts on one flow at one record a cycle; flows
                               alternating in one bank; random flows with gaps;
                               distinct flows of one bank; flows returning as the
                               cache reuses their entry; hot flows among misses;
                               random ``ex_ready``; a flow with an injected error
                               kept through 9 misses to idle entries and replaced
                               by the 10th (``SEC_COUNT``)
   ``test=resets``             each reset alone in mid-traffic, the core reset in the   S2, S3
                               middle of an export and of a register read, an access
                               in the first cycle after each reset
   ``test=reset_minimum``      each reset at its minimum length from a random point,    S3
                               then all three together, with full checks after each
   ``test=reset_csr``          core reset, register reset with the request held or      S2
                               dropped, and both together, at every core cycle of a
                               register read, all at minimum length
   ``test=stall_flips``        export stalled across two epoch lengths, flip waiting,   R1, S1
                               ``OVERRUN_COUNT``, no merged epochs, no record lost by
                               a source that stamps with ``md_epoch``
   ``test=ecc``                single and double errors by ``ECC_INJECT`` read by an    R2, R10
                               update and by the exporter, poisoned words, bursts on
                               a bad word, ``SEC_COUNT``, ``DED_COUNT``,
                               ``DED_LOCATION``, injection held through the sweep, the
                               export and other banks, a double injection with equal
                               bit numbers on a data bit and on a check bit that
                               leaves the word clean
   ``test=ecc_sweep``          a single-bit error at every bit of the code word in      R2
                               every bank, read by an update, and at every bit once
                               more, found by the exporter; a double error of every
                               even syndrome in every bank, read by an update and
                               then by the exporter
   ``test=grace``              late records before, inside, around the end of and       R5, R6
                               after grace, for closed, exporting and exported
                               memories, and two later exports of both memories
   ``test=export_enable``      ``export_enable`` and ``tile_id`` changed during a sent  S4
                               and during a silent export, then both memories
                               exported again
   ``test=saturation``         an epoch of 66,000 cycles with the RTT sum of one flow   R4
                               saturated, grace of 2,560, ``EPOCH_LENGTH`` at its
                               largest value
   ``test=cases``              the four directed cases of the reference model,          .
                               compared word by word with ``tests/cases``
   =========================== ======================================================== ===============

4. Results
==========

The runs were made on the RTL with ``signoff run signoff/fsa_tile.toml
--only design,bench``. The table gives the length of each run.

.. table:: Results on the RTL

   =========================== ========= ========
   run                         cycles    result
   =========================== ========= ========
   ``test=workload``           14,189    pass
   ``test=bursts``             17,869    pass
   ``test=resets``             11,361    pass
   ``test=reset_minimum``      16,518    pass
   ``test=reset_csr``          25,646    pass
   ``test=stall_flips``        15,916    pass
   ``test=ecc``                16,005    pass
   ``test=ecc_sweep``          87,955    pass
   ``test=grace``              14,148    pass
   ``test=export_enable``      18,246    pass
   ``test=saturation``         74,606    pass
   ``test=cases``              22,492    pass
   =========================== ========= ========

The workload takes 1,000 records in every 1,000 cycles of sustained traffic,
which meets the specification's goal of one update a cycle. All runs together
take about 8 s of simulation.

The mutant check catches 29 of 30 mutants drawn over all modules and 20 of
20 in control logic (``make function`` on the current RTL, and run r14b). The
run ``test=ecc_sweep`` places a double error of each of the 127 even
syndromes in every bank and reads it with an update, so a syndrome bit stuck
in the correction compare of any pipe decoder shows as a changed data bit in
an uncorrectable export word.

The survivor is the write enable of one SRAM stuck at 1
(``g_bank[2].u_channel.g_memory[0].u_sram.we``). It is equivalent at the
ports, and the sign-off proof cannot show this because it cuts the SRAM out.
The mutant changes the SRAM only in a cycle in which it is enabled for a
read, where it also writes the addressed word. The SRAM model returns the
old word on that edge, so every read returns the same data as before, and
the only change is that the word read becomes zero at once. Each kind of
read writes that word again before anything else can read it:

- A pipe read at P0 (a miss) is followed by the same operation's write of
  the whole word at P6, six cycles later, to the same SRAM and address
  (R11). A later record of the same flow finds the cache entry, which is
  held from the lookup to the write-back, so it skips the read. The
  exporter reads only a closed memory whose operations have drained.
- An exporter read is followed by the exporter's write of zero to the same
  word in the next cycle, and an export reads each word once.
- The sweep writes every word, and the write enable is already high there.

A core reset between a pipe read and its write-back leaves the word zero
instead of its old value. The sweep after the reset writes zero to every
word of all eight SRAMs before ``md_ready`` rises and before any export can
start. Data read while the reset is asserted is captured by pipe and
exporter registers, but it reaches a port only through stages whose valid
bits the reset has cleared. The argument rests on the read-before-write
behaviour of the project's SRAM model, which the sign-off configuration
names.

A cache entry whose count falls in every cycle looks busy while nothing is in
flight, so misses skip it and a flow is replaced after 9 misses instead of 10.
The replacement rounds of ``test=bursts`` catch it on every entry, because
each round injects a single-bit error into one flow's word and reads
``SEC_COUNT`` after 9 and after 10 misses to other flows. The random bursts
alone caught it with only some seeds.

5. Not covered here
===================

Some items cannot be reached by a testbench at the ports in a run of
reasonable length, or are checked elsewhere:

- Packets and bytes saturate only after about 2^24 records, and the 32-bit
  counters after 2^32 events. The merge stage's saturation is covered by a
  formal property (R4).
- The P0 to P6 distance (R11) is internal and is checked by an assertion in
  the RTL. The stages are undefined until the core reset has acted, so the
  assertion waits for a reset and starts eight cycles after it. Its
  qualifier is left out of synthesis, and the synthesized netlist is byte
  for byte the one built before the change. In 20 random starts each of ``test=workload`` and
  ``test=resets`` (Verilator, ``+verilator+rand+reset+2``), the earlier form
  fired before the reset in 9 of each 20 and the qualified one never. A copy
  of the pipe with one more register stage between P5 and P6 fails it at the
  first operation after the sweep, from a zero and from a random start.
- The assertions in ``fsa_exporter`` are enabled by the core reset alone and
  fire in 4 of each 20 of the same random starts, before the reset has
  acted. A copy with the same kind of qualifier never fired in those starts
  and still fired at 4,071 ns of ``test=stall_flips`` on an exporter that
  takes no credits, from a zero and from a random start. That copy changed
  the synthesized netlist (the net numbering and order, not the logic
  checked), so the frozen RTL keeps the unqualified form until the netlist
  changes for another reason, and the assertion fault stays listed.
- ``STATUS.draining`` lasts fewer cycles than a register access and is not
  sampled.
- Reset from an all-ones or random start state (R3) is covered by the gate
  simulation, which repeats every run above from such starts. ``md_epoch`` is
  undefined until the core reset has acted, so the workload and stall tests
  offer stamped records only after the sweep. Before that rule, 30 of 200
  random starts of an RTL run counted one record as late.
- The scan ports are held inactive.

6. Implementation checks
========================

``make signoff`` runs the sign-off command on the final tile and then the
project's own checks below. Each of them was seen to fail on a deliberate
faulty input (``make own-checks-bad``), and each fails when it cannot run.

.. table:: Own checks

   ======================= ======================================================= =================
   target                  checks                                                  database
   ======================= ======================================================= =================
   ``check-scan-shift``    a pattern shifted through each of the 16 chains, from   final
                           ``scan_in`` to ``scan_out``, in Icarus on the netlist
   ``check-four-state``    no control output unknown after reset, RTL in Icarus    .
   ``check-slvt``          SLVT cells at most 28 % of the cells                    final
   ``check-outline``       rectangle, 1.4:1 long side east-west, 52 % start        placed
   ``check-clock-slew``    slew at every pin of each tree within 60 ps, at the     final, extracted
                           slow and fast corners in func and shift
   ``check-transition``    data nets within 90 ps and clock nets within 60 ps at   final, extracted
                           both corners in both modes
   ``check-derates``       derates and transition limits of the grade script as    final
                           read back in one-corner sessions at each corner
   ``check-clock-layers``  wire of every clock net above the leaves on M6 and M7,  final
                           apart from pin access
   ======================= ======================================================= =================

The tile is one flat level without hardened partitions, so there is no flat
timing across a hierarchy to check: the sign-off command's timing is the
timing of the whole tile.
