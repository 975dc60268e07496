Release 1.7: SRAM pins at a core reset, and the SWAP edge
=========================================================

Two faults lay in the RTL that the one-tap respin, the derivative's fixed
level and the grade's fixed level share. Release 1.7 mends both in one patch
per level (``respin/``, ``taps2_eco2/`` and ``f150_eco2/rtl-1.7.patch``) and
lays each of the three levels out again from synthesis.

SRAM pins at a core reset
-------------------------

The registers at the SRAM pins took the core reset, which asserts at the
fall of ``rst_n`` and not at a ``clk`` edge. A reset during a write could
clear the address or data pins inside the SRAM's setup window (0.916 ns at
the slow corner, input hold 0.417 ns at the fast corner) while the enables
still read 1, and write a part-cleared word into an entry that no write
addressed. The benches of releases 1.0 to 1.6 did not show this, since
zero-delay simulation writes no wrong word, and static timing bounds only the
delay from ``rst_n``.

The fix gives the core reset synchronizer a second chain: ``hold1`` clears at
the fall like ``stage1``, and ``hold2``, which has no clear, takes it at the
next edge. ``sram_rst_n`` (``hold2``, or the pin in scan mode) therefore
asserts at the first ``clk`` edge after the fall and is released at the same
edge as the core reset. Every register whose output reaches an SRAM pin,
directly or through logic, takes ``sram_rst_n`` instead of the core reset,
with its old reset value:

=====================  ===========================================================
Unit                   Registers
=====================  ===========================================================
LMS updater            ``tab_b_men``, ``tab_b_wen``, ``tab_b_addr``, ``tab_b_din``
Predistorter           ``tab_a_men`` (the addresses have no reset)
Segment store          ``ram_men``, ``ram_wen``, ``ram_addr``, ``staging``
Register file          ``command_addr``, ``command_wdata`` (segment and playout
                       write data and addresses)
Playout buffer         ``held``, ``wr_ptr``, ``count``, ``window_mode``,
                       ``window_men``, ``window_wen``, ``staging``
Resampler              ``play_write_slot``, ``play_rd_ptr``
=====================  ===========================================================

The pins then change only just after a ``clk`` edge. A write that the
registers hold at the fall completes at the next edge. The registers that the
next edge loads may take a value that the core reset is still clearing
upstream, but ``sram_rst_n`` clears them in that cycle, before the SRAM
samples them. Two timing relations carry this, and sign-off times neither:
its timer leaves the clear-to-output arcs out, and it sees the fall of
``rst_n`` only through its bound. ``make check-sram-reset-race`` measures
both on each final layout with the views' parasitics:

* the fall must reach ``hold2``'s data pin, with its setup, before it can
  change the data pin of any register on ``sram_rst_n`` through the core
  reset (the margin counts both clock arrivals);
* the paths from ``hold2`` through the clears of those registers to the SRAM
  inputs must meet setup and hold under the hand-off constraints.

``hold2`` can go metastable when the fall meets an edge. The time it has to
resolve is the setup slack of the second relation: about 1 ns at the slow
corner and 4 ns at the fast one at the respin. No MTBF was estimated.

The two four-state checks of the respin failed on the playout's immediate
checks at 364 ns, because ``sram_rst_n`` is unknown before its first edge in
such a run. Those checks became concurrent rules that wait for the core
reset, and both checks pass.

Scan stitching keeps ``hold1`` and ``hold2`` together as it keeps each
synchronizer's two stages, the layout check refuses a chain that ends at
``hold1``, the scan-mode check takes the second bypass mux as a bypass of
the core reset synchronizer, and the sign-off configurations list ``hold1``
under the core reset crossing. The first sign-off of the respin failed
``crossings`` with ``hold2`` listed as well, since only ``hold1`` meets the
raw reset.

The SWAP edge
-------------

A ``SWAP`` write became ``cfg_swap_request`` one edge after its edge E, and
the updater entered swap pending at E + 1. In the cycle after E the reference
queue and the captures still saw the normal state, so a reference due at
E + 1 paired and updated its shadow entry, and a slot at E20 at E + 1 was
captured and later dropped. The fix blocks the due stage and the captures with
the accepted request in that cycle. The refusals of a ``SWAP`` write and of a
table access keep their edges, since they still follow the state.

Layouts
-------

