CI: time of each step
=====================

We ran ``.ci/run`` twice from a fresh clone with its own build folder, at six
threads for the layout steps. The sign-off step had twelve jobs in the first
run and six in the second. The machine was shared with other layout runs (a
load of about 19 on 15 cores), so the times are upper figures. With the
testbench passing, the sign-off step now also runs ``mutants`` and
``coverage``.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 37 s
   PASS  mutants      2 of 2 items passed, 196 s
   ci: ci-signoff passed in 198 s
   ci: 326 s

=====================================  ==============  ==============
Step                                   12 jobs (s)     6 jobs (s)
=====================================  ==============  ==============
flow-gates (synthesis to placement)    29              22
check                                  6 (failed)      13
check-fails                            23              15
equivalence                            22              17
early                                  48              44
ci-signoff (lock to coverage)          198             252
total                                  326             363
=====================================  ==============  ==============

The whole run takes about six minutes, far inside the 20 minutes that CI
aims at, so the steps stay in sequence. Mutants take most of the sign-off
step, and bench and coverage run beside them. Twelve jobs saved a minute over
six, and CI keeps twelve jobs and six layout threads.

The first run failed the layout check on two changes of the floorplan and
scan stitching that the check had not followed. It wanted the playout RAM to
abut table RAM 0, where the floorplan now leaves the ``MACRO_BACK_GAP`` of
7.56 um. It also lost chain 1 at a buffer that repair put between the last
flop and the scan output buffer:

.. code-block:: text

   check: FAIL macro_back_to_back     playout RAM on table RAM 0
   check: FAIL chain_1                804 flops on clk, reaches scan_out: 0, last stage safe: 1

The check now measures the gap against ``MACRO_BACK_GAP`` and walks back from
each scan output through buffers. In the second run all eight chains reach
their outputs, and the two broken layouts of ``check-fails`` still fail.

Mutants left seven survivors in both runs. 26 of 30 were caught over all
modules (at least 85% needed) and 17 of 20 in control logic (at least 70%),
so one more survivor over all modules would fail CI.

Fresh clone, run of record
--------------------------

On commit ``f42ae88``, a fresh clone ran ``.ci/run`` with an empty HOME and
``CI=true``:

.. code-block:: text

   ci: ci-signoff passed in 125 s
   ci: 227 s
   6 passed, 0 failed

``make final`` in the same clone then took 46 s and wrote a DEF identical,
byte for byte, to the one that the run of record read (md5
``886a4fab...``). The two GDS files differ by checksum; we did not compare
them further, and GDS records carry the time they were written.

On commit ``c48a4a0`` a second fresh clone passed all six steps in 198 s
(mutants 112 s of it).

On commit ``48c28c0``, after the bench gained the read-window sweep and the
259-slot swaps, a fresh clone run with an empty ``HOME`` passed all six steps
in 236 s (``ci-signoff`` 127 s of it, mutants 126 s).

Release 1.1
-----------

With the ECO's step (``ci-eco``: synthesis of the patched RTL, its
equivalence check against the patched RTL, and lock, design, bench, coverage
and mutants of the ECO level), ``.ci/run`` ran once from a fresh clone of
commit ``88a49d8`` with an empty ``HOME``, at four threads and four sign-off
jobs, while a whole sign-off run used six more cores. The times are upper
figures.

.. code-block:: text

   ci: flow-gates passed in 20 s
   ci: check passed in 9 s
   ci: check-fails passed in 14 s
   ci: equivalence passed in 15 s
   ci: early passed in 38 s
   ci: ci-signoff passed in 228 s
   ci: ci-eco passed in 269 s
   ci: 593 s
   7 passed, 0 failed

Release 1.2, first part
-----------------------

With the derivative's step (``ci-taps2``: its patched sources, synthesis and
placement with the flow gates and the layout check, the equivalence check of
its placed netlist against its RTL, its early sign-off, and lock, design,
bench and mutants of its configuration), ``.ci/run`` ran once from a fresh
clone of commit ``93c6498`` with an empty ``HOME``, at four threads and four
sign-off jobs, while a whole sign-off run (``release-1.2a``) used six more
cores. ``ci-eco`` now also runs the two new release 1.1 tests in its bench.

.. code-block:: text

   ci: flow-gates passed in 20 s
   ci: check passed in 9 s
   ci: check-fails passed in 13 s
   ci: equivalence passed in 15 s
   ci: early passed in 39 s
   ci: ci-signoff passed in 215 s
   ci: ci-eco passed in 272 s
   ci: ci-taps2 passed in 371 s
   ci: 954 s
   8 passed, 0 failed

