Integration notes
=================

Padstow-IFR is a hard, flat block in IHP SG13G2. Its signal pins lie on the
west, south and north edges, on Metal3 and Metal2. Its supplies are TopMetal1
straps that run the full height of the core, signals are routed on Metal2 to
Metal5, and TopMetal2 is left to the chip. These notes give what a chip team
needs to place, connect, time and test the block with its own tools.

There are eight levels of the block:

==========================  =======  =====================  ======================  =====  ===============  ===============
Level                       Release  Cell in the views      Die (um)                SRAMs  Sign-off run     Own checks
==========================  =======  =====================  ======================  =====  ===============  ===============
``padstow_ifr``             1.0      ``padstow_ifr``        1,790.54 x 1,278.955    4      ``release-1.6``  ``release-1.6``
                                                                                           (PASS)
``padstow_ifr_eco1``        1.1      ``padstow_ifr``        1,790.54 x 1,278.955    4      ``release-1.6``  ``release-1.6``
                                                                                           (OPEN)
``padstow_ifr_taps2``       1.2      ``padstow_ifr_taps2``  2,028.68 x 1,449.055    6      ``release-1.6``  ``release-1.6``
                                                                                           (PASS)
``padstow_ifr_f150``        1.3      ``padstow_ifr_f150``   1,790.54 x 1,278.955    4      ``release-1.6``  ``release-1.6``
                                                                                           (PASS)
``padstow_ifr_eco2``        1.4      ``padstow_ifr``        1,790.54 x 1,278.955    4      ``release-1.6``  ``release-1.6``
                                                                                           (OPEN)
``padstow_ifr_f150_eco2``   1.4      ``padstow_ifr_f150``   1,790.54 x 1,278.955    4      ``release-1.6``  ``release-1.6``
                                                                                           (PASS)
``padstow_ifr_taps2_eco2``  1.5      ``padstow_ifr_taps2``  2,028.68 x 1,449.055    6      ``release-1.6``  ``release-1.6``
                                                                                           (PASS)
``padstow_ifr_respin``      1.6      ``padstow_ifr``        1,790.54 x 1,278.955    4      ``release-1.6``  ``release-1.6``
                                                                                           (PASS)
==========================  =======  =====================  ======================  =====  ===============  ===============

* Release 1.1 is release 1.0's routed layout with a functional ECO that adds
  the memory test of the playout SRAM. It keeps the pins, pin order, outline,
  grid and clock trees of release 1.0 and adds 40 flops. Its views carry the
  same cell name as release 1.0's, so a chip takes one or the other. Its
  sign-off is open on one item only: the command's equivalence check leaves
  23 next states undecided, and the project's own equivalence proof of the
  final netlist against the patched RTL stands in for it.
* The derivative has two memory taps (Padstow-IFR specification, section
  Two-tap derivative) and a layout of its own, with six SRAMs in a column of
  three facing pairs. Its ports, pin order, clocks, modes and constraints are
  those of release 1.0. The die is larger, so the pins lie at other
  coordinates.
* The 150 MHz grade is release 1.1's function closed at 6.66 ns, built from
  the RTL up on release 1.0's die, core and SRAM placement. It drops into
  release 1.1's place: every pin of its abstract has release 1.1's name,
  direction, layer and rectangle (``make f150-same-pins``), and the abstract
  differs only in the cell name, its obstructions and antenna figures. What
  else differs from release 1.1 is its period and Liberty views, its ``ID``
  (0x1F5C0002) and the read timing of the status registers at 6.66 ns (the
  10th to 12th core edge after ``R``). Its latency stays 25 cycles
  (Padstow-IFR specification, section 150 MHz speed grade).
* Release 1.4 fixes the time-base load and the table swap in the two parts
  that carry release 1.1's function, each as a functional ECO on its
  released layout: ``padstow_ifr_eco2`` on release 1.1 and
  ``padstow_ifr_f150_eco2`` on the grade. Each keeps the pins, pin order,
  outline, SRAM placement, grid and clock tree of the layout that it starts
  from, and its views carry the same cell name, so it drops into that
  layout's place. ``ID`` reads revision 3. Each also holds a set of spare
  cells for a later metal-only fix (see Spare cells). The errata below give
  what every release does.
* Release 1.5 brings the same fixes into the derivative, as
  ``padstow_ifr_taps2_eco2``, a functional ECO with spare cells on release
  1.2's layout. It keeps release 1.2's pins, pin order, outline, SRAM
  placement, grid and clock tree, its views carry the cell name
  ``padstow_ifr_taps2``, and ``ID`` reads 0x1F5B0003.
