=====================================
fsa_tile integration notes
=====================================

1. Placement in the chip
========================

The tile is a hard block with its ports on all four edges. The metadata
link, the register port, the clocks and the resets enter on the north edge.
The export stream and the scan ports leave on the south edge. The
pass-through bus enters on the west edge and leaves on the east edge, across
the height of the SRAM row, so that neighbouring tiles can abut on it.

.. table:: Port budgets

   ============ ============== ================== ==================================
   interface    clock          budget in and out  edge
   ============ ============== ================== ==================================
   ``md_``      ``core_clk``   400 ps             north
   ``csr_``     ``reg_clk``    2,000 ps           north
   ``ex_``      ``core_clk``   450 ps             south
   ``pt_``      ``fabric_clk`` 500 ps             west in, east out
   ``scan_``    shift clock    3,000 ps           south (``scan_out`` 450 ps in func)
   ============ ============== ================== ==================================

The budgets count from the mean clock arrival at the tile's registers. Every
input is taken as driven by a BUFx2 and every output as loaded with 10 fF.

2. Clocks and resets
====================

The three clocks are asynchronous to each other. In the shift mode one
100 MHz tester clock drives all three clock ports in phase. Each reset must
be held for the minimum time of the interface document while its clock runs.
The resets may be released in any order.

In the shift mode the register port's crossings keep the bounds that they
have in functional use and have no hold check, because each destination is a
synchronizer or a register that is loaded only after a synchronized handshake,
and because with ``scan_en`` high no flop samples its data input.

3. Bring-up
===========

After the core reset, software should wait for ``STATUS.ready``, then write
``EPOCH_LENGTH``, ``GRACE`` and ``CONTROL`` (tile ID and export enable). The
first epoch uses the values present when the sweep ends, and later writes of
``EPOCH_LENGTH`` and ``GRACE`` take effect at the next flip.

The record source must stamp each record's epoch bit from ``md_epoch`` and
keep its latency from that stamp to the port within ``GRACE`` - 24 cycles.
``md_epoch`` is undefined until the core reset has acted and is 0 once the
sweep ends, so a record stamped earlier can be counted in ``LATE_COUNT``.
The export receiver may stall ``ex_ready`` for any time. A stall that outlasts
an epoch stretches the next epoch and raises ``OVERRUN_COUNT``, so the
receiver should drain one export well within the shortest epoch of 4,096
cycles.

4. Power
========

The grid reaches M9. The chip's bump array feeds it through the M9 straps,
one feed point group a bump, VDD and VSS bumps each on a 50 um grid.
