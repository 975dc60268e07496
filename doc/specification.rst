Padstow-IFR specification
=========================

Padstow-IFR is the uplink IF regenerator of the ground-station modulator. It
takes shaped complex samples from the modulator, resamples them to the
converter rate with a ramped ratio, shifts them in frequency with a ramped
NCO, scales them with a ramped power gain, predistorts them with tables that
an LMS updater learns from the monitor receiver, and sends one complex 16-bit
sample to the converter every core clock (137.5 Msps). The ramps come from
time-tagged ephemeris cubics. A 128-bit monitor bus passes through the block
in two register stages.

The block is laid out flat as ``padstow_ifr`` in IHP SG13G2 at 7.27 ns.
Ports, ring packets and registers are in the interface document
(Padstow-IFR interface). This document fixes the arithmetic, which the
reference model in ``model/`` follows bit for bit, and the timing of every
event that the ports show.

Notation
--------

* All values are two's complement integers unless named unsigned.
* ``rnd(v, k)`` is ``floor((v + 2^(k-1)) / 2^k)`` for ``k >= 1``: a right
  shift by ``k`` that rounds half up. ``rnd(v, 0) = v``.
* ``satN(v)`` clamps ``v`` to ``[-2^(N-1), 2^(N-1) - 1]``.
* ``clamp(v, lo, hi)`` clamps ``v`` to ``[lo, hi]``.
* ``v >>> k`` is an arithmetic right shift (floor).
* A complex sample is a pair (I, Q) of 16-bit values. On every 32-bit bus
  of the block, bits 15:0 hold I and bits 31:16 hold Q.
* An edge is a rising edge of ``clk``. "Edge k" counts edges of ``clk``.

Sample slots, time base and blocks
----------------------------------

Every core clock cycle carries one sample slot to the converter port. A slot
is valid (``dac_valid`` high, a sample on ``dac_data``) or muted
(``dac_valid`` low and ``dac_data`` zero). The time base gives each slot its
port time, a 48-bit count that rises by one per slot and wraps modulo 2^48.
It runs in every cycle, whether slots are valid or not.

Slots are grouped into blocks. A block is ``L`` slots long, where ``L`` is
the value of the ``BLOCK_LENGTH`` register when the block starts (256 to
4,096, any value; Resampler run control gives the edge at which a write
applies). The first slot of a block is its boundary. After a core
reset the slot that enters the accumulator first has port time 0 and starts
a block. A write of ``TIMEBASE_HI`` loads the time base: the next slot to
enter the accumulator gets port time ``V = {TIMEBASE_HI, TIMEBASE_LO}`` and
starts a block. Later boundaries follow at ``V + L0``, ``V + L0 + L1`` and
so on. A load also stops the resampler (see Resampler run control), without
setting the underrun bit. The first block after a reset or a load has no
valid parameters, because no evaluation was started for it, so it is muted.

The load takes effect at the core edge at which the write executes. That is
the edge ``E`` of Read timing of the status registers, counted for the
``TIMEBASE_HI`` write, and it moves by one edge with the request
synchronizer. The slot whose accumulator edge (E0, see Pipeline and latency)
is ``E + 2`` gets port time ``V``. A load that comes while a block is under
way cuts it short there. The slots that the cut-short block keeps carry its
own parameters at every stage, however soon after its boundary the load
comes, and a load on a boundary slot leaves the block that would have
started there with no slot at all.

Each block has one parameter set: value and per-slot slope of the ratio,
carrier frequency and gain ramps, a valid flag and the number of the segment
slot they came from. Every parameter changes at its own pipeline stage when
the boundary's marker reaches it, so all of them apply from the boundary
slot onwards.

Segments and evaluation
-----------------------

The segment store holds 16 slots of 16 words of 64 bits. Within slot ``s``:

==========  ===========================================================
Word        Content (bits 47:0; bits 63:48 are ignored)
==========  ===========================================================
0           tag: port time at which the segment starts, unsigned
1 to 4      ratio cubic coefficients c0, c1, c2, c3
5 to 8      frequency cubic coefficients c0, c1, c2, c3
9 to 12     gain cubic coefficients c0, c1, c2, c3
13 to 15    unused
==========  ===========================================================

Each slot has a valid bit. A core reset clears all of them. Every ring write
of a word into a slot (the write of its half 1) clears that slot's bit, and a
write of its number to ``SEGMENT_COMMIT`` sets it. Segment words survive a
core reset.

Evaluation of block ``b + 1`` starts when the marker of block ``b`` leaves
the accumulator, and uses ``T = T(b) + L(b)``, the port time of the next
boundary. The segment in force is the valid slot whose tag is at or before
``T``, compared modulo 2^48: of the valid slots with
``d = (T - tag) mod 2^48 < 2^47``, the one with the smallest ``d`` is taken,
and among equal tags the lowest slot number. When none qualifies the block
has no valid parameters: all values and slopes are zero and the block is
muted.

With ``x = min(d >> 8, 2^24 - 1)`` (unsigned 24 bits) and 48-bit
coefficients, the value ``v`` and slope ``p`` of each cubic are computed by
Horner's rule, every step saturating to 48 bits:

.. code-block:: text

   v = c3
   v = sat48(rnd(v * x, 24) + c2)
   v = sat48(rnd(v * x, 24) + c1)
   v = sat48(rnd(v * x, 24) + c0)

   p = sat48(3 * c3)
   p = sat48(rnd(p * x, 24) + sat48(2 * c2))
   p = sat48(rnd(p * x, 24) + c1)

``x / 2^24`` spans 2^32 slots (31.2 s), so the cubic's derivative per slot
is ``p / 2^32``. The ramps below add ``p`` to an 80-bit register whose top 48
bits are the value, which gives exactly that slope.

The evaluator completes within 256 cycles of the marker that starts it. The
RTL's worst case is 120 cycles; the register ``EVAL_CYCLES`` holds the
longest evaluation seen since reset, and the testbench checks that it never
exceeds 256. Results wait in next-block registers and become the pending set
at the next marker, so a block's parameters are ready before its boundary for
every ``L`` from 256 up.

