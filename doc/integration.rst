Integration notes
=================

``padstow_ifr`` is a hard, flat block in IHP SG13G2. Its signal pins lie on
the west, south and north edges, on Metal3 and Metal2. Its supplies are
TopMetal1 straps that run the full height of the core, signals are routed on
Metal2 to Metal5, and TopMetal2 is left to the chip. These notes give what a
chip team needs to place, connect, time and test the block with its own
tools.

Tables that say they are generated come from ``make doc-tables``. It reads
the pin order, the final DEF, the constraints and one sign-off run, named by
``DOC_RUN`` (by default the folder of ``make signoff``; the tables below
come from run ``full_sixth``), and it stops when the final
DEF is not the layout that this run signed off. Each table names the run that
made its figures. ``make doc-tables-fail`` shows the generators stopping on a
wrong pin order and on a layout that sign-off did not read.

The generated tables are those of release 1.0. Release 1.1 keeps its pins,
pin order, outline, grid and clock trees, so the port, supply and clock
tables hold for it too. Its ECO adds 40 flops to chains 2 to 4 (817, 818 and
817 flops, the other core chains keep 804), adds 0.5 mW to the workload's
power and moves the drop by less than 0.001 points; the run record of
release 1.1 gives its figures.

Views
-----

``make final`` writes the hand-off views under ``build/padstow_ifr/``:

======================  ===========================================  ====================================
View                    File                                         Content
======================  ===========================================  ====================================
GDS                     ``final/padstow_ifr.gds``                    the block with the kit's cells and
                                                                     SRAMs merged in
Abstract                ``views/padstow_ifr.lef``                    outline, pins and obstructions
Liberty, slow           ``views/padstow_ifr_slow.lib``               slow corner, 1.08 V, 125 C
Liberty, fast           ``views/padstow_ifr_fast.lib``               fast corner, 1.32 V, -40 C
Constraints             ``views/padstow_ifr_MODE_CORNER.sdc``        for timing the block alone, from its
                                                                     netlist and SPEF or from its model
Constraints for models  ``views/padstow_ifr_MODE_CORNER_model.sdc``  the same without driving cells
Parasitics, slow        ``views/padstow_ifr_slow.spef``              maximum RC, for the slow corner
Parasitics, fast        ``views/padstow_ifr_fast.spef``              minimum RC, for the fast corner
Netlist                 ``views/padstow_ifr.v``                      final netlist
Pin order               ``flow/pins/padstow_ifr.pins``               edge, anchor and pitch of every port
======================  ===========================================  ====================================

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
and the hand-off constraints alone. Outputs agree within 0.033 ns. Inputs
read up to 0.07 ns (slow) and 0.04 ns (fast) better from the views, because
the flat timing launches an input at its reference register's late or early
arrival while the hand-off budgets count from the mean. The models include
the derates in their setup and hold arcs but not in their clock-to-output
arcs, so the chip's cell derate must reach the block's instance. The run
record "Hand-off views: stand-alone constraints, parasitics and read-back"
gives each port group.

Ports
-----

A budget is the external delay of the block's constraints (the ``-max``
value) and counts from the mean clock arrival at the block's registers, not
from the clock pin. A chip that times to the pin must add the mean insertion
delay of its corner (see Clocks). Every ``-min`` is 0, and the table shows a
minimum only where one is not. Case analysis holds ``scan_mode`` and
``scan_en`` in both modes, so neither is timed and the tester must hold both
steady while the clocks run. The resets have no budget, because they assert
asynchronously and release through synchronizers inside the block.

.. include:: integration/ports.rst

A bus row lists its bits in pin order, so ``adc_in[0:127]`` has bit 0 at the
first position. Bit ``i`` of ``adc_in`` and of ``adc_out`` share one x, and
the monitor bus runs straight across the block through exactly two ``clk``
registers, which the monitor receiver counts in its latency budget.

Clocks
------

``clk`` runs at 137.5 MHz in the functional mode and ``ring_clk`` at 25 MHz.
The two are asynchronous. Every path between them passes the four-phase ring
handshake and its two-stage synchronizers, and the constraints bound each
such path to one ``clk`` period without clock latency. The chip must not time
them as related clocks. In the shift mode both run at 25 MHz.

The insertion delay is the clock arrival at the register clock pins,
measured from the clock port:

.. include:: integration/clocks.rst

The chip should use sign-off's arrivals, because the block was signed off
with them. The layout checks time the final DEF in OpenROAD with the
platform's extraction rules and the technology LEF's via resistance, and read
the ``clk`` mean about 0.05 ns lower at the slow corner. The layout checks are
the only measurement of the SRAM clock pins.

By design the SRAM clock pins are clocked 0.45 ns ahead of the mean ``clk``
register arrival at the slow corner (Floorplan, power and clocking, section
Clock trees), and the final layout has 0.52 to 0.55 ns. The early clock gives
the SRAMs' read access more of the cycle and takes the same amount off the
hold that their inputs need. A chip that times
the block flat from its netlist and parasitics will see this skew. It is
intended and must not be balanced away.

Resets
------

==============  ============  ===========  ======================================
Reset           Domain        Minimum low  Release
==============  ============  ===========  ======================================
``rst_n``       ``clk``       300 ns       two-stage synchronizer on ``clk``
``ring_rst_n``  ``ring_clk``  300 ns       two-stage synchronizer on ``ring_clk``
==============  ============  ===========  ======================================

Both resets are active low and assert asynchronously. The minimum lengths
are the specification's (Padstow-IFR specification, section Register ring
and clock domains), which also states what the other domain sees when one
reset comes alone. Either may be asserted at any time.

