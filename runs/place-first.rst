Placement: first full run
=========================

The first run of the whole RTL through synthesis, floorplan, scan
replacement, grid, timing-driven global placement, scan stitching, repair and
detailed placement. It sets the outline and the channel heights.

Floorplan
---------

.. code-block:: text

   floorplan: die 1790.54 x 1278.95 um (1.4000:1), core 1752.48 x 1254.96 um
   floorplan: 5764 flops, cells at scan size 786604 um2, macros 378894 um2, utilization 52.99%
   floorplan: channel A demand 76929 um2 (703 cells, 152 hold pins), height 604.80 um
   floorplan: channel B demand 9146 um2 (225 cells, 108 hold pins), height 138.66 um
   floorplan: 476 pins placed, corridor 168.52 to 537.16 um

The netlist has 50,124 cells and 5,764 flops, half as many cells again as
planned. At scan size and with the SRAMs this gives a core of 1752.48 by
1254.96 um. The SRAM column leaves 743.5 um of the core's height to the two
channels, and channel A takes most of it because its demand (the timing
accumulator, playout and segment store, the logic at four SRAM pin edges and
152 hold cells) is eight times channel B's.

Timing
------

Slow corner, 7.27 ns, scan flops, clock gates, 5% derates and 0.2 ns setup
uncertainty, ideal clocks, wires estimated from placement:

.. code-block:: text

   place: worst setup slack 0.546 ns, total 0.00 ns (slow); worst hold slack -0.267 ns (fast); 54687 cells, 823206 um2
   u_lms.read_data[0][28]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.71    6.17    0.55 (MET)
   u_evaluator.part_low[48]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.72    6.14    0.59 (MET)
   u_farrow.g_part[1].scaled_e6[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.70    6.10    0.60 (MET)
   u_cordic.g_step[5].x[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.72    6.10    0.62 (MET)

The worst path is a table SRAM read (``g_table[1].u_table_ram.u_macro``
port B) into the LMS read-data register, where the SRAM's 5.4 ns access
takes most of the period. The accumulator loop, ``u_timing_acc.acc``, meets
with 0.84 ns. Hold misses by 0.27 ns at the fast corner on SRAM inputs, which
the clock tree stage is to repair.

Checks
------

The layout check passes on the floorplan and the placed design (outline,
utilization, macro column and orientation, halos, pin sides, layers, supplies
and the eight chains: seven of 804 flops on ``clk`` and one of 136 on
``ring_clk``). Early sign-off passes sdc, constrained and exceptions in both
modes.

===========================  =============
Figure                       Value
===========================  =============
Worst setup slack (slow)     +0.546 ns
Total negative slack         0.00 ns
Worst hold slack (fast)      -0.267 ns
Cells after placement        54,687
Cell area                    823,206 um2
===========================  =============

Not checked: global routing overflow, routing DRC, static IR drop, and timing
with a built clock tree.