* Release 1.6 implements release 1.4's one-tap function again from
  synthesis to GDS, as ``padstow_ifr_respin``, on release 1.0's die, core,
  SRAM placement, channels, keep-outs, corridor, grid and clock-tree scheme,
  with spare cells placed from the start. Its views carry the cell name
  ``padstow_ifr`` and its abstract has release 1.0's pins, so it drops into
  the place of releases 1.0, 1.1 and 1.4 at the one-tap level. ``ID`` reads
  0x1F5A0003, as at ``padstow_ifr_eco2`` (see Release 1.7 respin).
* Release 1.7 mends a core reset at the SRAM pins and the edge of a ``SWAP``
  write (see the errata) in the respin, the derivative's fixed level and the
  grade's, and lays all three out again from synthesis with spare cells, on
  the floorplans, pins and pin order of releases 1.0, 1.2 and 1.3. Their
  views keep their cell names and ``ID`` is unchanged.

Tables that say they are generated come from ``make doc-tables``, which
builds each level's tables with ``make doc-tables-LEVEL`` into
``doc/integration/LEVEL/``. A level's tables read the pin order, the
constraints, the level's final DEF, one sign-off run of that layout and the
own checks that ran on it. Both runs are named in the make call
(``DOC_RUN_NAME_LEVEL`` and ``DOC_CHECKS_NAME_LEVEL``), and the generators
stop when the final DEF is not the layout that the sign-off run read. Each
table names the runs that made its figures. ``make doc-tables-fail`` shows
the generators stopping on a wrong pin order, on the placed DEF, and on
release 1.0's DEF given to the ECO's run, which read it only as its frozen
start.

Views
-----

Each level writes its hand-off views into its own build folder
``build/LEVEL/``, where CELL is the cell name of the table above:

======================  ====================================  ====================================
View                    File                                  Content
======================  ====================================  ====================================
GDS                     ``final/CELL.gds``                    the block with the kit's cells and
                                                              SRAMs merged in
Abstract                ``views/CELL.lef``                    outline, pins and obstructions
Liberty, slow           ``views/CELL_slow.lib``               slow corner, 1.08 V, 125 C
Liberty, fast           ``views/CELL_fast.lib``               fast corner, 1.32 V, -40 C
Constraints             ``views/CELL_MODE_CORNER.sdc``        for timing the block alone, from its
                                                              netlist and SPEF or from its model
Constraints for models  ``views/CELL_MODE_CORNER_model.sdc``  the same without driving cells
Parasitics, slow        ``views/CELL_slow.spef``              maximum RC, for the slow corner
Parasitics, fast        ``views/CELL_fast.spef``              minimum RC, for the fast corner
Netlist                 ``views/CELL.v``                      final netlist
Pin order               ``flow/pins/padstow_ifr.pins``        edge, anchor and pitch of every port,
                                                              the same file at every level
======================  ====================================  ====================================

MODE is ``func`` or ``shift`` and CORNER is ``slow`` or ``fast``. Each
Liberty view is written in a session with only its own corner loaded, from
the functional constraints without driving cells, so neither carries the
other corner's delays and the clock port's driver is not counted into every
arc. The fast view pairs the cells at 1.32 V and -40 C with the SRAMs' fast
model at 1.32 V and -55 C, which is the nearest that the kit gives. The
hand-off constraints give every port delay as a plain number for their mode
and corner, measured against the clock at the block's pin, so they read in
any timer without a helper script. The two SPEF files come from one
extraction with the kit's nominal rules, with every capacitance scaled by
1.12 for the slow corner and 0.88 for the fast one and resistance as
extracted, which is how sign-off builds its corners. They are not separate
minimum and maximum rule sets, because the kit has one.

``make readback`` times the block's boundary twice at each corner: flat,
from the final layout and its SPEF, and from the abstract, the Liberty model
and the hand-off constraints alone. It fails where a port group reads more
than 0.10 ns better from the views than flat.

=========================  ======================  =================  ======================  ======================
Level                      Views made by           Read-back run      Outputs, views - flat   Inputs, views - flat
=========================  ======================  =================  ======================  ======================
``padstow_ifr``            ``make final``          ``release-1.2a``   -0.004 to +0.033 ns     +0.014 to +0.091 ns
``padstow_ifr_eco1``       ``make eco-views``      ``release-1.2a``   -0.004 to +0.033 ns     +0.013 to +0.086 ns
``padstow_ifr_taps2``      ``make taps2-final``    ``views-taps2``    -0.027 to +0.039 ns     +0.015 to +0.096 ns
``padstow_ifr_f150``       ``make f150-final``     ``release-1.3``    -0.007 to +0.046 ns     +0.015 to +0.083 ns
``padstow_ifr_eco2``       ``make eco2``           ``release-1.5``    -0.013 to +0.034 ns     +0.013 to +0.087 ns
``padstow_ifr_f150_eco2``  ``make f150-eco2``      ``release-1.5``    -0.006 to +0.046 ns     +0.015 to +0.086 ns
``padstow_ifr_respin``     ``make respin-final``   ``respin_record``  -0.025 to +0.038 ns     +0.015 to +0.081 ns
=========================  ======================  =================  ======================  ======================

