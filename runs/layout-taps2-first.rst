First layout of the two-tap derivative
======================================

The derivative was built from the full RTL patch with ``make taps2-final
THREADS=4`` (59,013 cells after synthesis, channels A, B and C of 438.48,
94.50 and 91.52 um). Every stage ran through to the GDS in about two minutes.
Two faults showed on the first layout.

Scan input without a buffer
---------------------------

``signoff run --only slack,electrical`` passed slack and failed one item::

    FAIL  electrical   18 of 19 items passed, 141 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]

Timing repair at placement removed 1,151 buffers (RSZ-0059), and the buffer
that scan stitching had put behind ``scan_in[6]`` was one of them. Release
1.0's placement removed none. The derivative's placement script sets the
stitched scan port buffers dont-touch right after stitching, and the next
sign-off run passed electrical with 19 of 19 items.

Global route over capacity
--------------------------

The global router left a few gcell edges one track over the capacity that its
layer adjustments leave (GRT-9010, all with free tracks), at the south-west
corner of channel A above the playout SRAM and at the west mouth of
channel B. Detailed routing then finished with no marker. Release 1.0 had no
such edge. We tried to relieve them from the floorplan; each trial below ran
to global route in its own folder with the rest unchanged.

=====================================================  ==============================
Trial                                                  Edges over after repair
=====================================================  ==============================
derived heights (layout of record)                     6
channels B and C raised to 139 um, A 344.78 um         192 (333 tracks)
channels capped at 60% cell density                    route failed (GRT-0116)
west 60 um of each channel capped at 30%               52
``PLACE_DENSITY`` 0.58 / 0.66                          6 / 25
``MACRO_WEST_HALO`` 18 / 30 um                         13 / 68
``MACRO_HALO`` 16 um                                   10
``CHANNEL_DENSITY`` 0.5 / 0.7 (heights re-derived)     95 / 10
table SRAMs flush with the column's west edge          56
=====================================================  ==============================

Taller channels B and C filled with the LMS updater, and the core margin east
of the tables, the only vertical path between channels B and C there, went to
114% of its tracks. Capping the density pushed the SRAM pin logic out of the
channels, so the wires to the pins crossed the channel mouths instead. No
trial beat the derived heights, which stay. The 6 edges are an open item
against the target of no overflow.

Figures
-------

=================================  ==================  ==================
Figure                             First layout        Layout of record
=================================  ==================  ==================
placed worst setup (slow)          +0.553 ns           +0.560 ns
global route, edges over capacity  8                   6
router markers                     0                   0
final worst setup, flow (slow)     +0.475 ns           +0.524 ns
final worst hold, flow (fast)      +0.043 ns           +0.068 ns
sign-off setup / hold              +0.401 / +0.027 ns  +0.445 / +0.056 ns
sign-off electrical                18 of 19            19 of 19
=================================  ==================  ==================

The sign-off figures are from ``--only slack,electrical`` runs, one on each
layout. DRC, LVS, drop, antennas, equivalence of the routed netlist and the
own checks of the derivative were not run on these layouts.