A ring access to the segment store that arrives while the evaluator searches
or fetches is held until the last coefficient of that evaluation has been
read, so every block uses one whole segment as it stood when its evaluation
started. The held access starts no later than the third cycle after that
read, one cycle before the evaluation completes, so the hold lasts less than
120 cycles.

``SEGMENT_SWAPS`` counts boundaries whose block takes its parameters from a
different slot than the block before, or from a slot where the block before
had none. ``MUTED_BLOCKS`` counts blocks without valid parameters.

Ramps
-----

Each ramp is an 80-bit register ``R`` whose bits 79:32 are its value. At a
boundary ``R = v * 2^32``; at every later slot of the block
``R = R + p`` (``p`` sign-extended). The ramps run in every slot,
valid or muted. The value used by slot ``n`` of a block (``n = 0`` at the
boundary) is the one after ``n`` steps.

Ratio
   Unsigned fraction, input samples per output slot, in units of 2^-48.
   After the load and after every step ``R`` is clamped so that its value
   lies in ``[2^44, 2^47]`` (1/16 to 1/2); when clamping changes it the value
   becomes the bound and bits 31:0 become zero. At the load ``v`` is read as
   signed, so a negative ``v`` clamps to 2^44. After that ``R`` and its value
   are unsigned; a step cannot wrap, because ``p`` moves the value by less
   than 2^16. A clamp whose result a slot of a block with valid parameters
   uses, whether the resampler runs or not (the load and steps 1 to
   ``L - 1``), sets the sticky status bit ``RATIO_SAT``. The ratio
   used is ``r = R[79:32]``.
Frequency
   Cycles per slot in units of 2^-48, signed; ``R`` wraps modulo 2^80.
   ``f = R[79:32]``.
Gain
   Linear gain in units of 2^-46, signed; ``R`` wraps modulo 2^80. The gain
   used is ``g = max(R[79:32] >>> 30, 0)``, so ``g = 2^16`` is a gain of
   one and ``g`` stays below 2^17. The CORDIC's gain (1.6468) is not removed in the datapath:
   the gain cubic must include its inverse.

Playout buffer
--------------

