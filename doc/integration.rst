Integration notes
=================

These notes are for the chip team that places ``padstow_ifr``. The block is
hard and flat, with all pins on its west, south and north edges and its supply
pins on TopMetal1.

Views
-----

``make final`` writes the hand-off views under ``build/padstow_ifr/``:

===========================  ==================================================
View                         File
===========================  ==================================================
GDS                          ``final/padstow_ifr.gds``
DEF and netlist              ``final/padstow_ifr.def``, ``final/padstow_ifr.v``
abstract LEF                 ``views/padstow_ifr.lef``
Liberty, slow and fast       ``views/padstow_ifr_slow.lib``, ``views/padstow_ifr_fast.lib``
constraints                  ``views/padstow_ifr.sdc``
parasitics                   ``final/padstow_ifr.spef``
pin order                    ``flow/pins/padstow_ifr.pins``
===========================  ==================================================

Each Liberty view is written in a session with only its own corner loaded, and
from constraints without the driving cell of the ports, so that neither view
carries the other corner's delays.

Supplies
--------

VDD and VSS are TopMetal1 straps, 4 um wide at a pitch of 75.6 um, running the
full height of the core. The chip connects to them from TopMetal2, which the
block leaves empty. The static drop inside the block counts against the
specification's 3% per rail together with the chip's own drop, so the chip
must budget what is left.

Clocks and resets
-----------------

``clk`` (137.5 MHz) and ``ring_clk`` (25 MHz) are asynchronous. Every path
between them goes through the four-phase ring handshake and its
synchronizers, bounded in the constraints by a maximum delay of one ``clk``
period without clock latency. The chip must not time them as related clocks.

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released inside
the block. Each must stay low for at least 300 ns. A reset of one alone is
allowed at any time; what the other domain sees is stated in the Padstow-IFR
specification, section "Register ring and clock domains".

Port timing
-----------

The port budgets are the specification's, measured from the mean clock
arrival at the port registers:

================  ==========  ===================
Ports             Clock       External delay
================  ==========  ===================
``mod_*``         ``clk``     2.9 ns in and out
``dac_*``         ``clk``     3.6 ns out
``fb_*``          ``clk``     3.3 ns in
``adc_in``        ``clk``     2.9 ns in
``adc_out``       ``clk``     2.9 ns out
``ring_*``        ring_clk    16 ns in and out
``scan_*``        both        40% of the period
================  ==========  ===================

``adc_in`` reaches ``adc_out`` through exactly two ``clk`` registers, which
the monitor receiver counts in its latency budget. Both stages are on the
scan chains.

Test
----

Eight scan chains, stitched by location: chains 0 to 6 on ``clk``
(``scan_in[0]`` to ``scan_in[6]``), chain 7 on ``ring_clk``. In shift mode
``scan_mode`` and ``scan_en`` are high and both clocks run at 25 MHz.
``scan_mode`` holds the clock gates open and takes the reset synchronizers
out of the reset path.
