Release 1.1: memory test of the playout SRAM by a functional ECO
================================================================

Release 1.1 adds ``CONTROL.MEM_TEST`` and the ``PLAYOUT`` window (Padstow-IFR
specification, section Memory test of the playout SRAM) to release 1.0's
routed layout as a functional ECO. ``make signoff THREADS=6`` ran on a fresh
clone of commit ``cb80999`` inside the workspace, with an empty build folder
and an empty ``HOME``. It rebuilt release 1.0 from the RTL, built the ECO on
its final database, ran the sign-off command on both configurations (runs
``padstow_ifr`` and ``padstow_ifr_eco1`` of that clone), the own checks on
both layouts, the worst-path reports and the ECO's figures. This is the run
``release-1.1``.

.. code-block:: text

   SIGNOFF PASS padstow_ifr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff 1.6d: padstow_ifr_eco1 (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  bench        16 of 16 items passed, 117 s
   PASS  slack        39 of 39 items passed, 145 s
   PASS  frozen       6 of 6 items passed, 156 s
   PASS  rtl          7 of 7 items passed, 732 s
           note: not a full proof: 498 of 18787 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1311 s
   PASS  drc          3 of 3 items passed, 1434 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS padstow_ifr_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0's final DEF from that clone is byte for byte the released one
(SHA-256 ``2f8901be...``), and its figures equal those of release 1.0. The
ECO's final DEF (``e1f96e2f...``) equals the one of the first whole run of
the ECO level (``eco_first``), from which the frozen exceptions were
generated.

The change
----------

The patched RTL adds 40 registers: ``u_regs.cfg_mem_test``,
``u_regs.play_req``, and in ``u_playout`` six window control registers and
the 32-bit staging register. Synthesis of the patched RTL gives 50,350 cells
and 5,804 registers against 50,124 and 5,764 for release 1.0's RTL, by the
synthesis report (the sign-off command counts 50,346 and 50,120). The
window reuses the segment window's address, write-data and read-data nets
(review row M1), so the new nets between the register file and the playout
side are the request, the acknowledge, ``MEM_TEST`` and the one-cycle pulse
that marks its setting edge. That pulse is combinational from the register
file's decode. It lets the input registers drop a word accepted at the
setting edge, as the specification states, and goes to the skid buffer's
registers, not to the SRAM pins.

The patch
---------

The plan estimated about 40 flops and 300 cells. The patch stage, which
matches nets by function against release 1.0's final netlist (Floorplan,
power and clocking, section Release 1.1 ECO), found:

=========================================  ========
Patch stage                                Count
=========================================  ========
registers added                            40
registers with a changed next-state cone   122
registers removed                          0
gates copied from the new synthesis        867
endpoints reconnected                      197
nets of the release reused                 791
net pairs used as simulation showed them   23
=========================================  ========

409 of the 867 gates are a copy of the register file's read multiplexer into
``u_regs.ack_rdata``. Synthesis regrouped that multiplexer around the new
window's read data, so no net inside it found a partner in the release. The
copy replaces about as many gates of the old one, which are swept.

The goals were set from these counts before the first whole run of the ECO
level, after trial layouts of the ECO had been built and judged with
``--only slack,electrical,frozen``: at most 1,400 cells added (907 from the
patch and up to half as many again for repair), at most 700 removed (the
replaced cones, 627 in the trials), none moved, and at most 3,500 nets
rerouted (3,122 in the trials, as the sign-off command counts them).

Against release 1.0
-------------------

========================================  ===========  ===========  ==========
Figure                                    Release 1.0  Release 1.1  Check
========================================  ===========  ===========  ==========
cells added                               n/a          1,242        ``frozen``
cells removed                             n/a          627          ``frozen``
cells resized                             n/a          0            ``frozen``
cells moved                               n/a          0            ``frozen``
nets rerouted                             n/a          3,122        ``frozen``
setup, func, slow (ns)                    +0.520       +0.252       ``slack``
setup, func, fast (ns)                    +3.123       +3.117       ``slack``
hold, func, slow (ns)                     +0.237       +0.262       ``slack``
hold, func, fast (ns)                     +0.068       +0.066       ``slack``
setup, shift, slow (ns)                   +14.927      +14.907      ``slack``
setup, shift, fast (ns)                   +17.985      +17.973      ``slack``
hold, shift, slow (ns)                    +0.237       +0.262       ``slack``
hold, shift, fast (ns)                    +0.068       +0.066       ``slack``
accumulator loop, slow (ns)               +1.561       +1.582       ``make check-loop``
power, workload (mW)                      42.0         42.5         ``power``
drop, VDD                                 0.060%       0.061%       ``ir``
cell area (um2)                           849,450      856,970      ``placement``
cells of the netlist that sign-off reads  50,120       57,255       ``size``
========================================  ===========  ===========  ==========

The slacks are the sign-off command's figures of each mode and corner, for
register and port paths alike. ``make worst-paths`` on the ECO's layout read
them within 1 ps.