* A ring request that arrives up to three ``ring_clk`` cycles after
  ``rst_n`` rises still gets an error response.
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

.. include:: integration/supply.rst

Power and the static drop come from the workload run of the bench, which
streams one output sample per clock without a break:

.. include:: integration/power.rst

Both figures are estimates. The activity comes from a simulation without
cell delays, so glitch power is left out, and the SRAMs count with the kit's
Liberty models.

Sign-off feeds each rail as an ideal supply over every one of its TopMetal1
pin shapes, along their whole length. That is kinder than a chip grid, which
reaches the straps only where its TopMetal2 crosses them, so in the chip the
drop inside the block will be larger and will grow with the spacing of the
chip's straps. The specification allows 3% per rail for the block and the
chip together, because their drops add. The column *Left for the chip* is
that 3% less the block's drop as sign-off measured it, and the chip must
reckon the block's share again with its own feed.

Over the block
--------------

The final GDS holds no shape on TopVia2 or TopMetal2 (the top layer check of
``make checks``), and sign-off's routing check finds no net above TopMetal1.
The chip may run its straps and signals on TopMetal2 across the whole block
and must keep the kit's rules there:

* Two TopMetal2 lines must be at least 5 um apart wherever one of them is
  wider than 5 um and they run side by side for more than 50 um (rule TM2.bR,
  SG13G2 layout rules, section 5.25 TopMetal2). This holds for power straps
  and rings as well. The kit's KLayout deck runs it only with its recommended
  rules switched on, and not inside inductor areas, so the chip's DRC run
  must switch those rules on to see it.
* Every TopMetal2 line is at least 2 um wide and 2 um from the next (TM2.a,
  TM2.b).

The block carries no metal fill, and its density was not checked (the DRC
check of sign-off run ``full_sixth`` notes it). Fill and density are left to
the chip, whose fill must bring the block's area into the kit's windows:
Metal1 to Metal5 35% to 60%, TopMetal1 and TopMetal2 25% to 70%, Activ 35% to
55% and GatPoly at least 15%. The block routes no signal on TopMetal1, so its
TopMetal1 holds little more than the straps (see the coverage under the
supply table).

The SRAMs are black boxes to the block's DRC and LVS, which checked only
their edges. The chip's DRC will see inside them from the kit's GDS.

Test
----

SRAMs
~~~~~

The four SRAMs are the kit's macros with built-in test ports. The wrappers
tie every test input low (``A_BIST_EN``, and ``B_BIST_EN`` on the two-port
tables), so the macros' own test path cannot be used. The SRAMs are not on
the scan chains, and what can be tested is tested over the register ring:

===================  ==========================  ===================  ==========================================
Memory               Instance                    SRAM                 Reach of the ring
===================  ==========================  ===================  ==========================================
Segment store        ``u_segment_ram``           one port, 256 x 64   every word of all 16 slots, all 64 bits,
                                                                      written and read back
Predistortion table  ``g_table[0].u_table_ram``  two ports, 256 x 32  written and read back over port B while
                                                                      ``STATUS.BANK`` is 1 (it is the shadow)
Predistortion table  ``g_table[1].u_table_ram``  two ports, 256 x 32  written and read back over port B while
                                                                      ``STATUS.BANK`` is 0 (it is the shadow)
Playout buffer       ``u_playout_ram``           one port, 256 x 64   release 1.1: every word, all 64 bits,
                                                                      written and read back over the
                                                                      ``PLAYOUT`` window while
                                                                      ``CONTROL.MEM_TEST`` is 1; release 1.0:
                                                                      none
===================  ==========================  ===================  ==========================================

The windows are those of the Padstow-IFR interface, sections Segment window
and Table window. A swap exchanges the two tables of the tap, so each table
SRAM can be written and read back over port B in one bank or the other.

In release 1.0 the ring cannot reach the playout buffer. Release 1.1 adds
``CONTROL.MEM_TEST`` and the ``PLAYOUT`` window (Padstow-IFR interface,
section Memory test window). A memory test of the playout SRAM stops the
stream and the run first (``RUN`` written 0, then ``STATUS.RUNNING`` read
until it is 0), sets ``MEM_TEST``, writes and reads back the patterns, and
clears ``MEM_TEST``. Setting ``MEM_TEST`` discards the buffer, so the stream
starts again from its beginning after the test. The bench writes every word
with its address in each byte and then with the complement, and reads each
back (``memtest`` run). Port A of each table SRAM and a table while it is
active stay out of reach, since only the predistorter reads them.

For a ring test of the tables, keep ``CONTROL.LMS_ENABLE`` clear so that the
updater does not write the shadow table. After a swap the copy overwrites the
new shadow table with the new active one, and table accesses get an error
response until ``STATUS.COPY`` clears.

Scan
~~~~

Eight chains are stitched by location after placement. Chains 0 to 6 hold
the ``clk`` registers and chain 7 the ``ring_clk`` registers, so no chain
crosses a clock domain. A synchronizer's two stages stay together in a chain,
first then second, and the two pass-through stages are on the chains.

.. include:: integration/scan.rst

In the shift mode ``scan_mode`` and ``scan_en`` are high and both clocks run
at 25 MHz. ``scan_mode`` holds every clock gate open and takes the reset
synchronizers out of the reset path. The scan data ports have 40% of their
chain's clock period outside the block.

Only the shift is timed. The shift constraints hold ``scan_en`` at 1 and the
functional ones hold ``scan_mode`` and ``scan_en`` at 0, so no constraint
times a capture cycle with ``scan_mode`` high and ``scan_en`` low. No ATPG
patterns were made for the block and no capture was simulated. A chip that
runs stuck-at tests through these chains must add capture constraints and
time them first.
