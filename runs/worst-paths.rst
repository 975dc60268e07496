Timing: worst paths of the run of record
========================================

These tables come from the whole sign-off run of record, ``full_sixth``
(``make signoff`` on a clean checkout of commit ``66fd976``), whose last step
runs ``make worst-paths`` against that run. The same tables came from
``full_fifth`` on the same layout, to the last digit. The target opens
the finished layout in the layout tool four times, once for each mode (func,
shift) and corner (slow, fast), reads the parasitics that the sign-off run
``full_sixth`` extracted and the flow constraints with ``MODE`` set, and writes
a full report of the five worst paths of every path group under
``build/padstow_ifr/reports/``. A script then builds the tables from those
reports. It fails on a report that is empty, cut short or holds a line that it
cannot read, on a layout whose DEF differs from the one that the run judged
(SHA-256 against the run's ``report.json``), and on a worst slack more than
5 ps from the run's figure. ``make worst-paths-fault`` shows it failing on a
cut report and an empty one (tests/cases/worst_paths).

Match with sign-off
-------------------

===========  ===============  ==============  ================  ==========
Mode, check  Corner           This run (ns)   full_sixth (ns)   Difference
===========  ===============  ==============  ================  ==========
func setup   slow_1p08V_125C  0.5192          0.5197            -0.5 ps
func hold    fast_1p32V_m40C  0.0708          0.0678            +3.0 ps
shift setup  slow_1p08V_125C  14.9257         14.9267           -1.0 ps
shift hold   fast_1p32V_m40C  0.0708          0.0678            +3.0 ps
===========  ===============  ==============  ================  ==========

The layout is the one that ``full_sixth`` judged, and so are the parasitics
and constraints, yet the layout tool's delays differ from the sign-off timer's
by about 1 ps on a path. Register paths therefore agree to within 1 ps. Port
paths differ by up to 5 ps for another reason. The port budgets count from a
register near the mean clock arrival, which the sign-off command's SDC procedure
picks, and under the layout tool it picks a different one
(``u_lms.g_entry[2].held_due[0]``, early arrival 0.5997 ns at the fast corner)
from the one that the run used (``u_lms.marks[0][171]``, 0.5951 ns). Every
input port path then reads about 4.6 ps better at the fast corner. As a
one-off check we timed the same DEF, SPEF and constraints in OpenROAD, which
gave 0.519656 ns setup and 0.237217 ns hold at the slow corner, the run's
figures to the last digit.

The five setup paths are the run's five in the same order. The five hold paths
are also the run's five, but the run puts the four port paths first
(``adc_in[101]`` and ``adc_in[52]`` at 0.0678 ns, ``adc_in[38]`` at 0.0686,
the SRAM input at 0.0708, ``adc_in[39]`` at 0.0718).

Setup, mode func, slow corner
-----------------------------

Slack and skew are in ns. Skew is the capture clock's arrival less the launch
clock's. A stage delay is a cell's delay from its input to its output. Wires
between cells are counted apart and appear among the largest only on the port
paths.

====  =========================================  ======================================  ======  =============================================  ======
Path  Start                                      End                                     Slack   Largest stages (ns)                            Skew
====  =========================================  ======================================  ======  =============================================  ======
1     ``u_cordic.g_step[11].z[18]``              ``u_cordic.g_step[14].y[19]``           0.5192  0.380 xnor2_1, 0.366 clock to Q, 0.322 and4_1  -0.115
2     ``u_farrow.result[0][1]``                  ``u_cordic.g_step[2].y[19]``            0.5276  0.566 clock to Q, 0.247 xor2_1, 0.244 a21o_1   -0.322
3     ``u_evaluator.position[3]``                ``u_evaluator.part_low[59]``            0.5503  0.425 clock to Q, 0.279 buf_2, 0.271 o21ai_1   -0.137
4     ``u_predistorter.g_tap[0].table_e21[25]``  ``u_predistorter.g_tap[0].iq_e22[30]``  0.5517  0.378 clock to Q, 0.327 buf_2, 0.325 inv_1     -0.129
5     ``u_evaluator.position[3]``                ``u_evaluator.part_low[58]``            0.5607  0.425 clock to Q, 0.279 buf_2, 0.271 o21ai_1   -0.128
====  =========================================  ======================================  ======  =============================================  ======

What limits each:

* Path 1: logic depth in the CORDIC rotator. A register stage spans three
  micro-rotations (steps 11 to 13), each a 20-bit add whose sign steers the
  next, so 37 cells lie on the path and no stage delay stands out.
* Path 2: wire and clock skew between the Farrow interpolator and the
  CORDIC. The Farrow output register drives 81 fF on six loads (0.566 ns to Q), and its
  clock arrives 0.32 ns after that of the CORDIC register.
* Path 3: the evaluator multiplier. The block position is one operand, and its
  product with the coefficient fills ``part_low``.
* Path 4: the predistorter's complex multiply of the table gain read at the
  SRAM pins (``table_e21``) with the sample.
* Path 5: as path 3, one bit lower.

None of them is an SRAM access, a port budget or the accumulator loop. Wires
before cell inputs take at most 1% of any of these paths.

Hold, mode func, fast corner
----------------------------

====  =====================================  ==============================================  =======  ==================================================  ======
Path  Start                                  End                                             Slack    Largest stages (ns)                                 Skew
====  =====================================  ==============================================  =======  ==================================================  ======
1     ``u_lms.tab_b_din[53]``                ``g_table[1].u_table_ram.u_macro/B_DIN[21]``    0.0708   0.155 clock to Q, 0.081 buf_1, 0.058 hold buf_1     -0.171
2     ``adc_in[52]`` (port)                  ``u_passthrough.stage1[52]``                    0.0725   0.072 input buf_1, 0.013 port, 0.004 wire           +0.068
3     ``adc_in[101]`` (port)                 ``u_passthrough.stage1[101]``                   0.0726   0.067 input buf_1, 0.010 port, 0.003 wire           +0.058
4     ``adc_in[38]`` (port)                  ``u_passthrough.stage1[38]``                    0.0734   0.076 input buf_1, 0.009 port, 0.003 wire           +0.069
5     ``adc_in[39]`` (port)                  ``u_passthrough.stage1[39]``                    0.0766   0.077 input buf_1, 0.010 port, 0.003 wire           +0.069
====  =====================================  ==============================================  =======  ==================================================  ======

What limits each:

* Path 1: the SRAM's hold time on its write data (0.376 ns at the fast
  corner). Its clock branch arrives 0.171 ns before the launching register's
  clock, which eases hold, and a hold buffer pads the path.
