=====================================
fsa_tile specification
=====================================

1. Design
=========

The flow-statistics accumulator tile keeps per-flow counters for one slice of
a connection table. It takes one packet-metadata record a cycle, adds it to
the record of its flow in the current epoch memory, and at the end of each
epoch exports the retired memory as CRC-protected packets on a 128-bit stream.
A 577-bit pass-through stage for the host data bus shares the tile's area.

The tile is one flat level, implemented on ASAP7 at 1.1 GHz under the
long-life set-up (6 % aging derate on top of 5 % OCV at the slow corner). The
ports, formats and registers are given in the interface document, which is
the contract for verification. This document gives the internal design and
derives its main sizes.

1.1 Main figures
----------------

The table lists the figures that the design is built to.

.. table:: Main figures

   ================================ =============== ===============================================
   item                             value           derivation
   ================================ =============== ===============================================
   flows per epoch memory           1,024           4 banks x 256 words
   epoch memories                   2               one SRAM of each bank per memory
   SRAM macros                      8               ``fakeram_256x128``, 16.72 x 84 um each
   record / code word               120 / 128 bits  (128,120) Hsiao SEC-DED
   update rate                      1 record/cycle  records spread over the banks
   cache entries                    10              held 9 cycles, at least 10 needed (section 3.2)
   read-modify-write latency        7 cycles        P0 to P6, fixed
   export length                    1,152 words     64 packets of 18 words
   start-up sweep                   256 cycles      one word of all eight SRAMs a cycle
   shortest epoch                   4,096 cycles    ``EPOCH_LENGTH`` lower bound
   longest grace window             2,560 cycles    4,096 - 1,536 (section 4.3)
   ================================ =============== ===============================================

2. Record path
==============

Records pass through the input stage, the hot-flow cache lookup, one of four
steering FIFOs and the bank pipe of their bank. The exporter shares each
bank's SRAM ports with the pipe and the start-up sweep.

.. table:: Units

   ===================== ===========================================================
   unit                  function
   ===================== ===========================================================
   ``fsa_input_stage``   two-entry skid buffer on the ``md_`` link, registered ``md_ready``
   ``fsa_hot_cache``     lookup, entry table, in-flight counts, epoch check
   ``fsa_steer_fifo``    four-deep queue of one bank
   ``fsa_bank_pipe``     P0 to P6 of one bank, SEC-DED decode and encode
   ``fsa_merge``         P4 arithmetic of one bank
   ``fsa_bank_channel``  SRAM pair of one bank and its port selection
   ``fsa_epoch_ctrl``    timer, flip, grace, drain, invalidation, sweep
   ``fsa_exporter``      read and clear, packet assembly, CRC-32, skid buffer
   ``fsa_regs``          registers and counters, core side of the register port
   ``fsa_csr_port``      ``reg_clk`` side of the register port
   ``fsa_passthrough``   577-bit stage in ``fabric_clk``
   ===================== ===========================================================

2.1 Lookup
----------

The lookup compares the record's tag {epoch, flow} with every valid entry in
one cycle. In the same cycle it checks the record's epoch memory. A record
for a memory that is neither current nor in its grace window is dropped and
counted in ``LATE_COUNT``. A kept record raises its entry's in-flight count in
that same cycle, so the drain of a closing memory can never miss it (R6).

On a hit the record uses its entry. On a miss the first entry with no
operation in flight, searched from a rotating pointer, is allocated and its
tag is written. The pointer then moves past the chosen entry, so an idle entry
is replaced after at most ``HOT_FLOW_ENTRIES`` misses. If no entry is free, or
the bank's FIFO is full, the lookup holds the record and the input stage
lowers ``md_ready``. An entry's count falls when its operation's write is
issued at P6, so no entry is replaced before its last write-back.

2.2 Bank pipe
-------------

Each bank pipe has seven fixed stages, each holding at most one operation.
Operations of one bank stay in order and every operation takes exactly seven
cycles from P0 to P6 (R11, checked by an assertion in the RTL).

