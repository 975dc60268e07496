Probe: a time-base load just after a boundary
=============================================

The grade moved the NCO's frequency pickup from E8 to the window stage, and
the RTL change noted that a time-base load reaching the accumulator three to
eight cycles after a boundary marker during a run would now give the
cut-short block's slots their own frequency instead of the cleared pending
set's. No run of the bench loads the time base that close to a boundary: its
``set_time_base`` task keeps the write at least eight cycles clear of every
boundary, and of the 94 loads in the twelve runs of the grade's bench the 25
made during a run came 35 to 111 cycles after a marker.

What was run
------------

A copy of the grade's bench, outside the project, with one directed run that
starts a run and writes ``TIMEBASE_HI`` so that the load's marker follows a
boundary marker by ``k`` cycles, for ``k`` from 1 to 25 (188 loads), with a
nonzero carrier frequency and gain. It ran in the four-state simulator at
6.66 ns against the grade's sources (commit ``f071027``), and against release
1.1's RTL with a copy of the grade's model whose ``ID`` was changed. A second
run at 7.27 ns (78 loads) gave the same pattern. The copy probes the marker,
the NCO and the gain stage inside the design, which the project's bench does
not, so it is not kept in the project.

Results
-------

``k`` counts from the cut-short block's marker to the load's own marker,
which is the number of slots that the block keeps. The load reaches the
accumulator at ``k - 1``.

=======  ==================  ==================  ===============  ===================  ==================
``k``    NCO, grade          NCO, release 1.1    Gain, both       Port, grade vs 1.1   Port vs model
=======  ==================  ==================  ===============  ===================  ==================
1-3      cleared set         cleared set         cleared set      identical            every slot differs
4-9      block's own         cleared set         cleared set      identical            every slot differs
10-16    block's own         block's own         cleared set      identical            every slot differs
17-25    block's own         block's own         block's own      identical            agree
=======  ==================  ==================  ===============  ===================  ==================

For ``k`` up to 16 every slot of the cut-short block leaves with
``dac_valid`` high and ``dac_data`` zero on both RTLs, while the model gives
the block's own samples (1,101 such slots, the same cycles on both RTLs, and
no other error). The specification (Sample slots, time base and blocks) gives
every slot of a block its block's parameters, which is the model's reading.

Open
----

* The disagreement between the RTL and the specification for a load within
  16 cycles of a boundary marker during a run is open in release 1.1 and in
  the grade. Release 1.0 was not run. The grade was kept identical to release
  1.1 at the port, so it stays a drop-in part.
* The same probe at 7.27 ns showed loads that land on a boundary slot, or one
  to three cycles before one, making the model expect one more valid slot
  than the design gives, and one such load left the model a sample out for the
  rest of the run. This was not analysed further.
* The bench's guard on ``set_time_base`` keeps both cases out of the twelve
  runs, so neither is covered by a test in the project.
