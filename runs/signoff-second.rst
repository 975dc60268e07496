Sign-off: second whole run
==========================

The second whole run read the layout rebuilt with the SRAM gap and the port
buffers (``make final``), and the full bench.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for padstow_ifr
   SIGNOFF FAIL padstow_ifr (not signed off): 28 passed; failed: electrical, record

Setup slack is +0.477 ns at the slow corner and hold slack +0.058 ns at the
fast corner, static drop 0.10% (1.2 mV), clock skew 0.151 ns, power
41.9 mW in the workload.

The scan inputs are joined to their chains after ``buffer_ports`` has run, so
each reached its first flop straight from the pin. Repair happened to buffer
seven of them and left ``scan_in[6]``. Scan stitching now puts a buffer of
its own behind every scan input. The record row is written by the next whole
run with ``--record``.