.. table:: Bank pipe stages

   ===== ============= ===============================================================
   stage place         work
   ===== ============= ===============================================================
   P0    bank channel  SRAM read of the record's epoch memory, skipped on a hit
   P1    bank channel  SRAM data captured, syndrome
   P2    bank channel  single-bit correction, error status where a read was issued
   P3    hub           corrected record carried to the hub
   P4    hub           operand select, add, OR, RTT minimum and sum, entry write
   P5    hub           SEC-DED encode, or the poison pattern
   P6    bank channel  SRAM write
   ===== ============= ===============================================================

A hit reads its entry at P4. The older operation on the same flow is in the
same bank and at least one stage ahead, so its result is already in the
entry. A ``read issued`` bit travels with each operation, so that a hit never
reports errors from data that was not read (R10).

A single-port SRAM cannot serve a P0 read and a P6 write in one cycle. A miss
therefore stays in its FIFO while P5 holds a write to the same SRAM. With no
bank twice in any four consecutive records this never happens, and the tile
takes one record a cycle. A burst on one flow also runs at full rate, since
hits skip the read.

An operand that is uncorrectable is not updated. The result keeps the data as
read, the entry is marked poisoned, and P5 writes the poison pattern, so that
the word stays uncorrectable until the exporter clears it (R2).

2.3 Error code
--------------

The (128,120) code is a Hsiao code. The column of data bit i is taken from the
8-bit vectors of weight 3 in increasing order (56), then of weight 5 (56),
then of weight 7 (8). The check bits are the eight unit vectors. Every odd
syndrome therefore names exactly one bit and is corrected, and every nonzero
even syndrome is uncorrectable. The all-zero word is a valid cleared record.
The poison pattern is the encoded word with check bits 0 and 1 inverted, a
syndrome of weight 2.

2.4 Timing of the pipe
----------------------

The clock is 909 ps. At the slow corner with 6 % aging, 5 % OCV and 27 ps of
setup uncertainty, about 730 ps of nominal cell delay remain between flops.
The SRAM read (218 ps in its typical-only view, an estimate of 254 ps with the 10 % typical-view
derate and aging) and the syndrome share P1. The correction gets P2 alone,
and P3 carries the record about 60 um from the bank channel to the hub. The
P4 loop (entry read, 40-bit saturating add, entry write) is the longest path,
and is kept inside the hub.

3. Hot-flow cache
=================

3.1 Entries
-----------

Each entry holds a tag {epoch, flow}, a valid bit, an in-flight count, the
newest 120-bit record value and a poison bit. The entry values sit behind
clock gates enabled by their write.

3.2 Depth
---------

An entry is held from lookup to write-back: the lookup cycle, the FIFO
register and P0 to P6, nine cycles. With distinct flows at one record a
cycle, nine entries are in use at once, and one more covers a port wait, so
at least ten entries are needed (R7). The depth ``HOT_FLOW_ENTRIES`` moves
the size of the tile most, since the cache with its four read and write ports
is the largest unit. The first synthesis at 16 entries (run r01) gave 62,994 cells
(7,728 um2 of standard cells), well above the planned 48,000 placed
instances, so the tile is built with 10, the depth nearest that size that the
pipeline allows.

4. Epochs and export
====================

4.1 Memory states
-----------------

Each epoch memory is current, in grace, closed (draining, exporting or
cleared and waiting) and later current again. Exactly one memory is current.

.. table:: Epoch memory states

   ============ ================================ =========================================
   state        takes records                    left when
   ============ ================================ =========================================
   current      yes                              flip
   grace        yes                              ``GRACE`` cycles after the flip
   draining     no (dropped, ``LATE_COUNT``)     no operation of the memory in flight
   exporting    no                               last word cleared
   waiting      no                               next flip
   ============ ================================ =========================================

4.2 Flip
--------

The epoch timer flips when it reaches the epoch length latched at the last
flip, and only when the other memory is waiting. Otherwise the flip waits,
the epoch is stretched and ``OVERRUN_COUNT`` rises, so at most one export is
ever pending and no two epochs merge (R1). ``md_epoch`` shows the current
memory, so that a source that stamps its records with it stays aligned with
the tile when an epoch is stretched or after a core reset.

