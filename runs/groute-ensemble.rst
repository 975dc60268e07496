Route ensemble of release 1.2's derivative and release 1.5's ECO
================================================================

The fresh global route of a finished layout is sensitive at the mouths of
channels A and B. Moving one gate 3 um, far from both mouths, changes how many
gcell edges are over capacity. The release 1.5 record ("Release 1.5: the
time-base load and table-swap fixes in the two-tap derivative", section
Placing the new cells) therefore gave the count over 17 routes of each
layout. Those figures came from a driver outside the repository, and that
driver is lost. ``make groute-ensemble`` now rebuilds the ensemble from the
checkout. The original 16 moves were not written down, so the new set is
different and its figures can differ.

The ensemble
------------

Two layouts are routed: release 1.2's final layout of
``padstow_ifr_taps2`` and the final layout of ``padstow_ifr_taps2_eco2``.
Each is routed once as built and once for each of 16 one-gate moves. Every
route is the ECO figures stage's fresh global route (fill removed, signal
wires destroyed, global route with release 1.0's layers and adjustments). The
congestion script then writes its gcell table of that route.

The moves follow one rule:

* Sixteen points lie evenly spaced from x = 250 to 880 um at y = 1,200 um
  (42 um apart).
* For each point we take the logic cell whose centre is nearest to it. A
  logic cell is a placed core cell with an input on a signal net, so fill,
  antenna diodes and tie cells are left out. Only cells that both layouts
  hold with the same name, master and place count. Ties go to the first
  name, and no cell is taken twice.
* The cell moves 3 um east. Every other cell is locked, and detailed
  placement legalises the moved cell alone.

The cells of release 1.2's layout that the patch removed are left out,
because each move must be made in both layouts. One such gate
(``_071984_``, nearest to x = 838 um) failed the first run on the ECO's
layout. All 16 points lie at least 257 um west of the zone of channel A's
mouth.

=======  ==================================================  ==============  ==================  ========================================
Move     Cell                                                Master          Centre (um)         Legal place after the move, origin (um)
=======  ==================================================  ==============  ==================  ========================================
move01   ``u_farrow.g_part[0].scaled_e6[0]``                 sdfrbpq_1       246.96, 1,200.15    241.44, 1,198.26
move02   ``rebuffer12147``                                   inv_1           292.56, 1,200.15    296.16, 1,198.26
move03   ``_088067_``                                        inv_2           334.08, 1,200.15    336.00, 1,198.26
move04   ``_077702_``                                        a22oi_1         376.80, 1,200.15    377.76, 1,198.26
move05   ``_096206_``                                        a21oi_1         418.80, 1,200.15    420.00, 1,202.04
move06   ``rebuffer2427``                                    buf_1           456.48, 1,200.15    458.40, 1,194.48
move07   ``_052618_``                                        inv_1           501.36, 1,200.15    505.44, 1,198.26
move08   ``clkbuf_leaf_53__000410_``                         buf_4           547.20, 1,200.15    548.16, 1,198.26
move09   ``_093099_``                                        xnor2_1         588.48, 1,200.15    589.44, 1,202.04
move10   ``_098806_``                                        nor2_1          629.28, 1,200.15    630.72, 1,202.04
move11   ``_092979_``                                        nand2b_1        669.84, 1,200.15    671.52, 1,198.26 (ECO 663.84, 1,198.26)
move12   ``_092873_``                                        o21ai_1         713.52, 1,200.15    715.20, 1,194.48
move13   ``remap13280``                                      nand3_1         752.40, 1,203.93    754.08, 1,202.04 (ECO 761.28, 1,202.04)
move14   ``u_timing_acc.win_mu[4]``                          sdfrbpq_1       792.72, 1,200.15    787.20, 1,194.48
move15   ``u_evaluator.g_next[0].value[40]``                 sdfrbpq_1       832.08, 1,200.15    822.24, 1,194.48
move16   ``u_evaluator.pend_value[0][34]``                   sdfrbpq_1       878.64, 1,200.15    871.20, 1,194.48 (ECO 873.60, 1,198.26)
=======  ==================================================  ==============  ==================  ========================================

The flops' names carry the synthesis suffix (``$_DFF_P_`` or
``$_DFF_PN0_``) in the layout, which ``build/groute_ensemble/moves.txt``
keeps. The 3 um step rarely lands on free sites, so the legaliser puts the
cell at the nearest free place. Eight moves end one row up or down in
release 1.2's layout and seven in the ECO's. Three cells end in a different
place in the ECO's layout, where its new cells hold the sites.

Counting the edges
------------------