Stream words are written into a 512-sample circular buffer, two samples a
word. ``mod_data[31:0]`` is the earlier sample and ``mod_data[63:32]`` the
later one. A word is accepted on an edge where ``mod_valid`` and ``mod_ready``
are both high. ``mod_ready`` is low while the core is in reset and whenever
the input registers cannot take a word, and high in every other cycle outside
memory test. A word accepted is written at the first write edge after its
acceptance (the edge after a carrying slot's E0, or any edge while stopped)
at which no older word waits and the buffer has room; the buffer then counts
two more unread samples. Words are never dropped.
``mod_ready`` falls when the buffer and the input registers are full.

Resampler run control
---------------------

The resampler is running or stopped. While stopped, all slots are muted, the
accumulator ``A`` is zero, the window holds four zero samples and the phase
``P`` is zero.

The resampler starts only at a boundary, at the accumulator, and only if all
of these hold: the new block has valid parameters, ``CONTROL.RUN`` is set,
and the buffer holds at least ``FILL_LEVEL`` unread samples. A run goes on
across boundaries for as long as each new block has valid parameters and
``CONTROL.RUN`` is set; otherwise the resampler stops at that boundary, whose
slot is muted. A write of ``BLOCK_LENGTH``, ``CONTROL`` or ``FILL_LEVEL``
applies to a boundary whose slot's E0 comes after the write's edge E, and a
capture takes ``LMS_ENABLE`` as it stands in the cycle that ends at the
slot's E20.

An underrun stops the run as well: when a slot needs a new input sample
(a carry, below) and the buffer holds no unread sample, that slot is muted,
the resampler stops, the sticky status bit ``UNDERRUN`` is set and
``UNDERRUNS`` counts. The unread count is the number of samples whose word
was written into the buffer at an earlier edge and that the reader has not
taken. A run restarts at a later boundary by the rule above. The reader
never passes the writer, and the writer never overwrites an unread sample.

Within a run, slot ``n = 0, 1, 2, ...`` (``n = 0`` at the start boundary)
is computed as follows:

.. code-block:: text

   A(0) = 0, window w = (0, 0, 0, 0), P(0) = 0, k = 0 (next input sample)
   for each slot n:
       s = A(n) + r(n)                       # r(n): ratio of this slot
       carry = s >= 2^48
       A(n+1) = s mod 2^48
       if carry:
           if k == samples written: underrun (slot n muted, run stops)
           w = (w1, w2, w3, x(k)); k = k + 1
       mu = A(n+1) >> 30                     # 18 bits unsigned
       y = catmull_rom(w, mu)                # I and Q alike
       z = cordic(y, theta = P(n) >> 28)     # 20 bits of phase
       P(n+1) = (P(n) + f(n)) mod 2^48
       u = gain(z, g(n))
       out = predistort(u, u_previous)

``x(k)`` is the k-th sample of the stream counted from the start of the
buffer's contents at the run's start (the first unread sample). The ratio
never exceeds 1/2, so two consecutive slots never both carry.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

For each of I and Q, with window ``(w0, w1, w2, w3)`` (``w3`` newest):

.. code-block:: text

   a0 = 2*w1
   a1 = w2 - w0
   a2 = 2*w0 - 5*w1 + 4*w2 - w3
   a3 = -w0 + 3*w1 - 3*w2 + w3
   h  = a3
   h  = rnd(h * mu, 18) + a2
   h  = rnd(h * mu, 18) + a1
   h  = rnd(h * mu, 18) + a0
   y  = sat16(rnd(h, 1))

This is the Catmull-Rom cubic between ``w1`` and ``w2`` at position
``mu / 2^18``, with coefficients doubled to stay integers. ``h`` fits in 22
bits and never overflows.

CORDIC rotator
~~~~~~~~~~~~~~

The rotation is ``(x + jy) * exp(j * 2 * pi * theta / 2^20)`` with
``theta = P(n) >> 28``, times the CORDIC gain.

.. code-block:: text

   x = 4 * yI ; y = 4 * yQ                   # 20 bits, two fraction bits
   q = ((theta + 2^17) >> 18) mod 4
   z = ((theta + 2^17) mod 2^18) - 2^17      # 19 bits, -2^17 .. 2^17-1
   q = 0: (x, y)   q = 1: (-y, x)   q = 2: (-x, -y)   q = 3: (y, -x)
   for i = 0 .. 15:
       if z >= 0: x, y, z = x - rnd(y, i), y + rnd(x, i), z - ATAN[i]
       else:      x, y, z = x + rnd(y, i), y - rnd(x, i), z + ATAN[i]

The right-hand sides use the values from before the step. ``ATAN[i]`` is
``round(2^20 * atan(2^-i) / (2 * pi))``:

==  ======  ==  =====  ==  ====  ==  ===
i   ATAN    i   ATAN   i   ATAN  i   ATAN
==  ======  ==  =====  ==  ====  ==  ===
0   131072  4   10417  8   652   12  41
1   77376   5   5213   9   326   13  20
2   40884   6   2607   10  163   14  10
3   20753   7   1304   11  81    15  5
==  ======  ==  =====  ==  ====  ==  ===

``x`` and ``y`` stay within 20 bits (at most 305,000 in magnitude) and are
kept as 20-bit values.

Gain
~~~~

``uI = sat16(rnd(x * g, 18))`` and ``uQ = sat16(rnd(y * g, 18))``.

Predistorter
~~~~~~~~~~~~

``MEMORY_TAPS`` (1 or 2, planned and built as 1) sets the number of taps.
Tap ``t`` works on ``u(n - t)``; at the start of a run the earlier samples
are zero. Each tap has two 256-entry tables of complex gains (16-bit I and
Q, 1.0 = 16384). One is active and one is shadow; the bank bit says which.
Tap ``t`` uses tables ``2t`` and ``2t + 1``; bank 0 makes table ``2t``
active.

.. code-block:: text

   m      = max(|uI|, |uQ|) + (min(|uI|, |uQ|) >> 2)   # 17 bits unsigned
   index  = min(255, m >> 7)
   (gI, gQ) = active table of the tap, entry index
   pI = uI*gI - uQ*gQ ;  pQ = uI*gQ + uQ*gI             # per tap
   dac I = sat16(rnd(sum of pI over taps, 14))
   dac Q = sat16(rnd(sum of pQ over taps, 14))

The tables come up undefined. The host loads them before the first run (see
Table swaps). Table contents survive a core reset, which clears the bank bit
and the update marks. A reset during the copy or an update leaves each entry
that it was writing old or new. After a reset during the copy, the table that
becomes active can be part copied, so the host loads the tables again.

Pipeline and latency
--------------------

Edge E0 is the edge at which the accumulator takes ``A(n+1)`` and, on a
carry, the playout SRAM reads the word of ``x(k)``. The sample of slot ``n``
leaves the output register at E25, so the latency from the playout read to
the converter port is 25 cycles, within the specification's 27. The time
base in the evaluator subtracts it: the slot at the accumulator at E0 has
port time ``t`` and reaches the port at E25.

=======  ========================================================
Edge     Stage
=======  ========================================================
E0       accumulator, carry, playout SRAM read
E1       read data into registers at the SRAM pins
E2       window register, ``mu``
E3       Farrow coefficients ``a0`` to ``a3``
E4-E9    Farrow Horner, three multiply and add steps of two cycles
E10      CORDIC quadrant step and micro-rotations 0 and 1
E11-15   CORDIC micro-rotations 2 to 15, three per cycle
E16      gain product
E17      gain rounding and saturation
E18      magnitude
E19      table index, at the table SRAM address pins
E20      table SRAM read, capture of an LMS reference
E21      table data into registers at the SRAM pins
E22      complex products
E23      complex product sums
E24      tap sum, rounding and saturation
E25      output register (``dac_valid``, ``dac_data``)
=======  ========================================================

Table swaps and the LMS updater
-------------------------------

The predistorter reads only the active tables, on their port A. Port B of
every table serves the LMS updater, the post-swap copy and the ring. The ring
reaches only the shadow tables.

The updater has three states: normal, swap pending and copy.

Normal
   When ``CONTROL.LMS_ENABLE`` is set, the updater captures a reference from
   every valid slot whose position ``n`` in its block (0 at the boundary) is
   a multiple of ``2^CAPTURE_SHIFT`` (8 to 12). A reference holds, for each
   tap, ``u(n - t)`` and its index. It pairs with exactly one feedback word:
   if slot ``n`` leaves the output register at edge ``k``, its word is the
   value of ``fb_data`` sampled at edge ``k + LOOP_DELAY`` (1 to 1,023). If
   ``fb_valid`` is low at that edge, the reference is dropped and
   ``REF_DROPPED`` counts. A feedback word that is valid at an edge where no
   reference is due is ignored and ``FB_IGNORED`` counts, in every updater
   state while ``LMS_ENABLE`` is set. An update uses ``STEP_SHIFT`` as it
   stands when the update runs. Up to eight references wait at once, which the ranges above
   never exceed. ``LOOP_DELAY`` is taken when a reference is captured, so
   ``LOOP_DELAY`` and ``CAPTURE_SHIFT`` are changed only with
   ``LMS_ENABLE`` clear and no reference waiting. Clearing ``LMS_ENABLE``
   stops captures; references already captured still pair and update.

   A paired reference updates entry ``index`` of each tap's shadow table,
   unless that entry has been updated since the last swap (then
   ``LMS_SKIPPED`` counts and the entry stays as it is). With
   ``e = u(n) - fb`` (17 bits) and ``s = STEP_SHIFT`` (0 to 15):

   .. code-block:: text

      dI = eI*utI + eQ*utQ ;  dQ = eQ*utI - eI*utQ       # ut = u(n - t)
      gI = sat16(gI + rnd(dI, 16 + s))
      gQ = sat16(gQ + rnd(dQ, 16 + s))

   ``LMS_UPDATES`` counts each tap update. With a real loop gain ``a`` and
   a normalised amplitude ``U`` (full scale 1), each entry moves at most once
   between swaps by ``(1 - a*g) * U^2 * 2^-s``, so the iteration over swaps
   converges for ``a * U^2 * 2^-s < 2``. The largest stable step is
   ``s = 0`` for ``a * U^2 < 2``, and ``s = 1`` covers every amplitude up to
   the corner of the complex square at ``a <= 1``.

Swap pending
   A write of ``SWAP`` in the normal state enters it (in any other state the
   write gets an error response and does nothing). Captures stop, references
   still waiting for their feedback word are dropped and counted, and a
   reference already paired completes its update.
   The swap takes effect at the first boundary slot that reaches E19 at
   least 64 cycles after the write's edge E, or at an earlier one: from the
   boundary slot on, the bank bit is inverted and ``TABLE_SWAPS`` counts. A
   swap takes effect once. When a load makes a
   boundary one slot after the swap's boundary, that second marker reaches
   E19 in the next cycle and inverts nothing, and ``TABLE_SWAPS`` counts one.
   The predistorter and the updater then use the same bank.
Copy
   Right after the swap, every entry of each new active table is copied into
   the new shadow table over port B, and the per-entry update marks are
   cleared. The copy takes less than 260 cycles. Captures resume at the first
   boundary that is at least 260 slots after the swap's boundary. The copy
   runs whether the updater is enabled or not.

Ring accesses to a table window get an error response, and change nothing,
from the ``SWAP`` write until the copy has ended. In the normal state a
ring write is never placed inside an update's read and write of the same
table: it waits, so both the update and the write take effect, in either
order.

Initial loading: the host writes the shadow tables, requests a swap, waits
for ``STATUS.SWAP_PENDING`` and ``STATUS.COPY`` to clear, and the new active
tables then also stand in the shadow tables.

Memory test of the playout SRAM
-------------------------------

Release 1.1 gives the ring a path to the playout SRAM, so that the chip can
test it. ``CONTROL.MEM_TEST`` hands the SRAM from the playout buffer to the
``PLAYOUT`` window. Release 1.0 has neither the bit nor the window, and its
``ID`` reads revision 1.

``MEM_TEST`` can be set only while the resampler is idle: a ``CONTROL`` write
that sets it is refused unless ``CONTROL.RUN`` is already 0, ``STATUS.RUNNING``
is 0 and the write leaves ``RUN`` at 0. A ``CONTROL`` write that sets ``RUN``
while ``MEM_TEST`` is 1, or together with it, is refused as well. A refused
write gets an error response and changes none of the three bits. The host
therefore leaves memory test with a write of 0, and sets ``RUN`` afterwards. A
core reset clears ``MEM_TEST``.

While ``MEM_TEST`` is 1:

* ``mod_ready`` is low and no stream word is accepted.
* No run starts at a boundary, because the start condition also needs
  ``MEM_TEST`` at 0. ``RUNNING`` stays 0 and every slot is muted. The time
  base, the blocks, the evaluations and the ramps go on as in any stopped
  state, and the counters count as they do then.
* The buffer's writer and reader leave the SRAM alone. Only the ``PLAYOUT``
  window reads and writes it.
* The LMS updater, the tables and the segment store work as before.

The edge at which ``MEM_TEST`` is set discards the buffer. The write pointer,
the read pointer, the unread count and the words held in the input registers
all clear, and a stream word accepted at that same edge is discarded with
them. The host stops the stream before it sets ``MEM_TEST``. When ``MEM_TEST``
clears, the buffer is empty and ``mod_ready`` rises again at the edge that the
Padstow-IFR interface gives in section Memory test window. The next run then
fills from the stream as after a core reset: its first input sample is the
earlier sample of the first word accepted after ``MEM_TEST`` cleared.

The window reaches SRAM word ``word`` (0 to 255) at ring address
``0xC00 + 2 * word + half``, where half 0 is bits 31:0 and half 1 bits 63:32.
It follows the write rules of the ``SEGMENT`` window with a staging register of
its own. A write of half 0 is kept in that register, which a core reset
clears, and a write of half 1 writes the whole word with the staged half. A
read returns the addressed half of the stored word. An access while
``MEM_TEST`` is 0 gets an error response and changes nothing, the staging
register included. Neither a reset nor ``MEM_TEST`` clears the SRAM, whose
contents are unknown after power-up.

No read timing is given for the window. Nothing but the window reaches the
SRAM while ``MEM_TEST`` is 1, so a read returns the stored word whenever it
is taken. A window access can take longer than a register access and can wait
for an evaluation as a segment access does; the outcome is the same.

Register ring and clock domains
-------------------------------

The ring node runs on ``ring_clk`` and reaches the core registers through a
four-phase handshake. The request level and the acknowledge level both reset
to zero. The core takes a request only on a rising request level that it has
seen low since its own reset, and the ring node raises a new request only
after it has seen the acknowledge level low since its own reset. The request
address and data are held stable from the rise of the request to the fall of
the acknowledge, and no reset clears them. A four-phase exchange cannot
start a transfer from a reset of either side: a reset only lowers a level.

Only one packet is on the ring at a time: every request gets a response, and
a master sends its next packet only after it has received that response. The
ring node does not queue packets.

==========================  ==============================================
Event                       What the other domain sees
==========================  ==============================================
core reset alone            The ring node answers every request for this
                            node with an error, at once, from the edge at
                            which it sees the core in reset until it sees
                            it out of reset. A request already handed to
                            the core gets an error response; whether its
                            write took effect is not defined.
ring reset alone            The core sees the request level fall, lowers
                            its acknowledge and keeps all state. A packet
                            inside the ring node is lost and gets no
                            response; ``ring_out_valid`` is low.
both                        Both start from their reset states.
==========================  ==============================================

The resets count as both when their low times overlap, by any amount and in
either order of their falls and releases. A request in flight then meets the
reset that reaches the ring node first. If ``ring_rst_n`` falls first, the
packet is lost. If ``rst_n`` falls first, the node turns to an error response
at the third rising ``ring_clk`` edge after the fall, so a response without
the error bit leaves the node at that edge at the latest, and the error
response is lost if ``ring_rst_n`` falls before it has left. A write in
flight takes full effect or none. Resets whose low times do not overlap act
one after the other, each as a reset alone.

Each reset asserts asynchronously and is released through a two-stage
synchronizer in its own domain. The minimum length of ``rst_n`` and of
``ring_rst_n`` low is 300 ns: three periods of the slower clock (120 ns) plus
one handshake round trip (two ``clk`` and two ``ring_clk`` synchronizer
delays, the access and the response, under 180 ns). While the core is in
reset, ``mod_ready`` is low, feedback words are dropped and all slots are
muted.

The ring node sees a core reset through a two-stage synchronizer, so a
request that arrives up to three ``ring_clk`` cycles after ``rst_n`` rises
may still get an error response. Every later request is executed. The ring node
takes packets from the first ``ring_clk`` cycle after its own synchronized
release, two ``ring_clk`` edges after ``ring_rst_n`` rises; a word that
arrives earlier is lost.

The core copies the request words when it takes a request, because a segment
or table access can wait longer than a ring reset lasts. If the request level
falls while the core still works on an access, the core completes the access
but raises no acknowledge, so a request sent after a ring reset never gets an
older request's answer. Such a write may have taken effect.

Read timing of the status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register read returns the status values of one core cycle. Let ``R`` be
the ``ring_clk`` edge at which the ring port takes the data word of the
request. The ring node raises the request level at the next ``ring_clk``
edge, ``R + 40 ns``. The core's two-stage synchronizer shows it after the
second core edge that follows, the read executes in the cycle after the
third, and the response register takes the value at the fourth edge ``E``.
With one more cycle for a synchronizer that resolves late,

   R + 40 ns + 3 * 7.27 ns < E <= R + 40 ns + 5 * 7.27 ns

that is, at 137.5 MHz and 25 MHz, the 9th or 10th core edge after ``R``,
and the 11th only when the synchronizer resolves late. The read of
``TIMEBASE_SNAP_LO`` returns bits 31:0 of the port time of the slot that
``dac_valid`` and ``dac_data`` show in the cycle that follows ``E`` (the slot
that leaves the output register at ``E``), and keeps bits 47:32 of the same
value for ``TIMEBASE_SNAP_HI``. A read of ``ACTIVE_SEGMENT`` returns, in the
same way, the segment slot and the valid flag of the block to which that slot
belongs. The host so learns the port time of a slot that left the block 9 to
11 core cycles after its request's data word reached the ring port, whatever
else the block is doing: these reads never wait for the evaluator, a swap or
a table access.

Test mode
---------

In the ``shift`` mode ``scan_mode`` and ``scan_en`` are high and both clocks
run at 25 MHz. ``scan_mode`` holds every clock gate open and takes the reset
synchronizers out of the reset path. Eight scan chains are stitched after
placement: chains 0 to 6 hold ``clk`` registers and chain 7 holds the
``ring_clk`` registers. No chain crosses a clock domain or ends on the first
stage of a synchronizer. The two pass-through stages join the chains.

Pass-through
------------

``adc_out`` is ``adc_in`` delayed by exactly two ``clk`` registers. The
stages have no reset.

RTL freeze
----------

The RTL was frozen at commit ``e624d2f``. Later RTL changes need a reason
from a report, a review or a failing test. One change has been made since:
commit ``a364c84`` holds the LMS updater's tap selector at zero with one tap,
on synthesis warnings that its unused value read past the one-entry arrays.
It changed no cell count and no behaviour at any reachable state. On the frozen netlist (50,124 cells, 5,764 flops, ``MEMORY_TAPS = 1``)
53% starting utilization and a 1.4:1 outline give a core of 1,752.48 by
1,254.96 um and a die of 1,790.54 by 1,278.95 um (2.290 mm2), as derived in
Floorplan, power and clocking, section "Outline".

Release 1.0 is that RTL, tagged ``v1.0``, and it stays in ``rtl/`` unchanged.
Release 1.1 adds the memory test of the playout SRAM as a patch in ``eco/``,
which the build applies to a copy of the RTL, and brings the changed logic
into release 1.0's routed layout as a functional ECO (Floorplan, power and
clocking, section "Release 1.1 ECO").

