Release 1.6
===========

Release 1.6 is commit ``62993c0`` (tag ``v1.6``). ``make release THREADS=6``
ran on a fresh clone of it inside the project's workspace, with an empty build
folder and an empty ``HOME`` (run ``release-1.6``). It rebuilt all eight
levels from the RTL to the GDS and the hand-off views, ran the sign-off
command on each level in turn, the own checks, equivalence proofs, bench fault
cases, worst-path and congestion reports on each layout, and compared the
sixteen final DEF and GDS hashes with runs/layouts.sha256. It took 172
minutes and exited 0. CI ran on a second fresh clone of the same commit beside
it (run ``ci19``, runs/ci-time.rst).

Release 1.0, the derivative, the grade, the grade's ECO, the derivative's ECO
and the respin ran under the release bars (``--release``). The two ECO levels
on release 1.0's cells ran whole without them, and
``flow/scripts/release_state.py`` judged every ECO level's state:

.. code-block:: text

   SIGNOFF PASS padstow_ifr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN padstow_ifr_eco1 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults
   release_state: padstow_ifr_eco1: SIGNOFF OPEN, open only on equiv:registers (tool: rows): PASS
   SIGNOFF PASS padstow_ifr_taps2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS padstow_ifr_f150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN padstow_ifr_eco2 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults
   release_state: padstow_ifr_eco2: SIGNOFF OPEN, open only on equiv:registers (tool: rows): PASS
   SIGNOFF PASS padstow_ifr_f150_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS padstow_ifr_taps2_eco2: 31 passed; not applicable: rebuilt, levels, faults
   release_state: padstow_ifr_taps2_eco2: SIGNOFF PASS: PASS
   SIGNOFF PASS padstow_ifr_respin: 31 passed; not applicable: rebuilt, levels, faults

The two ``tool:`` rows on release 1.0's cells were thus tried again with the
sign-off command 1.6d, and stay open with the same undecided points. The four
own equivalence proofs of the ECO levels ended EQUIVALENT with exit 0, and the
bench fault cases of both levels with a ``loads`` run failed as they must,
each in ``loads``.

The respin's own checks ran after its sign-off, with that run's parasitics
for the worst paths. Every one passed, among them the test-mode loads (23 of
4 known kinds), the pins and abstract against release 1.0, the spares per
tile (66 of 66 tiles), the SRAM lead against its derivation, and the fresh
global route (no gcell edge over capacity). The test-mode load check also ran
in every other level's own checks and passed there.

The log ends:

.. code-block:: text

   edges_over: PASS no gcell edge of 175584 over capacity
   build/padstow_ifr/final/padstow_ifr.def: OK
   ...
   build/padstow_ifr_respin/final/padstow_ifr.def: OK
   build/padstow_ifr_respin/final/padstow_ifr.gds: OK
   signoff: exit status 0
   make exit 0

All sixteen hashes printed OK, the respin's two among them, which two earlier
builds had already given byte for byte (runs/respin-first.rst). Every figure
of the seven earlier levels equals its release 1.5 figure, and those of the
respin equal its record run ``respin_record`` (runs/respin-record.rst). The
figures of all eight levels are in the releases document, and the
integration tables of all eight were generated from this run.

DRC with the kit's extra rules
------------------------------

Under the release bars the sign-off command leaves out the kit's extra DRC
rules for blocks of over 10,000 cells. For the respin we ran ``signoff run
signoff/padstow_ifr_respin.toml --only drc --out build/signoff/drc_extra_1.6``
in the release clone, on the respin's final layout of this run (run
``drc_extra_1.6``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1246 s
   deck: ran 862 KLayout rules

The two ECO levels on release 1.0's cells ran whole in this run, so with the
extra rules, and clean. The other levels cite runs of the same layout hashes:
release 1.0, the derivative and the grade ``signoff-1.3``, the release 1.4
levels ``eco2_record`` and ``f150_eco2_record``, and the derivative's ECO
``drc_extra_1.5``, each with 862 rules and no violation.

A whole ``make signoff`` of the release commit, without the bars, was not run:
the machine runs one whole sign-off at a time, and after ``make release`` the
session had no room for another run of that length.

Notes and what was not checked
------------------------------

* Both ``equiv`` items on release 1.0's cells are pending with their
  ``tool:`` reasons. That is their release state, not a pass.
* The notes of earlier runs stand: the SRAMs are black boxes to DRC and LVS,
  metal density was not checked, the drop is static and fed at every TopMetal1
  pin shape, and part of each ``rtl`` check rests on random simulation.
