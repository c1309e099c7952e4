=====================================
fsa_tile interface
=====================================

1. Overview
===========

``fsa_tile`` counts packets, bytes, TCP flags and round-trip time for 1,024
flows in each of two epoch memories and exports the retired epoch as
CRC-protected packets. This document gives what is seen at the ports and
registers, fully enough to verify the tile from. The internal design is in the
specification.

Three clocks are asynchronous to each other in the functional mode.

.. table:: Clocks and resets

   ============== ========== ================ =========================================
   clock          period     reset            logic
   ============== ========== ================ =========================================
   ``core_clk``   909 ps     ``core_rst_n``   record path, memories, exporter, registers
   ``fabric_clk`` 1,000 ps   ``fabric_rst_n`` pass-through stage
   ``reg_clk``    5,000 ps   ``reg_rst_n``    register port handshake
   ============== ========== ================ =========================================

Every reset is active low and asynchronous at the port. Each is synchronized
in its own domain by two flops before it acts, and acts synchronously.

2. Ports
========

The ports are listed by interface. A ``_valid``/``_ready`` pair follows the
usual stream rule: a word moves at a rising clock edge where both are high,
the sender keeps valid and data stable until the word moves, and ready may
change at any time.

.. table:: Port list

   ==================== ===== ===== ============ =====================================================
   port                 dir   width clock        function
   ==================== ===== ===== ============ =====================================================
   ``core_clk``         in    1     .            core clock, 1.1 GHz
   ``core_rst_n``       in    1     async        core reset
   ``fabric_clk``       in    1     .            pass-through clock, 1.0 GHz
   ``fabric_rst_n``     in    1     async        fabric reset
   ``reg_clk``          in    1     .            register port clock, 200 MHz
   ``reg_rst_n``        in    1     async        register port reset
   ``md_valid``         in    1     core         metadata record valid
   ``md_ready``         out   1     core         tile takes a record
   ``md_data``          in    64    core         metadata record (section 3.1)
   ``md_epoch``         out   1     core         current epoch memory, for stamping records
   ``csr_req``          in    1     reg          register request (four-phase)
   ``csr_write``        in    1     reg          1 = write, 0 = read
   ``csr_addr``         in    6     reg          register index (section 4)
   ``csr_wdata``        in    32    reg          write data
   ``csr_ack``          out   1     reg          register acknowledge (four-phase)
   ``csr_rdata``        out   32    reg          read data, valid while ``csr_ack`` is high
   ``ex_valid``         out   1     core         export word valid
   ``ex_ready``         in    1     core         receiver takes an export word
   ``ex_last``          out   1     core         last word of a packet (the trailer)
   ``ex_data``          out   128   core         export word (section 3.3)
   ``pt_in_data``       in    512   fabric       pass-through data from the packet buffer
   ``pt_in_ecc``        in    64    fabric       pass-through check bits
   ``pt_in_valid``      in    1     fabric       pass-through word valid
   ``pt_out_data``      out   512   fabric       pass-through data to the host interface
   ``pt_out_ecc``       out   64    fabric       pass-through check bits
   ``pt_out_valid``     out   1     fabric       pass-through word valid
   ``scan_en``          in    1     shift        scan shift enable, 0 in functional use
   ``scan_in``          in    16    shift        scan chain inputs
   ``scan_out``         out   16    shift        scan chain outputs
   ==================== ===== ===== ============ =====================================================

Every output is driven from a flop, except ``scan_out``, which is tied low
until scan insertion.

3. Data formats
===============

3.1 Metadata record
-------------------

The record on ``md_data`` has the fields below. Reserved bits are ignored.

.. table:: Metadata record

   ======= ============ ==============================================
   bits    field        meaning
   ======= ============ ==============================================
   9:0     flow         flow index; bank = flow[1:0], word = flow[9:2]
   10      epoch        epoch memory that the record is counted in
   26:11   length       packet length in bytes
   34:27   flags        TCP flags
   50:35   rtt          RTT sample, 0 = no sample
   63:51   reserved     ignored
   ======= ============ ==============================================

3.2 Flow record
---------------

Each flow has a 120-bit record in each epoch memory. A cleared record is all
zero.