At 954 s the run stays under the 20 minutes that CI aims at. The derivative's
coverage and its layout check's broken cases are left out of CI (about a
minute together); both run in ``make signoff-taps2`` and
``make own-check-faults-taps2``.

On commit ``714272f``, with the script's own settings (six threads, twelve
sign-off jobs) and nothing else running, a fresh clone with an empty ``HOME``
passed all eight steps in 538 s (``ci-taps2`` 218 s of it).

Release 1.2 added the step ``release-state-fault`` (1 s). A fresh clone of
commit ``4f38dbb`` with an empty ``HOME``, at four threads and four sign-off
jobs, passed all nine steps in 844 s while the release run ``release-1.2``
used six more cores:

.. code-block:: text

   ci: release-state-fault passed in 1 s
   ci: ci-signoff passed in 207 s
   ci: ci-eco passed in 248 s
   ci: ci-taps2 passed in 303 s
   ci: 844 s
   9 passed, 0 failed

An earlier clone of ``6d20a62`` at the same settings passed in 903 s.

Release 1.3 added the step ``ci-f150``: the grade's sources through
placement with the flow gates and the layout check, the equivalence of its
placed netlist, early sign-off, and lock, design, bench and mutants of its
configuration. A fresh clone of commit ``928f3eb`` with an empty ``HOME``, at
four threads and four sign-off jobs, passed all ten steps in 1,081 s while a
whole sign-off of the grade (``f150_third``) used eight more cores:

.. code-block:: text

   ci: ci-signoff passed in 203 s
   ci: ci-eco passed in 246 s
   ci: ci-taps2 passed in 295 s
   ci: ci-f150 passed in 250 s
   ci: 1081 s
   10 passed, 0 failed

That is 18 minutes, near the 20 that CI aims at, so nothing moved out. The
grade's coverage, its own checks and their broken cases run in
``make signoff`` and ``make own-check-faults-f150``, not in CI.

On commit ``6d82c73``, after the release, with the script's own settings (six
threads, twelve sign-off jobs) and nothing else running, a fresh clone with an
empty ``HOME`` passed all ten steps in 719 s (``ci-f150`` 184 s of it).

Release 1.4 added the steps ``ci-eco2`` and ``ci-f150-eco2``: each level's
patched synthesis proved against its patched RTL, then lock, design, bench,
mutants and coverage of its configuration. A fresh clone of commit
``3701674`` with an empty ``HOME``, at four threads and six sign-off jobs,
passed all twelve steps in 1,237 s while a whole sign-off of
``padstow_ifr_eco2`` (run ``eco2_record``) used eight more cores:

.. code-block:: text

   ci: ci-signoff passed in 149 s
   ci: ci-eco passed in 185 s
   ci: ci-taps2 passed in 245 s
   ci: ci-f150 passed in 212 s
   ci: ci-eco2 passed in 169 s
   ci: ci-f150-eco2 passed in 190 s
   ci: 1237 s
   12 passed, 0 failed

That is 21 minutes beside a sign-off run, a minute over the aim. CI at the
script's own settings with nothing else running was not timed again for
release 1.4.

Release 1.5 added the step ``ci-taps2-eco2``, as release 1.4's steps for the
derivative's ECO. A fresh clone of commit ``88d32fc`` with an empty ``HOME``,
at the script's own settings (six threads, twelve sign-off jobs), passed all
thirteen steps in 1,351 s while the whole sign-off of
``padstow_ifr_taps2_eco2`` (run ``taps2_eco2_record``, ten jobs) ran beside
it (run ``ci18``):

.. code-block:: text

   ci: ci-taps2 passed in 272 s
   ci: ci-f150 passed in 209 s
   ci: ci-eco2 passed in 143 s
   ci: ci-f150-eco2 passed in 156 s
   ci: ci-taps2-eco2 passed in 193 s
   ci: 1351 s
   13 passed, 0 failed

That is 23 minutes beside a sign-off run, inside the 30 minutes allowed and
three over the aim. CI with nothing else running was not timed for release
1.5.

Release 1.6 added the step ``ci-respin``: the respin's sources through
placement with the flow gates and the layout check, the placed netlist
against its RTL, early sign-off, then lock, design, bench, mutants and
coverage of its configuration. A fresh clone of commit ``62993c0`` with an
empty ``HOME``, at the script's own settings (six threads, twelve sign-off
jobs), passed all fourteen steps in 1,383 s while ``make release`` of the
same commit ran beside it at six threads (run ``ci19``):