4.3 Grace, drain and export
---------------------------

When the grace window ends the retired memory closes. The drain waits for
the per-memory count of operations between lookup and P6 to reach zero, then
the cache entries of that memory are invalidated, because the next epoch in
the same memory must not hit an old value. The exporter then reads the
memory in flow order. Flow f lies in bank f[1:0] at word f[9:2], so the banks
are read in turn and each SRAM sees a read and a clearing write every four
cycles.

A grace window of at most ``EPOCH_LENGTH`` - 1,536 cycles leaves room for the
drain (under 20 cycles) and the export (1,152 words and a short start) before
the next flip at the shortest epoch. ``GRACE`` is therefore stored at most as
2,560, which holds for every epoch length.

4.4 Export path
---------------

The exporter issues reads only while its output buffer has room for the
word, so ``ex_ready`` may stall it for any time without loss. Each word is
checked with the same code as the pipe, and the status bits, the header and
the trailer are added. The CRC-32 is computed over 128 bits a cycle.
``export_enable`` and ``tile_id`` are latched when the memory closes, so a
register write during an export changes only the next one and never cuts a
packet.

4.5 Start-up sweep
------------------

After a core reset the sweep writes zero to every word of all eight SRAMs,
one address a cycle, so the memories start from valid cleared records. The
sweep takes 256 cycles, and ``md_ready`` rises after it.

5. Register port and resets
===========================

5.1 Register crossing
---------------------

The register port is served in ``reg_clk`` and the registers live in
``core_clk``. The ``reg_clk`` side latches direction, address and write data,
raises a request level and holds them until the transfer returns to idle. The
core side synchronizes the request with two flops, performs the access once,
loads a read data register that has no reset, and raises an acknowledge
level. The ``reg_clk`` side synchronizes the acknowledge, latches the read
data, raises ``csr_ack`` and lowers its request at once. It starts no new
transfer before the synchronized acknowledge has fallen.

A core reset during a transfer clears the acknowledge. If the acknowledge
had already been taken on the ``reg_clk`` side, the read data register still
holds the answer, and the request is withdrawn before the core leaves reset,
so the access is not repeated. Otherwise the core performs the access after
its reset, once. The minimum core reset of five ``reg_clk`` cycles guarantees
this order.

5.2 Reset effects
-----------------

Each reset is synchronized by two flops in its own domain and acts
synchronously, because the kit's scan flops have no asynchronous reset.
Each domain's synchronized reset is ORed into the enable of every clock gate
of that domain, so the reset reaches gated flops (R3). The effect of each
reset alone and its minimum length are given in the interface document.

The pass-through stage has no ready, so a fabric reset does not stop it: its
valid flop follows ``pt_in_valid`` in every cycle, and the reset only opens the
data clock gate, so that the data register holds no old word after reset.

6. Clocks and test
==================

.. table:: Clock domains

   ============== ========== ====================================================
   clock          period     sinks
   ============== ========== ====================================================
   ``core_clk``   909 ps     record path, SRAMs, exporter, registers
   ``fabric_clk`` 1,000 ps   pass-through stage
   ``reg_clk``    5,000 ps   register port handshake
   ============== ========== ====================================================

Each clock has its own tree. Clock nets above the leaf buffers are routed on
M6 and M7 only. The SRAM clock pins (25 fF each) are taken off the tree
before clock tree synthesis and hung on the core tree after it, each on its
own leaf buffer of at least x8 (R12).

The core tree has two parts. Its top sinks are the clock gates and one
buffer for each group of about 150 ungated registers, grouped by location;
a gate with more than 300 registers (the exporter data and the pass-through
data) is copied once for each such group. Below each top sink the tree
builder makes two to four levels, and a tree buffer whose sinks lie more
than 20 um away gets a copy for the far ones, at the same level. Every
clock net below the top sinks whose estimated slew at SS exceeds 50 ps is
then cut in two: a copy of its driver, fed from the driver's inputs, drives
the half of the loads beyond the median of the longer side of their box,
so no register changes level. A net with one load gets the next size of
its driver instead.

