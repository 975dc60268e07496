Back end: first run to GDS
==========================

The placed database went through the clock trees, global routing, detailed
routing, fill, GDS merge, hand-off views and the layout checks, each stage
from the last one's database.

.. code-block:: text

   cts: worst setup slack 0.498 ns, total 0.00 ns (slow); worst hold slack 0.100 ns (fast); 56019 cells, 843887 um2
   groute: worst setup slack 0.421 ns, total 0.00 ns (slow); worst hold slack 0.100 ns (fast); 57040 cells, 850767 um2
   route: 50 router markers
   route: worst setup slack 0.416 ns, total 0.00 ns (slow); worst hold slack 0.077 ns (fast); 57041 cells, 850772 um2

Global routing left no overflow. Detailed routing ended with 50 markers, all
of them shorts between VDD and VSS on Metal4 along y = 423.94 um:

.. code-block:: text

   violation type: Short
           srcs: net:VDD net:VSS
           bbox = (1078.6400, 423.9400) - (1081.4500, 423.9400) on Layer Metal4

Cause
-----

``g_table[0]`` ends at y = 423.94 um and the playout SRAM starts there, so
the two macros abut back to back. Each SRAM's supply pins run upright on
Metal4 to its pin edge, and at the shared edge a VDD pin of one meets a VSS
pin of the other. No signal wire is involved. The fix belongs to the macro
placement: a gap between the two macros of a few microns.

Clocks
------

The SRAM clock pins were taken off the tree before it was built and hung on
a branch of their own, aimed 0.45 ns ahead of the registers' mean arrival.
On the final layout, extracted in a separate timer, one corner and mode per
session:

==============================  ============  ============
Figure                          slow          fast
==============================  ============  ============
clk insertion (ns)              0.856-1.067   0.374-0.462
clk skew at registers (ns)      0.211         0.088
SRAM clock lead (ns)            0.38-0.39     0.17
port registers from mean (ns)   0.085         0.036
ring_clk skew (ns)              0.025         0.011
==============================  ============  ============

Both modes give the same arrivals. Every port register lies within 3% of the
period of the mean. TopMetal2 is empty and no signal lies above Metal5 in the
DEF or the GDS.

Open points
-----------

* The router's markers above fail sign-off until the SRAMs are pulled apart.
* A fresh session that extracts the routed database reads a slow setup slack
  of +0.086 ns (``u_cordic.g_step[5].y[16]``) and a fast hold slack of
  +0.055 ns, against +0.416 and +0.077 ns in the routing stage's own report.
  The cause was not found; sign-off's extraction decides.
* The constraints set no clock-path transition limit, so the slew check had
  nothing to judge.
* KLayout DRC, LVS, antenna checks on the GDS and IR drop were not run.
