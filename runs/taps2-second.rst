Whole sign-off of the two-tap derivative
========================================

With the eight figures of run ``taps2-first`` written to ``runs/signoff.csv``
from its report (commit ``ae6ff3b``), ``signoff run
signoff/padstow_ifr_taps2.toml -j 6`` ran again on the same layout (final DEF
SHA-256 ``c1254091...``) in the working checkout at commit ``1a3d2b5``. This is
run ``taps2-second``. It judged both modes at every corner.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 110 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  slack        39 of 39 items passed, 149 s
   PASS  rtl          7 of 7 items passed, 834 s
           note: not a full proof: 632 of 22919 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 856 s
   PASS  lvs          11 of 11 items passed, 866 s
   PASS  mutants      2 of 2 items passed, 1698 s
   PASS  drc          3 of 3 items passed, 1790 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS padstow_ifr_taps2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``taps2-first`` (runs/taps2-first.rst): setup
+0.445 ns at the slow corner, hold +0.056 ns at the fast one, drop 0.058%,
44.8 mW, 99.3% of lines and 98.7% of branches covered, 29 of 30 and 17 of 20
mutants caught with the same survivors. The own checks were not run again;
``taps2-first`` ran them on the same layout, and all passed.

The derivative is signed off at this layout, but it is not released: the
items under "Open" in runs/taps2-first.rst stand, the global route's six
edges over the derated capacity among them.

Worst paths
-----------

The layout that this run judged is the one that the flow of commit
``f996b34`` builds (final DEF SHA-256
``c12540919ae6a10ed1111a6782f276dd8d4048ba3f7705f308115da98f5baf08``, rebuilt
byte for byte by ``taps2-first`` at ``505a7f2``). ``make worst-paths`` with the
variables of ``own-checks-taps2`` timed it in the layout tool with this run's
parasitics, after checking that hash against this run's ``report.json``. Its
worst slacks agree with the run within the script's tolerance of 5 ps:

===========  ===============  ================  ==================  ==========
Mode, check  Corner           Layout tool (ns)  taps2-second (ns)   Difference
===========  ===============  ================  ==================  ==========
func setup   slow_1p08V_125C  0.4454            0.4452              +0.2 ps
func hold    fast_1p32V_m40C  0.0558            0.0561              -0.3 ps
shift setup  slow_1p08V_125C  14.2106           14.2118             -1.2 ps
shift hold   fast_1p32V_m40C  0.0558            0.0561              -0.3 ps
===========  ===============  ================  ==================  ==========

The run's own reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in
its folder) put the same path first in each case. Logic depth counts the cells
between launch and capture. Wire share is the part of the data path delay
spent between a driver's output and the next input, as in "Timing: worst
paths of the run of record".

============  =========================================  ==============================================  ========  =====  =======
Check         Start                                      End                                             Depth     Wire   Slack
============  =========================================  ==============================================  ========  =====  =======
func setup    ``u_predistorter.g_tap[1].table_e21[23]``  ``u_predistorter.g_tap[1].iq_e22[30]``          32 gates  1.3%   0.4452
func hold     ``adc_in[2]`` (port)                       ``u_passthrough.stage1[2]``                     1 buffer  6%     0.0561
shift setup   ``rst_n`` (port)                           ``u_lms.marks[0][26]`` ``RESET_B``              25 cells  1.4%   14.2118
============  =========================================  ==============================================  ========  =====  =======

The worst hold path in mode shift is the one of mode func. The scan chains
themselves have far more slack in shift, the worst being 22.78 ns from
``u_cordic.g_step[2].y[1]`` to ``scan_out[5]``.

Setup, func, slow corner (sign-off report, slack in ns):

.. code-block:: text

                       0.0738    0.0014    1.7047 ^ u_predistorter.g_tap[1].table_e21[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        1    2.3896    0.0508    0.3256    2.0303 ^ u_predistorter.g_tap[1].table_e21[23]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        6  161.8470    1.0223    0.7959    2.8263 ^ rebuffer8711/X (sg13g2_buf_1)
        7   28.3934    0.3631    0.5994    3.4257 v _060006_/Y (sg13g2_inv_1)
                       0.0988    0.0002    7.9176 ^ u_predistorter.g_tap[1].iq_e22[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                       0.0773    0.0021    8.7904 ^ u_predistorter.g_tap[1].iq_e22[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                           0.4452   slack (MET)

Hold, func, fast corner:

.. code-block:: text

                       0.0215    0.0018    0.6564 ^ u_predistorter.sample_e24[28]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   22.8064    0.0205    0.0116    0.6680 v adc_in[2] (in)
        1   20.0536    0.0482    0.0646    0.7326 v input51/X (sg13g2_buf_1)
                       0.0333    0.0034    0.7275 ^ u_passthrough.stage1[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                           0.0561   slack (MET)

Setup, shift, slow corner:

.. code-block:: text

        2    5.7724    0.0367    0.0078    0.0078 ^ rst_n (in)
                       0.3034    0.0027    5.4820 ^ u_lms.marks[0][26]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                20.0000   20.0000   max_delay
                                          14.2118   slack (MET)

The setup slack of +0.445 ns is set by tap 1 of the predistorter. Its table
read register sits at the pins of ``g_table[2]`` and ``g_table[3]`` in channel
C, bit 23 at x = 1,787 um, and the complex multiplier that it feeds lies 800
to 1,000 um west of it (x = 785 to 1,011 um). One net of 1,073 um routed
length carries the bit there, driven by a ``buf_1`` that timing repair left
because the path met. That buffer takes 0.80 ns on its 162 fF and hands a 1.02
ns slew to the next inverter, which takes 0.60 ns, so these two gates take 1.4
ns of the 6.2 ns data path. The wire's own delay is small (1.3%), and its load
does the harm. Both flops are clocked behind the predistorter's clock gate,
and the launch flop's leaf arrives 0.18 ns after the capture flop's. No SRAM
access, port budget or accumulator loop is on the path.

We would next give the long nets from the table read registers of both taps
to their multipliers a strong driver, by a placement repair with a setup
margin or a wire length limit in the design repair. That should return most
of the 1.4 ns. The next path, CORDIC steps 2 to 5 at +0.469 ns, is logic
depth, as in release 1.0.

Hold is the monitor bus port budget, as in release 1.0. Its input delay is
0 ns at the reference register that the constraints pick (now the tap-sum
register ``u_predistorter.sample_e24[28]``), the path is one input buffer,
and the first pass-through stage is clocked 71 ps after the reference. The
shift-mode setup path is the 20 ns bound on the reset pin in mode shift,
through the scan-mode reset multiplexer and 24 buffers to the LMS marks in
the south-west.

The typical corner was not timed here, and neither were setup at the fast
corner and hold at the slow one beyond their worst figures in the session logs
(func setup 3.0971 ns fast, hold 0.2356 ns slow). The reports hold one path to
an endpoint. The limit of each path is our reading of its report and of the
layout.