An edge over capacity is a row of the congestion script's gcell table whose
usage is above its capacity. Capacity and usage are the router's own, in
tracks. The edge of a row is the east side of its gcell on a horizontal
layer and the north side on a vertical one. It counts at a mouth when its
gcell's centre lies in that mouth's zone (``channel-A-mouth`` and
``channel-B-mouth`` of the release 1.5 level's spare zones). This is how
the release 1.5 record read its as-built figures. For each route the summary
also checks that:

* the congestion log ends with the script's last line, which gives the
  layers and the size of the grid (4 layers of 281 x 201 gcells),
* the table holds every gcell of every layer, and
* the tracks over capacity in the table add up to the total overflow of the
  router's own table in the same log.

The route runs on 4 threads, whatever ``THREADS`` says. We also ran the
whole ensemble on one thread, and all 34 gcell tables were identical to the
4-thread run, byte for byte. The as-built table of release 1.2 also equals
the one that the figures stage saved at 6 threads.

Results
-------

Run ``groute-ensemble`` (``make groute-ensemble``) from an empty
``build/groute_ensemble`` took 88 to 100 s of wall time at 4 threads in
three runs. About 20 s of that is the summary, which reads the 34 tables.
The three runs gave the same 34 gcell tables, byte for byte.

=========================================  ======================  ======================
17 routes each                             release 1.2             ``taps2_eco2``
=========================================  ======================  ======================
edges over, least, median, most            4, 5, 6                 4, 4, 8
median at channel A's mouth                2                       3
median at channel B's mouth                3                       1
as built, all, at A, at B                  5, 2, 3                 4, 3, 1
release 1.5 record, least, median, most    4, 5, 7                 4, 4, 8
release 1.5 record, medians at A, at B     2, 3                    3, 1
=========================================  ======================  ======================

Edges over capacity in each route, with the edges at A and at B in brackets:

=========  ==============  ==============
Route      release 1.2     ``taps2_eco2``
=========  ==============  ==============
as built   5 (2, 3)        4 (3, 1)
move01     4 (3, 1)        5 (3, 2)
move02     5 (4, 1)        6 (4, 2)
move03     5 (2, 3)        5 (3, 2)
move04     5 (2, 3)        4 (3, 1)
move05     5 (2, 3)        4 (3, 1)
move06     5 (2, 3)        4 (3, 1)
move07     6 (3, 3)        6 (2, 3)
move08     4 (3, 1)        8 (4, 4)
move09     5 (2, 3)        7 (5, 2)
move10     5 (2, 3)        4 (3, 1)
move11     5 (2, 3)        4 (3, 1)
move12     5 (2, 3)        4 (3, 1)
move13     5 (2, 3)        4 (3, 1)
move14     5 (2, 3)        4 (3, 1)
move15     5 (2, 3)        4 (3, 1)
move16     5 (2, 3)        4 (3, 1)
=========  ==============  ==============

Every edge over capacity lies in one of the two zones except one. In the
ECO's move07 route a Metal2 edge lies inside channel B, 90 um east of its
zone (gcell centre 1,494.0, 529.2 um). Every edge is one track over.

Our figures match the record's, except the most for release 1.2, which is
6 here and 7 in the record. The record's moves are lost, so the move that
gave 7 cannot be found again. The record's statements still hold in this
set. The ECO adds no edge to the median. Channel A's mouth holds more edges
than in release 1.2 in 14 of the 17 pairs of routes (one more in 13, three
more in move09), the same number in two (move01 and move02) and one fewer in
move07.

Most moves do not disturb the route. We compared the usage and demand of
every row of each table (one gcell of one layer) with the as-built route's:

=====================================================  ===========  ==============
Effect of the move                                     release 1.2  ``taps2_eco2``
=====================================================  ===========  ==============
table identical to the as-built route                  5            3
1 to 12 rows differ                                    6            7
2,641 to 8,203 rows differ                             5            6
count of edges over differs from the as-built route    3            6
=====================================================  ===========  ==============

In 11 of release 1.2's 16 moves and 10 of the ECO's, no more than 12 rows
change, and the edges over capacity are those of the as-built route. So the
medians are the as-built figures in both layouts. Only the moves that
reroute widely (move01, 02, 07, 08 and 09, and move03 in the ECO) show how
far the count spreads.

Fault cases
-----------

``make groute-ensemble-fault`` runs the
summary on release 1.2's 17 routes three times. Each time one route
(move08) is spoiled, and the summary must fail for that reason:

.. code-block:: text

    groute-ensemble-fault: the truncated case fails as it should: ensemble: FAIL build/groute_ensemble/cases/truncated/release-1.2/move08/gcells.txt holds 55481 gcells of Metal5, the congestion script wrote 281 x 201
    groute-ensemble-fault: the missing case fails as it should: ensemble: FAIL build/groute_ensemble/cases/missing/release-1.2/move08/gcells.txt is missing
    groute-ensemble-fault: the unfinished case fails as it should: ensemble: FAIL build/groute_ensemble/cases/unfinished/release-1.2/move08/congestion.log does not end with the size of the gcell table, so the congestion script did not finish

The truncated table is cut at a line end (its last 1,000 lines), so each of
its rows still parses. ``make groute-ensemble`` itself failed in three
trials:

* when a chosen cell was missing from the ECO's layout (``ensemble_move:
  _071984_ is not in ...``, before the rule took only shared cells),
* on a route that the router refused (``MAX_ROUTING_LAYER=Metal9``:
  ``groute-ensemble: FAIL the route of release-1.2/as-built``), and
* on a saved table cut mid-line (``congestion: FAIL unparsed line 97781``).

What was not done
-----------------

* The moves of the release 1.5 record are lost, so its ensemble could not
  be repeated. This set is a new one.
* No move near the mouths was tried.
* The ensemble was not run at 6 threads, the count that the release 1.5
  record used, because this run was held to 4. Only release 1.2's as-built
  route was compared at 6 threads.