Two-tap derivative
------------------

Release 1.2 is a second block, ``padstow_ifr_taps2``: release 1.1 with
``MEMORY_TAPS = 2``. It carries the memory test, and its ports, clocks,
modes, throughput and latency are those of ``padstow_ifr``. Everything in
this document holds for it except what this section changes. Its register
differences are in the Padstow-IFR interface, section Two-tap block.

Taps and tables
~~~~~~~~~~~~~~~

Tap 0 works on ``u(n)`` and tap 1 on ``u(n - 1)``, each with the index of
its own sample. In the first slot of a run ``u(n - 1)`` is zero, so tap 1
reads entry 0 and adds nothing. Inside a run ``u(n - 1)`` is always the slot
before, across block boundaries and table swaps. Tap 1 of a boundary slot
therefore works on the last slot of the block before, with the table that
the boundary slot's bank selects. The products of both taps are added
exactly, and the sum is rounded and saturated once:

.. code-block:: text

   dac I = sat16(rnd(pI(tap 0) + pI(tap 1), 14))
   dac Q = sat16(rnd(pQ(tap 0) + pQ(tap 1), 14))

Four table SRAMs hold the tables. ``g_table[0]`` and ``g_table[1]`` are
tables 0 and 1 of tap 0, and ``g_table[2]`` and ``g_table[3]`` are tables 2
and 3 of tap 1. One bank bit selects for both taps, and bank 0 makes tables
0 and 2 active. Both taps therefore swap at the same boundary slot, and
``TABLE_SWAPS`` counts that as one swap.