Above the top sinks the distribution is designed. From each clock port's
BUFx12f, repeaters at most 50 um apart lead to a hub BUFx12f at the
centroid of the top sinks. Below the hub each level halves the sinks by
the median of the longer side of their box and puts a BUFx12f at each
half's centroid, down to taps of about four sinks: five levels and 63
buffers for the 80 top sinks of ``core_clk``, one level for the five of
``fabric_clk``. Every top sink is then the same number of buffers below its
port. Each top sink whose registers are clocked more than 30 ps before the
latest sink's gets a BUFx4f in front, a pass at a time, until it is within
30 ps.

The spans follow from the 60 ps clock limit with the clock wires at M5's
values (19.3 ohm and 0.17 fF per um), which the stage estimates and which
matched the extraction of r16's upper nets within 8 ps. A BUFx12f driving
one BUFx12f input over 34 um gives 19.6 ps at the load at SS; over a net of
two loads 43 x 58 um apart, 43.1 ps. The wire's own delay grows with the
square of its length, so a branch of about 100 um from its driver reaches
the limit, and the distribution keeps each net to two loads and each
branch to about 60 um or less; the repeaters of the feed stand 50 um
apart. Below the taps the 50 ps target of the splits leaves 10 ps for the
nets that the estimate under-reads (up to 20 ps on a few lower nets of
r16). Each clock port drives its tree through a BUFx12f beside its pin.
The tree builder's own long-wire repair is not used: its repeaters would
stand on the upper tree, where the distribution does not replace them, and
the stage stops if any buffer but the tree builder's stands there.

The timing repairs after the tree (at the clock tree stage, the global
route and the ECO stage) leave every clock net and its driver as they are.
Only the closing stage on the routed tile changes a clock cell, and only
its threshold view: a clock gate whose enable misses setup (section 10).
A port budget counts from a reference register's clock pin, so the timer
runs those paths down the tree from the clock port, and a repair free to
change the tree speeds up the branch to that register, which then reaches
its registers early against the mean arrival (run r23). The repair
sessions time the scan inputs as the shift mode does, from the mean
``core_clk`` arrival, and hold the chains that start in ``fabric_clk`` and
``reg_clk`` from the same edge; only their setup, which has no meaning
across the functional periods, is cut.

Clock nets that serve several bank channels cannot cross the macro row on
M6, which the pass-through bus fills, and pass through the hub instead. The
global router runs in its resistance-aware mode. Without it such nets took
detours of twice their length on one trial tree (run r06), with up to 250 ps
of slew at the gates and 110 ps of hold lost.

The global route keeps the clock nets on M6 and M7 and gives them M1 to M5
only in the cells of their pins. A run on M6 (horizontal) that changes
track needs a short vertical piece, and a run on M7 a horizontal one; with
the guides on one layer only, the detailed router drew such pieces off the
guides on M5 or M4 (run r17: 108 of 723 clock nets above the leaves, most
by one to five pieces under 1.5 um). Before each detailed route, every M6
guide of those nets gets an M7 twin and every M7 guide an M6 twin, so that
the jogs lie inside the guides on the upper layers. On r18 that left 62
nets after the detailed route and 65 on the final tile: nets whose pins lie
a few microns apart, which the router draws below M6, and off-guide runs of
1 to 6 um near pin cells, which the twins do not reach.