.. code-block:: text

   ci: ci-signoff passed in 105 s
   ci: ci-eco passed in 138 s
   ci: ci-taps2 passed in 219 s
   ci: ci-f150 passed in 186 s
   ci: ci-eco2 passed in 134 s
   ci: ci-f150-eco2 passed in 150 s
   ci: ci-taps2-eco2 passed in 188 s
   ci: ci-respin passed in 183 s
   ci: 1383 s
   14 passed, 0 failed

That is 23 minutes beside a release run, inside the 30 minutes allowed and
three over the aim; the new step took three of them. CI with nothing else
running was not timed for release 1.6.

Steps side by side
------------------

CI ran its steps one after another until release 1.6. From release 1.6's
commits on, ``.ci/run`` calls ``make ci``, the README's test command, and
``make ci`` runs the steps in lanes through ``flow/scripts/ci_steps.sh``.

What the steps share
~~~~~~~~~~~~~~~~~~~~

Read from the Makefile and the level files (``flow/eco.mk``,
``flow/taps2.mk``, ``flow/f150.mk``, ``flow/eco2.mk``, ``flow/respin.mk``):

=====================  ==============================  ============================================
Step                   Build folder                    Sign-off output
=====================  ==============================  ============================================
flow-gates             build/padstow_ifr               none
check                  build/padstow_ifr               none
check-fails            build/padstow_ifr               none
equivalence            build/padstow_ifr               none
early                  build/padstow_ifr               build/signoff/early
release-state-fault    none (reads tests/cases)        none
ci-signoff             none (reads rtl, model, tb)     build/signoff/ci
ci-eco                 build/padstow_ifr_eco1          build/signoff/ci_eco1
ci-taps2               build/padstow_ifr_taps2         build/signoff/padstow_ifr_taps2.early, ci_taps2
ci-f150                build/padstow_ifr_f150          build/signoff/padstow_ifr_f150.early, ci_f150
ci-eco2                build/padstow_ifr_eco2          build/signoff/ci_eco2
ci-f150-eco2           build/padstow_ifr_f150_eco2     build/signoff/ci_f150_eco2
ci-taps2-eco2          build/padstow_ifr_taps2_eco2    build/signoff/ci_taps2_eco2
ci-respin              build/padstow_ifr_respin        build/signoff/padstow_ifr_respin.early, ci_respin
=====================  ==============================  ============================================

* The five flow steps of release 1.0 share its build folder: its synthesis,
  floorplan and placement, their content stamps, and the placed DEF that the
  check, the equivalence check and early sign-off read. Each would start the
  same stages. They run in order in one lane.
* Every other level builds its patched sources into ``src/`` of its own
  build folder and reads no other level's folder. The CI steps of the ECO
  levels synthesize and prove the synthesis only; they do not read the
  layout that the ECO starts from. The sign-off runs each have their own
  ``--out``; ``build/signoff/early`` and the levels' ``.early`` folders are
  distinct.
* No step takes a lock or writes a file in the checkout. The sign-off
  command's ``lock`` check only reads the locked copies.
* The one file that several steps write is the history file of the
  synthesis framework that the sign-off command calls, under ``HOME``
  (``.local/state/yosys/history``); nothing reads it for a result. The
  tools' temporary pipes in ``/tmp`` carry their process id.

To confirm this, each of the fourteen steps ran alone in a fresh clone of
its own with an empty build folder and an empty ``HOME``, two clones at a
time, at five threads and five sign-off jobs, with ``make STEP`` (run
``ci-isolation``, commit ``5973964``, beside the two equivalence runs of
runs/eco-equivalence.rst). Every step passed alone,
so none needs another's output. The files that each wrote under ``build/``
were listed, and no two steps outside release 1.0's lane wrote the same
file. The largest memory that a step's processes took together, sampled
every second, was 2.3 GiB (``ci-taps2-eco2``); the release 1.0 steps took
under 1.7 GiB.

How the lanes run
~~~~~~~~~~~~~~~~~

* ``CI_LANES`` in the Makefile lists ten lanes, the longest first: the eight
  level steps, each a lane, then ``flow-gates+check+check-fails+equivalence+
  early`` and ``release-state-fault``.
* Every step is a make of its own with ``THREADS`` layout threads and
  ``SIGNOFF_JOBS`` sign-off jobs: five and five in ``.ci/run``. As many lanes
  run at once as the cores and the memory allow: the cores divided by five,
  and the available memory divided by ``CI_STEP_GIB`` (4 GiB), so three on
  this machine's 15 cores and 48 GiB. ``CI_SLOTS`` sets the number by hand;
  ``CI_SLOTS=1`` runs the steps one after another.