LMS updater at two taps
~~~~~~~~~~~~~~~~~~~~~~~

A reference holds ``u(n)``, ``u(n - 1)`` and the index of each. Its feedback
word gives one error ``e = u(n) - fb``, which updates entry ``index(n)`` of
tap 0's shadow table and then entry ``index(n - 1)`` of tap 1's, each with
its own ``ut``. Each tap has its own update marks, so one tap's entry can be
skipped while the other's is updated, and ``LMS_UPDATES`` and
``LMS_SKIPPED`` count each tap. A tap whose ``ut`` is zero is still updated,
marked and counted.

Each tap's step is half the one-tap step, one more bit of shift:

.. code-block:: text

   gI = sat16(gI + rnd(dI, 17 + s))
   gQ = sat16(gQ + rnd(dQ, 17 + s))

Each tap saturates on its own. At ``s = 0`` a step can be as large as
2^15, because ``|d|`` stays below 2^32, so an update can take an entry to
either limit.

Both taps are corrected from the same error. After a swap the error left at
a pair of entries is ``e * (1 - a * (U0^2 + U1^2) * 2^-(s+1))``, with ``U0``
and ``U1`` the normalised amplitudes of ``u(n)`` and ``u(n - 1)``. Since
``U0^2 + U1^2`` is at most ``2 * U^2`` for the larger amplitude ``U``, the
iteration converges for ``a * U^2 * 2^-s < 2``, which is the one-tap bound,
so the advice on ``STEP_SHIFT`` holds for both blocks. With the one-tap shift
the factor would be ``1 - a * (U0^2 + U1^2) * 2^-s``, which falls below -1
inside the advised range (for example ``s = 0`` and ``a * U^2 = 1.5`` at both
taps gives -2), and the tables would grow at every swap until they
saturate. The bit-exact comparison cannot show this, because the model does
the same arithmetic. A closed-loop run shows it.