A pin of those nets under an M5 or M6 supply strap has no straight via
stack to M6, and the router reaches M6 by a run of a few microns on M2 to
M5 beside it. Of the 65 nets that r18's final tile left below M6, 53 had
such a pin, against 337 of the 658 that passed. After its hold repair, the
clock-tree stage therefore moves each tree cell with such a pin (0.1 um
clearance) to the nearest place within 24 sites and 10 rows, at an even
row offset, where its pins clear the straps, and locks every tree cell, so
that later legalization keeps them there. In run r21 this moved 618 cells,
and its final tile still had 68 of 720 nets with wire below M6 away from
their pins (r19: 69 of 721), so the pins under the straps were not the
main cause. After r21's detailed route, 17 of its 59 failing nets had no
wire on M6 or M7 at all: the three clock port nets, and nets of the
stage's distribution, balance and group buffers and of the tree builder
whose pins lie 2 to 5 um apart. The
other 42 had 61 pieces below M6 away from their pins (81.6 um in all): 21
vertical steps on M5 under 0.5 um, of the kind where ``clock_port_fabric_clk``
changes its M6 track through M5 rather than M7, and 40 runs of up to 3.9 um
on M2 to M5. The detailed router
treats the layer guides as a preference, not a rule.

Clock gates with a test enable (``scan_en``) sit in front of the cache entry
values, the pipe data registers, the exporter data and the pass-through data.
Full scan uses 16 chains balanced to within one flop, stitched by location,
with a lockup latch wherever a chain passes from one clock tree to another. No
chain ends on the first stage of a synchronizer. In the shift mode one 100 MHz
clock drives all three clock ports.

7. Floorplan
============

The outline was set at RTL freeze by 52 % starting utilization at an aspect
of 1.4:1, long side east-west, and is kept for later netlists: a core of
583 rows of 4,081 sites (220.37 x 157.41 um) in a die of 222.53 x 159.57 um
(35,509.8 um2 against the 35,510 um2 limit). The SRAMs lie in one row near the south edge, with the hub of
the record path north of them and the exporter south of them.

.. table:: Regions

   ====================== ================================================================
   region                 contents
   ====================== ================================================================
   macro row, 84 um       four bank pairs; epoch-0 SRAM mirrored (MY), epoch-1 SRAM (R0),
                          pin edges facing a bank channel of 14 um; backs of pairs abut
   bank channels          P0 to P2 and P6 of the bank, SRAM input hold buffers; the
                          pass-through input buffers in channel 0, output buffers in channel 3
   central gap, 10 um     pass-through flops and their clock gate, between banks 1 and 2
   hub, north, 56 um      input stage, cache, steering, P3 to P5, registers
   south strip, 12 um     exporter read capture, CRC, export skid buffer, scan ports
   ====================== ================================================================

The macro row is 4 x (2 x 16.72 + 14) + 10 = 199.8 um wide. The core width must
stay above it (R8), which is checked at every floorplan run. The
pass-through bus runs on M6 over the SRAMs. A BUFx2 driving a port net within
the 90 ps limit carries about 11 fF, roughly 60 um of M6, so its input buffers
sit in channel 0 and its output buffers in channel 3 (R14).

8. Power
========

The grid is built from the rails up to M9, and the SRAMs get a closer M5
pitch of their own to reach their M4 supply pins. M7 carries only the via
landings of the stacks from M5 to M8, and M8 and M9 carry no signal. The
layers are given in the table below.

.. table:: Power grid

   ========= ========= ======== ======== =========================================
   layer     direction width    pitch    use
   ========= ========= ======== ======== =========================================
   M1, M2    east-west 0.018 um 0.54 um  rails along the rows
   M5        north     0.12 um  5.4 um   straps, over the SRAMs at 2.16 um
   M6        east-west 0.288 um 5.4 um   straps
   M8        east-west 1.6 um   10.8 um  straps, reached from M5 by via stacks
   M9        north     1.6 um   10.8 um  straps fed from the bumps
   ========= ========= ======== ======== =========================================

The core grid keeps no halo above or below an SRAM. The placement halo of
0.54 um puts the VSS rail of the last row under the macro row on the halo's
edge, and a grid halo there left that rail without M5 vias along each SRAM
pair.

The tile is fed from the chip's bump array, which belongs to the chip and is
not changed to suit the tile. Each rail has its bumps on a 50 um grid, and
the two grids are offset by half a pitch in both directions. A bump feeds
every point of its rail's M9 straps under its 16 um pad, taken every 4 um.