* Paths 2 to 5: the port budget of the monitor bus. Its input delay is 0 ns
  at the mean clock arrival, the path is one input buffer, and the first
  pass-through stage is clocked 58 to 69 ps after the reference register.

Mode shift
----------

============  ================================================  =======  ======  ==========================================
Check         Path                                              Corner   Slack   What limits it
============  ================================================  =======  ======  ==========================================
Setup         ``rst_n`` to ``u_lms.tab_b_din[28]`` ``RESET_B``  slow     14.926  the 20 ns bound on the reset pin in shift
                                                                                 mode, through 26 cells of the reset tree
Hold          as hold path 1 of mode func                       fast     0.0708  the SRAM's hold time on its write data
============  ================================================  =======  ======  ==========================================

The shift paths of ``clk`` themselves have far more slack: the worst, from
``scan_in[4]``, has 22.81 ns.

Not covered
-----------

* The typical corner was not timed here, and neither were setup at the fast
  corner nor hold at the slow one beyond their worst figure in the session
  logs (func setup 3.1184 ns fast, hold 0.2375 ns slow).
* The reports hold five paths of each path group, one to an endpoint, so a
  second path to the same endpoint is not listed.
* The limit of each path is our reading of its report and of the RTL. The
  script gives the stage delays and skew, not the cause.
