Global route of the two-tap derivative: six edges over capacity
===============================================================

The global route of the derivative's layout of record (the layout that
``taps2-second`` signed off) leaves six gcell edges one track over the
capacity that the routing script's layer adjustments leave. We read which nets
cross each edge, decided the cause and made one run at it, ``groute-taps2``,
which changed nothing. The six edges stay open.

The edges
---------

The nets were read from the route guides of the saved global route
(``build/padstow_ifr_taps2/groute``) in the layout tool. A script outside the
repository takes every edge whose usage exceeds its capacity, lists the nets
with a guide on that layer across it, and traces each driver and load through
unnamed gates to the nearest register, SRAM or port. Its count equals the
demand of the congestion report at every edge. Capacity and usage are the
router's, in tracks, and usage counts the tracks lost to blockages and layer
adjustments. Every edge is the east side of a 7.2 um gcell.

======  ============  ================  ========  =====  ====  ===============================
Layer   Edge x (um)   Rows y (um)       Capacity  Usage  Nets  Place
======  ============  ================  ========  =====  ====  ===============================
Metal3  1,231.2       878.4 to 885.6    17        18     7     channel A, south-west corner
Metal3  1,231.2       885.6 to 892.8    17        18     9     channel A, south-west corner
Metal3  1,231.2       892.8 to 900.0    17        18     9     channel A, south-west corner
Metal3  1,231.2       907.2 to 914.4    18        19     9     channel A, south-west corner
Metal5  1,224.0       914.4 to 921.6    17        18     13    channel A, south-west corner
Metal5  1,303.2       532.8 to 540.0    17        18     12    channel B, west mouth
======  ============  ================  ========  =====  ====  ===============================

The playout SRAM's west edge is at x = 1,226.24 um and its pin edge at
y = 879.14 um. The table column starts at x = 1,307.89 um, and the pin edge
of ``g_table[1]`` is at y = 521.33 um.

Nets across them
----------------

The five edges of channel A carry 47 crossings:

====================================  =========  ==================================================================
Kind                                  Crossings  Drivers and loads
====================================  =========  ==================================================================
playout SRAM write data               24         ``u_playout`` (``entry0``, ``staging``, the ``window_mode``
                                                 multiplexer) to the ``A_DIN`` pins of ``u_playout_ram`` and their
                                                 hold buffers
register ring read-back               13         ``u_timing_acc.word_e1``, ``u_segment_store.eval_rdata``,
                                                 ``u_regs`` counters and configuration, ``u_lms`` read data, to
                                                 ``u_regs.ack_rdata`` and ``ack_error``
register ring write, configuration    6          ``u_regs.command_wdata`` to the playout and segment store staging
                                                 and the configuration registers, ``u_regs.cfg_loop_delay`` to the
                                                 LMS updater
scan enable                           2          scan enable buffers to ``SCE`` of ``ack_rdata`` and ``staging``
                                                 flops
clock                                 2          ``clkbuf_7_57__f_clk``, ``clkbuf_leaf_327_clk``
====================================  =========  ==================================================================

Seven of the functional nets also feed the scan data pin of the next flop in
their chain. No table SRAM pin net, tap-sum region net or corridor net crosses
these edges.

The edge of channel B carries 12 nets, all of tap 0's table logic: three
carry read data from ``g_table[0]`` and ``g_table[1]`` into
``u_predistorter.g_tap[0].table_e21``, three carry ``table_e21`` on to tap 0's
multiplier (x = 932 to 1,267 um, y = 185 to 488 um), three are the address
buffers from ``index_e19[0]`` (x = 630 um) to the address pins of both tables
(x = 1,631 to 1,687 um) and the LMS entries, one is the LMS write address
``tab_b_addr[23]`` and two are LMS write data into ``tab_b_din``. None is a
tap-sum, clock, scan or corridor net.

Over the whole lower part of channel A's west mouth (the edge at
x = 1,231.2 um, 14 gcell rows from y = 878.4 um, Metal3 and Metal5), 270 guides
cross. Of these, 135 belong to the register ring (102 of them the read-back
into ``ack_rdata``), 106 to the playout write data (35 carrying the ring's
write data), 16 to the timing accumulator, 6 to scan enable and 5 to clocks.

Cause
-----

Channel A opens only to the west. The playout SRAM closes it to the south
from x = 1,226 um to the east edge, so a net between channel A and the
logic south of the playout SRAM must run round the SRAM's west end. The placer
prices such a net by its bounding box, as if it crossed the SRAM. Two groups of
logic lean on that corner:

