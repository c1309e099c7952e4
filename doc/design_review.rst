=====================================
fsa_tile design review
=====================================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below has its failing case,
its severity, the fix taken, the test or run that covers it and the result
of that test or run on the current design. Figures of the layout come from
run r16 unless another run is named, and the testbench runs are listed in
the verification plan.

.. table:: Review findings

   ==== ======== ==================================== ====================================== ================================== ==================================================
   id   severity failing case                         fix                                    covered by                         result
   ==== ======== ==================================== ====================================== ================================== ==================================================
   R1   serious  export stalled over more than one    a flip waits for the other memory's    bench ``test=stall_flips``; epoch  bench passes in r16; the epoch model finds no
                 epoch: a memory reopens unexported   export, ``OVERRUN_COUNT``, epoch       model (``make model``)             error in 392,152 states
                 and two epochs merge                 number latched per memory, ``GRACE``
                                                      at most ``EPOCH_LENGTH`` - 1,536
   R2   serious  a double-bit error is updated and    an uncorrectable operand is not        bench ``test=ecc`` and             passes in r16
                 re-encoded as a valid word, and      updated, the word is written back      ``test=ecc_sweep``
                 exported as clean                    poisoned, the export marks it
   R3   serious  gated flops never see the            each domain's synchronized reset is    gate simulation from all ones and  gate simulation passes in r16, 24 of 24 runs on
                 synchronous reset, so cache entries  ORed into every clock gate enable of   three random starts; four-state    the synthesized and final netlists; the four-state
                 stay pinned after reset              that domain                            run (``check-four-state``)         run passes
   R4   serious  packets, bytes and the RTT sum wrap  saturating counts, a saturated status  formal property ``make formal``    the proof passes by induction and fails on a merge
                 in a long or stretched epoch         bit, timer compared with >=            (smtbmc on z3); bench              whose packet count wraps; the bench passes in r16
                                                                                             ``test=saturation``
   R5   serious  a record for an exported memory that only the current memory and the one in bench ``test=grace``               passes in r16
                 is not yet current is counted into a grace take records; all others go to
                 later epoch                          ``LATE_COUNT``
   R6   serious  a record passes the closed check     closed check at the lookup, in the     bench ``test=grace``; epoch model  bench passes in r16; epoch model as for R1
                 just before grace ends, escapes the  cycle that raises the in-flight count;
                 drain and rewrites a cleared word    drain covers lookup, FIFOs, pipes
   R7   serious  eight entries drop ``md_ready`` once at least ten entries; 10 built         bench ``test=workload``            passes in r16 with 1,000 updates per 1,000 cycles
                 every nine cycles                    (``HOT_FLOW_ENTRIES``), the floor for  (``FIGURE updates_per_kcycle``)    at 10 entries
                                                      the nine-cycle entry window
   R8   serious  the macro row no longer fits the     central gap 10 um, bus buffers in the  floorplan check                    passes every item on the placed tile of r14b, with
                 core at a smaller cell area          outer channels only, row width checked (``make check-floorplan``, in CI)  bank channels of 19.12 um and the row 11.88 um
                                                      against the core                                                          above the core
   R9   minor    the kit's SRAM model ORs writes, so  the project's own SRAM model in every  every bench run                    passes in r16, 12 of 12 runs
                 clears do nothing                    simulation
   R10  minor    a hit skips the read but updates the a ``read issued`` bit qualifies the    bench ``test=ecc`` and             passes in r16
                 error counters from stale SRAM       status                                 ``test=bursts``
                 output
   R11  minor    a read waiting behind a write takes  a miss waits in its FIFO while P5      RTL assertion in                   passes in every bench run; fails on a copy of the
                 eight cycles                         holds a write to the same SRAM         ``fsa_bank_pipe``, checked in      pipe with one more register stage
                                                                                             every bench run from eight cycles
                                                                                             after a reset
   R12  minor    the 25 fF SRAM clock pin on a leaf   each SRAM clock pin on its own x8 leaf own clock slew check               passes in r24: 0 of 12,349 tree pins over 60 ps
                 net breaks the 60 ps clock slew      buffer                                 (``check-clock-slew``) on the      (worst 53.6 ps at SS, 44.8 ps at FF); sign-off's
                                                                                             routed tile; sign-off's clock slew clock check passes (register clock pins at TT
                                                                                             at TT                              24.0 ps). r23 failed with 3 pins on the
                                                                                                                                ``fabric_clk`` trunk, r16 with 49 pins.
   R13  minor    the hub is too full before the tree  hub 56 um, south strip 12 um           congestion estimate at placement;  no overflow in the estimate from r05 on, and 0
                 and repair                                                                  detailed route                     routing violations in r16. The fill of the hub
                                                                                                                                and of the south strip alone was not measured.
   R14  minor    a 97 um port net on a BUFx2 breaks   bus buffers within about 60 um of      sign-off's transition check at SS, passes in r24 at SS, TT and FF (worst 87.9 ps at
                 90 ps                                their pins                             TT and FF; own transition check    SS), and in r19, r22 and r23. r18 failed at SS on
                                                                                                                                7 pins and r21 on 2 output ports
                                                                                                                                (``pt_out_data[230]`` 100.9 ps, ``pt_out_ecc[16]``
                                                                                                                                90.35 ps), before the second ECO round sized
                                                                                                                                slow port drivers from 77 ps.
   ==== ======== ==================================== ====================================== ================================== ==================================================

R12 is closed by the designed clock distribution of the clock-tree stage
(run r17); in r23 three pins on a ``fabric_clk`` trunk that the
distribution had not replaced failed, and r24 and r25, clean-checkout
runs, pass. The fill that R13 names was not measured. R14 is closed by the
second ECO round's sizing of slow port drivers, with the round's table
extended to BUFx5 to BUFx12f and output port drivers sized from 77 ps;
r22, r23, r24 and r25 pass.

2. Second review
================

A second reading of the plan found the cases below. Each held for the plan
as written.

.. table:: Second review findings

   ==== ======== ==================================== ====================================== ================================== ==================================================
   id   severity failing case                         fix                                    covered by                         result
   ==== ======== ==================================== ====================================== ================================== ==================================================
   S1   serious  a stretched epoch or a core reset    ``md_epoch`` output gives the current  bench ``test=stall_flips``         passes in r16
                 moves the tile's flip away from the  memory; the source stamps records with
                 source's own timer, and records      it; ``GRACE`` covers the source's
                 stamped ahead are dropped in every   latency
                 later epoch
   S2   serious  a core reset during a register read  read data register not reset;          bench ``test=resets`` and          passes in r16
                 gives data 0 and lets the repeated   ``reg_clk`` side latches acknowledge   ``test=reset_csr``
                 access acknowledge the next one      and data, withdraws its request,
                                                      starts nothing until the crossing is
                                                      idle; minimum core reset of five
                                                      ``reg_clk`` cycles
   S3   serious  words on the pass-through bus in the the valid flop is not reset and        bench ``test=resets`` and          passes in r16
                 first cycles after a fabric reset    follows ``pt_in_valid`` in every cycle ``test=reset_minimum``
                 are lost
   S4   minor    clearing ``export_enable`` during an ``export_enable`` and ``tile_id``      bench ``test=export_enable``       passes in r16
                 export cuts a packet short           latched at the close of the memory
   ==== ======== ==================================== ====================================== ================================== ==================================================
