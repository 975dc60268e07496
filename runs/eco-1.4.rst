Release 1.4: the time-base load and table-swap fixes by functional ECO
======================================================================

Release 1.4 brings the two fixes of review rows F1 and F2 into two released
layouts: ``padstow_ifr_eco2`` on release 1.1's final layout (7.27 ns) and
``padstow_ifr_f150_eco2`` on the grade's (6.66 ns). Both run release 1.1's ECO
stages (``make eco2``, ``make f150-eco2``) with a spare-cell stage between the
apply and route stages. The figures below come from the builds in the
working checkout at commit ``3701674`` and from the sign-off runs
``eco2_record`` and ``f150_eco2_record`` on them, the runs that recorded the
levels' rows in runs/signoff.csv. Run ``release-1.4`` rebuilt both layouts
byte for byte (runs/release-1.4.rst).

The change
----------

The RTL patches (``eco2/rtl.patch``, ``f150_eco2/rtl.patch``) are 3,975 and
2,717 bytes. Each holds the evaluator's pending values and slopes through
their D input at a load, gates the predistorter's bank flip with
``swap_taken``, moves ``ID`` to revision 3 and adds the ``bank_agreement``
assertion. At release 1.1 the patch also opens the evaluator's clock gates in
front of reset registers during reset, as the grade's RTL has done since
release 1.3. Without it the mutant check's no-mutant baseline failed: the
``memtest`` run from a random start read ``RATIO_SAT`` set, because the
pending set kept random values behind a closed gate.

The patch stage matched the patched synthesis against the starting layout's
final netlist by register name:

=========================================  =============  ==================
Patch stage                                ``eco2``       ``f150_eco2``
=========================================  =============  ==================
registers added or removed                 0              0
registers with a changed next-state cone   300            293
gates copied from the new synthesis        601            594
endpoints reconnected                      300            293
nets of the release reused                 709            693
net pairs used as simulation showed them   35             0
patch script lines                         907            893
=========================================  =============  ==================

The 288 pending value and slope bits each get a hold multiplexer, and the
rest is the flip gate, the ``ID`` constant and, at release 1.1, the clock gate
enables. The 35 pairs at release 1.1 are cones above the stage's gate limit
of 250, which are matched by simulation. ``make eco2-equivalence`` proves the
whole final netlist against the patched RTL, so none of them rests on
simulation alone.

Layout
------

The patch's cells are placed beside their logic with every standing cell
locked. The spare stage then places 69 clusters of nine cells and their four
tie cells in each level (621 spares and 276 ties, 1.07% and 1.06% of the
cells), and the route stage repairs the new logic and routes the touched
nets and the tie nets.

======================================  ==================  ==================
Figure                                  ``eco2``            ``f150_eco2``
======================================  ==================  ==================
cells added (patch, repair, spares)     1,639               1,619
cells removed (dead gates)              355                 353
cells resized, moved                    0, 0                0, 0
nets routed again, flow                 1,682               1,646
setup, slow corner, flow (before)       +0.361 (+0.444) ns  +0.237 (+0.344) ns
hold, fast corner, flow (before)        +0.075 (+0.075) ns  +0.082 (+0.082) ns
accumulator loop (``make check-loop``)  +1.441 ns           +1.439 ns
======================================  ==================  ==================

The flow's figures are the ECO figures stage on both extracted layouts, in
one session. Sign-off's figures are in the next section.

Burn-down by class, from the route stage's log:

==========================================  ============  ==============
Class                                       ``eco2``      ``f150_eco2``
==========================================  ============  ==============
setup after the patch's global route        -7.617 ns     -5.522 ns
slew, fanout, capacitance violations        3, 4, 3       2, 5, 2
buffers inserted by repair                  141           128
hold endpoints below the 0.1 ns margin      12            0
setup after repair                          +0.361 ns     +0.237 ns
router markers, passes 1, 2, 3              696, 24, 0    625, 3, 0
antenna violations, global route estimate   5             0
antenna nets after detailed route           0             0
==========================================  ============  ==============

