Record sign-off of the release 1.6 respin
=========================================

Run ``respin_record``: ``signoff run signoff/padstow_ifr_respin.toml --record``
on the level's second layout (runs/respin-first.rst, run ``respin-second``),
whole and without the release bars, so with the kit's extra DRC rules. It
gave SIGNOFF PASS in 23 minutes, 30 items passed and none pending, and wrote
the level's rows of runs/signoff.csv. The level's own checks then ran on the
same layout (``make own-checks-respin`` with this run's parasitics), and all
passed, as did their fault cases (``make own-check-faults-respin``).

=============================================  ==========================  =======================
Figure                                         ``padstow_ifr_respin``      ``padstow_ifr_eco2``
                                                                           (release-1.5)
=============================================  ==========================  =======================
verdict                                        PASS                        OPEN, ``tool:``
setup, func, slow corner, 5% OCV, 200 ps       +0.530 ns                   +0.203 ns
hold, func, fast corner                        +0.074 ns                   +0.066 ns
setup, shift at 25 MHz, slow corner            +14.74 ns                   +14.91 ns
port registers from the mean clock arrival     0.078 ns                    0.104 ns
static drop                                    0.089%                      0.061%
power, workload                                42.8 mW                     42.6 mW
equivalence of the final netlist to the RTL    proved by sign-off          pending ``tool:`` row
frozen: pins, pin order, outline of 1.0        kept                        kept, with placement
                                                                           and clock tree of 1.1
DRC with the kit's extra rules, LVS, antennas  clean                       clean
coverage, lines and branches                   99.2%, 98.5%                99.2%, 98.5%
mutants caught, all and control                29 of 30, 18 of 20          29 of 30, 18 of 20
throughput                                     1,000 per 1,000 cycles      1,000 per 1,000 cycles
most segment and table swaps in a run          409, 29                     -
placed cells, utilization                      59,417, 56.8%               -
=============================================  ==========================  =======================

The mutant survivors are 20 (all) and 90 and 96 (control), those of
``padstow_ifr_eco2`` on the same RTL (runs/mutant-survivors.rst); their
analysis there was not repeated.

Own checks
----------

=============================================  ==========================================
Check                                          Result
=============================================  ==========================================
layout check, floorplan and placed             0 failed; utilization 53.37%, at most 56%
latency (``make check-latency``)               25 cycles
accumulator loop (``make check-loop``)         PASS, single cycle, no exception
pass-through (``make check-passthrough``)      128 of 128 bits through two scanned stages
scan shift (``make check-scan-shift``)         8 chains flushed (810, 810, 810, 809, 810,
                                               810, 809 and 136 flops)
test-mode loads (``make check-scan-mode``)     23 loads of 4 known kinds
pins against release 1.0                       478 of 478 (``make respin-same-pins``)
abstract against release 1.0                   470 pins differ only in antenna figures;
                                               header and obstructions equal
spares per tile                                66 of 66 tiles with logic, 621 spares
SRAM clock lead, setting against derivation    0.50 ns, equal
fresh global route                             no gcell edge of 175,584 over capacity
views read back alone, both corners            every port group within 0.10 ns
=============================================  ==========================================

The SRAM clock pins lead the mean ``clk`` register arrival by 0.489 to
0.538 ns at the slow corner on the routed layout. At the fast corner the same
branch leads by 0.204 to 0.236 ns, since the whole tree's insertion shrinks
with the corner, so the fast hold of the SRAM inputs also rests on the data
path, as at release 1.0; sign-off's hold passes there.

Worst paths, from ``make worst-paths`` on this run's parasitics, within 3 ps
of sign-off:

* Setup +0.530 ns: ``u_lms.read_data[0][16]`` to ``u_lms.tab_b_din[57]``,
  the updater's read data into the shadow table's write data. Next are the
  predistorter's table data into its complex product (+0.546 ns).
* Hold +0.073 ns: ``adc_in[49]`` into the pass-through's first stage.
* Shift setup +14.74 ns: ``rst_n`` to a reset pin of the updater.