The figures cover setup and hold at both corners. The derivative's views and
read-back are recorded in "Hand-off views of the two-tap derivative". Inputs read better
from the views because the flat timing launches an input at its reference
register's late or early arrival, while the hand-off budgets count from the
mean. The models include the derates in their setup and hold arcs but not in
their clock-to-output arcs, so the chip's cell derate must reach the block's
instance. The run record "Hand-off views: stand-alone constraints, parasitics
and read-back" gives the method.

Ports
-----

A budget is the external delay of the block's constraints (the ``-max``
value) and counts from the mean clock arrival at the block's registers, not
from the clock pin. A chip that times to the pin must add the mean insertion
delay of its level and corner (see Clocks). Every ``-min`` is 0, and the
table shows a minimum only where one is not. Case analysis holds
``scan_mode`` and ``scan_en`` in both modes, so neither is timed and the
tester must hold both steady while the clocks run. The resets have no
budget, because they assert asynchronously and release through
synchronizers inside the block.

Release 1.0
~~~~~~~~~~~

.. include:: integration/padstow_ifr/ports.rst

Release 1.1
~~~~~~~~~~~

.. include:: integration/padstow_ifr_eco1/ports.rst

Two-tap derivative
~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_taps2/ports.rst

150 MHz grade
~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_f150/ports.rst

Release 1.4 on release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_eco2/ports.rst

Release 1.7 on the grade
~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_f150_eco2/ports.rst

Release 1.7 on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_taps2_eco2/ports.rst

Release 1.7 respin
~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_respin/ports.rst

A bus row lists its bits in pin order, so ``adc_in[0:127]`` has bit 0 at the
first position. Bit ``i`` of ``adc_in`` and of ``adc_out`` share one x at
every level, and the monitor bus runs straight across the block through
exactly two ``clk`` registers, which the monitor receiver counts in its
latency budget.

Clocks
------

``clk`` runs at 137.5 MHz in the functional mode, 150.2 MHz in the grade,
and ``ring_clk`` at 25 MHz.
The two are asynchronous. Every path between them passes the four-phase ring
handshake and its two-stage synchronizers, and the constraints bound each
such path to one ``clk`` period without clock latency. The chip must not time
them as related clocks. In the shift mode both run at 25 MHz.

The insertion delay is the clock arrival at the register clock pins,
measured from the clock port. The chip should use sign-off's arrivals,
because the sign-off command timed each level with them. The clock arrival report of the
own checks times the final DEF in OpenROAD with the platform's extraction
rules and the technology LEF's via resistance, and reads the ``clk`` mean
about 0.05 ns lower at the slow corner. It is the only measurement of the
SRAM clock pins.

By design the SRAM clock pins are clocked 0.45 ns ahead of the mean ``clk``
register arrival at the slow corner (Floorplan, power and clocking, sections
Clock trees and Release 1.2 two-tap derivative). The early clock gives the
SRAMs' read access more of the cycle and takes the same amount off the hold
that their inputs need. A chip that times the block flat from its netlist and
parasitics will see this skew. It is intended and must not be balanced away.

Port registers sit within 3% of the ``clk`` period (0.218 ns) of the mean
arrival at every level. The tables give sign-off's figure for each clock and
corner against the limit of its clock check, which is looser.

Release 1.0
~~~~~~~~~~~

.. include:: integration/padstow_ifr/clocks.rst

Release 1.1
~~~~~~~~~~~

The ECO hung its 40 flops on release 1.0's ``clk`` tree, so the arrivals come
about 0.02 ns later than in release 1.0 at the slow corner.

.. include:: integration/padstow_ifr_eco1/clocks.rst

Two-tap derivative
~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_taps2/clocks.rst

150 MHz grade
~~~~~~~~~~~~~

``clk`` runs at 150.2 MHz (6.66 ns) in the functional mode. The SRAM clock
pins keep the 0.45 ns lead, which leaves the SRAM read paths with at least
+0.5 ns at 6.66 ns (runs/f150-first.rst).

.. include:: integration/padstow_ifr_f150/clocks.rst

Release 1.4 on release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_eco2/clocks.rst

Release 1.7 on the grade
~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_f150_eco2/clocks.rst

Release 1.7 on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_taps2_eco2/clocks.rst

Release 1.7 respin
~~~~~~~~~~~~~~~~~~

The SRAM clock pins lead the mean ``clk`` register arrival by 0.50 ns at this
level, against 0.45 ns at the others (see Release 1.7 respin).

.. include:: integration/padstow_ifr_respin/clocks.rst

