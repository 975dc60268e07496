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
