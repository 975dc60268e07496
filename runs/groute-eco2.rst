Fresh global route of release 1.1's ECO: fifteen edges over capacity
====================================================================

The fresh global route of the final layout of ``padstow_ifr_eco2`` leaves 15
gcell edges one track over capacity, against 2 in the same route of release
1.1's final layout. We read which nets cross each edge and traced them. Thirteen
of the edges are not at the channel mouth. They lie in the evaluator at the east
edge of the monitor bus corridor, where the patch wires its 288 hold
multiplexers. Two lie west of the mouth of the channel between the playout and
segment SRAMs, in the window where release 1.1's own two edges lie. Release
1.1's edges are not among the 15, and no spare tie net crosses any of the 17.

The edges
---------

Both routes are the ones that the ECO figures stage saved
(``build/padstow_ifr_eco2/reports/eco`` and ``.../release``), made with
release 1.0's layer adjustments. Release 1.1's congestion report reads:

.. code-block:: text

    Metal2  vertical    660210   160334    63629   39.69  0 / 1 / 1               1            3505         +0.2
    Metal3  horizontal  754912   294958    99895   33.87  0 / 0 / 0               0            549          -0.3
    Metal5  horizontal  754912   563244    96612   17.15  1 / 0 / 1               1            43           -1.0
    Total               2830244  1408110   379689  26.96  1 / 1 / 2

and that of ``eco2``:

.. code-block:: text

    Metal2  vertical    660210   160334    66393   41.41  0 / 1 / 8               8            4090         +0.2
    Metal3  horizontal  754912   294958    109749  37.21  1 / 0 / 3               3            1117         -0.3
    Metal5  horizontal  754912   563244    114036  20.25  1 / 0 / 4               4            144          -0.8
    Total               2830244  1408110   415122  29.48  2 / 1 / 15
    Metal2  (885.6, 655.2) to (914.4, 684.0)  101    69 of 68    49 um west of the mouth of the channel [...]

A script outside the repository read the route guides of each saved route in
the layout tool and counted the guides across every gcell edge as
``flow/scripts/congestion.tcl`` counts them. Its count equals the demand column
of that script's gcell table at all 175,584 gcell edges of either route. Held
against release 1.1's table, the ECO's count differed at 41,782 of them, so
the comparison does catch a wrong input. For each net
across an edge over capacity the script then traced the driver and the loads
through unnamed gates to the nearest register, SRAM pin, port or tie cell. No
trace reached its limit of 4,000 gates.

Capacity and usage are the router's, in tracks, and usage counts the tracks
lost to blockages and layer adjustments. At all 17 edges these lost tracks are
the same in both routes, so each overflow is one more net. In these gcells
Metal2 leaves 2 to 5 of its 15 tracks to nets, Metal3 leaves 8 and Metal5 11
or 12. Metal2 is vertical, so its edge is the north side of a gcell at the
given y. Metal3 and Metal5 edges are the east side of a gcell at the given x.

The nets fall into these classes:

* patch: driven by an ``eco2_`` cell
* patch load: a release net that gained an ``eco2_`` load, here the outputs of
  the next-set and pending flops into their hold multiplexer
* repair: driven by a buffer that the ECO's route stage added
* release: any other net, with the pins that it had at release 1.1

======  ===========  ==================  ========  =====  ====  =====  =====  ======  =======  ===========
Layer   Edge (um)    Span (um)           Capacity  Usage  Nets  Patch  Patch  Repair  Release  Release 1.1
                                                                       load                    usage, nets