* The playout write multiplexer of release 1.1's memory test window
  (``ram_din = window_mode ? {window_wdata, staging} : entry0``) sits beside
  the SRAM's north-west corner (x = 1,166 to 1,211 um, y = 860 to 905 um),
  where ``entry0`` from the west, ``staging`` and the ring's write data from
  ``u_regs`` south-west of the SRAM meet. Its 64 write data wires then run
  east along the lowest rows of channel A, because the ``A_DIN`` pins spread
  over the whole pin edge from x = 1,230 um.
* The ring's read-back register ``u_regs.ack_rdata`` is split: 15 flops in
  channel A, 12 south of the playout SRAM between its west keep-out and the
  table column, and 5 west of the SRAM. Its multiplexer takes the segment
  store's and the playout window's read data from channel A and the LMS table
  read data from channels B and C, so its branches go round the corner both
  ways.

In the rows from y = 878.4 to 921.6 um and from x = 1,195 to 1,303 um, Metal3
and Metal5 together carry 14 to 22 nets per edge (median 18) against 22
signal tracks, 8 on Metal3 after its derating and 14 on Metal5. Release 1.0 had
no window multiplexer and a channel A of 597 um, and its global route put at
most 6 nets on the 8 Metal3 tracks at the same corner.

The TopMetal1 supply straps make it worse. The VDD straps at x = 1,225.4 to
1,229.4 um and 1,301.0 to 1,305.0 um drop to the rails through via stacks
every 7.56 um, and the gcell columns under a strap keep 11 Metal5 signal tracks
instead of 14. All six edges lie at one of these two straps. Moving the
straps would only move the edges, since the columns beside them carry 21 or 22
of their 22 tracks.

At channel B the table read data and the table addresses of tap 0 leave the
channel westward along its first row above the pin edge of ``g_table[1]``.

The floorplan trials of "First layout of the two-tap derivative" changed
channel heights, density caps, halos and the table SRAMs' x position. None of
them moved this logic or let the placer see the way round the SRAM, so we made
one run at that.

Run groute-taps2
----------------

In a copy of commit ``53f830d`` with its own build folder, the derivative's
placement script was given the global router's layer adjustments and
routability-driven placement, so that the placer swells cells where the
global routes crowd. ``make taps2-groute THREADS=4`` then ran from the RTL in
55 s. The change, against ``flow/scripts/place_taps2.tcl``:

.. code-block:: diff

    @@ -15,7 +15,14 @@
     buffer_ports -inputs -outputs

     # GLOBAL PLACEMENT
    -global_placement -timing_driven -density $env(PLACE_DENSITY)
    +# The placer routes as it spreads, with the global router's layer adjustments, and swells cells where routes
    +# crowd. Wires between channel A and the logic south of the playout SRAM must go round the SRAM's west end, which
    +# wire length alone does not see.
    +set_global_routing_layer_adjustment Metal2 0.65
    +set_global_routing_layer_adjustment Metal3 0.5
    +set_global_routing_layer_adjustment Metal4 0.15
    +set_global_routing_layer_adjustment Metal5 0.15
    +global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY)

================================================  ====================  ====================
Figure                                            Layout of record      groute-taps2
================================================  ====================  ====================
synthesized netlist (SHA-256)                     ``177d4ac2...``       same bytes
placer's route estimate, worst 1% of gcells       1.024 of its target   0.997 of its target
placed DEF (SHA-256)                              ``ecf7f777...``       same bytes
placed worst setup, slow                          +0.560 ns             +0.560 ns
global route, edges over before and after repair  5 and 6               5 and 6
global route worst setup and hold                 +0.522 and +0.100 ns  +0.522 and +0.100 ns
================================================  ====================  ====================

The run changed nothing. With the router's adjustments the placer's own route
estimate put its worst 1% of gcells at 0.997 of its target of 1.0, so it
swelled no cell and placed every cell where the layout of record has it. Six
edges among 56,481 gcells a layer do not move a figure taken over the worst
1%.

Not tried or not checked
------------------------

* Routability-driven placement without the layer adjustments, or with a route
  target below 1.0. The record's own placement estimated 1.024 of the target,
  above the point where the placer is meant to act, but that was not run.
* A region that keeps ``u_regs.ack_rdata`` on one side of the playout SRAM, or
  the window multiplexer placed inside channel A.
* Detailed route wires across the edges were not read, only the guides. The
  detailed route of the layout of record ended with no marker.