.. table:: Flow record

   ========= ============ ======================================================
   bits      field        update by one metadata record
   ========= ============ ======================================================
   23:0      packets      + 1, saturating at 2^24 - 1
   63:24     bytes        + length, saturating at 2^40 - 1
   71:64     flags        OR flags
   87:72     rtt_min      rtt if rtt_min = 0, else min(rtt_min, rtt); unchanged when rtt = 0
   119:88    rtt_sum      + rtt, saturating at 2^32 - 1
   ========= ============ ======================================================

3.3 Export packet
-----------------

An export carries the 1,024 records of the retired memory in 64 packets, in
flow order. A packet is 18 words of 128 bits: a header, 16 record words (flows
16p to 16p + 15) and a trailer. ``ex_last`` is high on the trailer only.

.. table:: Header word

   ========= ===================== ==========================================
   bits      field                 value
   ========= ===================== ==========================================
   7:0       tile_id               ``CONTROL.tile_id`` latched at the close
   39:8      epoch_number          number of the epoch that the memory held
   49:40     first_flow            16p
   55:50     reserved              0
   63:56     record_count          16
   127:64    reserved              0
   ========= ===================== ==========================================

.. table:: Record word

   ========= ===================== ==========================================
   bits      field                 value
   ========= ===================== ==========================================
   119:0     record                flow record (corrected where bit 120 is set)
   120       corrected             a single-bit error was corrected
   121       uncorrectable         a double-bit error or a poisoned word
   122       saturated             packets, bytes or rtt_sum of bits 119:0 at its maximum
   127:123   reserved              0
   ========= ===================== ==========================================

An uncorrectable record word carries the 120 data bits as read.

.. table:: Trailer word

   ========= ===================== ==========================================
   bits      field                 value
   ========= ===================== ==========================================
   31:0      crc                   CRC-32 over the 17 words before it
   127:32    reserved              0
   ========= ===================== ==========================================

The CRC is the CRC-32 of IEEE 802.3 (reflected, polynomial 0x04C11DB7,
initial value and final XOR 0xFFFFFFFF). The 17 words are taken as 272 bytes,
each word least significant byte first, so that the value equals
``zlib.crc32`` of that byte string.

4. Registers
============

Registers are 32 bits wide and live in ``core_clk``. ``csr_addr`` is the
register index. Reads of an unused index return 0, writes to it and to
read-only registers are ignored, and reserved bits read as 0. The range of
``EPOCH_LENGTH`` and ``GRACE`` is applied to the whole 32-bit written value
(``GRACE`` written with 0x1000 stores 2,560). No register clears on read and every write
is idempotent, so an access repeated after a core reset does no harm. Counters
saturate at 2^32 - 1.

.. table:: Register map

   ===== ================= ===== ============ ==========================================================
   index name              type  reset        fields
   ===== ================= ===== ============ ==========================================================
   0     ``CONTROL``       RW    0x0000_0000  [0] export_enable, [15:8] tile_id
   1     ``EPOCH_LENGTH``  RW    4,096        [23:0] epoch length in core cycles, stored within 4,096 to 2^24 - 1
   2     ``GRACE``         RW    64           [11:0] grace window in core cycles, stored at most as 2,560
   3     ``STATUS``        RO    .            see below
   4     ``LATE_COUNT``    RO    0            records dropped by the epoch rule
   5     ``SEC_COUNT``     RO    0            words read with a corrected single-bit error
   6     ``DED_COUNT``     RO    0            words read as uncorrectable (double-bit error or poison)
   7     ``DED_LOCATION``  RO    0            [9:0] flow, [10] epoch memory, [11] 1 = found by the exporter, [31] valid
   8     ``EXPORT_COUNT``  RO    0            exports finished, sent or cleared silently
   9     ``OVERRUN_COUNT`` RO    0            flips that had to wait for an export
   10    ``EPOCH_NUMBER``  RO    0            flips since reset
   11    ``ECC_INJECT``    RW    0            [6:0] first bit, [13:7] second bit, [14] double, [17:16] bank, [31] armed
   ===== ================= ===== ============ ==========================================================

.. table:: STATUS fields

   ====== ================ ======================================================
   bit    field            meaning
   ====== ================ ======================================================
   0      ready            start-up clear sweep finished
   1      current          current epoch memory (as ``md_epoch``)
   2      grace            the retired memory is in its grace window
   3      draining         the retired memory is closed and its operations drain
   4      exporting        the exporter reads the retired memory
   5      flip_waiting     the timer has expired and the flip waits for the export
   ====== ================ ======================================================