Swap and copy at two taps
~~~~~~~~~~~~~~~~~~~~~~~~~

The swap states, their timing and the rules on captures are those of Table
swaps and the LMS updater. After the swap each tap copies its new active
table into its new shadow table on its own port B. The two copies run side
by side and end together, and ``STATUS.COPY`` covers both. A ``SWAP`` write
while a swap is pending or the copy runs gets an error response and changes
nothing. A table window access of either tap from the ``SWAP`` write to the
end of the copy gets an error response and changes nothing.

The copy's cycles count from the edge at which the swap's boundary slot
reaches E19, where the bank bit inverts. A ``SWAP`` write or a table window
access that takes effect (at the edge ``E`` of Read timing of the status
registers) 258 or fewer edges after it meets the copy and gets an error
response. One that takes effect 259 or more edges after it is executed, so
the copy takes less than 260 cycles, as at one tap.

Latency at two taps
~~~~~~~~~~~~~~~~~~~

The latency from the playout read to the converter port stays 25 cycles,
and the pipeline table above holds edge for edge. Each tap forms its
complex products at E22 and their sums at E23. E24 is one register that
holds the tap sum after rounding and saturation, placed between the two
taps, and E25 is the output register at the ``dac_`` pins.

The RTL takes the latency from one parameter of the top module,
``PORT_LATENCY`` (25). The evaluator's time base subtracts it, and the LMS
updater's pairing offset is derived from it, so ``LOOP_DELAY`` keeps its
meaning. An assertion in the top module requires ``dac_valid`` to equal the
window's valid bit of ``PORT_LATENCY - 2`` cycles earlier, so the parameter
cannot drift from the pipeline. The reference model's latency is the same
figure, and the latency check measures it at two taps.

150 MHz speed grade
-------------------

Release 1.3 is a third block, ``padstow_ifr_f150``: release 1.1's function,
with one memory tap and the memory test, closed at a core period of 6.66 ns
(150.2 MHz). It takes release 1.1's place in the chip. Its outline is
release 1.0's, every pin lies where release 1.1 has it, and its abstract
differs from release 1.1's only in the cell name. Ports, clocks, modes, SRAMs,
throughput, latency and registers are release 1.1's, except for the ``ID``
and the read timing below. Everything in this document holds for it except
what this section changes. Its register differences are in the Padstow-IFR
interface, section 150 MHz grade.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

==============================  ==============================================
Target                          Figure
==============================  ==============================================
Core clock ``clk``              6.66 ns at the slow corner (1.08 V, 125 C),
                                5% OCV, 0.2 ns setup uncertainty; hold at the
                                fast corner too, 0.05 ns uncertainty
Ring clock, scan shift          25 MHz; eight chains
Port budgets                    as the statement, in ns: modulator 2.9,
                                converter 3.6, feedback 3.3, pass-through 2.9
                                each side, ring 16
Latency, playout read to port   25 cycles, fixed (at most 27)
Accumulator loop                one cycle, under no exception
Outline                         release 1.0's, 1,790.54 x 1,278.955 um
                                (at most 2,291,000 um2); pins at release
                                1.1's positions
Starting utilization            at most 56% (release 1.0: 53%)
Static IR drop                  3% per rail
Layers                          signals Metal1 to Metal5; grid on Metal5 and
                                TopMetal1; TopMetal2 is the chip's
Throughput                      1,000 samples per 1,000 cycles
Swaps, bit-exact                at least 20 segment and 20 table swaps
Cells                           at most 66,000
==============================  ==============================================

The port budgets do not scale with the clock, because the neighbours' budgets
do not, so they take 43% to 54% of the shorter period.

Latency of the grade
~~~~~~~~~~~~~~~~~~~~

The latency stays 25 cycles and the pipeline table of Pipeline and latency
holds edge for edge. The first placed run at 6.66 ns showed no data-path
stage that needed one of the two spare cycles, so none was spent.

The RTL takes the latency from one parameter of the top module,
``PORT_LATENCY`` (25). The evaluator's time base subtracts it. The LMS
updater's pairing offset is the number of stages between the capture of the
reference (E20) and the output register (E25), five, counted from the stage
positions and not from the latency, so a stage added ahead of the capture
would move the capture edge and the model's index edge and leave the offset
alone. Assertions in the top module tie both figures to the pipeline.

Stages of the grade
~~~~~~~~~~~~~~~~~~~

