Equivalence: tap selector fixed after the freeze
================================================

The second equivalence run passed only with the reference's unknowns read as
don't-care. Its cause was in the RTL: with one memory tap the LMS updater's
tap selector is one bit wide, and at its unused value the reads of the
one-entry arrays (``read_data``, ``marks``) and of the packed tap buses fall
past their ends. Synthesis reported each of these reads:

.. code-block:: text

   Warning: [SV-276] rtl/ifr_lms.sv:298: this read of work_index can pass the end of [7:0]
   Warning: [SV-276] rtl/ifr_lms.sv:301: this read of read_data can pass the end of [0:0]
   Warning: [SV-276] rtl/ifr_lms.sv:302: this read of marks can pass the end of [0:0]

The state is never reached, but nothing proved that. On that report we changed
the RTL after the freeze: the selector now reads as zero when there is one
tap. Synthesis no longer warns, the cell count is unchanged (50,124), and the
equivalence job runs with the stricter ``golden_x: free``.

==================  ===========================  ============================
Run                 Job                          Verdict
==================  ===========================  ============================
second              ``golden_x: dont_care``      EQUIVALENT, exit 0, 22 s
third               ``golden_x: free``           EQUIVALENT, exit 0
==================  ===========================  ============================

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
   free (not paired one to one), assuming inputs held at constants: scan_en=0