``ECC_INJECT`` is armed by a write with bit 31 set. The tile then inverts the
first bit (and the second bit, if bit 14 is set) of the 128-bit code word of
the next update write to any SRAM of the chosen bank, and clears bit 31. The
code word is the record in bits 119:0 and the check bits in bits 127:120.
Writes of the exporter and of the start-up sweep are never altered. A
poisoned write-back is an update write. With both bit numbers equal, a double
injection changes nothing.

A single-bit error in a check bit is corrected like any other and counted in
``SEC_COUNT``. The exporter checks and counts every word also when it clears
the memory silently. An update that reads an uncorrectable word is lost: it
is counted in ``DED_COUNT`` only, and the word is written back poisoned.
Later records that hit the poisoned cache entry are lost too and are not
counted.

A flow's cache entry stays valid after its write-back, so a later record for
the flow reads the entry and not the SRAM. A record reads the SRAM again only
after its entry has been replaced, which happens at the latest after
``HOT_FLOW_ENTRIES`` (10) misses to other flows with no record for it in
between, or after its memory has closed. A test that injects an error on an
update must therefore evict the flow before its next record. An injected
error on a flow that stays cached is overwritten by the flow's next
write-back and is never seen.

The epoch bit is one bit wide, so a record stamped more than one epoch
before it moves is counted in the later epoch of the same memory.

``DED_LOCATION`` holds the first uncorrectable word found after reset and
keeps it until the next reset. Of several found in one cycle, the pipe of the
lowest bank comes first and the exporter last.

5. Behaviour at the ports
=========================

5.1 Records
-----------

After a core reset the tile clears both epoch memories, which takes 256 core
cycles, and then raises ``md_ready``. Memory 0 is current and ``md_epoch`` is
0. With records spread over the banks (no bank twice in any four consecutive
records), or all of one flow, the tile takes one record in every cycle once
the last 64 records have kept to that. After records that broke this rule the
tile can stall for up to about 30 records while its bank queues drain.

The source should stamp each record's epoch bit from ``md_epoch`` when it
forms the record. A record is counted once, in the memory named by its epoch
bit, when that memory is current or is the retired memory in its grace window
at the moment of lookup. The lookup takes place at most 24 core cycles after
the record moves. Every other record is dropped and counted in
``LATE_COUNT``. A source whose records move at most ``GRACE`` - 24 cycles
after their stamp was read loses no record.

5.2 Epochs
----------

The epoch timer counts core cycles from the last flip (from the end of the
sweep for the first epoch). The sweep ends one cycle before ``md_ready``
rises, so the first flip follows ``md_ready`` by ``EPOCH_LENGTH`` - 1 cycles.
When the timer reaches the active epoch length the tile flips, unless the
other memory has not finished its export. The flip then waits until that
export ends, and ``OVERRUN_COUNT`` rises by one when the wait begins. At the
flip:

- the other memory becomes current, and ``md_epoch`` shows it from the
  flip's clock edge on;
- ``EPOCH_NUMBER`` rises by one and its new value is latched as the number of
  the epoch that the new current memory holds;
- ``EPOCH_LENGTH`` is latched for the epoch that starts, and ``GRACE`` for the
  grace window of the memory that retires.

After reset memory 0 holds epoch number 0, and the first epoch uses the
register values at the end of the sweep.

The retired memory takes records for ``GRACE`` cycles, then closes. When its
last operation has drained, the exporter sends it (``export_enable`` set) or
clears it silently, and writes every word back as zero. ``export_enable`` and
``tile_id`` are latched when the memory closes, so a write during an export
changes only the next export. A full export of 1,152 words takes 1,152 cycles
with ``ex_ready`` high and a short start, well inside the shortest epoch. A
silent clear takes 1,024 cycles and a short start.

5.3 Export stream
-----------------

The export stream sends 18 words a packet and 64 packets an export in flow
order. ``ex_valid`` stays high from the first header of an export to its last
trailer, so a word moves in every cycle in which ``ex_ready`` is high, also
right after a stall. ``ex_ready``
may be held low for any time. The tile keeps its counts meanwhile, and a flip
that finds the export unfinished waits for it (the epoch is stretched).

5.4 Register port
-----------------