The CORDIC rotator no longer takes its rotation directions from an angle
chain of its own. The NCO works out the phase of a slot in the window stage
(E2) instead of at E8, registers ``theta`` at E3, and runs the fifteen angle
steps over E4 to E9, beside the Farrow interpolator. It hands the rotator
the quarter turn (``theta`` bits 19:18) and the fifteen directions at E9, so
the rotator's x and y adds run with known directions and no sign in their
chain. The quadrant step and micro-rotation 0, which is exactly 45 degrees,
are folded into one signed sum for each of x and y. The arithmetic, the
rounding and every result are those of CORDIC rotator, bit for bit.

=======  ========================================================
Edge     Stage of the grade
=======  ========================================================
E2       window, ``mu``; NCO phase and frequency ramp of the slot
E3       Farrow coefficients; NCO ``theta``
E4-E9    Farrow Horner; NCO angle steps 1 to 15, directions at E9
E10      quadrant step with micro-rotation 0, micro-rotation 1
E11      micro-rotations 2 and 3
E12-E15  micro-rotations 4 to 15, three per cycle
=======  ========================================================

Every other edge is as in Pipeline and latency. The rotator's depth is a
parameter that follows ``PORT_LATENCY``. At 26 or 27 cycles the added stage
would go to the rotator, and the capture, the output register and the LMS
index edge would move with it.

The phase and the ramp take the next block's frequency at the marker in the
window stage, six cycles earlier than at E8, and from the same slot. Inside
the NCO this changes one case: a time-base load that reaches the accumulator
three to eight cycles after a boundary marker during a run now leaves the
cut-short block's slots their block's frequency, where release 1.1 took the
pending set that the load had cleared. At the port the grade gives exactly
release 1.1's output for every load up to 24 cycles after a marker, because
the gain stage takes the cleared set in both for a load up to 15 cycles
after the marker, so those slots leave as valid zeros. That disagrees with
the rule of Sample slots, time base and blocks, under which every slot of a
block carries its block's parameters. It is open in both release 1.1 and the
grade (runs/probe-timebase-load.rst), and no bench run loads the time base
that close to a boundary.

The evaluator forms its 48 x 24 product from four 48 x 6 partial products,
one 6-bit slice of ``x`` each, with the operand selects registered. Its
sequence and results are unchanged, and its worst case stays 42 cycles from
the marker, the figure that ``EVAL_CYCLES`` reads after an evaluation with
all 16 segment slots valid. That is inside both the 120 cycles that
Segments and evaluation allows and the 256-cycle budget.

The grade's RTL was frozen at commit ``730922a``. One change has been made
since: commit ``07ccd51`` opens the evaluator's four clock gates in front of
reset registers while the core is in reset, so that a simulation from a random
start, whose synchronized reset can start low without a falling edge, still
resets them. It changes no behaviour at any reachable state.

ID of the grade
~~~~~~~~~~~~~~~

``ID`` reads ``0x1F5C0002``: block field 0x1F5C for the 150 MHz grade and
revision 2 for release 1.1's function.

Read timing at 6.66 ns
~~~~~~~~~~~~~~~~~~~~~~

The rule of Read timing of the status registers holds. At 6.66 ns and
25 MHz it reads

.. code-block:: text

   R + 40 ns + 3 * 6.66 ns < E <= R + 40 ns + 5 * 6.66 ns
   R + 59.98 ns < E <= R + 73.30 ns

With the first core edge after ``R`` at ``R + p`` (``0 < p <= 6.66 ns``), the
9th falls at most at ``R + 59.94 ns`` and is never ``E``. ``E`` is the 10th
core edge after ``R``, the 11th when the first core edge follows ``R``
within 40 ps (``p <= 0.04 ns``, so that seven core edges fit in the first
40 ns) or the synchronizer resolves late, and the 12th when both happen. Since
40 ns is 6.006 core periods, the ring edge drifts through a whole core period
every 166.5 ring periods, and falls within 40 ps of a core edge once in each
such drift cycle. A host that reads ``TIMEBASE_SNAP_LO`` learns the port time
of a slot that left the block 10 to 12 core cycles after its request's data
word reached the ring port.

Release 1.4
-----------

Release 1.4 corrects two rules in the parts that carry release 1.1's
function, as functional ECOs on their released layouts: ``padstow_ifr_eco2``
on release 1.1 (7.27 ns) and ``padstow_ifr_f150_eco2`` on the 150 MHz grade
(6.66 ns). At release 1.4 each was a drop-in for the layout that it
started from, with the same pins, outline, SRAM placement, grid and clock
tree; ``padstow_ifr_eco2`` still is, and release 1.7 lays
``padstow_ifr_f150_eco2`` out again (section Release 1.7).

* A load during a run no longer clears the parameters of the block that it
  cuts short (Sample slots, time base and blocks). In releases 1.1 and 1.3 a
  load whose marker followed a boundary marker by 1 to 16 cycles sent that
  block's slots out as valid zeros.
* A swap takes effect at the first marker only (Table swaps and the LMS
  updater). In releases 1.1 and 1.3 a load one cycle after the swap's
  boundary inverted the predistorter's bank twice and the updater's once,
  so that the copy, the updates and the ring's table writes went to the table
  that port A reads until a core reset.

``ID`` reads revision 3: ``0x1F5A0003`` for ``padstow_ifr_eco2`` and
``0x1F5C0003`` for ``padstow_ifr_f150_eco2``. Nothing else changes at the
ports or in the register map. The integration notes give, for every release,
the load positions that each defect affects. The two-tap derivative keeps
both defects.

The RTL of release 1.4 was frozen at commit ``e93f8aa``, once both levels'
benches passed. At release 1.1's level the patch also opens the evaluator's
clock gates in front of reset registers while the core is in reset, as the
grade's RTL does, so that a simulation from a random start resets them. It
changes no behaviour at any reachable state.

Release 1.5
-----------

Release 1.5 brings release 1.4's two corrections into the two-tap
derivative, as ``padstow_ifr_taps2_eco2``, at release 1.5 a functional ECO
on release 1.2's layout and a drop-in for release 1.2, with the same pins,
outline, SRAM placement, grid and clock tree, and only ``ID`` changed for
the host: it reads ``0x1F5B0003``. Release 1.7 lays the level out again
(section Release 1.7).