* Each step writes ``build/ci/STEP.log`` and ``build/ci/STEP.status`` (exit
  status and seconds). Every step runs whatever the others give. At the end
  the script prints the whole log of each failed step, then each step's
  name, status and time. It exits 0 only when every step left a status that
  reads exit 0; a step without a status file, because it never started or
  its lane was killed, is ``LOST`` and fails.
* The script was seen to fail on a step that make doesn't know (``FAILED
  (exit 2)``, its log printed), and with a lane's shell killed while its
  first step ran: both steps of that lane read ``LOST (no exit status)`` and
  the script exited 1, while the other lane passed.
* ``make ci-steps-fault``, one of ``make own-check-faults``, runs the script
  on a step that make doesn't know beside one that passes, and fails unless
  the script fails, names that step and prints its log. With the script's
  last line changed to ``exit 0`` in a scratch copy, the target failed with
  ``the runner passed with a step that fails``.

A step failing beside the others
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a scratch clone of commit ``bd4e050``, one added line of
``taps2_eco2/rtl.patch``, a file outside the locked set, was broken: the
predistorter's bank flip took ``swap_taken`` where it takes its inverse.
``.ci/run`` then ran with an empty ``HOME`` and ``CI_SLOTS=2`` beside the
sequential run below (run ``ci22``). The step ``ci-taps2-eco2`` failed in
the bench, coverage and mutant checks while ``ci-taps2`` ran beside it, the
other thirteen steps passed, the log of the failed step was printed, and
``.ci/run`` exited 2:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 66 s
           fail run/test=workload: %Error: ifr_model_pkg.sv:575: Assertion failed in
           ifr_model_pkg.ifr_model.fail: model: read of 010 at cycles 67108..67168
           returned 00000008, model 00000030 (care ffffffef); ...
   ci: end of the log of ci-taps2-eco2
   ci: step                   status                   time
   ci: ci-taps2               passed                   308 s
   ci: ci-taps2-eco2          FAILED (exit 2)          96 s
   ci: ci-respin              passed                   274 s
   ...
   ci: 975 s, 2 steps at once
   13 passed, 1 failed
   exit 2

The broken input was not committed. A first scratch case broke
``f150_eco2/rtl.patch`` instead, which is one of the locked files, so every
level's sign-off ``lock`` check failed with it; that run was stopped and is
not counted.

Timing alone (run ci20)
~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit ``1ed4b9b`` ran ``.ci/run`` under ``env -i`` with
only ``PATH`` and an empty ``HOME``, with nothing else running on the 15
cores (run ``ci20``). All fourteen steps passed in 701 s, 11 minutes and 41
seconds, inside the 20 minutes that CI aims at:

.. code-block:: text

   ci: step                   status                   time
   ci: ci-taps2               passed                   296 s
   ci: ci-taps2-eco2          passed                   266 s
   ci: ci-respin              passed                   257 s
   ci: ci-f150                passed                   254 s
   ci: ci-f150-eco2           passed                   223 s
   ci: ci-eco                 passed                   228 s
   ci: ci-eco2                passed                   198 s
   ci: ci-signoff             passed                   189 s
   ci: flow-gates             passed                   21 s
   ci: check                  passed                   11 s
   ci: check-fails            passed                   15 s
   ci: equivalence            passed                   16 s
   ci: early                  passed                   42 s
   ci: release-state-fault    passed                   1 s
   ci: 700 s, 3 steps at once

   real	11m41.032s
   user	120m22.766s
   sys	2m43.204s

``vmstat`` every 5 s over the run read 68% user and 2% system time on
average, and at least 39 GiB of memory free. The run queue passed 15 in 10
of 141 samples (21 at most): some tools start more threads than the
thread and job counts that they are given. The 123 minutes of processor
time would take 8.2 minutes on 15 cores with none idle; the run took 11.7,
since the steps' bench and coverage phases run on fewer cores than they are
given, and the last lanes end alone. The longest step, ``ci-taps2``, takes
five minutes, most of it in the mutants at five jobs.