An access is a four-phase handshake in ``reg_clk``. The user sets
``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``. The tile
raises ``csr_ack`` when the access is done, with ``csr_rdata`` valid for a
read (0 for a write). The user then lowers ``csr_req``, and the tile lowers
``csr_ack`` in the next ``reg_clk`` cycle. Address, data and direction must be
held while ``csr_req`` is high. A new request may be raised in the cycle after
``csr_ack`` falls; the tile starts it when the previous transfer across the
clock domains has returned to idle. At the rated clocks ``csr_ack`` rises at
most five ``reg_clk`` cycles after ``csr_req``, and a whole four-phase access
takes about 8 ``reg_clk`` cycles.

5.5 Pass-through stage
----------------------

``pt_out_data``, ``pt_out_ecc`` and ``pt_out_valid`` are ``pt_in_data``,
``pt_in_ecc`` and ``pt_in_valid`` one ``fabric_clk`` cycle later. Data and
check bits are loaded only while ``pt_in_valid`` is high and held otherwise.
The bus has no ready, so the stage never drops a word: its valid flop is not
reset, and it follows ``pt_in_valid`` in every cycle, also during a fabric
reset.

6. Where requests meet
======================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. table:: Collisions and their outcome

   ========================================= ==================================================================
   case                                      outcome
   ========================================= ==================================================================
   same flow in consecutive cycles           both counted, in order; the second reads the first's result
   two flows in one bank                     both counted; a miss waits in its bank queue, up to six cycles,
                                             while the write of an older operation to the same SRAM is due
   record against a flip                     counted in the memory named by its epoch bit (grace covers the old one)
   record against the end of grace           counted before the drain, or dropped into ``LATE_COUNT``; never both,
                                             never after the memory is cleared
   record for a memory that is closed        dropped into ``LATE_COUNT``
   record for a memory exported but not      dropped into ``LATE_COUNT``
   yet current
   register write against a flip             ``EPOCH_LENGTH`` or ``GRACE`` takes effect at this flip or the next;
                                             the order is free
   ``CONTROL`` write during an export        takes effect at the next close
   export reads against updates              never meet: the exporter reads only a closed memory
   ``ECC_INJECT`` write against an update    altered is the first update write of the bank after the write
                                             completes; the order against a write in the same cycle is free
   register access during a core reset       not acknowledged until the core is out of reset; then done once
                                             (a write is done again if its first try was cut, which is harmless)
   register access during a reg reset        abandoned, ``csr_ack`` stays low, and an abandoned write may or may
                                             not have been done; a request still high after the reset is served
                                             as a new access
   two flips with the export stalled         second flip waits, ``OVERRUN_COUNT`` + 1, no epochs merge
   ========================================= ==================================================================

7. Resets
=========

Each reset acts on its own domain only. The table gives what a reset of each
domain alone does and its minimum length at the port.

.. table:: Resets

   ================ ============================ ==============================================================
   reset            minimum low time             effect
   ================ ============================ ==============================================================
   ``core_rst_n``   32 ``core_clk`` cycles and   clears the record path, cache, pipes, exporter, epoch state
                    5 ``reg_clk`` cycles         and registers; ``md_ready`` and ``ex_valid`` low; after release
                    (29.1 ns at the rated        the sweep clears both memories (256 cycles); counts in flight
                    clocks)                      are lost
   ``reg_rst_n``    4 ``reg_clk`` cycles (20 ns) clears the register port handshake; ``csr_ack`` low; the core
                                                 registers keep their values
   ``fabric_rst_n`` 4 ``fabric_clk`` cycles      loads the pass-through data register every cycle while active;
                    (4 ns)                       ``pt_out_valid`` keeps following ``pt_in_valid``
   ================ ============================ ==============================================================

Each clock must run while its reset is low. A reset acts two cycles of its
clock after its pin falls and ends two cycles after its pin rises, because it
passes a two-flop synchronizer. In the two cycles after the pin falls a port
can still complete a transfer that was under way. A port takes no transfer while
the logic behind it is in reset: ``md_ready`` stays low until the sweep ends,
``ex_valid`` stays low, and ``csr_ack`` does not rise. The core reset is at
least five ``reg_clk`` cycles long, so that an acknowledge that had crossed
to the register side is taken there before the core can repeat the access.
After any reset the ports work from the first cycle in which the logic behind
them is out of reset.