* A load during a run no longer clears the parameters of the block that it
  cuts short. At the boundary slot tap 0 works on the slot's own sample and
  tap 1 on the slot before it, the last slot of the block before with that
  block's parameters, both with the table that the boundary slot's bank
  selects. After a load at ``k`` = 1 to 16, tap 0 of every kept slot and
  tap 1 of every kept slot after the boundary work on samples that carry the
  cut-short block's parameters. In release 1.2 such a load left the
  boundary slot with tap 1's term alone and then ``k`` - 1 valid zeros.
* The one bank bit that selects the tables of both taps inverts at the first
  marker only. In release 1.2 a load one cycle after the swap's boundary
  split it from the updater's, so that the copy, the updates and the ring's
  table writes of both taps went to the tables that port A reads until a
  core reset.

As at release 1.1, the evaluator's clock gates in front of reset registers
open while the core is in reset, so that a simulation from a random start
resets them.

The RTL of release 1.5 was frozen at commit ``8b0db67``, once the level's
bench passed.

Bench runs of the two-tap derivative
------------------------------------

Release 1.5 (``padstow_ifr_taps2_eco2``) brings release 1.4's fixes into the
two-tap derivative, and its bench keeps the limit of twelve runs. The new
``loads`` run takes the place that joining ``underrun`` and ``memflush``
frees. Both are short, both work on the playout buffer's fill, underrun and
discard, and each starts from its own reset, so the joined run executes the
two in turn with every check that each made and each with its own watchdog
budget. The 150 MHz grade's release 1.4 level joins the same two. Every run
compares every slot bit for bit with the model.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - Sustained workload at 1,025-slot blocks with bursts at full scale and
       six table swaps with the updater on; gives ``samples_per_kilocycle``
       and the activity for power.
   * - ``swaps``
     - At least 24 segment and 24 table swaps with the updater on, then
       259-slot blocks; tap 1 of a boundary slot on the last slot of the
       block before, across table swaps too.
   * - ``ratio_ramps``
     - Ratio limits of 1/16 and 1/2, saturating ramps and ``RATIO_SAT``, then
       cubics far from their tags and gain ramps that cross a step inside
       long blocks.
   * - ``underrun_memflush``
     - Joined run. ``underrun`` part: fill levels, underruns at 1/2 and
       1/16, trickling and paused streams, a core reset with the stream
       offered. ``memflush`` part: buffer discard on ``MEM_TEST``, a stop
       with the input registers full, and ``MEM_TEST`` writes from 14 cycles
       before a boundary to 12 after it, accepted and refused.
   * - ``ring_tables``
     - Register classes, refusals, unmapped addresses, passing packets, the
       table and segment windows; host table writes of both taps around
       swaps and refused writes during the copy.
   * - ``resets``
     - Each reset alone and both together, swept over ring transfers, at
       their minimum length in mid-traffic, and with their falls 130 and
       260 ns apart in either order.
   * - ``lms``
     - Pairing at loop delays of 1, 100 and 1,023, feedback gaps and loss,
       a core reset in mid-stream, ring writes that meet an update at each
       tap.
   * - ``segments``
     - Segment validity and commits, accesses held during an evaluation,
       ``ACTIVE_SEGMENT`` and the time-base snapshots, a load in mid-run and
       the 48-bit wrap.
   * - ``memtest``
     - From a random start: the playout window, the ``RUN`` and
       ``MEM_TEST`` rules, ``mod_ready`` at the edges that set and clear
       ``MEM_TEST``, and each reset in a window access.
   * - ``closedloop``
     - The loop gain of both taps from one error at the largest advised
       step, then the LMS case file with updates that saturate at both ends.
   * - ``swapsweep``
     - ``SWAP`` writes in every cycle from 32 before a swap's E19 edge to the
       end of the copy, table writes at 258 and 259, and both taps' whole
       tables through a swap.
   * - ``loads``
     - A ``TIMEBASE_HI`` load at every position from 4 slots before a
       boundary to 25 after it, during a run with 256-slot blocks, each on a
       segment of its own, and the updater on both taps (``CAPTURE_SHIFT`` 8,
       ``LOOP_DELAY`` 1,000). Then four swaps armed with a load 1 or 2 slots
       after their boundary, three with loads during the copy, and 22 further
       swaps. Before each of the seven armed swaps both taps' whole shadow
       tables are written to differ from the active tables in every entry,
       and tap 0's from tap 1's. ``ACTIVE_SEGMENT``, ``STATUS`` and the
       counters are read after every load, and after every swap 32 entries
       of both taps' shadow tables are read back in turn, every entry at
       least three times.

The ``loads`` run fails on release 1.2's RTL and on each half of the fix
undone, the pending hold and the gate on the bank flip (``make
taps2-eco2-bench-faults``).

Release 1.6
-----------

Release 1.6 is release 1.4's one-tap block implemented again from synthesis
to GDS, as ``padstow_ifr_respin``, on release 1.0's die, core, SRAM placement
and pins, with spare cells placed from the start. At release 1.6 its RTL,
model and bench were those of ``padstow_ifr_eco2`` without a change (release
1.1's and release 1.4's patches on release 1.0's sources, no patch of its
own), every register, latency, throughput figure and port budget of release
1.4 held, and only the layout told the two parts apart. ``ID`` reads
``0x1F5A0003``, as at release 1.4. Release 1.7 gives the level a patch of its
own (section Release 1.7).

Release 1.7
-----------

Release 1.7 mends the core reset at the SRAM pins and the edge of a ``SWAP``
write at ``padstow_ifr_respin``, ``padstow_ifr_taps2_eco2`` and
``padstow_ifr_f150_eco2``, which it lays out again from synthesis on the
floorplans, pins and pin order of releases 1.0, 1.2 and 1.3, with ``ID``,
registers, latency and port budgets unchanged. These are the three delivered
levels. A core reset moves no SRAM pin between ``clk`` edges, and a ``SWAP``
write takes effect at its own edge E (see the integration notes, sections
Resets and Errata of a core reset at the SRAMs and of the SWAP edge).