The respin is laid out as before. The derivative's and the grade's fixed
levels were ECOs on release 1.2's and 1.3's layouts; the fix changes the
reset pin of several hundred registers and adds two, so both are laid out
again from synthesis by their starting level's stages (flow/relayout.mk),
with spare cells placed after placement as the respin places them. Their ECO
stages are no longer built.

The derivative's first run took its die, core and channel heights from its
own synthesis. It moved 66 pins and the core, which sign-off's ``frozen``
item refused, and channel B came out 90.72 um high against release 1.2's
94.50 um. The level now gives release 1.2's outline and channels A and B.

Sign-off then found seven endpoints of the derivative short by up to
0.129 ns, all on the LMS update's path into a table pin register of tap 1,
which the layout tool timed at +0.333 ns: sign-off's slow corner takes its
wires 12% above the nominal extraction, and the path is long with weak
drivers. The grade's first layout met sign-off's timing, but the own check
found its path from ``hold2`` through the clears of the playout's pin
registers into the SRAM's write enable short by 0.147 ns at the slow corner,
a path that sign-off does not time. A timing ECO on the routed layout
(flow/scripts/timing_eco.tcl) now repairs both levels to a 0.5 ns setup
margin on the extracted routes, with the timer's clear arcs on at the
registers on ``sram_rst_n`` alone and the paths from ``hold2`` to register
inputs false inside the repair, since those clears act only while the core
reset holds every other register. With the clear arcs on everywhere, the
reset pin's paths through the core's clears missed by 13 ns and the repair
broke the grade's timing; that run was discarded.

================================  ========  ========  ===========  ==========
Run                               Setup     Hold      Edges over   Frozen
                                  (flow)    (flow)    (fresh)
================================  ========  ========  ===========  ==========
respin                            +0.632    +0.058    0            passed
grade, first                      +0.474    +0.072    0            passed
grade, timing ECO                 +0.497    +0.111    1            passed
derivative, own outline           +0.606    +0.072    80           failed
derivative, release 1.2 outline   +0.303    +0.068    45           passed
derivative, timing ECO            +0.501    +0.132    45           passed
release 1.2's own layout          (v1.2)              5
================================  ========  ========  ===========  ==========

Setup and hold are the flow's figures at the slow and fast corners; the edges
are those over capacity in a fresh global route of the final layout
(``make LEVEL-fresh-groute``). The derivative's timing ECO changed 1,080
cells and routed 2,068 nets again, the grade's 678 cells and 1,294 nets,
with no router marker.

The derivative's edges lie at channel B's west mouth (39), channel A's (3)
and the east edge (3), where release 1.2 had its own. We routed its layout
globally after each stage: 13 edges after placement (release 1.2: 2), 13
after the spares, 36 after the clock trees and repair, 45 final. The same
level without spares, on the first run's outline, gave 67, so the spares add
none, and the table pin registers stay in their channels as at release 1.2.
The cause of the larger count after placement was not found; the 45 edges
stay open in signoff/pending.

One tile of each of the two levels holds logic but no spare cluster, since
the spare stage finds no free window there: the grade's tile (7,3) beside
the playout SRAM's keep-out with 101 logic cells, also after a cluster was
let into the free corner of a window that touches a zone, and the
derivative's tile (10,4) in channel B with 210. Both stay open in
signoff/pending.

Sign-off and own checks
-----------------------

Whole sign-off runs with ``--record`` on the final layouts: run
``record-1.7-respin`` (SIGNOFF PASS, 30 items), ``record-1.7-taps2``
(SIGNOFF PASS, 30 items) and ``record-1.7-f150`` (SIGNOFF PASS, 30 items). The
respin's recorded figures were lost from runs/signoff.csv once and renewed
by a run of the checks that give them, with the same values. The grade's
first whole run read a final layout that the ECO levels' equivalence target
had rebuilt by their ECO stages in the same folder; it was stopped, the
target replaced, the layout rebuilt to its hash and the run repeated.

The own checks on the same layouts passed, but for the spare count of one
tile at the derivative and at the grade, the derivative's and the grade's
fresh global routes (45 and 1 edges), and the derivative's final-netlist
proof, which runs out of its 300 s budget with 408 points undecided (546 on
a more loaded machine); sign-off's ``equiv`` proves that netlist. The bench fault
targets of release 1.7 fail at all three levels as they should.

The other five levels were rebuilt with this release's flow in the working
build folder (run ``rebuild-1.7``) and match their recorded DEF and GDS
hashes, as do the three new layouts after every rebuild.
