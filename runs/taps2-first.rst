First whole sign-off of the two-tap derivative
==============================================

``make signoff-taps2 THREADS=6`` ran in the working checkout at commit
``505a7f2`` (run ``taps2-first``). It rebuilt the derivative's stages at six
threads, which gave the final DEF of the four-thread build byte for byte
(SHA-256 ``c1254091...``), ran the sign-off command on
``padstow_ifr_taps2`` in both modes at every corner, and then the derivative's
own checks. The RTL is the patch of commit ``5afe404``, the derivative's RTL
freeze.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 110 s
   PASS  slack        39 of 39 items passed, 127 s
   PASS  bench        16 of 16 items passed, 306 s
   PASS  lvs          11 of 11 items passed, 474 s
   PASS  ir           2 of 2 items passed, 936 s
   PASS  rtl          7 of 7 items passed, 1308 s
           note: not a full proof: 632 of 22919 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 1701 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       10 of 11 items passed, 0 s
           fail listed: 8 figures are not in runs/signoff.csv (--record writes them)
   SIGNOFF FAIL padstow_ifr_taps2 (not signed off): 29 passed; failed: record

Every check passed but ``record``. Nine of the derivative's figures had been
recorded from the partial run ``taps2_prefill`` on the same layout, and all
nine agreed; the other eight (areas, wire length, endpoints) were not yet in
``runs/signoff.csv``. They were then written from this run's report, and the
whole sign-off ran again as ``taps2-second`` (runs/taps2-second.rst).

Figures
-------

=======================================  ============================  ==============================
Target                                   Specification or plan         taps2-first
=======================================  ============================  ==============================
Setup, func, slow corner, OCV 5%         7.27 ns                       +0.445 ns
Hold, fast corner                        met                           +0.056 ns
Scan shift setup, slow and fast          met                           +14.21 ns, +17.69 ns
Outline                                  1.4:1, 53% at start           2,028.68 x 1,449.06 um
                                                                       (2,939,669 um2)
Cells after synthesis                    plan 58,000; limit 78,000     59,007
Throughput                               1,000 per 1,000 cycles        1,000
Segment and table swaps, bit-exact       at least 20 each              152 and 111 (largest runs)
Latency, playout read to port            25 cycles, at most 27         25 (``check-latency``)
Accumulator loop                         one cycle, no exception       +2.012 ns (``check-loop``)
Pass-through                             two scanned stages            128 of 128 bits
Port registers                           3% of the period (0.218 ns)   0.061 ns slow, 0.024 ns fast
Scan                                     eight chains                  978, 6 x 977, 136; flushed
Static drop                              3% per rail                   0.058%
Power, workload                          none                          44.8 mW
Coverage                                 90%                           99.3% lines, 98.7% branches
Mutants                                  26 of 30, 14 of 20            29 of 30, 17 of 20
DRC, LVS, antennas                       clean                         clean
Global route                             no overflow                   6 gcell edges one track over
                                                                       the derated capacity
=======================================  ============================  ==============================

The own checks (``own-checks-taps2``) all passed: the layout check at
floorplan, placement and final, port registers and clock arrivals in both
modes at both corners, four-state reset on the RTL and the netlist, latency,
pass-through, the accumulator loop, scan shift through all eight chains, the
views and their read-back (every port group within the 0.10 ns tolerance of
flat timing, at most 0.096 ns; the reset group is not judged, as at the
one-tap level), the worst paths (within 1 ps of sign-off) and the congestion
report.

The mutant survivors are 20, 93, 96 and 104. They sit on the same lines as
release 1.1's survivors 20, 90, 96 and 104, analysed in "Mutant survivors of
the run of record"; the analysis was not repeated at two taps.

Open
----

* Global routing leaves 6 gcell edges one track over the capacity that its
  layer derating leaves, at channel A's south-west corner above the playout
  SRAM and at channel B's west mouth. All have free tracks, and detailed
  routing ended with no violation, but the target is no overflow. Eleven
  floorplan trials did not remove them (runs/layout-taps2-first.rst).
* The clock slew check of the own checks judges nothing at this level, as at
  the one-tap level, because the constraints set no clock-path transition
  limit. The sign-off command's clock checks passed.
* The bench never reaches the LMS update's saturation at two taps, and a
  model latency one cycle off is not seen by the bit-exact comparison (the
  latency rests on ``check-latency`` and the top's assertion).
* 632 of 22,919 compare points of the command's ``rtl`` check rest on random
  cycles. The equivalence proof of the placed netlist (CI's ``ci-taps2``) is
  a full proof.
* Metal density was not checked, and the SRAMs are black boxes to DRC and
  LVS.