Resets
------

==============  ============  ===========  ======================================
Reset           Domain        Minimum low  Release
==============  ============  ===========  ======================================
``rst_n``       ``clk``       300 ns       two-stage synchronizer on ``clk``
``ring_rst_n``  ``ring_clk``  300 ns       two-stage synchronizer on ``ring_clk``
==============  ============  ===========  ======================================

Both resets are active low and assert asynchronously, at every level. At the
three levels of release 1.7 the registers that drive SRAM pins, directly or
through logic, take a copy of the core reset from a second chain of the core
reset synchronizer instead. It asserts at the first ``clk`` edge after
``rst_n`` falls and is released at the same edge as the core reset, so a core
reset moves no SRAM pin between ``clk`` edges, and a write in flight completes
or is cancelled whole. The minimum lengths are the specification's (Padstow-IFR specification, section
Register ring and clock domains), which also states what the other domain
sees when one reset comes alone. Either may be asserted at any time.

* A ring request that arrives up to three ``ring_clk`` cycles after
  ``rst_n`` rises may still get an error response.
* The ring node takes packets two ``ring_clk`` edges after ``ring_rst_n``
  rises. A word that arrives earlier is lost.
* In the shift mode ``scan_mode`` takes the synchronizers out of the reset
  path and the pins reach every register directly, so both resets must stay
  high while the chains shift.

Supplies and power
------------------

``VDD`` and ``VSS`` are the only supplies. The SRAMs' array supply joins
``VDD`` inside the block. The chip connects to the straps from TopMetal2
through TopVia2. A strap is wide enough for the kit's 0.9 um TopVia2 with its
0.5 um TopMetal1 enclosure (rules TV2.a and TV2.c).

Power and the static drop come from the workload run of the bench, which
streams one output sample per clock without a break. Both figures are
estimates. The activity comes from a simulation without cell delays, so
glitch power is left out, and the SRAMs count with the kit's Liberty models.

Sign-off feeds each rail as an ideal supply over every one of its TopMetal1
pin shapes, along their whole length. That is kinder than a chip grid, which
reaches the straps only where its TopMetal2 crosses them, so in the chip the
drop inside the block will be larger and will grow with the spacing of the
chip's straps. The specification allows 3% per rail for the block and the
chip together, because their drops add. The column *Left for the chip* is
that 3% less the block's drop as sign-off measured it, and the chip must
reckon the block's share again with its own feed.

Release 1.0
~~~~~~~~~~~

.. include:: integration/padstow_ifr/supply.rst

.. include:: integration/padstow_ifr/power.rst

Release 1.1
~~~~~~~~~~~

.. include:: integration/padstow_ifr_eco1/supply.rst

.. include:: integration/padstow_ifr_eco1/power.rst

Two-tap derivative
~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_taps2/supply.rst

.. include:: integration/padstow_ifr_taps2/power.rst

150 MHz grade
~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_f150/supply.rst

.. include:: integration/padstow_ifr_f150/power.rst

Release 1.4 on release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_eco2/supply.rst

.. include:: integration/padstow_ifr_eco2/power.rst

Release 1.7 on the grade
~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_f150_eco2/supply.rst

.. include:: integration/padstow_ifr_f150_eco2/power.rst

Release 1.7 on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_taps2_eco2/supply.rst

.. include:: integration/padstow_ifr_taps2_eco2/power.rst

Release 1.7 respin
~~~~~~~~~~~~~~~~~~

.. include:: integration/padstow_ifr_respin/supply.rst

.. include:: integration/padstow_ifr_respin/power.rst

Over the block
--------------

At every level the final GDS holds no shape on TopVia2 or TopMetal2 (the top
layer check of ``make checks``), and sign-off's routing check finds no net
above TopMetal1. The chip may run its straps and signals on TopMetal2 across
the whole block and must keep the kit's rules there:

* Two TopMetal2 lines must be at least 5 um apart wherever one of them is
  wider than 5 um and they run side by side for more than 50 um (rule TM2.bR,
  SG13G2 layout rules, section 5.25 TopMetal2). This holds for power straps
  and rings as well. The kit's KLayout deck runs it only with its recommended
  rules switched on, and not inside inductor areas, so the chip's DRC run
  must switch those rules on to see it.
* Every TopMetal2 line is at least 2 um wide and 2 um from the next (TM2.a,
  TM2.b).

The block carries no metal fill, and its density was not checked (the DRC
check of each sign-off run above notes it). Fill and density are left to the
chip, whose fill must bring the block's area into the kit's windows: Metal1
to Metal5 35% to 60%, TopMetal1 and TopMetal2 25% to 70%, Activ 35% to 55%
and GatPoly at least 15%. The block routes no signal on TopMetal1, so its
TopMetal1 holds little more than the straps (see the coverage under each
supply table).