.. table:: Bump map assumed by the grid and the drop analysis

   ====== ============================== ===================== =======
   rail   first bump from the die's      pitch                 bumps
          south-west corner
   ====== ============================== ===================== =======
   VDD    (25, 25) um                    50 um in x and y      12
   VSS    (50, 50) um                    50 um in x and y      12
   ====== ============================== ===================== =======

The feed points are generated into ``signoff/fsa_tile_power.toml`` by
``make power-sources``. Static drop must stay within 3 % of the supply on
each rail, with 2.5 mW for every SRAM, and the grid aims at 2.7 % so that
later ECO cells fit.

9. Model checking
=================

The cache with the bank pipes, and the epoch protocol, were model-checked
with Rumur (``make model``, outside CI) before their RTL was written. Each
model runs at the smallest size at which requests collide, and each was seen
to fail on a broken rule (the FIFO hold removed, the drain skipping the
lookup, a flip during an export, no invalidation).

.. table:: Protocol models

   ==================== ========================================== ============ ==========
   model                size                                       states       time
   ==================== ========================================== ============ ==========
   ``cache_pipe.m``     2 banks, 4 tags, 2 entries, queue depth 2  5,906,936    about 190 s
   ``epoch_protocol.m`` 2 memories, 1 flow, pipe depth 2, 1 reset  392,152      about 7 s
   ==================== ========================================== ============ ==========

The cycle model checks ownership (no entry replaced while in flight), data
(every accepted record counted exactly once, no stale read), poison, order,
the seven-cycle distance and bounded waits. The message model checks that a
message a state does not expect is an error, that a record is counted once in
its epoch, that nothing is written after a clear has started, that no epochs
merge, and liveness. With three entries the cycle model ran past five
minutes, so it uses two. Counts are kept modulo 4, and saturation, error
correction, flags, RTT, the packet format and the register crossing are left
out. The epoch model has no time, so it covers more orders than the cycle
counts allow.

The models settled these points:

- A miss can wait up to six cycles in its queue behind writes to the same
  SRAM (a burst on one flow followed by another flow of that bank), so its
  entry is held up to 15 cycles. Spread traffic and bursts are not affected.
- The epoch check and the rise of the in-flight count must fall in one
  lookup cycle. Raised one stage later, a record taken in the last grace cycle
  passes the drain.
- An injected error on a cached flow is overwritten by the next hit's write
  and never seen, which leaves every count right.
- The grace limit of ``EPOCH_LENGTH`` - 1,536 is needed only to avoid
  overruns, since the flip waits for the export in any order.
- A hit is any valid entry with the same tag, whatever its count. The victim
  pointer moves only on allocation. A record refused by the lookup stays
  presented until it is taken.

Each counterexample's traffic is replayed by a bench run: a burst on one flow
followed by another flow of the bank (``bursts``), an injected error on a
cached and on an evicted flow (``ecc``), a record in every cycle around the
end of grace (``grace``), an export stalled across two timer expiries
(``stall_flips``) and flows counted again after their memory reopens
(``workload``). The bench checks the counts at the ports, not the cycle of
each queue wait.

10. Size
========

The tile was planned at about 48,000 placed instances. With the cache at its
floor of 10 entries (R7), synthesis gives 52,285 instances, of which 8,697
are registers and 38,554 are logic cells, and the final tile of run r18
holds 80,616 cells besides the SRAMs, taps and fill. The measured size
replaces the plan. The table accounts for every instance by the stage that
adds it, as ``make cell-classes`` counts them by name and master. The
script stops on an instance that matches no class.

