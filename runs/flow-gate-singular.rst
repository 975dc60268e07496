Flow gate: one unconstrained endpoint
=====================================

The flow gate of every level's CI step read the timer's report of
``check_setup -unconstrained_endpoints`` for the words "unconstrained
endpoints". The timer writes a single endpoint in the singular, so a layout
with exactly one unconstrained endpoint passed the gate.

Run ``flow-gate-one``: we timed release 1.0's placed layout with a copy of the
constraints in which ``dac_valid`` is left out of both ``set_output_delay``
lines of the converter bus (tests/cases/unconstrained). The report holds one
line:

.. code-block:: text

   Warning: There is 1 unconstrained endpoint.

==========================================  ===================  ===================================
Gate                                        Release 1.0 placed   Same, ``dac_valid`` without its
                                                                 output delay
==========================================  ===================  ===================================
Before, ``grep "unconstrained endpoints"``  passes               passes (no match)
After, ``grep "unconstrained endpoint"``    passes               fails, as it should
==========================================  ===================  ===================================

The gate now matches the singular and the plural at every level, since all
levels run the same recipe with their own variables. ``make flow-gates-fault``
repeats the case on the placed layout, requires the report to hold exactly
the one-endpoint line and fails unless the gate fails. It is among the own
checks' fault cases and runs in release 1.0's CI lane. Other wordings of the
report, and the second gate on unmatched constraints, were not changed or
tested here.