The SRAMs are black boxes to the block's DRC and LVS, which checked only
their edges. The chip's DRC will see inside them from the kit's GDS.

Test
----

SRAMs
~~~~~

The SRAMs are the kit's macros with built-in test ports. The wrappers tie
every test input low (``A_BIST_EN``, and ``B_BIST_EN`` on the two-port
tables), so the macros' own test path cannot be used. The SRAMs are not on
the scan chains, and what can be tested is tested over the register ring.
Every reach below writes and reads back every word with all its bits:

====================  ==========================  ===================  ========  ===========================================
Memory                Instance                    SRAM                 Levels    Reach of the ring
====================  ==========================  ===================  ========  ===========================================
Segment store         ``u_segment_ram``           one port, 256 x 64   all       all 16 slots over the segment window
Playout buffer        ``u_playout_ram``           one port, 256 x 64   1.0       none
Playout buffer        ``u_playout_ram``           one port, 256 x 64   1.1-1.3   over the ``PLAYOUT`` window while
                                                                                 ``CONTROL.MEM_TEST`` is 1
Table 0, tap 0        ``g_table[0].u_table_ram``  two ports, 256 x 32  all       over port B at 0x800 while
                                                                                 ``STATUS.BANK`` is 1
Table 1, tap 0        ``g_table[1].u_table_ram``  two ports, 256 x 32  all       over port B at 0x800 while
                                                                                 ``STATUS.BANK`` is 0
Table 2, tap 1        ``g_table[2].u_table_ram``  two ports, 256 x 32  1.2       over port B at 0x900 while
                                                                                 ``STATUS.BANK`` is 1
Table 3, tap 1        ``g_table[3].u_table_ram``  two ports, 256 x 32  1.2       over port B at 0x900 while
                                                                                 ``STATUS.BANK`` is 0
====================  ==========================  ===================  ========  ===========================================

The windows are those of the Padstow-IFR interface, sections Segment window,
Table window, Memory test window and Two-tap block. A table can be reached
only while it is the shadow table of its tap, and a swap exchanges the two
tables of every tap, so each table SRAM is written and read back in one bank
or the other. In the derivative one bank bit serves both taps.

A memory test of the playout SRAM stops the stream and the run first
(``RUN`` written 0, then ``STATUS.RUNNING`` read until it is 0), sets
``MEM_TEST``, writes and reads back the patterns, and clears ``MEM_TEST``.
Setting ``MEM_TEST`` discards the buffer, so the stream starts again from its
beginning after the test. The bench writes every word with its address in
each byte and then with the complement, and reads each back (``memtest``
run). Port A of each table SRAM and a table while it is active stay out of
reach, since only the predistorter reads them.

For a ring test of the tables, keep ``CONTROL.LMS_ENABLE`` clear so that the
updater does not write the shadow tables. After a swap the copy overwrites
each new shadow table with the new active one, and table accesses get an
error response until ``STATUS.COPY`` clears.

Scan
~~~~

Eight chains are stitched by location after placement. Chains 0 to 6 hold
the ``clk`` registers and chain 7 the ``ring_clk`` registers, so no chain
crosses a clock domain. A synchronizer's two stages stay together in a chain,
first then second, and the two pass-through stages are on the chains. The
ECO of release 1.1 stitched its 40 new flops into chains 2 to 4.

Release 1.0
^^^^^^^^^^^

.. include:: integration/padstow_ifr/scan.rst

Release 1.1
^^^^^^^^^^^

.. include:: integration/padstow_ifr_eco1/scan.rst

Two-tap derivative
^^^^^^^^^^^^^^^^^^

.. include:: integration/padstow_ifr_taps2/scan.rst

150 MHz grade
^^^^^^^^^^^^^

.. include:: integration/padstow_ifr_f150/scan.rst

Release 1.4 on release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. include:: integration/padstow_ifr_eco2/scan.rst

Release 1.7 on the grade
^^^^^^^^^^^^^^^^^^^^^^^^

.. include:: integration/padstow_ifr_f150_eco2/scan.rst

Release 1.7 on the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. include:: integration/padstow_ifr_taps2_eco2/scan.rst

Release 1.7 respin
^^^^^^^^^^^^^^^^^^

.. include:: integration/padstow_ifr_respin/scan.rst

The spare flops of releases 1.4 to 1.7 are plain reset flops on no chain.

In the shift mode ``scan_mode`` and ``scan_en`` are high and both clocks run
at 25 MHz. ``scan_mode`` holds every clock gate open and takes the reset
synchronizers out of the reset path. The scan data ports have 40% of their
chain's clock period outside the block.

Capture
^^^^^^^

