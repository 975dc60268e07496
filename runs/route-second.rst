Back end: layout of record
==========================

The third layout (``make final`` after the SRAM gap, the port buffers and the
scan-input buffers) is the one that the whole sign-off run of record reads.

.. code-block:: text

   place: worst setup slack 0.526 ns, total 0.00 ns (slow); worst hold slack -0.268 ns (fast); 55113 cells, 823585 um2
   cts: worst setup slack 0.428 ns, total 0.00 ns (slow); worst hold slack 0.100 ns (fast); 56284 cells, 844015 um2
   groute: worst setup slack 0.482 ns, total 0.00 ns (slow); worst hold slack 0.100 ns (fast); 57251 cells, 849455 um2
   route: 0 router markers
   route: worst setup slack 0.540 ns, total 0.00 ns (slow); worst hold slack 0.076 ns (fast); 57251 cells, 849455 um2

Congestion: global routing ended with no overflow on any layer, so the router
wrote no congestion report (it lists only overflowing cells), and detailed
routing converged with no marker. We did not draw a congestion map, so the
spread of use by layer and region is not recorded. The layout picture
(doc/layout.png) shows the logic densest west of channel A and around the
playout SRAM's pin edge, which matches the data flow.

On the final layout (``make checks``, extracted), the SRAM clock pins arrive
at 0.457 to 0.469 ns at the slow corner, 0.43 to 0.44 ns ahead of the mean
register arrival of 0.896 ns, close to the 0.45 ns that the clock tree stage
aims at. At the fast corner they lead by 0.19 ns. Register skew on ``clk`` is
0.301 ns slow and 0.130 ns fast by this script's own reading (the range of
all register arrivals), and the worst port register lies 0.172 ns from the
mean against a limit of 0.218 ns.
These figures were later found to be read without the extracted wires (run
record "Layout checks: wires missing from the clock arrivals").

The flow's own figures at each stage come from wires estimated by the layout
tool; the sign-off run extracts parasitics afresh, and its slack is the one
that counts (see the sign-off run records).
