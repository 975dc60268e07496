Floorplan, power and clocking
=============================

The block is one flat layout in IHP SG13G2 with four SRAMs in a column against
the east edge and the logic to the west of it. The data flow runs from the
stream and ring ports on the west edge, through the playout SRAM and the
resampler in the middle of the east half, to the tables and the converter
port in the south-east. The monitor bus crosses from south to north in a
corridor in the western third.

Outline
-------

We size the core from the synthesized netlist so that the cells, counted at
their scan-flop size, and the SRAMs fill 53% of it at the start of placement,
with a width 1.4 times the height.

The numbers below are from the placement run of record (``make floorplan`` on
the netlist of the RTL freeze, see the README):

============================  =====================
Figure                        Value
============================  =====================
cells at scan size            786,604 um2 (5,764 flops)
SRAMs                         378,894 um2
core area at 53%              2,199,300 um2
core                          1,752.48 x 1,254.96 um
die (12 um margin each side)  1,790.54 x 1,278.95 um
aspect ratio                  1.4000
utilization at start          52.99%
============================  =====================

The core area is ``(786,604 + 378,894) / 0.53 = 2,199,000 um2``; with
``W = 1.4 H`` that gives ``H = sqrt(A / 1.4) = 1,253 um``, which the flow
rounds up to whole rows and sites.

SRAM column
-----------

All SRAM pins lie on one long edge, so the pin edges face the logic that uses
them. From north to south:

=====================  ============  ===============  ====================================
Instance               Orientation   Pins face        Neighbours
=====================  ============  ===============  ====================================
``u_segment_ram``      R0            south            flush with the north edge
channel A              597 um        --               timing accumulator, playout, reads
``u_playout_ram``      MX            north            channel A
gap                    7.56 um       --               kept free
``g_table[0]`` table   R0            south            channel B
channel B              139 um        --               table ports, LMS read data
``g_table[1]`` table   MX            north            flush with the south edge
=====================  ============  ===============  ====================================

The playout and the first table SRAM stand back to back. A gap of two rows
(7.56 um) separates them, because the first layout with the two abutting had
their Metal4 supply pins touching and a well spacing error on the shared edge.

Each channel is sized from its demand: the cells at its SRAM pins (the driver
of every input and the reader of every output), the registers of the units
placed there scaled by the design's ratio of gates to flops, and one hold
delay cell for every SRAM input. Channel A needs 76,929 um2 (703 cells, 152
hold pins) and channel B 9,146 um2 (225 cells, 108 hold pins). At a density
of 0.6 and with the SRAM column 796 um wide, these take 185 um and 43 um; the
height that the column leaves over (743 um) is shared in proportion. Channel A
therefore holds more than its own logic and the placer fills it with the
resampler.

Every SRAM has a hard keep-out of 24 um on its west side and 12 um on its pin
edge, so the first rows west of it and the pin edge stay free for wiring.

Pins
----

The pin order is written in ``flow/pins/padstow_ifr.pins``, which the flow
reads. Each line gives an edge, an anchor, a pitch and the ports in order.

==========  ==============================================================
Edge        Ports, in order
==========  ==============================================================
west        scan ports, ring clock and reset, ring words, ``clk`` at the
            middle, ``rst_n``, stream words
south       ``adc_in`` in the corridor, ``dac_*`` just west of the tables
north       ``adc_out`` in the corridor, ``fb_*`` just west of the
            segment SRAM
east        none
==========  ==============================================================

Bit ``i`` of ``adc_in`` and of ``adc_out`` share one x position in the
corridor (x = 168.5 to 537.2 um, pitch 2.88 um), so each wire runs straight.
The first pass-through stage is held in a band about a third of the way up
(429.7 um) and the second about two thirds up (848.0 um), so no segment is
longer than about 430 um.

Power grid
----------

* Metal1 rails on every row.
* TopMetal1 straps, 4 um wide at a pitch of 75.6 um, vertical, joined to the
  rails by via stacks. They are the block's supply pins.
* Over every SRAM, Metal5 straps 2.2 um wide every 20.16 um across the whole
  height of the macro, joined to its Metal4 supply pins and to TopMetal1. This
  reaches ``VDDARRAY!``, which lies only over the array, and joins it to VDD.