Only the shift is timed as a mode. The shift constraints hold ``scan_en`` at
1 and the functional ones hold ``scan_mode`` and ``scan_en`` at 0. In a
capture cycle ``scan_mode`` is high and ``scan_en`` low. Every scan flop
then takes its functional input, the clock gates are held open and the reset
synchronizers are bypassed. Capture has no timing mode of its own. The
functional mode covers it when the tester keeps two rules:

* Each capture pulses exactly one clock, ``clk`` or ``ring_clk``, while the
  other is held low.
* ``rst_n`` and ``ring_rst_n`` are held high (inactive) through the capture,
  as they are through the shift.

Under these rules a capture at 25 MHz runs only paths that the functional
mode already times, on the same clock arcs, and gives them the 40 ns of the
tester's cycle, where the functional mode gives ``clk`` paths 7.27 ns (6.66
ns at the grade) and ``ring_clk`` paths 40 ns. Hold does not depend on the
period. A path between the clock domains starts at registers whose clock
stood still in the capture. Its data has been settled since the last shift
edge, and the functional mode bounds every crossing to one ``clk`` period.

If both clocks pulse in one capture, the crossing registers race between
the two clock trees, which no mode times. These are the ring node's request
word (``req_write``, ``req_addr``, ``req_wdata``) into the core, and the
core's response word (``ack_rdata``, ``ack_error``) into the ring node. A
pattern that needs both domains must capture them in separate cycles.

The argument holds only while ``scan_mode`` reaches nothing but the loads
below. ``make check-scan-mode`` traces the port through the buffers and
inverters of the final netlist, classifies every load pin and fails on a
load of any other kind, on a load that sees ``scan_mode`` inverted, and on
a netlist that it cannot read completely.

==============================  ===============================  ===================================================
Load                            Pin                              Why the functional mode covers it
==============================  ===============================  ===================================================
Clock-gate test enable          ``SCE`` of ``sg13g2_slgcp_1``    The latch holds the gate open, so the gated clock
                                                                 follows its clock through the ``CLK`` to ``GCLK``
                                                                 arc that the functional mode times with the gate
                                                                 enabled. The enable input has no effect.
Core reset synchronizer bypass  ``S`` of a ``sg13g2_mux2`` cell  The mux passes ``rst_n``, which is held high, so
(``u_core_reset_sync``)                                          the core reset is constant and no path starts or
                                                                 ends on it. The path from the synchronizer's second
                                                                 stage is deselected. The levels of release 1.7
                                                                 have a second such mux for the SRAM pin reset, with
                                                                 ``hold2`` in place of the second stage.
Ring reset synchronizer bypass  ``S`` of a ``sg13g2_mux2`` cell  The same with ``ring_rst_n`` for the ring node's
(``u_ring_reset_sync``)                                          reset.
Antenna diode                   ``A`` of ``sg13g2_antennanp``    No logic. The diodes add capacitance to the port
                                                                 net only.
==============================  ===============================  ===================================================

The 19 clock gates are 8 in the evaluator, 9 in the LMS updater (one for
each of its 8 entries and one for its engine), 1 in the resampler and 1 in
the predistorter. The two antenna diodes sit at the ``scan_mode`` pin. The
ring node's copy of the core reset (``u_ring_node.u_core_reset_sync``) has
no bypass of its own. Its first stage takes the core reset behind the core
bypass on its data pin, so in a capture it samples the held ``rst_n``. From
release 1.3 on, the core reset also enters the enables of the evaluator's 7
``g_next`` and ``u_pend_gate`` clock gates, which ``SCE`` holds open anyway.

==========================  =========  =====  ======  ======  ======  =====  ==========  ==========  =============
Level                       Buffers,   Clock  Core    Ring    Diodes  Loads  Core reset  Ring reset  Gate enables
                            inverters  gates  bypass  bypass                 pins        pins        on core reset
==========================  =========  =====  ======  ======  ======  =====  ==========  ==========  =============
``padstow_ifr``             3, 3       19     1       1       2       23     2466        77          0
``padstow_ifr_eco1``        3, 3       19     1       1       2       23     2506        77          0
``padstow_ifr_taps2``       1, 6       19     1       1       2       23     2850        77          0
``padstow_ifr_f150``        1, 5       19     1       1       2       23     2490        77          7
``padstow_ifr_eco2``        3, 3       19     1       1       2       23     2506        77          7
``padstow_ifr_f150_eco2``   2, 8       19     2       1       2       24     2249 + 241  77          7
``padstow_ifr_taps2_eco2``  1, 8       19     2       1       2       24     2523 + 327  77          7
``padstow_ifr_respin``      0, 6       19     2       1       2       24     2265 + 241  77          7
==========================  =========  =====  ======  ======  ======  =====  ==========  ==========  =============