The slow corner's worst setup path is new: ``u_regs.command_addr[3]`` to
``u_regs.ack_rdata[23]`` through the copied read multiplexer. Four of the
five worst setup paths of ``make worst-paths`` on the ECO's layout end at
``u_regs.ack_rdata``:

.. code-block:: text

   1  u_regs.command_addr[3]   u_regs.ack_rdata[23]/D   0.2513   0.796 sg13g2_nand4_1 eco1__061984_/Y;
                                                                 0.787 sg13g2_sdfrbpq_1 u_regs.command_addr[3]/Q;
                                                                 0.546 sg13g2_buf_1 rebuffer2882/X
   2  u_regs.command_addr[3]   u_regs.ack_rdata[11]/D   0.2966
   3  u_regs.command_addr[3]   u_regs.ack_rdata[22]/D   0.3092
   4  u_regs.command_addr[12]  u_regs.ack_rdata[18]/D   0.3127
   5  u_segment_store.eval_rdata[26]  u_evaluator.part_high[59]/D  0.3214

The address register's output (0.787 ns) and the release's buffer
``rebuffer2882`` behind it (0.546 ns) drive the copied multiplexer's gates
(``eco1_*``) beside release 1.0's loads. Their delays in release 1.0 were not
compared. The accumulator loop keeps its released cells, and
its slack moved by +21 ps. ``cells of the netlist that sign-off reads`` is the
patched netlist, which holds release 1.0's repair and scan cells; the fresh
synthesis of the patched RTL has 50,346 cells.

The keep-out west of the playout SRAM, after a fresh global route of each
final layout without its detailed wires (``make eco-figures``):

======================================  ====================  ====================
Window (um)                             Release 1.0           Release 1.1
======================================  ====================  ====================
(957.6, 518.4) to (986.4, 547.2)        92%, 17 of 224 free   96%, 8 of 224 free
(957.6, 446.4) to (986.4, 475.2)        90%, 23 of 224 free   96%, 9 of 224 free
(964.8, 424.8) to (993.6, 453.6)        90%, 19 of 188 free   90%, 18 of 188 free
======================================  ====================  ====================

This method does not reproduce release 1.0's congestion report, which read
the flow's own global route (7 and 10 free tracks), so both layouts were
measured the same way here. The fresh route of the ECO's layout shows two
overflowed gcells 50 to 100 um west of channel A. The ECO's own incremental
route had no overflow, and its detailed route ended with no violation and no
antenna fault. Which nets take the added tracks was not analysed.

Equivalence
-----------

The project's equivalence check proves the ECO's final netlist equal to the
patched RTL (``make eco-equivalence``, exit 0), and the patched synthesis
equal to the patched RTL (``make ci-eco``). The sign-off command's ``rtl``
check compares the final netlist with the patched RTL, with 498 of 18,787
points on random cycles, as for release 1.0.

The sign-off command's ``equiv`` compares the final netlist with
``files.synth``. In ``eco_first`` that was the fresh synthesis of the patched
RTL. It built the Farrow multipliers differently from release 1.0's
synthesis, whose cells the ECO keeps, and ``equiv`` stopped with 23 registers
undecided (``u_farrow.g_part[0].scaled_e8[0]`` and 22 more). ``files.synth``
of the ECO level is now the patched netlist that the ECO's routing starts
from: release 1.0's final netlist with the copied cones, written by the apply
stage. ``equiv`` proves the final netlist equal to it in 18 s, and that
netlist is the one the project's equivalence check ties to the patched RTL.

Bench and mutants
-----------------

The bench has twelve runs, ``memtest`` and ``memflush`` added. ``memtest``
writes and reads back every word of the window with the address and then its
complement in each byte, checks every refusal, and sweeps a core reset and a
ring reset over a window write and a window read. ``memflush`` stops runs at
an odd read pointer and with the input registers full, enters and leaves
memory test, and checks the next run bit-exact from its first sample; it
sweeps the ``CONTROL`` write over 27 cycles around a boundary, refused with
``RUN`` set and clean after ``RUN`` was cleared, with no valid slot and no
underrun. Each was seen to fail on a broken copy of the RTL: the read pointer
not cleared (``memflush``), the staging register shared with the segment
window (``memtest``), and the refusal of ``RUN`` during memory test removed
(both).

Mutants of the patched RTL: 29 of 30 caught over all modules and 17 of 20 in
control logic. The survivors are 20 (``u_evaluator.phase[1]`` stuck at 0
where the phase holds), 90, 96 and 104, the ones that Mutant survivors of the
run of record names with what each changes. No survivor lies in the new
logic.

Not checked
-----------

* Both resets together during a window access, and SRAM contents at power-up.
* The exact edge at which ``mod_ready`` rises after ``MEM_TEST`` clears (the
  bench checks only that it is high by the clear's response).
* The hand-off integration tables were not regenerated for release 1.1.

After the release, both resets together during a window access and the edge
at which ``mod_ready`` rises got tests in the ``memtest`` run (review rows M5
and M6), and the ECO level's ``files.synth`` became the
synthesis of the patched RTL (runs/eco-equivalence.rst).
