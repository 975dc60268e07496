Closing sign-off of the 150 MHz grade
=====================================

``signoff run signoff/padstow_ifr_f150.toml -j 8 --record`` ran in the
working checkout at commit ``f071027`` (run ``f150_third``) on the layout of
run ``f150-s4``: the grade's RTL with the reset fix of commit ``07ccd51``,
built by ``make f150-final THREADS=6``. It judged both modes at every corner
and wrote the grade's 17 figures into runs/signoff.csv, which the release run
then compares.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 51 s
   PASS  slack        39 of 39 items passed, 156 s
   PASS  lvs          11 of 11 items passed, 482 s
   PASS  gatesim      24 of 24 items passed, 649 s
   PASS  rtl          7 of 7 items passed, 761 s
           note: not a full proof: 648 of 19381 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 773 s
   PASS  drc          3 of 3 items passed, 1395 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS padstow_ifr_f150: 29 passed

DRC ran with the kit's extra rules, since the run had no release bars. The
own checks (``make own-checks-f150`` with this run's parasitics) all passed,
and ``make own-check-faults-f150`` shows each of them failing on its broken
input.

Burn-down
---------

No run of the grade's layout had a timing, electrical, routing, DRC, LVS or
drop violation, so nothing was burned down in the layout. The failures on the
way were all in verification, each fixed at its cause:

================================  ================  ==========================================
Class                             Run               Cause and fix
================================  ================  ==========================================
Bench, ID read                    ``f150_first``    release 1.1's bench against the grade's
                                                    ``ID``; the grade's bench (``f071027``)
Bench, latency argument           ``f150_second``   the grade's runs need ``+port_latency``;
                                                    added to every run of the design file
Mutant baseline, ``memtest``      ``f150_bench1``   registers behind closed clock gates missed
                                  (own folder)      their reset from a random start; gates open
                                                    during reset (``07ccd51``)
Record                            ``f150_first``    no figures yet; written by this run
================================  ================  ==========================================

Figures
-------

=======================================  ============================  ==============================
Target                                   Specification                 ``f150_third``
=======================================  ============================  ==============================
Setup, func, slow corner, OCV 5%         6.66 ns                       +0.241 ns
Hold, fast corner                        met                           +0.069 ns
Scan shift setup, slow and fast          met                           +15.18 ns, +18.09 ns
Outline                                  at most 2,291,000 um2         2,290,020 um2, release 1.0's
Starting utilization                     at most 56%                   54.27%
Cells after synthesis                    plan 52,000; limit 66,000     51,660
Throughput                               1,000 per 1,000 cycles        1,000
Segment and table swaps, bit-exact       at least 20 each              152 and 47 (largest runs)
Latency, playout read to port            25 cycles, at most 27         25 (``check-latency``)
Accumulator loop                         one cycle, no exception       +1.435 ns (``check-loop``)
Pass-through                             two scanned stages            128 of 128 bits
Port registers from the mean arrival     bar 0.5 ns (plan 3%, 0.20)    0.144 ns
Scan                                     eight chains                  7 x 838, 136; flushed
Static drop                              3% per rail                   0.071%
Power, workload                          none                          47.4 mW
Coverage                                 90%                           99.8% lines, 99.6% branches
Mutants                                  26 of 30, 14 of 20            30 of 30, 18 of 20
Pins against release 1.1's abstract      all 478                       478 (``f150-same-pins``)
DRC with extra rules, LVS, antennas      clean                         clean
Global route                             no overflow                   none
=======================================  ============================  ==============================

Worst paths
-----------

From ``make worst-paths`` on this run's parasitics (within 3 ps of the
command's figures):

* Setup, func, slow, +0.241 ns: ``u_predistorter.g_tap[0].table_e21[16]``
  (table data at the SRAM pins, E21) to ``qq_e22[31]`` (complex product,
  E22). Two ``inv_1`` stages that repair put on the long table-data net take
  0.51 and 0.40 ns, wire is 1% of the delay, and the capture clock is
  0.12 ns early. This is the plan's predistorter path, and a stronger driver
  there is where more margin would come from. The next paths are the LMS
  read data into the table write data (+0.281 ns) and the block marker into
  the ratio ramp (+0.284 ns).
* Hold, fast, +0.069 ns: ``adc_in[24]`` to ``u_passthrough.stage1[24]``, an
  input buffer straight into the first pass-through stage under the port's
  zero minimum delay, with the capture clock 0.07 ns late.
* Shift setup, slow, +15.18 ns: ``rst_n`` to the reset pin of
  ``u_regs.cfg_step_shift[1]`` through the reset buffer tree (recovery).
  The shift paths themselves have more.

The views were written and read back alone against flat timing at both
corners (``make readback``), every group within the 0.10 ns tolerance.

Not checked
-----------

* Metal density, the inside of the SRAMs (DRC and LVS), capture-mode timing
  and ATPG, as at the other levels.
* The ``rtl`` check's proof leaves 648 compare points, mostly the CORDIC's
  x registers, to 20,000 random cycles.
* The bench never simulates a synchronizer that resolves late, so reads at
  the 11th edge outside the window and at the 12th are allowed but not seen.
