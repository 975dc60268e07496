Routing: congestion after global routing
========================================

The figures below come from ``make congestion`` and ``make congestion-picture``
on the global route of the layout of record
(``build/padstow_ifr/groute/padstow_ifr.odb``, from the same build folder as
the final DEF that the sign-off runs ``full_fifth`` and ``full_sixth`` judged; ``make signoff`` of ``full_sixth`` gave the same report). The route ended with no
overflow, so the router wrote no congestion report of its own (runs "Back
end: layout of record").

``make congestion`` opens the saved route in the layout tool and closes an
incremental routing session without edits. That routes nothing again and
prints the router's per-layer table of the routes in the database. We checked
once that every gcell's usage was the same after it. The gcell grid keeps
capacity and usage, and usage there includes the tracks lost to blockages and
to the layer adjustments of the routing script. The demand of each gcell is
therefore read from the route guides, which come within 1.1% of the router's
demand on every layer. Each gcell then has a demand and the tracks that were
left to signals (capacity less usage plus demand). A script sums them over
windows of 4 x 4 gcells (28.8 um a side) and names the floorplan feature
under each window. It fails on a table or a gcell line that it cannot read,
and ``make congestion-fault`` shows it failing on a garbled table
(tests/cases/congestion).

Use of each layer
-----------------

The gcells are 7.2 um square, 248 by 177 over the die. Tracks is the raw count
over all gcells, resource is what the router kept after blockages and
adjustments (65% on Metal2, 50% on Metal3, 15% on Metal4 and Metal5), and
demand is what the routes take of it.

=======  ==========  =========  =========  =======  =====  ========  ===========
Layer    Direction   Tracks     Resource   Demand   Use %  Overflow  Full gcells
=======  ==========  =========  =========  =======  =====  ========  ===========
Metal2   vertical    660,210    160,334    61,734   38.50  0         3,464
Metal3   horizontal  754,912    294,958    80,592   27.32  0         162
Metal4   vertical    660,210    389,574    116,197  29.83  0         645
Metal5   horizontal  754,912    563,244    101,046  17.94  0         5
Total                2,830,244  1,408,110  359,569  25.54  0
=======  ==========  =========  =========  =======  =====  ========  ===========

No gcell has more usage than capacity on any layer. A full gcell is one whose
demand takes every track left to signals. On Metal2 these are spread over the
logic, where the 65% adjustment leaves about three tracks a gcell.

Worst region
------------

The most crowded place is the 24 um keep-out west of the playout SRAM
(``u_playout_ram``), from x = 957.6 to 986.4 um and y = 439 to 526 um. There
the vertical layers are 96 to 97% used in every window, Metal2 is full (64 of
64 tracks in (950.4, 489.6) to (979.2, 518.4) um) and Metal4 is 96% used (154
of 160). The strip carries wires from the logic west of the first table SRAM
north into channel A, past the west end of the playout SRAM. Of the 50 routes
that run the full height of the window at y = 439 to 468 um, 14 are LMS read
data (``u_lms.read_data``), 15 are register bank write data and settings
(``u_regs``), 19 are unnamed logic nets, and one each is an LMS slot position
and a clock leaf (a one-off reading of the guides).

==========  ==================================  =====  ==========  ===================================================
Direction   Window (um)                         Use %  Tracks      Feature
==========  ==================================  =====  ==========  ===================================================
vertical    (957.6, 439.2) to (986.4, 468.0)    97     217 of 224  west keep-out of the playout SRAM
vertical    (957.6, 496.8) to (986.4, 525.6)    96     214 of 224  west keep-out of the playout SRAM
vertical    (871.2, 151.2) to (900.0, 180.0)    92     213 of 232  level with channel B, 145 um west of its mouth
vertical    (504.0, 1116.0) to (532.8, 1144.8)  90     206 of 228  monitor bus corridor, east edge, near the north
vertical    (864.0, 698.4) to (892.8, 727.2)    90     209 of 232  level with channel A, 70 um west of its mouth
==========  ==================================  =====  ==========  ===================================================

The router's own measure of its tightest window, which counts what detailed
routing can fill, puts it at (892.8, 201.6) to (921.6, 230.4) um, 96% full,
level with channel B and 123 um west of its mouth, next to our third window.
It finds no part of the die above 100%. The most crowded horizontal windows
are lower: Metal3 at 87% next to that same place and Metal5 at 74% at (748.8,
986.4) um in the logic west of channel A.

Contested resources
-------------------

The figures are the use of the tracks left to signals, summed over the
gcells whose centres lie in the area, and the most crowded vertical window
that overlaps it. A pin edge area reaches from one window inside the SRAM out
to the end of its keep-out. Over the die, vertical use is 32.4% and
horizontal use 21.2%.

=============================  ===================================  ========  ==========  =============
Place                          Area (um)                            Vertical  Horizontal  Worst window
=============================  ===================================  ========  ==========  =============
segment SRAM pin edge (south)  (987.2, 1135.5) to (1771.7, 1176.3)  19.0%     12.8%       36%
playout SRAM pin edge (north)  (987.2, 521.5) to (1771.7, 562.3)    20.1%     6.6%        91%
table 0 pin edge (south)       (1068.8, 275.0) to (1771.7, 315.8)   21.3%     12.2%       59%
table 1 pin edge (north)       (1068.8, 119.5) to (1771.7, 160.3)   23.9%     3.6%        35%
monitor bus corridor           (169.8, 11.3) to (535.8, 1266.3)     42.5%     20.6%       90%
Metal5 over the four SRAMs     each SRAM's outline                  n/a       0 to 1.3%   n/a
=============================  ===================================  ========  ==========  =============

The SRAM pin edges are not the bottleneck. Only the west end of the playout
SRAM's edge, where it meets the crowded keep-out above, reaches 91%. The
corridor's vertical use is a third above the die's, because the 128-bit
monitor bus crosses it in straight vertical wires from the south pins through
both register bands to the north pins.

.. image:: ../doc/congestion.png

The picture (``doc/congestion.png``, drawn by OpenROAD from the same gcells)
shows for each gcell the larger of the two directions' demand over the tracks
left to signals, from 60% (blue) to 100% (red). Gcells under 60% are left
black. The SRAMs are the outlined boxes on the east side. The red bar beside
the playout SRAM is the worst region above.

Routing margin before any ECO
-----------------------------

Global routing uses a quarter of what it may use and overflows nowhere, and
the adjustments still hold back 65% of Metal2 and half of Metal3 for detailed
routing, which then routed with no violation (``full_sixth``: 0 router
violations, 0 DRC violations). The exception is the vertical way past the
west end of the playout SRAM, which has no Metal2 and few Metal4 tracks left,
so an ECO that adds north-south wires there must go further west or move
logic out of the strip's reach. Metal5 over the SRAM column (0 to 1.3% used)
is free for horizontal wires.

Not covered
-----------

* The demand of each gcell is read from the guides, not from the router, so
  window figures can be off by about 1%. The per-layer table is the router's.
* The route was read as saved. We did not route it again with other
  adjustments, and did not compare it with the detailed routes.
* Vias and pin access are not counted in the windows. The router's own
  tightest-window figure measures what detailed routing can fill, which we
  did not reproduce, and it names a different window.