The -7.6 and -5.5 ns are the patch's new gates driving long nets before
repair buffers them. Hold repair left 12 endpoints at release 1.1 between 0
and the 0.1 ns margin (the router's warning RSZ-0064), and sign-off reads
+0.066 ns there. No setup repair was needed after the design repair.

A fresh global route of each final layout, beside one of its starting
layout, reads:

=========================================  ======================  ======================
Fresh global route                         release 1.1 / ``eco2``  grade / ``f150_eco2``
=========================================  ======================  ======================
overflow, total                            2 / 15                  0 / 3
most used window west of the playout SRAM  96% / 96%               97% / 95%
=========================================  ======================  ======================

The detailed routes are clean, but the fresh global route of ``eco2`` shows
eight Metal2 gcells over capacity, the worst 49 um west of the mouth of the
channel between the playout and segment SRAMs, against one at release 1.1.
The grade's level shows three Metal4 gcells. In the level's picture
(doc/layout_eco2.png) a trail of the patch's cells runs from the evaluator
towards that channel mouth, and Metal4 and Metal5 there are also the most
used of their layers. Which nets fill those gcells was not traced.

Sign-off
--------

=============================================  ======================  ======================
Sign-off figure                                ``eco2`` (release 1.1)  ``f150_eco2`` (grade)
=============================================  ======================  ======================
verdict                                        OPEN on the pending     PASS
                                               ``equiv`` row
setup, func, slow corner, 5% OCV               +0.203 (+0.252) ns      +0.187 (+0.241) ns
hold, func, fast corner                        +0.066 (+0.066) ns      +0.072 (+0.069) ns
setup, shift at 25 MHz, slow corner            +14.91 (+14.91) ns      +15.18 (+15.18) ns
port registers from the mean clock arrival     0.104 ns                0.140 ns
static drop                                    0.061%                  0.071%
power, workload                                42.6 mW                 47.5 mW
cells added, removed, moved                    1,639, 355, 0           1,619, 353, 0
nets rerouted (goal at most 2,700)             2,493                   2,418
coverage, lines and branches                   99.15%, 98.47%          99.83%, 99.61%
mutants caught, all and control                29 of 30, 18 of 20      30 of 30, 18 of 20
throughput                                     1,000 per 1,000 cycles  1,000 per 1,000 cycles
=============================================  ======================  ======================

The figures in brackets are the predecessor's at its release. At release
1.1's level the ``equiv`` item leaves 68 next states undecided, all
multiplier outputs: release 1.1's 23 of ``u_farrow.g_part[0].scaled_e8``, 29
of ``u_evaluator.part_high`` and ``part_low`` and 16 of ``u_lms.product``.
The flat synthesis of the patched RTL recodes these products other than
release 1.0's synthesis did, whose cells both ECOs keep. The row is pending
with a ``tool:`` reason, and ``make eco2-equivalence`` proves the final
netlist equal to the patched RTL. At the grade's level sign-off proves it
outright: the grade's own synthesis made the cells that the ECO keeps.

Worst paths
-----------

From ``make eco2-worst-paths`` and ``make f150-eco2-worst-paths`` on the
sign-off runs' parasitics, within 1 ps of sign-off:

* ``eco2``, +0.203 ns: ``u_regs.command_addr[1]`` to ``u_regs.ack_rdata[23]``,
  the register file's read multiplexer that release 1.1's patch rebuilt
  (``eco1_`` NAND4 0.80 ns, the address flop 0.71 ns, a 0.57 ns buffer). The
  ``ID`` constant of revision 3 enters this multiplexer. It was +0.252 ns at
  release 1.1. Next at +0.228 ns is the evaluator's product from the segment
  read data, a released path.
* ``f150_eco2``, +0.187 ns: ``u_evaluator.pend_value[0][46]`` to
  ``u_timing_acc.ratio_ramp[25]``, the pending ratio into the ratio ramp, 38
  cells deep. It starts behind the pending set's clock gate, whose branch
  arrives 1.61 ns into the cycle against 1.43 ns at the ramp. The plan named
  this path (+0.284 ns before the ECO). The pending register's output now
  also drives its own hold multiplexer (0.57 ns clock to output at 51 fF),
  and repair rebuffered the new logic around it. How much each costs was not
  separated.
* Hold at both levels is set by released paths: ``u_lms.tab_b_din`` into a
  table SRAM's port B and ``dac_data`` to the port, both at +0.066 to +0.072 ns.

Views
-----

Each level's views were written one corner a session and read back alone
(``make eco2-own-checks``, ``make f150-eco2-own-checks``). Every port group
reads within 0.10 ns of the flat timing at both corners.

What was not done
-----------------

* The mutant survivors at release 1.1's level are 20, 90 and 96, on lines
  that release 1.4 does not change. Their analysis in
  runs/mutant-survivors.rst was not repeated on the new RTL.
* The overflow of the fresh global routes was not traced to nets in this
  record. Release 1.5 traced ``eco2``'s 15 edges (runs/groute-eco2.rst): 13
  lie in the evaluator, where two select lines pulled the hold multiplexers
  east, and 2 at the channel mouth.