Side by side against one after another (runs ci20 and ci21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit ``bd4e050``, which changes only a record after
``1ed4b9b``, ran ``.ci/run`` with ``CI_SLOTS=1``, the steps one after another
at the same five threads and five sign-off jobs, with an empty ``HOME``
(run ``ci21``). It ran beside the failing case above and the whole sign-off
run ``signoff17``, so its time is an upper figure: all fourteen steps passed
in 2,114 s.

``python3 flow/scripts/ci_compare.py /work/ci20 /work/ci21`` compared what
the two runs left:

.. code-block:: text

   ci_compare: equal  build/padstow_ifr/place/padstow_ifr.def
   ci_compare: equal  build/padstow_ifr_taps2/place/padstow_ifr_taps2.def
   ci_compare: equal  build/padstow_ifr_f150/place/padstow_ifr_f150.def
   ci_compare: equal  build/padstow_ifr_respin/place/padstow_ifr.def
   ci_compare: equal  build/signoff/early: verdict PARTIAL, 4 figures, 51 checks and items, 0 mutants
   ...
   ci_compare: equal  build/signoff/ci_respin: verdict PARTIAL, 16 figures, 42 checks and items, 50 mutants
   ci_compare:   note: 24 mutants caught by another bench run: 0 (test=ring | test=tables), ...
   ci_compare: PASS 16 of 16 equal

The four placed DEFs are equal byte for byte. Every sign-off run of the
steps, the four early runs and the eight runs of lock, design, bench,
mutants and coverage, has the same verdict, items and texts, and the same
figures but run times: mutants caught, coverage of lines and branches, bench
swaps, cycles and throughput. Every mutant has the same verdict.

What differs is the bench run that caught a mutant: 1 mutant at
``padstow_ifr_eco1``, 1 at the derivative, 12 at the grade's ECO and 24 at
the respin were caught by another run of the same bench (``test=tables``
where the other run had ``test=ring``, for example). Two runs side by side,
``ci20`` and ``ci22``, also differ there (23 mutants at release 1.0), so the
choice follows the runs' timing and not the lanes. What orders the sign-off
command's bench runs for a mutant was not looked into. The comparison
prints these as notes and does not count them.

The comparison was seen to fail. Against ``ci22``, whose broken step left no
mutant table, it stopped with ``FAIL cannot read ... ci_taps2_eco2/mutants/
mutants.csv`` and exit 2. Against a scratch copy of ``ci21``'s compared
files with one mutant of the respin changed from caught to survived, it
printed ``DIFFER build/signoff/ci_respin`` with that mutant and ``FAIL 1 of
16 differ``, exit 1.

Limits
~~~~~~

The run takes 11.7 minutes alone against 8.2 minutes of processor time
spread over 15 cores. The lanes of ``ci20`` add up to 2,016 s, which on three
slots can't end before 672 s; the run took 700 s. More lanes at once would
need fewer threads a step, and the placed DEFs and early figures would then
come from another thread count.

Release 1.7
~~~~~~~~~~~

Release 1.7 lays the grade's and the derivative's levels out from synthesis,
so their CI steps now run the flow through placement with the gates, the
layout check, the placed netlist's equivalence and early sign-off, as the
respin's does, and each level of the release adds its bench fault step.
Run ``ci23``, ``.ci/run`` on a fresh clone of commit ``2f6b8b6`` with an
empty ``HOME``, passed all 18 steps in 2,906 s. It ran beside a whole
sign-off at ten jobs and two layout runs at four threads each, so the time
is an upper figure:

=====================================  ==========
Step                                   Time (s)
=====================================  ==========
ci-taps2                               1,214
ci-taps2-eco2                          1,326
taps2-eco2-bench-faults-1.7            157
ci-respin                              1,079
respin-bench-faults-1.7                111
ci-f150                                977
ci-f150-eco2                           1,144
f150-eco2-bench-faults-1.7             148
ci-eco                                 800
ci-eco2                                711
ci-signoff                             593
release 1.0's flow lane (six steps)    400
release-state-fault                    3
=====================================  ==========

Run ``ci25``, ``.ci/run`` on a fresh clone of commit ``a10a15c`` (release
1.7's sources and layouts; the commit after ``732f6f6`` changes two documents
only) under ``env -i`` with only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` and
an empty ``HOME``, alone on the machine's 15 cores, passed all 18 steps in
1,222 s at three steps at once, 22 s over the 20-minute aim:

=====================================  ==========
Step                                   Time (s)
=====================================  ==========
ci-taps2                               458
ci-taps2-eco2                          547
taps2-eco2-bench-faults-1.7            78
ci-respin                              404
respin-bench-faults-1.7                60
ci-f150                                408
ci-f150-eco2                           458
f150-eco2-bench-faults-1.7             55
ci-eco                                 332
ci-eco2                                293
ci-signoff                             265
release 1.0's flow lane (six steps)    162
release-state-fault                    1
=====================================  ==========

The steps add up to 3,521 s, which on three slots can't end before 1,174 s.
The last lane, ``ci-signoff``, started when ``ci-eco`` ended, 957 s into the
run, and ended alone. The scheduling of the lanes was not changed.