======  ===========  ==================  ========  =====  ====  =====  =====  ======  =======  ===========
Metal2  y 885.6      x 468.0 to 475.2    15        16     3     0      0      0       3        14, 1
Metal2  y 892.8      x 468.0 to 475.2    15        16     3     0      0      0       3        15, 2
Metal2  y 928.8      x 468.0 to 475.2    15        16     3     0      0      0       3        15, 2
Metal2  y 964.8      x 504.0 to 511.2    15        16     4     0      0      1       3        15, 3
Metal2  y 1,008.0    x 547.2 to 554.4    15        16     3     0      0      0       3        15, 2
Metal2  y 1,015.2    x 561.6 to 568.8    15        16     6     0      2      0       4        13, 3
Metal2  y 1,094.4    x 547.2 to 554.4    15        16     3     0      0      0       3        15, 2
Metal3  x 475.2      y 907.2 to 914.4    18        19     9     0      3      0       6        15, 5
Metal3  x 475.2      y 936.0 to 943.2    17        18     9     0      1      0       8        14, 5
Metal3  x 554.4      y 1,000.8 to 1,008  17        18     9     3      3      1       2        11, 2
Metal5  x 475.2      y 950.4 to 957.6    17        18     12    2      8      0       2        9, 3
Metal5  x 511.2      y 993.6 to 1,000.8  17        18     12    2      9      0       1        8, 2
Metal5  x 511.2      y 1,029.6 to 1,036  17        18     12    5      6      0       1        9, 3
Metal2  y 662.4      x 885.6 to 892.8    15        16     3     1      0      0       2        15, 2
Metal5  x 885.6      y 612.0 to 619.2    17        18     12    1      0      0       11       16, 10
======  ===========  ==================  ========  =====  ====  =====  =====  ======  =======  ===========