* TopMetal2 stays empty for the chip.

The plan had Metal5 straps over the logic too. The grid generator could not
join them to the rails (PDN-0179 in three trials), and the sign-off drop check
passed without them, so Metal5 over the logic carries only signals.

Clock trees
-----------

``clk`` enters at the middle of the west edge and ``ring_clk`` near the ring
pins. The tree builder works with clusters of at most eight sinks and a skew
bound of 0.15 ns, because the kit's Liberty limits every output to a fanout
of eight.

The SRAM clock pins are taken off the clock net before the tree is built, so
that the builder does not balance them as a macro tree of their own, and go
back onto the register tree on a branch that arrives 0.45 ns before the mean
register arrival. The SRAMs' 5.15 to 5.40 ns read access at the slow corner
gets that lead, and the hold that their inputs need (up to 1.05 ns slow,
0.41 ns fast) shrinks by the same amount.

Clock gates stand on the evaluator, the LMS updater, the Farrow interpolator
and the predistorter. ``scan_mode`` holds them open.

Port registers sit near their pins, within 3% of the period of the mean clock
arrival, as the sign-off clock check requires.

Scan
----

Every flop is swapped for its scan twin after the floorplan, and eight chains
are stitched by location after global placement: chains 0 to 6 of 804 flops
each on ``clk`` and chain 7 of 136 flops on ``ring_clk``. A synchronizer's two
stages stay together in a chain, first stage then second, so that no chain
ends on a first stage and no first stage feeds anything but its second.

Release 1.1 ECO
---------------

Release 1.1 is built on release 1.0's final layout, which stays as it was:
pins, outline, SRAM placement, power grid and clock trees. The patched RTL is
synthesized with release 1.0's script and settings. No tool computes a
functional patch, and synthesis lays out unrelated logic differently on every
run, so the changed logic is found by function, not by structure:

* Registers, SRAM pins and ports pair by name. Every other net of the new
  netlist gets a partner in release 1.0's final netlist by random simulation,
  and the equivalence checker's SAT solver proves the pairs by induction.
  Pairs whose cones of new logic exceed 250 gates are not given to the solver
  and are used as simulation shows them; the equivalence check of the
  finished layout covers them. Every round has 12 groups, and each solver run
  goes to its answer, so the patch does not depend on the machine's speed or
  the thread count.
* Every register input, SRAM input and port whose net has no proved partner is
  a changed endpoint. Its cone is copied from the new netlist, reusing every
  net that has a partner. The match is against the final netlist, not the
  synthesized one, because repair rewired some gates that kept their names.
* Gates that drive nothing after the change are removed, until none is left.
* New registers take their clock from a leaf of the released tree near their
  logic, up to the fanout limit of 8, so no clock buffer is added. They are
  swapped for their scan twins and inserted between two neighbours in a chain
  of their clock.
* New cells are placed at the centre of the cells they connect to, with every
  standing cell locked, and legalized into free sites. Nets with more than
  eight new cells do not pull, so a select line cannot gather a whole
  multiplexer in one place.
* The touched nets lose their wires and are routed again incrementally. Repair
  works on the new logic with the standing cells locked. The new nets into the
  SRAM pins get a second slew repair to 0.45 ns, because sign-off's slew limit
  at the playout SRAM's enable is tighter than the one that repair sees.
  Antennas are repaired after detailed routing.

The figures against release 1.0 are in the run record of release 1.1.

Release 1.2 two-tap derivative
------------------------------

The derivative ``padstow_ifr_taps2`` has its own layout with six SRAMs. It
keeps release 1.0's methods, settings and shared stage scripts. Its own
scripts place the column of six SRAMs, the tap-sum and output register
regions, and keep the scan port buffers through placement. ``make
taps2-final`` builds it into its own folder.

The outline follows from the derivative's synthesis at the same 53% and
1.4:1. Cells at scan size take 933,826 um2 (6,976 flops) and the six SRAMs
571,428 um2, so the core needs ``(933,826 + 571,428) / 0.53 = 2,840,100 um2``
and ``H = sqrt(A / 1.4) = 1,424 um``.

