Padstow-IFR units
=================

These notes give the job of each unit and the timing of the signals between
units. Port lists are those of the instances in ``rtl/padstow_ifr.sv``. Edge
numbers E0 to E25 are those of the pipeline table in the specification. All
units run on ``clk`` and reset on the synchronized ``core_rst_n`` except the
ring node, which runs on ``ring_clk``.

Stage signals
-------------

Each pipeline stage passes a ``valid`` bit (the slot holds a sample of a run),
a ``marker`` bit (the slot is the boundary of a block) and, as far as the
CORDIC, a ``first`` bit (the slot is the first of a run). These are reset and
travel on the free-running clock. Data registers may sit behind a clock gate
that stops them while no valid slot is in the stage.

=================  ====  ======================================================
Bus                Edge  Content
=================  ====  ======================================================
``win_*``          E2    window samples ``w0`` (oldest) to ``w3`` and ``mu``
``far_*``          E9    Farrow output, rounded and saturated to 16 bits
``nco_theta``      E9    phase of the same slot as ``far_*``
``cor_*``          E15   CORDIC output, 20 bits
``gain_*``         E17   gain output, 16 bits
``cap_*``          E19   tap inputs ``u(n - t)`` and table indices of the slot
``dac_*``          E25   output register
=================  ====  ======================================================

A bus "at Ek" is the output of registers loaded at edge Ek. Data of a slot
that is not valid is don't-care on every inner bus; ``dac_data`` is zero.

Evaluator and time base
-----------------------

``ifr_evaluator`` holds the port time of the slot at the accumulator
(``T_acc``), the block counter and the evaluation sequencer.

* ``blk_marker`` is high in the cycle in which a boundary slot is at the
  accumulator, that is, in the cycle whose closing edge is that slot's E0.
* ``pend_*`` hold the parameter set of that block from the cycle of
  ``blk_marker`` until the next ``blk_marker``. Later stages copy the values
  they need when the marker reaches them; since a block is at least 256
  slots long and the pipeline 25, the set is still stable then.
* ``blk_restart`` is high together with ``blk_marker`` for the first slot
  after a time-base load, and stops the resampler.
* ``timebase_port`` is ``T_acc - 25``, the port time of the slot at E25.
* ``port_slot`` and ``port_slot_valid`` describe the block at the port.
* The evaluator reads the segment store through ``eval_rd`` and
  ``eval_addr`` (``{slot, word}``). ``eval_rdata`` holds the addressed word
  two edges after the edge that takes ``eval_rd``. ``eval_busy`` is high from
  the start of the search to the edge at which the last coefficient is read,
  and holds off ring accesses.
* The evaluation uses one 48 by 24 multiplier, shared by the three cubics in
  the order ratio, frequency, gain. The coefficients of the next cubic are
  fetched while the current one is computed. This is the per-caller state
  prefetch of "Node prefetch prediction in dataflow graphs" (section "Key
  Contribution - Period Prediction"); the calling order is fixed at design
  time, so the next caller is known and no predictor is needed. The
  specification allows 120 cycles from the marker to the result; the RTL
  takes 42 at most, with all 16 slots valid, and ``eval_cycles`` keeps the
  longest one.

Timing accumulator and playout
------------------------------

``ifr_timing_acc`` holds the ratio ramp, the 48-bit accumulator ``A``, the run
state, the read pointer and the window.

* In the cycle of a slot at the accumulator it computes ``A + r`` and the
  carry. The carry drives only the read pointer's increment and, one cycle
  later, the window shift. The SRAM address is the registered read pointer,
  so no carry reaches the SRAM pins in the same cycle.
* ``play_write_slot`` is registered: high in a cycle whose closing edge may
  write the SRAM, that is, the cycle after a carrying slot, or any cycle
  while stopped. In every other cycle the SRAM reads the word of the read
  pointer, whether a carry uses it or not.
* ``play_consume`` is high in a carrying cycle of a running slot with
  ``play_count`` above zero; the sample is then taken and the pointer
  advances. A carry with ``play_count`` at zero is an underrun.
* ``play_ram_dout`` is registered at E1 in registers placed at the SRAM pins;
  the window shifts at E2.
* The accumulator loop, ``A`` to ``A + r`` to ``A``, is one cycle with no
  timing exception. It uses a parallel-prefix carry, and the carry register
  that drives the window is duplicated for fanout.

``ifr_playout`` holds the skid buffer on the stream input, the write pointer
and ``play_count``. It drives the SRAM: a write of the oldest buffered word in
a write slot, else a read at ``play_rd_ptr[8:1]``. ``play_count`` counts the
samples written at earlier edges less those consumed, and is registered.

Ring node and registers
-----------------------

``ifr_ring_node`` parses packets, passes other nodes' packets through, and
holds the request (``req_*``) for the core. ``req_level`` rises after the
address and data are stable and falls after the node has seen ``ack_level``
high; ``ack_level`` falls after the core has seen ``req_level`` low. Both
sides synchronize the other's level with ``ifr_sync``. The node also
synchronizes ``core_rst_n`` and answers with an error while the core is in
reset, dropping any request it holds.

``ifr_regs`` executes one access per request. Accesses to the segment window
and the table window are passed on through ``seg_req`` or ``tbl_req``, which
stay high until the one-cycle ``seg_ack`` or ``tbl_ack``; read data is valid
with the acknowledge. The configuration outputs are registers. Event inputs
are one-cycle pulses that the counters add up. ``cfg_swap_request`` is a
one-cycle pulse for a ``SWAP`` write; the LMS unit answers within the same
cycle with ``cfg_swap_error`` when it refuses the request.

Segment store
-------------

``ifr_segment_store`` owns ``u_segment_ram``, the staging register for
half 0, and the valid bits. The evaluator has priority; a ring access waits
while ``eval_busy`` is high. ``commit`` is a one-cycle pulse with
``commit_slot``.

Farrow, NCO, CORDIC and gain
----------------------------

``ifr_farrow`` forms ``a0`` to ``a3`` at E3 and runs the three Horner steps,
each a multiply (E4, E6, E8) and a round-and-add (E5, E7, E9), for I and Q.
The last step also rounds by one bit and saturates.

``ifr_nco`` holds the frequency ramp and the phase ``P``. It takes the
marker, valid and first bits at E2, and delivers ``theta = P(n) >> 28`` at E9
for the slot that ``far_*`` carries then.

``ifr_cordic`` performs the quadrant step and micro-rotations 0 and 1 at E10,
then three micro-rotations a cycle to E15.

``ifr_gain`` holds the gain ramp, multiplies at E16 and rounds and saturates
at E17.

Predistorter and LMS
--------------------

``ifr_predistorter`` computes the magnitude at E18 and the index at E19, in
registers at the table address pins, reads the active table of each tap at
E20 (``tab_a_men`` only on the active table), registers the data at E21,
forms the products at E22, their sums at E23 and the rounded, saturated tap
sum at E24, and loads ``dac_*`` at E25. It owns the bank bit: when
``swap_armed`` is high and a boundary slot reaches E19, that slot and every
later one use the other bank, and ``swap_taken`` pulses for one cycle. The
``cap_*`` bus gives the LMS unit the tap inputs and indices at E19.

``ifr_lms`` registers ``fb_*``, captures references, pairs them by time,
runs the updates on port B with one time-shared multiplier, makes the
post-swap copy, keeps the per-entry update marks, serves ``tbl_req``, and
drives ``swap_armed`` (swap pending and no update in progress).
