Clock tree: scan enable at the core period
==========================================

The first clock tree run on the placed database built both trees, hung the
four SRAMs on their own early branches and then repaired setup and hold at
both corners. Setup missed after repair:

.. code-block:: text

   cts: worst setup slack -0.342 ns, total -3.09 ns (slow); worst hold slack 0.100 ns (fast)
   u_predistorter.g_tap[0].iq_e22[27]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)    7.98    8.33   -0.34 (VIOLATED)
   u_segment_store.eval_rdata[60]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)    7.81    8.10   -0.28 (VIOLATED)

Cause
-----

Every failing endpoint was a scan enable pin. The repair frees ``scan_en``
from its case analysis, so that the shift paths get hold repair and the
enable gets a buffer tree of fanout 8. It was then timed at 7.27 ns with an
input delay of 40% of that period, so the tree had to reach 5,628 flops across
the die in about 4 ns. In sign-off the enable is constant in ``func`` and
only switches in ``shift``, at 40 ns.

Fix
---

The repair session now also sets a setup false path from ``scan_en``. Hold
from the enable and every shift path stay timed.

======================  ===========  ===========
Figure                  Before       After
======================  ===========  ===========
setup WNS, slow (ns)    -0.342       +0.369
setup TNS, slow (ns)    -3.09        0.00
hold WNS, fast (ns)     +0.100       +0.100
======================  ===========  ===========

Not checked: the enable's own timing in ``shift`` is left to sign-off.