============================  =====================
Figure                        Value
============================  =====================
core                          1,992.96 x 1,425.06 um
die (12 um margin each side)  2,028.68 x 1,449.06 um
aspect ratio                  1.4000
utilization at start          53.00%
============================  =====================

The column holds three facing pairs. Channels are sized from their pin-edge
demand as in release 1.0, and the height left over (624.5 um) is shared in
proportion:

=====================  ============  =========  =========================================
Instance               Orientation   Pins face  Neighbours
=====================  ============  =========  =========================================
``u_segment_ram``      R0            south      flush with the north edge
channel A              438.48 um     --         84,849 um2 (805 cells, 152 hold pins)
``u_playout_ram``      MX            north      channel A
gap                    7.56 um       --         kept free
``g_table[0]`` table   R0            south      channel B
channel B              94.50 um      --         9,041 um2 (225 cells, 108 hold pins)
``g_table[1]`` table   MX            north      channel B
gap                    7.56 um       --         kept free
``g_table[2]`` table   R0            south      channel C
channel C              91.52 um      --         9,036 um2 (225 cells, 108 hold pins)
``g_table[3]`` table   MX            north      flush with the south edge
=====================  ============  =========  =========================================

We tried to widen channels B and C to release 1.0's 139 um at the cost of
channel A. Global routing then overflowed on 192 gcell edges instead of 6,
because the placer filled the taller channels with the LMS updater and their
west mouths and the core margin east of the tables ran out of tracks. Capping
the cell density of the channels or of their west mouths moved the overflow
into the channels, so the heights stay as derived.

The tap-sum register (E24) is held in a region just west of the keep-out of
the ``g_table[1]`` and ``g_table[2]`` pair, between the two taps'
multipliers, and the output register (E25) in a region on the south edge over
the ``dac_`` pins. Each region is 45 um tall and wide enough for its flops at
a density of 0.5. The pass-through stages sit at a third (486.4 um) and two
thirds (961.4 um) of the core height, so no segment of the bus is longer than
488 um. The pin order, the power grid scheme and the scan chains are release
1.0's. Chains 0 to 6 hold 977 or 978 flops each and chain 7 the 136 flops of
the ring node.

The SRAMs keep their clock branch at a lead of 0.45 ns. The macros and their
Liberty are those of release 1.0, and the lead covers the fast corner's input
hold of up to 0.41 ns plus the 0.05 ns hold uncertainty, while the slow read
access of up to 5.40 ns still gains it. On the routed layout the six SRAM
clock pins arrive 0.42 to 0.43 ns ahead of the mean register arrival at the
slow corner.

Placement keeps the buffers that scan stitching puts at the scan ports. On
the first layout, timing repair removed the buffer behind ``scan_in[6]``,
which left the port driving its first flop directly.

The figures are those of the layout in the run record "First layout of the
two-tap derivative".

Release 1.6 respin
------------------

``padstow_ifr_respin`` takes release 1.0's die, core and channel A from its
settings (``flow/config_respin.mk``), so the floorplan stage puts the four
SRAMs, their keep-outs, the channels, the corridor, the pass-through regions
and all 478 pins where release 1.0 has them, and builds release 1.0's grid.
At release 1.7 the starting utilization is 53.44% (52.99% at release 1.0),
and 53.93% with the spares.

A spare stage runs between placement and the clock trees: 69 clusters of
nine cells and their tie cells on the 140 um tile grid, each fixed on the
rows' sites of a window near its tile's logic while the standing cells move
aside (at most 13.8 um at release 1.7), and kept out of the zones of the level's settings.
The clock trees, repair and routing are then built round them.

The clock trees follow release 1.0's scheme. The SRAM clock lead is 0.50 ns,
derived again from the kit's SRAM Liberty: the fast corner's largest input
hold (0.417 ns at the clock pins' transition) plus the 0.05 ns hold
uncertainty, rounded up to 0.05 ns. On the routed layout the six SRAM clock
pins arrive 0.489 to 0.538 ns ahead of the mean register arrival at the slow
corner and 0.204 to 0.236 ns at the fast one.

The figures are those of the run records "First runs of the release 1.6
respin" and "Record sign-off of the release 1.6 respin".