.. table:: Instances by origin and stage, run r18

   ====================== ======= ======= ====== ========= ======= ===============
   class                  1_synth 3_place  4_cts 5_2_route 6_final area (um2)
   ====================== ======= ======= ====== ========= ======= ===============
   SRAMs                        8       8      8         8       8        11,235.8
   taps                         0   4,778  4,778     4,778   4,778           139.3
   fill and decap               0       0      0         0 417,966        11,850.4
   tie cells                    1       1      1         1       1             0.0
   scan lockup latches          0      17     17        17      17             4.2
   registers                8,697   8,697  8,697     8,697   8,697         3,170.1
   clock gates                 40      40     40        40      40            10.5
   clock gate copies            0       0     28        28      28             7.4
   synthesis buffers        4,985      21     21        21      21             1.9
   synthesis logic         38,554  38,554 38,554    38,554  38,554         3,965.2
   port buffers                 0     848    848       848     848            70.2
   placement buffers            0  12,749 12,744    12,732  12,732         1,141.2
   design repair buffers        0   2,642  3,289     5,350   5,676           641.0
   setup repair cells           0      22      0         5       5             0.4
   clock tree buffers           0       0  1,496     1,496   1,496           392.6
   clock tree own cells         0       0    226       226     226            37.5
   hold buffers                 0       0  9,365    10,969  11,008           804.0
   hold leftover buffers        0       0  1,229     1,229   1,229            91.0
   ECO stage cells              0       0      0         0      38             5.5
   cells                   52,277  63,591 76,555    80,213  80,616        10,342.6
   ====================== ======= ======= ====== ========= ======= ===============

The area column is that of the final database. The row of cells leaves out
the SRAMs, taps and fill. Global-route repairs are counted under 5_2_route
and the ECO rounds' cells under 6_final. The clock tree own cells are the
stage's distribution, balance, group and SRAM leaf buffers. The tree
builder's dummy loads are removed by the stage since run r16.

Two classes make most of the growth. The timing-driven global placement
keeps the buffers of its own transition repair (12,732), and hold repair
adds 12,237 buffers. ``make hold-paths`` counts each hold buffer once, on
its worst minimum path at the fast corner. The skew is the capture clock
latency less the launch clock latency, and the figures are medians of each
class.

.. table:: Hold buffers by the path that they repair, run r18, fast corner

   ====================== ======= ========= ======= ========= ========= ========= ========== ========
   path class             buffers delay     on path skew (ps) skew      slack     without    beyond
                                  (ps, sum)                   10-90 %   (ps)      buffers    need
                                                              (ps)                (ps)
   ====================== ======= ========= ======= ========= ========= ========= ========== ========
   scan shift (Q to SI)     6,929    96,051       2      47.5 39 to 57       16.8      -13.3    2,555
   into SRAM inputs         3,920    55,389       6      65.6 58 to 83       24.3      -59.2    1,055
   across clock gates       1,039    13,853       3      55.6 44 to 64       19.7      -16.5      482
   input port to register     294     3,727       5      47.5 12 to 50       28.1      -33.4      135
   gated and ungated           41       657       1      40.5 35 to 44       22.7        6.0       41
   across register groups      14       210       1      49.2 44 to 51       21.1        4.4       12
   total                   12,237   169,887                                                    4,279
   ====================== ======= ========= ======= ========= ========= ========= ========== ========

The slack without buffers takes every hold buffer's delay out of the path,
and the last column counts the buffers past what brings that slack to zero.
About a third of the buffers are beyond need, for two reasons. The repair
sessions load the slow and the fast corner together, and with both loaded
the fast corner's capture clock takes the aging derate as well, so the
repair sees about 7 ps more skew than the sign-off, which times one corner
at a time (in r14b, a session of the fast corner alone counted 6,364 of its
10,826 buffers beyond need, against 4,854 with both corners). The repairs
also aim at margins of 10 ps (clock tree and global route) and 5 ps (ECO).
The SRAM row rests on the kit's typical-only SRAM view, whose hold
requirement is a flat 50 ps at every corner, so its figures are estimates.
The scan shift row comes from the skew between neighbouring chain flops on
different branches of the tree.

