Floorplan: Metal5 core straps cut the rails
===========================================

The first full grid had Metal1 rails, Metal5 straps across the core every
49.14 um and TopMetal1 straps every 75.6 um, with the rails joined to the
TopMetal1 straps and the Metal5 straps joined to TopMetal1. The grid
generator stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (15.8400, 26.2400) - (1536.9600, 41.8000) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (15.8400, 52.7000) - (1536.9600, 68.2600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

Metal5 runs east-west, as the rails do, so a Metal5 strap can join a rail
only through the via stacks that drop from TopMetal1. Those stacks land on
Metal5 next to the straps of the other net and were dropped, which left bands
of about 15 um of rails without a connection around every strap. Moving the
straps to mid-row (clear of the rails) and onto rails of their own net, with a
pitch of 13 and 14 rows, gave the same bands.

Fix
---

The core grid is now Metal1 rails joined straight to TopMetal1 straps (4 um
wide, 75.6 um pitch), which are the block's supply pins. Metal5 carries the
SRAM grid, straps 2.2 um wide every 20.16 um over the full height of every
SRAM, joined to the SRAM's upright Metal4 pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) and to TopMetal1. Elsewhere Metal5 stays free for signals, which
the pass-through and the SRAM pin edges need.

============================  ================  ===============
Figure                        Before            After
============================  ================  ===============
Grid on the stand-in netlist  PDN-0179, failed  built
Rails without a connection    bands of 15 um    none reported
VDDARRAY! on VDD              not reached       4 of 4 SRAMs
============================  ================  ===============

Static IR drop was not measured. The grid was developed on a scratch stand-in
netlist of the same ports and SRAMs while the RTL units were missing; the
figures after it are from the full design.
