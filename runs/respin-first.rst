First runs of the release 1.6 respin
====================================

``padstow_ifr_respin`` is release 1.4's one-tap RTL laid out again from
synthesis on release 1.0's floorplan. ``make respin-final THREADS=8`` took it
from synthesis to the GDS at commit ``764776d`` (run ``respin-first``), and a
whole sign-off read that layout (run ``respin_first``). The spare stage was
then changed so that standing cells make room for a cluster, and the level
was built again (run ``respin-second``, first at commit ``2ba1d7d`` in a
folder of its own, then in the level's folder at six threads, byte for byte
the same DEF and GDS).

Synthesis
---------

The level's sources are release 1.0's with release 1.1's and release 1.4's
patches, which is how ``padstow_ifr_eco2`` builds its patched synthesis. The
two syntheses are the same netlist, byte for byte:

================================  ==========  ====================  ==========
Figure                            Release     Release 1.4 patched   Respin
                                  1.0         synthesis             
================================  ==========  ====================  ==========
Cells after synthesis             50,124      50,885                50,885
Registers                         5,764       5,804                 5,804
Area at synthesis, SRAMs in       1,081,640   1,089,419             1,089,419
(um2)
Cells at scan size (um2)          786,604     794,978               794,978
================================  ==========  ====================  ==========

The area at scan size is the floorplan stage's figure, with every flop taken
at its scan twin's area. The patched synthesis is 761 cells and 8,374 um2
(1.06%) larger than release 1.0's at scan size. Release 1.4's ECO level never
ran a floorplan, so its figure is the respin's, from the same netlist.

Floorplan
---------

The floorplan takes release 1.0's die, core and channel A from the level's
settings, so the SRAMs, the keep-outs, the corridor and all 478 pins land
where release 1.0 has them (the layout check's outline item, and later the
``frozen`` item of sign-off):

================================  ==========  ==========
Figure                            Release     Respin
                                  1.0
================================  ==========  ==========
Die (um)                          1,790.54 x  1,790.54 x
                                  1,278.955   1,278.955
Starting utilization              52.99%      53.37%
With the spares                   -           53.87%
Channel A demand (um2)            76,929      86,863
================================  ==========  ==========

The layout check holds the starting utilization to at most 56%, and a bound
of 50% fails it (``make respin-utilization-fault``). The spares add 897 cells
of 10,892 um2, so 53.87% is the utilization that the placement had to hold,
against the plan's estimate of about 53.6%.

SRAM clock lead
---------------

``make respin-sram-lead`` reads the kit's SRAM Liberty at both corners, each
table at the clock pins' transition on release 1.0's final layout (0.07 ns
slow, 0.03 ns fast) and, for the constraints, at the data transition that
makes them largest:

=====================================  ==========  ==========
Figure, largest of both SRAMs          Slow        Fast
=====================================  ==========  ==========
Read access, clock to output           5.311 ns    1.928 ns
Input setup                            0.916 ns    0.482 ns
Input hold                             1.071 ns    0.417 ns
=====================================  ==========  ==========

The fast hold with the 0.05 ns hold uncertainty is 0.467 ns, which rounds up
to a lead of 0.50 ns; release 1.0's 0.45 ns fell 17 ps short of it. With that
lead the slow read access leaves 2.259 ns of the period to the capturing
register, and the inputs' setup leaves 5.654 ns from the launching register.
The clock tree stage takes the lead from the level's settings, and releases
1.0 to 1.5 keep 0.45 ns.

Channel mouths
--------------

The level's first global route is a global route of the placed layout before
the spares (``make respin-place-congestion``). ``make respin-mouth-zones``
takes the mouths from it with the rule of runs/groute-eco2.rst (4 x 4 gcell
windows over the share of the tracks left to signals, within 36 um of the
mouth's keep-out edge and one gcell of the channel's rows, taking in every
overlapping window up to 200 um west and 136 um east, grown by one gcell).
At 90%, channel A's mouth has 2 seed windows and 102 in all, and channel B's
none. The level therefore takes 85%:

=========  ====================================  =====================  =======
Mouth      Zone x0 y0 x1 y1 (um)                 Seed windows, windows  Share
=========  ====================================  =====================  =======
A          900.0 410.4 1,029.6 1,173.6           4, 127                 85%
B          1,029.6 252.0 1,094.4 316.8           4, 4                   85%
=========  ====================================  =====================  =======

Zone A runs the full height of channel A's west mouth and down along the
playout SRAM's west keep-out, where the vertical tracks west of the SRAM
column are the most used of the layout. The target fails when a zone that
the route gives is not among the level's settings.

Layouts
-------

Worst setup (slow corner, OCV 5%, 0.2 ns uncertainty) and worst hold (fast
corner) after each stage, from the stages' own reports:

=========  =======================  =======================
Stage      ``respin-first`` (ns)    ``respin-second`` (ns)
=========  =======================  =======================
place      +0.491 / -0.264          +0.491 / -0.264
cts        +0.614 / +0.100          +0.673 / +0.100
groute     +0.294 / +0.100          +0.541 / +0.100
route      +0.313 / +0.076          +0.588 / +0.082
=========  =======================  =======================

Both global routes ended without overflow, and both detailed routes with 0
router markers. The place stage's hold is before the clock trees.

Burn-down by class
------------------

==============================================  ===================  ===================
Class                                           ``respin-first``     ``respin-second``
==============================================  ===================  ===================
tiles short of spares (``respin-spare-tiles``)  1 of 66              0 of 66
gcell edges over capacity, fresh global route   1                    0
setup, hold, slew, capacitance, fanout misses   0                    0
router markers, antenna violations              0, 0                 0, 0
==============================================  ===================  ===================

The first spare stage placed its clusters into the placed layout with every
standing cell locked, as the ECO levels do. Tile (3,1), at x 439.2 to
579.2 um and y 151.3 to 291.3 um, holds 394 logic cells east of the corridor,
but no window there had a free gap as wide as the cluster's flop (13.92 um),
so it got no cluster and failed the count. The fresh global route of the
first final layout had one Metal2 edge one track over, at x 957.6 to
964.8 um, y 489.6 to 496.8 um, on the west edge of the playout SRAM's
keep-out (router's usage 16 of 15, 4 tracks of it from route guides). Its
nets were not listed: that layout was replaced before the listing was
written.

Since nothing stands frozen inside the outline, the spare stage now lets
standing cells move aside (``SPARE_MAKE_ROOM``): each cluster stands fixed on
the rows' sites of the chosen window, and legalizing moves the standing cells
round it. 1,194 cells moved, the largest by 16.7 um. Every tile took its
cluster, 69 in all, and the clock trees, repair and routing were then built
round them. The fresh global route of the second final layout has no edge
over capacity. No violation was left for a scripted ECO stage on the routed
database.

First sign-off
--------------

The whole sign-off ``respin_first`` of the first layout passed every item up
to the decks (lock, design, size, placement, structure, bench, grid,
antenna, crossings, equivalence, parasitics, electrical, corners, slack,
macros, frozen, coverage, constraints, clocks, exceptions, SDC, routing,
power, drop, mutants, gate simulation, LVS, RTL) and was stopped during the
kit's extra DRC rules, because the layout was being replaced. The sign-off
command proved the final netlist equal to the RTL (``equiv``) without a
pending row. The mutant survivors were 20 (all) and 90 and 96 (control),
those of ``padstow_ifr_eco2``.