The repair sessions also differ from the sign-off in setup at the slow
corner, in two ways. With both corners loaded, the slow corner's capture
clock takes the fast corner's early clock derate, 0.92 in place of 0.95,
which makes every register-to-register path a few picoseconds pessimistic.
And the sessions read the constraints before the parasitics, so each port
budget takes as its reference pin the register clock pin nearest a mean
clock arrival that has no wire delay in it, while the sign-off reads the
parasitics first. The flow's reference pins therefore sit earlier than the
sign-off's, which makes input paths optimistic and output paths
pessimistic by that difference. ``make corner-derates`` times the ECO
stage's database at the slow corner with both corners loaded and with the
slow corner alone, each with the constraints and with the parasitics read
first. On the first ECO round's database of run r21 (the
script run with that round's database and extraction in place of the
second's), the worst ``fabric_clk`` path from an input, ``pt_in_data[381]``
to its pass-through register, met setup by these margins:

.. table:: Worst fabric_clk input path at SS by session set-up, run r21, first ECO round (ps)

   ====================== ================== ============ =========== ========
   corners loaded         read first         reference    capture     slack
                                             pin arrival  clock
   ====================== ================== ============ =========== ========
   slow and fast (flow)   constraints        311.9        1,254.4     +6.9
   slow                   constraints        311.9        1,262.7     +15.1
   slow (as sign-off)     parasitics         323.8        1,262.7     +3.3
   slow and fast          parasitics         324.0        1,254.4     -5.2
   ====================== ================== ============ =========== ========

The flow saw 3.6 ps more on this path than a session set up as the
sign-off's. On r21's final tile the sign-off's worst setup path is this
one at +1.8 ps, where the flow's last report gave +5.7 ps on
``fabric_clk`` (r19: +1.5 ps on ``pt_in_valid`` against +6.9 ps). From
commit dad9732 on, the repair sessions (the swap stage, both ECO rounds and
the threshold swaps after each ECO route) read the parasitics before the
constraints, so that they are pessimistic here by the derate instead
(-5.2 ps against +3.3 ps on this database). In run r22 the flow's last report gave +5.2 ps on
``fabric_clk`` at SS and the sign-off +16.2 ps, on the input path from
``pt_in_data[159]``.

A path that misses setup after the second ECO round has every cell at SLVT
already, since that round's swaps give SLVT views to every cell of a path
within 5 ps. In run r24 two such paths ended at the enables of pass-through
data gate copies (``u_passthrough.u_data_gate.u_cell_clone_2_split_49`` at
-6.8 ps in the flow's timing and -2.5 ps at sign-off, ``u_cell_clone_2`` at
-2.8 and +1.8 ps): from the port ``pt_in_valid`` through 250 ps of SLVT
buffers, an OR2x6 and their wires, into an RVT ICGx1 whose enable needs
67.5 ps of setup at SS (42.0 ps at SLVT). The closing stage (``make
close``, on the second round's database and extraction) gives each clock
gate whose enable misses setup by less than 5 ps the next faster threshold
view, RVT to LVT and LVT to SLVT, a step at a time. The faster gate also
drives its gated clock earlier, by about 9 ps from RVT to LVT at SS, so its
registers capture earlier, and the stage then gives SLVT views to the cells
of the paths that this leaves within 5 ps, as the rounds do. A threshold
view keeps every pin and wire, so the stage runs no route and the
extraction holds. It undoes its swaps if they leave the worst setup slack
at SS lower, or the worst hold slack at either corner lower and under zero.
On r24's routed database it gave both gates LVT views and 16 cells SLVT
views (``pt_in_data[258]`` to its register had dropped from +5.5 to
-3.8 ps under the LVT gate): ``fabric_clk`` at SS went from -6.8 to
+5.1 ps and the worst hold slack stayed at 5.2 ps (``core_clk``, FF).

``make idle-cells`` lists the cells without a function. In r14b these were
23 clock buffers without a load and 35 that drove only a dummy load, all
emptied by the copies of the tree stage's far-sink step, and the tree
builder's 596 dummy loads. The tree stage removes all three kinds from run
r16 on, and r18 has none of them. Back-to-back buffer pairs within 5 um are
counted as well: in r18, 377 of the placement buffers, 353 port buffers,
174 repair buffers, and 92 pairs in the clock trees (76 of them among the
stage's own distribution, balance, group and SRAM leaf buffers). They are
kept for now, because removing them changes the routed
tile's timing and needs its own run.

