Sign-off: first whole run
=========================

The first whole sign-off run read the first routed layout (the back-end stages
on the first placed database) and the bench as it stood then, with only the
workload run.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 121 crossings with no [[crossing]] entry
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 282 ports meet logic with no buffer or pad between
   FAIL  routing      5 of 6 items passed
           fail shorts: 1 shorts: VDD to VSS on Metal4 at 1077.165 423.940 um
   FAIL  lvs          10 of 11 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions'
           at (1069.88, 423.94)
   FAIL  mutants      0 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught
   SIGNOFF FAIL padstow_ifr (not signed off): 22 passed; failed: mutants, crossings,
   routing, drc, lvs, electrical, goals, record

Causes and fixes
----------------

* The short, the LVS short and the well error all lie at y = 423.94 um, where
  the playout SRAM and the first table SRAM stood back to back and touching.
  Their Metal4 supply pins met and their wells came closer than the kit
  allows. The floorplan now keeps a gap of two rows between them.
* No port had a buffer. Placement now runs ``buffer_ports`` before global
  placement.
* The ring handshake, the reset synchronizers and the held request and
  response words had no crossing entries. They are now listed, each with its
  scheme and reason.
* The bench had one run, so few mutants were caught and the swap goals were
  missed. The full bench (ten runs) and its later additions answer both.

==================  ===========  ===========
Figure              First run    Second run
==================  ===========  ===========
setup slack, slow   +0.372 ns    +0.477 ns
hold slack, fast    +0.062 ns    +0.058 ns
router markers      0            0
routing shorts      1            0
DRC errors          1            0
port buffers        282 missing  1 missing
mutants caught      22 of 30     passed
==================  ===========  ===========
