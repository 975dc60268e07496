Release 1.5: the time-base load and table-swap fixes in the two-tap derivative
==============================================================================

Release 1.5 brings the fixes of review rows F1 and F2 into the two-tap
derivative as ``padstow_ifr_taps2_eco2``, a functional ECO on release 1.2's
final layout (7.27 ns). It runs release 1.4's ECO stages (``make
taps2-eco2``) with the derivative's sources, settings and starting layout.
The figures below come from the build in the working checkout at commit
``85499e9`` and from the sign-off run ``taps2_eco2_record`` on it, which
recorded the level's row in runs/signoff.csv. A clean clone with an empty
``HOME`` rebuilt the final DEF and GDS byte for byte at six threads.

The change
----------

``taps2_eco2/rtl.patch`` (3,918 bytes) carries every hunk of release 1.4's
patch at release 1.1, written against the derivative's sources: the pending
values and slopes hold through their D input at a load, the one bank bit of
both taps flips only when ``swap_taken`` is low, the evaluator's clock gates
in front of reset registers open during reset (G1), ``ID`` reads 0x1F5B0003,
and the top's ``bank_agreement`` assertion compares the bank bit with the
updater's. The lines equal release 1.4's except the ``ID`` value and one
section label, and the evaluator hunks sit one line lower, because the
derivative's patch made ``PORT_DELAY`` a parameter.

=========================================  ==================
Patch stage                                ``taps2_eco2``
=========================================  ==================
registers added or removed                 0
registers with a changed next-state cone   302
gates copied from the new synthesis        606
endpoints reconnected                      302
nets of the release reused                 714
net pairs used as simulation showed them   0
patch script lines                         914
=========================================  ==================

The 288 pending value and slope bits each get a hold multiplexer. The rest
is the flip gate and the ``tab_a_men`` enables behind it, the clock gate
enables, and the read multiplexer of ``ack_rdata[0]``, the bit of ``ID``
that changes. The synthesis of the patched RTL has 59,323 cells against
release 1.2's 59,013. ``make taps2-eco2-equivalence`` proves the final
netlist equal to the patched RTL.

Placing the new cells
---------------------

The apply stage puts each new cell at the mean place of the standing pins on
its data nets and of its new neighbours, and a net with more than 16 pins
does not pull. Release 1.4 counted the standing pins only (run
``groute-eco2``): the timing load select and the release's load enable have
seven pins each before the patch and 288 loads after it, so they pulled the
hold multiplexers a median 230 um east of their flops and caused 13 of release
1.4's 15 overflowed gcell edges. At this level the stage counts the patch's
own loads on a standing net (``ECO_COUNT_PATCH_LOADS``), so neither select
pulls. Release 1.4's levels keep the old count, since their layouts are
released; both rebuilt to their recorded hashes with the changed scripts.

The level gives its spare zones once, in ``flow/eco2.mk``: the west mouths of
channels A, B and C (1,137.6 777.6 1,260.0 979.2, 1,281.6 511.2 1,404.0 626.4
and 1,231.2 223.2 1,324.8 352.8 um, each the run of 4 x 4 gcell windows over
90% used in a fresh global route of release 1.2 that touches the mouth, grown
by one gcell), the playout SRAM's keep-out widened by 150 um, and the corridor.
Both the spare stage and ``make taps2-eco2-spare-tiles`` read them.

The fresh global route of the final layout was the figure to hold. We built
three placements of the patch's cells:

================================================  ==============  ===========================================
Placement of the patch's cells                    Edges over      What moved
================================================  ==============  ===========================================
moved out of the mouth zones, west, south or      6               the two ``tab_a_men`` gates 120 um west,
north                                                             across channel B's mouth
moved out of the zones by any clear edge          7               the read multiplexer of ``ack_rdata[0]``
                                                                  north and west of channel A's mouth
left where their logic puts them                  7               none
================================================  ==============  ===========================================

Release 1.2's layout reads 5 edges with the same script. Moving cells out of
a mouth lengthened their nets across it: the ``ack_rdata[0]`` cone's nets
grew from 4,057 to 6,074 um of half perimeter. We kept the cells where their
logic puts them. The remaining excess came from a spare cluster: tile (8,6)
(x 1,137.8 to 1,277.8 um, y 851.3 to 991.3 um) holds 116 logic cells outside
the zones, in the strip of channel A east of zone A, but every window of the
tile touched a zone, so the count per tile failed. The spare stage now lets
a cluster take a corner of such a window clear of the zones
(``SPARE_CLIP_WINDOWS``). At first it took the corner nearest channel A's
mouth, and its tie nets crossed the mouth's gcells 13 times. It now takes
the corner farthest from the zones, which gives the final layout:

=========================================  ======================  ======================
Fresh global route                         release 1.2             ``taps2_eco2``
=========================================  ======================  ======================
edges over capacity, as built              5                       4
of them at channel A's mouth               2                       3
of them at channel B's mouth               3                       1
=========================================  ======================  ======================

Every edge is one track over. Two of the ECO's four (Metal3 at x 1,224.0 um,
y 885.6 to 892.8 um, and Metal3 at x 1,303.2 um, y 525.6 to 532.8 um) are not
over in release 1.2's route, and each is the gcell beside one that is. The
route is sensitive at these mouths: moving one gate 3 um far from both
changes release 1.2's count from 5 to 4 or 7. So we also routed both layouts
as built and with the same 16 one-gate moves at x 250 to 880 um, with the
figures stage's scripts and a driver that was not committed. Its moves are
lost; ``make groute-ensemble`` now rebuilds an ensemble of the same kind
from the checkout with a written set of moves (run ``groute-ensemble``,
runs/groute-ensemble.rst), which gives the figures in brackets:

=========================================  ======================  ======================
17 routes each                             release 1.2             ``taps2_eco2``
=========================================  ======================  ======================
edges over, least, median, most            4, 5, 7 (4, 5, 6)       4, 4, 8 (4, 4, 8)
median at channel A's mouth                2 (2)                   3 (3)
median at channel B's mouth                3 (3)                   1 (1)
=========================================  ======================  ======================

The derivative's record of six edges (run ``groute-taps2``) came from the
routing stage's own global route, not this script's, and is the same corner
of channel A and the same mouth of channel B. The ECO adds no edge to either
count, but channel A's mouth holds one more in most routes. Its nets are
release nets (playout write data, the ring's read-back, ``command_wdata``)
that the patch's nets push onto the corner edges. The patch's nets, the nets
with a new patch load and the spare tie nets add 10 crossings to the 2,902 of
the corner's 10 x 10 gcells.

Layout
------

The spare stage places 95 clusters of nine cells with their four tie cells
(855 spares and 380 ties, 1.27% of the cells). The goals were set in the
configuration from the patch and spare stages before the first whole run.

======================================  ==================
Figure                                  ``taps2_eco2``
======================================  ==================
cells added (patch, repair, spares)     1,948
cells removed (dead gates)              317
cells resized, moved                    0, 0
nets routed again, flow                 1,801
setup, slow corner, flow (before)       +0.522 (+0.524) ns
hold, fast corner, flow (before)        +0.068 (+0.068) ns
shift setup, slow corner, flow          +14.315 (+14.315) ns
======================================  ==================

Burn-down by class, from the route stage's log:

==========================================  ============
Class                                       ``taps2_eco2``
==========================================  ============
setup after the patch's global route        -3.396 ns
slew, fanout, capacitance violations        1, 23, 2
buffers inserted by repair, resized cells   107, 4
hold endpoints below the 0.1 ns margin      0
setup after repair                          +0.522 ns
router markers, passes 1, 2, 3, 4           610, 9, 0, 0
antenna nets after detailed route           0
==========================================  ============

The -3.4 ns is the patch's new logic before repair buffers it. No setup or
hold repair was needed after the design repair.

Sign-off
--------

The run ``taps2_eco2_record`` (``signoff run ... --record``, without the
release bars, so with the kit's extra DRC rules) gave SIGNOFF PASS in 31
minutes, every item passed:

=============================================  ==========================
Sign-off figure                                ``taps2_eco2`` (release 1.2)
=============================================  ==========================
verdict                                        PASS
setup, func, slow corner, 5% OCV               +0.436 (+0.445) ns
hold, func, fast corner                        +0.057 (+0.056) ns
setup, shift at 25 MHz, slow corner            +14.21 (+14.21) ns
port registers from the mean clock arrival     0.062 (0.064) ns
static drop, VDD and VSS                       0.058%, 0.047% (0.058%)
power, workload                                44.8 (44.8) mW
cells added, removed, moved (goals)            1,948, 317, 0 (2,100, 400, 0)
nets rerouted (goal at most 3,000)             2,547
equivalence of the final netlist to the RTL    proved
DRC with the kit's extra rules, LVS, antennas  clean
coverage, lines and branches                   100%, 99.4% (100%, 99.4%)
mutants caught, all and control                29 of 30, 18 of 20
throughput                                     1,000 per 1,000 cycles
accumulator loop (``make check-loop``)         +2.005 (+2.012) ns
=============================================  ==========================

Unlike the ECOs on release 1.0's cells, the ``equiv`` item proves this level
outright: the derivative's own synthesis made the cells that the ECO keeps,
and the patched synthesis recodes no product against them. The mutant
survivors are 20, 93 and 96, the derivative's, on lines that the patch does
not change (runs/mutant-survivors.rst). Their analysis there was not
repeated on the new RTL.

Worst paths, from ``make taps2-eco2-worst-paths`` on the run's parasitics,
within 1.1 ps of sign-off:

* Setup +0.436 ns: ``u_predistorter.g_tap[1].table_e21[23]`` to
  ``g_tap[1].iq_e22[30]``, tap 1's table read data into its complex product,
  the derivative's released worst path (+0.445 ns at release 1.2), led by
  a 0.795 ns ``buf_1`` on the long table-data net. Next is the CORDIC at
  +0.468 ns. No path of the patch's logic is among the 20 worst.
* Hold +0.057 ns: ``adc_in[2]`` into the pass-through's first stage, a
  released path.

Views
-----

The level's views were written one corner a session and read back alone
(``make taps2-eco2-own-checks``). Every port group reads within 0.10 ns of the
flat timing at both corners; the largest difference is feedback in, fast
hold, +0.043 ns.

What was not done
-----------------

* The ensemble of routes above rested on a driver that was not committed,
  and its moves are lost. ``make groute-ensemble`` (run ``groute-ensemble``)
  rebuilds one with a written set of 16 moves; it matches every figure but
  release 1.2's most (6 against 7), and in it most moves leave the route as
  built. A move near the mouths was not tried.
* Placing each new cell where the removed gates of its own cone stood was
  not tried as a rule. Trials that put the ``ack_rdata[0]`` cone at the
  removed gates' centroid or the ``tab_a_men`` gates at the removed gates'
  places did not separate from the route's noise.