The first 13 edges lie within x = 468.0 to 568.8 um and y = 878.4 to
1,101.6 um. The monitor bus corridor ends at x = 535.8 um, and the second
pass-through band lies just south of them. The last two lie 70 to 78 um west
of the keep-out of the playout SRAM (x = 963.2 um) and 50 to 100 um above it.
The release 1.4 record ("Release 1.4: the time-base load and table-swap fixes
by functional ECO", section Layout) placed the eight Metal2 edges near the
mouth, where the report's most crowded Metal2 window lies. Seven of the eight
are in the evaluator.

Release 1.1's two edges lie in the same window at the mouth, within 36 um of
the ECO's two. In the ECO's route each is exactly at capacity:

======  ===========  ================  ========  ==================  ==============
Layer   Edge (um)    Span (um)         Capacity  Release 1.1 usage,  eco2 usage,
                                                 nets                nets
======  ===========  ================  ========  ==================  ==============
Metal2  y 684.0      x 921.6 to 928.8  15        16, 3               15, 2
Metal5  x 849.6      y 604.8 to 612.0  18        19, 13              18, 12
======  ===========  ================  ========  ==================  ==============

Nets across them
----------------

The 13 edges in the evaluator carry 88 crossings in the ECO's route and 35 in
release 1.1's:

================================  ======  ===========  ==================================================================
Kind                              eco2    Release 1.1  Drivers and loads
================================  ======  ===========  ==================================================================
next value or slope into its      21      0            ``u_evaluator.g_next[k].value`` and ``.slope`` flops (x = 150 to
hold multiplexer                                       460 um) to the ``eco2_`` AOI22 of their multiplexer (x = 479 to
                                                       650 um), beside their scan data load
pending flop into its own hold    11      0            ``u_evaluator.pend_value[k]`` and ``pend_slope[k]`` to their
multiplexer                                            multiplexer, beside their release loads in
                                                       ``u_timing_acc.ratio_ramp``, ``u_nco.freq_ramp`` and ``phase``,
                                                       and ``u_gain.gain_ramp``
hold multiplexer output           12      0            ``eco2_`` AOI22 to its ``eco2_`` inverter and on to the D pin of
                                                       the pending flop
select line buffer                2       0            repair buffers on the multiplexers' select lines from
                                                       ``u_regs.cfg_timebase_load`` and ``u_evaluator.next_valid``
ratio ramp adder                  22      16           ``u_evaluator.pend_slope[0]`` and ``u_timing_acc.ratio_ramp`` to
                                                       ``ratio_ramp`` D, 6 to 24 gates deep
evaluator product and Horner      12      12           ``u_evaluator.part_high``, ``part_low``, ``position``, ``phase``
step                                                   and ``u_segment_store.eval_rdata`` to ``horner_result`` and the
                                                       partial products
Horner result to the next set     4       4            ``u_evaluator.horner_result`` buffers to the D pins of all six
                                                       ``g_next`` sets
reset and scan enable             4       1            reset buffers from ``u_core_reset_sync.stage2``, a ``scan_en``
                                                       buffer
other release nets                0       2            the release's load enable of the pending set, a
                                                       ``u_nco.first_pipe`` bit
================================  ======  ===========  ==================================================================

The two edges at the mouth carry 15 crossings in the ECO's route and 12 in
release 1.1's:

* 7 of the register ring's read-back: ``u_regs.ack_rdata`` bits 18, 20 and
  25 to ``u_ring_node.response_data``, counters 58 and 76 into the read
  multiplexer, and two of release 1.1's ``eco1_`` read multiplexer gates
  from ``u_regs.command_addr`` to ``ack_rdata`` D
* 4 of the playout SRAM's write data, from ``u_playout.entry0``,
  ``staging`` and ``u_regs.command_wdata`` to ``A_DIN``
* 2 crossings of one patch net, the rebuilt read multiplexer gate
  ``eco2__059306_`` (``u_regs.command_addr`` and ``counter`` to
  ``ack_rdata`` D), which takes the place of the release gate ``_045702_``
* 2 of the Farrow result, ``u_farrow.result[1]`` to ``u_cordic.g_step[2]``

Release 1.1's own two edges carry 16 crossings in its route: 9 playout write
data, 4 counters, a reset buffer, a ``staging`` input and a Farrow result
bit.

Guide crossings of all edges in the two windows, release 1.1 against the ECO:

==================================  =========================  =========================
Class                               Evaluator, x 468.0 to      Mouth, x 842.4 to 928.8,
                                    568.8, y 878.4 to 1,101.6  y 604.8 to 684.0
==================================  =========================  =========================
all nets, release 1.1               5,557                      3,917
all nets, eco2                      12,421                     4,002
patch                               +2,527                     +39
patch load                          +4,514                     +8
repair                              +337                       0
release nets, same pins             +483 on Metal2 and 3,      +70
                                    -698 on Metal4 and 5
release nets, rerouted              -32                        +3
gates that the patch removed        -268                       -35
spare tie                           +1                         0
==================================  =========================  =========================

Repair includes the release nets that gained a repair buffer as a load (-15
in the evaluator). In the evaluator window Metal5 went from 1,305 to 4,564
crossings and Metal3 from 1,314 to 3,119. Over the whole die the guides grew
by 255,113 um, of which the patch's nets take 248,897 um (98%), repair
11,613 um and spare ties 6,746 um. The router's total wire length grew from 3,776,586 to 4,067,454 um.

Cause
-----

The patch gives each of the 288 pending value and slope bits a hold
multiplexer, an AOI22 and an inverter, with four data pins: the next-set flop,
its own pending flop, ``u_regs.cfg_timebase_load`` and the release's load
enable gate ``_053877_``. The apply stage puts each new cell at the mean place
of the standing pins on its data nets and leaves out nets of more than 16
pins. It counts those pins before the patch connects its loads. The two select
nets had 7 pins each at release 1.1, so both pulled every multiplexer, from
their mean places at (969, 818) and (585, 922) um. Computed from the release's
nets, this rule places the multiplexers within a median 38 um of where they
are (126 um at most), and detailed placement moved no cell more than 25.9 um.

So the multiplexers sit at x = 479 to 796 um, while the pending and next-set
flops sit at x = 145 to 723 um. A multiplexer lies a median 230 um east of the
pending flop that it feeds and 310 um from it by Manhattan distance:

========================  ===================  =====================
Pending set               Flops x (um)         Multiplexers x (um)
========================  ===================  =====================
``pend_value[2]``         160 to 306           485 to 565
``pend_slope[2]``         145 to 356           479 to 605
``pend_value[1]``         242 to 447           517 to 642
``pend_slope[1]``         308 to 463           561 to 649
``pend_slope[0]``         436 to 635           627 to 745
``pend_value[0]``         508 to 723           669 to 796
========================  ===================  =====================

Every bit then has two nets of about 300 um into its multiplexer (median
half-perimeter 314 um from the next-set flop, 335 um from the pending flop)
and two of about 150 um back to the pending flop's D pin, with the inverter
half-way. The sets for the NCO (``[1]``) and the gain (``[2]``) sit furthest
west, and their nets run east across the corridor's east edge at x = 468 to
569 um. The route stage then buffered the two select lines with 135 of its
141 repair buffers.

The Metal5 edges overflow by the patch's own nets (10 or 11 of 12), the
Metal3 edges partly (1 to 7 of 9). The seven Metal2 edges carry two patch
loads and one repair net between them. There the patch's nets pushed release
nets off Metal4 and Metal5, and short release nets of the ratio ramp adder and
the Horner step took the last of the 2 to 5 Metal2 tracks that the blockages
leave.

At the mouth the patch added little. The window already overflowed at release
1.1, and its 4 x 4 gcell windows over 90% of the tracks left to signals went
from 49 to 68 (the highest vertical window from 94% to 97%). Its crossings
grew by 85 (2.2%). The 7 patch cells inside it are part of the rebuilt
read-back multiplexer of ``u_regs.ack_rdata``, where the ``ID`` constant of
revision 3 enters, in the place of the gates that they replace. The trail of
patch cells in the level's picture is the hold multiplexers, and it ends at
x = 796 um, 167 um short of the keep-out. Only 17 patch cells lie east of
x = 800 um. The overflow moved within the window from release 1.1's two edges
to two edges 36 um away.

The spares are not the cause. No spare cluster lies in the mouth window or in
a gcell of the 13 edges, the nearest two sit at x = 562 um, y = 864 and
1,116 um, and their tie nets cross none of the 17 edges.

What the derivative's ECO keeps out of
--------------------------------------

The derivative's SRAMs, from its final DEF and the SRAM sizes:

============================  ======================  ======================  ===========  ========
SRAM                          x (um)                  y (um)                  Orientation  Pin edge
============================  ======================  ======================  ===========  ========
``g_table[3]``                1,307.89 to 2,010.72    11.34 to 148.31         FS           north
``g_table[2]``                1,307.89 to 2,010.72    239.83 to 376.80        N            south
``g_table[1]``                1,307.89 to 2,010.72    384.36 to 521.33        FS           north
``g_table[0]``                1,307.89 to 2,010.72    615.83 to 752.80        N            south
``u_playout_ram``             1,226.24 to 2,010.72    760.36 to 879.14        FS           north
``u_segment_ram``             1,226.24 to 2,010.72    1,317.62 to 1,436.40    N            south
============================  ======================  ======================  ===========  ========

Each keep-out reaches 24 um west of its SRAM and 12 um beyond its pin edge.
``g_table[2]`` and ``g_table[1]``, and ``g_table[0]`` and the playout SRAM,
are 7.56 um apart with no channel between them. The three channels each face
two pin edges:

=======  =====================================  ======  ====================  ===================
Channel  Rectangle x0 y0 x1 y1 (um)             Height  Between keep-outs, y  West mouth, x (um)
=======  =====================================  ======  ====================  ===================
A        1,226.24 879.14 2,010.72 1,317.62      438.48  891.14 to 1,305.62    1,226.24 (keep-out
                                                                              from 1,202.24)
B        1,307.89 521.33 2,010.72 615.83        94.50   533.33 to 603.83      1,307.89 (1,283.89)
C        1,307.89 148.31 2,010.72 239.83        91.52   160.31 to 227.83      1,307.89 (1,283.89)
=======  =====================================  ======  ====================  ===================

We made a fresh global route of the derivative's final layout with the ECO
figures stage's routing scripts, outside the repository. It has 5 edges over
capacity (Metal3 and Metal5 at x = 1,231.2 um, Metal2, Metal3 and Metal4 at
x = 1,303.2 to 1,310.4 um), and the script's count equals its demand column
at all 225,924 gcell edges. A mouth zone starts from the 4 x 4 gcell windows
over 90% of the tracks left to signals that lie within 36 um of the mouth's
keep-out edge and within one gcell of the channel's rows. It takes in every
such window that overlaps one already taken, up to 200 um west and 136 um
east of that edge, and is then grown by one gcell (7.2 um) on every side:

=======  ==================================  =======  ==========================================================
Mouth    Zone x0 y0 x1 y1 (um)               Windows  Holds
=======  ==================================  =======  ==========================================================
A        1,137.6 777.6 1,260.0 979.2         83       the playout SRAM's north-west corner and west keep-out,
                                                      the fresh route's 2 edges and the 5 channel A edges of
                                                      the two-tap record
B        1,281.6 511.2 1,404.0 626.4         80       the first 96 um of channel B, the fresh route's 3 edges
                                                      and the channel B edge of the two-tap record
C        1,231.2 223.2 1,324.8 352.8         70       channel C's north-west corner and the west keep-out of
                                                      ``g_table[2]``, no edge over
=======  ==================================  =======  ==========================================================

At 90%, one more net per edge fills what is left of the 8 to 12 tracks that
Metal3 and Metal5 leave to nets. Applied to release
1.1's fresh route, the same rule gives x = 835.2 to 950.4 um and y = 576.0 to
727.2 um (49 windows), which holds all four edges at the mouth of release 1.1
and of ``eco2``. At 85% the zones grow to 1,130.4 734.4 1,288.8 986.4 at A,
1,267.2 453.6 1,425.6 626.4 at B and 1,159.2 216.0 1,324.8 374.4 at C. The
parts of a zone over a keep-out or an SRAM hold no cells in any case.

For the derivative's ECO:

* No spare cluster window may overlap a zone. Zone A leaves little of the
  placeable area in the 140 um tile at x = 1,137.8 to 1,277.8 um, y = 851.3
  to 991.3 um (with the tile grid at the lower left corner of the rows), so
  that tile's cluster must go into the strip above the zone or be left out.
  That was not tried.
* No patch cell may be placed inside a zone. A cell whose mean place falls
  inside goes to the nearest free place outside. This covers the rebuilt
  read-back gates, because ``u_regs.ack_rdata`` is split round channel A's
  corner in the derivative.
* The select lines of the hold multiplexers must not pull. A net counts by
  its pins after the patch, so each multiplexer sits between its own
  next-set and pending flops.

The zones alone would not have stopped the 13 evaluator edges, and the
derivative has the same hazard at channel A. There the pending and next-set
flops sit at x = 708 to 1,312 um and y = 803 to 1,355 um, and
``u_regs.cfg_timebase_load`` sits at (1,205, 1,060) um, at the edge of channel
A's west keep-out, with a 9-pin output net. Release 1.4's rule, from three of
the four anchors, would put the 288 multiplexers at x = 924 to 1,277 um
(median 1,084) and y = 959 to 1,266 um. That is 116 within 100 um of channel
A's west mouth and 22 inside channel A, just above zone A. This is an estimate,
because the derivative's load enable gate was not found by the same search and
is left out.

Not checked
-----------

* The detailed route's wires across the edges were not read, only the
  guides. The detailed routes of both layouts ended clean.
* No run with the zones or with the changed select line rule was made, so
  whether they keep the derivative's ECO route within capacity is not known.
* The three Metal4 edges of ``f150_eco2`` were not traced.
* The congestion script indexes gcells on a uniform 7.2 um step, so guide
  crossings in the last, wider gcell column or row of the die fall outside
  its table (186 in the ECO's route, 189 in release 1.1's and 364 in the
  derivative's). None of them is near these edges.