Every load sees ``scan_mode`` true. The counts come from ``make
check-scan-mode`` on each level's final netlist; at release 1.7 the core
reset pins are those of the core reset plus those of the SRAM pin reset. No ATPG patterns were made
and no capture was simulated or timed as a mode, so the rules above are the
only guard against a capture that the functional mode does not cover.

Spare cells
-----------

The release 1.4 levels hold clusters of spare cells on a grid of 140 um
tiles over the core, one cluster in each tile that holds at least 100 logic
cells outside the keep-out west of the playout SRAM (widened by 150 um) and
the pass-through corridor. A cluster has two inverters, a NAND2, a NOR2, an
``a21oi``, an ``o21ai``, an XOR2, a MUX2 and a plain reset flop
(``sg13g2_dfrbp_1``), with their inputs on tie cells of the cluster: the
flop's reset high, every other input low, so the flop's clock is held low.
Their instance names start with ``spare_``, and the outputs are open. A
later fix can use them by a change of the metal layers alone. ``make
eco2-spare-tiles`` (and ``f150-eco2-spare-tiles``) counts them per tile on
the final DEF.

Release 1.5 holds the same clusters on the same grid. Its zones are given
once in the level's settings, and the spare stage and the count per tile read
the same list: the west mouths of channels A, B and C, where the derivative's
global route is at capacity, the playout SRAM's keep-out widened by 150 um,
and the corridor. A cluster may stand in the free corner of a window beside
a zone. ``make taps2-eco2-spare-tiles`` counts them.

Release 1.6 holds the same clusters on the same grid, placed in the flow:
after placement and before the clock trees, fixed, with the standing cells
moved aside where a cluster needs room, so that the clock trees, repair and
routing were built round them. Its zones are given once in the level's
settings, and the spare stage and ``make respin-spare-tiles`` read the same
list: the playout SRAM's keep-out widened by 150 um, the corridor as the
floorplan draws it, and the west mouths of channels A and B, taken from the
level's first global route (``make respin-mouth-zones``).

A metal-only fix uses a spare cell where it stands. Each input that the fix
needs is taken off its cluster's tie net and wired to its new driver, and
its output is wired to its new loads, in Metal1 to Metal5 and their vias
alone; the tie cells stay for the inputs that the fix leaves unused, so that
no input floats. No cell is added, removed or moved, so the layers below
Metal1 keep their masks. A spare flop that becomes a register must also have
its clock pin taken off the tie net onto a leaf of the ``clk`` tree, and its
reset off the tie-high net onto the core reset, and the fix must then be
timed again at both corners with the tree's new load. A spare flop is on no
scan chain, so a register made of one is not scanned unless the fix also
stitches it into a chain in metal.

Release 1.7 respin
------------------

``padstow_ifr_respin`` is ``padstow_ifr_eco2``'s RTL with the release 1.7
fixes, laid out from synthesis on release 1.0's floorplan. For the chip:

* It takes the place of release 1.0, 1.1 or 1.4 at the one-tap level. Every
  pin of its abstract has release 1.0's name, direction, use, layer and
  rectangle, in release 1.0's order, and the die is release 1.0's
  (``make respin-same-pins``; sign-off's ``frozen`` item against release
  1.0's final DEF). The abstract differs from release 1.0's only in the
  antenna figures of 470 of its 478 pins; its header and obstructions are
  the same (``make respin-lef-differences``). A chip that checks antennas
  at the block's pins must read the new abstract.
* ``ID`` reads 0x1F5A0003, as at ``padstow_ifr_eco2`` and at the respin of
  release 1.6, and the three have the same registers, latency and port
  budgets, so the host cannot tell them apart by ``ID``. Only release 1.7
  mends the two faults of the errata below. The chip tells the parts apart
  by the views it took (their hashes are recorded for each release), and on
  a part by the scan chains: chains 0 to 6 hold 810 flops each in the respin
  of release 1.7, where the respin of release 1.6 has 809 in chains 3 and 6
  and ``padstow_ifr_eco2`` 804 in chain 0, so a tester that shifts a marker
  through chain 3 tells all three apart.
* The SRAM clock pins lead the mean ``clk`` register arrival by 0.50 ns,
  derived again from the kit's SRAM Liberty by ``make respin-sram-lead``:
  the largest input hold at the fast corner, 0.417 ns at the clock pins'
  0.03 ns transition, plus the 0.05 ns hold uncertainty, rounded up to
  0.05 ns. At the slow corner the read access of up to 5.311 ns then leaves
  2.259 ns to the capturing register, and the inputs' setup of up to
  0.916 ns leaves 5.654 ns from the launching register. Releases 1.0 to 1.5
  keep 0.45 ns. The lead is intended skew, as at the other levels.
* At release 1.7 the starting utilization is 53.44% of the core without the
  spares and 53.93% with them, against 52.99% at release 1.0.

Errata of a core reset at the SRAMs and of the SWAP edge
--------------------------------------------------------

Releases 1.0 to 1.6 have two faults at every level. Release 1.7 mends both at
``padstow_ifr_respin``, ``padstow_ifr_taps2_eco2`` and
``padstow_ifr_f150_eco2``, which it lays out again from synthesis.
``padstow_ifr``, ``padstow_ifr_eco1``, ``padstow_ifr_taps2``,
``padstow_ifr_f150`` and ``padstow_ifr_eco2`` are not laid out again and keep
both, as do the layouts of those three levels up to tag ``v1.6``.

* A core reset clears the registers at the SRAM pins asynchronously, at its
  fall and not at a ``clk`` edge. During a write (a ring write of a table,
  segment or ``PLAYOUT`` word, an LMS update or the post-swap copy) the SRAM
  can then sample pins that move inside its setup window, and write a
  part-cleared word into an entry that no write addressed. A host on those
  levels asserts ``rst_n`` only with no ring access in flight, ``LMS_ENABLE``
  clear, no reference waiting and ``STATUS.SWAP_PENDING`` and
  ``STATUS.COPY`` clear, or loads the tables and segments again after every
  core reset.
* A ``SWAP`` write takes effect one edge after its edge E. A reference due at
  E + 1 pairs and updates its shadow entry, which the swap then makes
  active, where the specification drops and counts it, and a slot that
  reaches E20 at E + 1 is captured and then dropped and counted. A host on
  those levels writes ``SWAP`` only after clearing ``LMS_ENABLE`` and waiting
  until no reference waits (``LOOP_DELAY`` + 5 cycles after the last
  capture).

Errata of the time-base load and the table swap
-----------------------------------------------

A ``TIMEBASE_HI`` load during a run cuts the running block short
(Padstow-IFR specification, section Sample slots, time base and blocks).
``k`` counts the slots that the cut-short block keeps, from its boundary to
the slot that gets ``V``. Releases 1.0 to 1.3 have two defects there, which
release 1.4 fixes at ``padstow_ifr_eco2`` and ``padstow_ifr_f150_eco2`` and
release 1.5 at ``padstow_ifr_taps2_eco2``. Releases 1.6 and 1.7 carry release
1.4's RTL. The figures come from the errata probe, which ran release 1.4's
directed runs, and at two taps a copy that reads both taps' tables, against
each released RTL (runs/errata-probe.rst). Loads at ``k`` from -4 to 0 and
from 17 to 25 met the specification in every release.

================================  ==============================  ======================================================
Release                           Load after a boundary,          A swap armed and a load at ``k`` = 1
                                  ``k`` = 1 to 16
================================  ==============================  ======================================================
1.0 ``padstow_ifr``               ``k`` valid zeros at the port   ``TABLE_SWAPS`` counts two and ``STATUS.BANK`` keeps
                                                                  its old value. The copy, every LMS update and every
                                                                  ring table write go to the table that port A reads,
                                                                  until a core reset.
1.1 ``padstow_ifr_eco1``          ``k`` valid zeros               as release 1.0
1.2 ``padstow_ifr_taps2``         the boundary slot carries only  as release 1.0, at both taps: from the swap on, both
                                  tap 1's term, then ``k`` - 1    taps read the tables that the specification makes
                                  valid zeros                     their shadow tables
1.3 ``padstow_ifr_f150``          ``k`` valid zeros               as release 1.0
1.4 both levels                   none                            none
1.5 ``padstow_ifr_taps2_eco2``    none                            none
1.6 ``padstow_ifr_respin``        none                            none
1.7 all three levels              none                            none
================================  ==============================  ======================================================

With the LMS updater on, the first defect also reaches the tables, because
the updater takes the boundary slot of the cut-short block as its reference.
After the next swap 4 to 6 of 64 entries read back at one tap differed from
the specification's values, by 1 to 18 LSB, and at two taps 4 of 256 entries
of each tap, by 1 to 6 LSB. Which entries drift depends on the order of the
loads.

A host on an earlier release avoids both defects when it loads the time base
only with ``CONTROL.RUN`` clear and the resampler stopped, or during a run at
least 17 slots after a boundary, and in either case never with a swap
pending. The probe ran this rule at releases 1.0 to 1.3, with 37 loads of
both kinds and 82 swaps with the updater on, and every slot and every table
entry read back met the specification. The same run with one load that
breaks the rule (at ``k`` = 5, or at ``k`` = 1 with a swap armed, with or
without ``CONTROL.RUN`` set) failed at every one of these releases. The
swap clause is needed with ``CONTROL.RUN`` clear too. During a run it is
stricter than needed: loads at ``k`` = 17, 21 and 22 of a swap's own block,
with the swap still pending, met the specification at releases 1.1 to 1.3.
