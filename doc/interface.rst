Padstow-IFR interface
=====================

This document gives what is seen at the ports and in the registers of
``padstow_ifr``. The arithmetic and the timing of slots, blocks and swaps are
in the Padstow-IFR specification.

Ports
-----

======================  ===  ====  ========  ===========================================
Port                    Dir  Bits  Clock     Use
======================  ===  ====  ========  ===========================================
``clk``                 in   1               core clock, 137.5 MHz
``rst_n``               in   1     async     core reset, low active
``ring_clk``            in   1               ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``          in   1     async     ring node reset, low active
``mod_valid``           in   1     ``clk``   stream word valid; may fall before its word
                                                    is accepted
``mod_ready``           out  1     ``clk``   stream word accepted when both are high
``mod_data``            in   64    ``clk``   two samples, earlier in bits 31:0
``ring_in_valid``       in   1     ring_clk  ring word valid
``ring_in_data``        in   32    ring_clk  ring word
``ring_out_valid``      out  1     ring_clk  ring word valid
``ring_out_data``       out  32    ring_clk  ring word
``dac_valid``           out  1     ``clk``   slot holds a sample
``dac_data``            out  32    ``clk``   output sample, zero when not valid
``fb_valid``            in   1     ``clk``   feedback word valid
``fb_data``             in   32    ``clk``   aligned feedback sample
``adc_in``              in   128   ``clk``   monitor ADC bus from the converter side
``adc_out``             out  128   ``clk``   ``adc_in`` two cycles later
``scan_mode``           in   1     static    test mode
``scan_en``             in   1     both      scan shift enable
``scan_in``             in   8     both      chain inputs, chain 7 on ``ring_clk``
``scan_out``            out  8     both      chain outputs
======================  ===  ====  ========  ===========================================

Every complex 32-bit word holds I in bits 15:0 and Q in bits 31:16. Outputs
change only after a rising edge of their clock; inputs are sampled at the
rising edge.

Ring packets
------------

A packet is two words on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high: a header and a data word.

=====  ==================================================
Bits   Header field
=====  ==================================================
31     response (0 in a request)
30     write
29     error (0 in a request)
28:24  node number; this block answers to ``NODE_ID`` = 5
23:16  tag, returned unchanged
15:0   word address
=====  ==================================================

The data word of a write request holds the write data; that of a read request
is ignored. A request for this node is answered with a response packet on
``ring_out_*``: the same header with bit 31 set and bit 29 set on error,
then the read data (zero on a write or an error). Every other packet passes
through one ``ring_clk`` register stage unchanged, response bit and all.
Only one packet is on the ring at a time: the master sends its next packet
only after the response to the last one. The response header leaves the node
8 or 9 ``ring_clk`` cycles after the request's data word, one more for each
synchronizer that resolves late. A window access adds its wait for an
evaluation (under 120 core cycles), and a ``TABLE`` access its wait for the
LMS updates in progress (up to 16 core cycles, 30 with two taps), and an
error while the core is in reset leaves within 4 cycles.

A request gets an error response when its address is not mapped, when it
writes a read-only register or reads a write-only one, when the core is in
reset, or where the tables below say so. An error access changes nothing.
With ``MEMORY_TAPS = 1`` the table window of tap 1 (0x900 and up) is not
mapped.

Registers
---------

Addresses are word addresses. Unused bits read zero and ignore writes: a
write keeps only its field's bits, and a clamp applies to them
(``BLOCK_LENGTH`` 0x2000 gives 256).
Counters are 16 bits, saturate at 65,535 and clear on a write of any value.

=======  =======================  ====  ==========  ========================================
Address  Name                     Type  Reset       Bits
=======  =======================  ====  ==========  ========================================
0x000    ``ID``                   RO    0x1F5A0002  block and revision (release 1.0: 0x1F5A0001)
0x001    ``CONTROL``              RW    0           0 ``RUN``, 1 ``LMS_ENABLE``, 2 ``MEM_TEST``;
                                                    see Memory test window for refused writes
0x002    ``BLOCK_LENGTH``         RW    4096        12:0, slots; written values outside 256
                                                    to 4,096 are clamped into it
0x003    ``FILL_LEVEL``           RW    64          9:0, unread samples to start a run;
                                                    values above 510 read back as 510
0x004    ``TIMEBASE_LO``          RW    0           31:0 of the value to load
0x005    ``TIMEBASE_HI``          RW    0           15:0, bits 47:32; a write loads the
                                                    time base with ``{HI, LO}``
0x006    ``TIMEBASE_SNAP_LO``     RO    0           a read takes a snapshot of the port time
                                                    of the slot that leaves the output
                                                    register at the read's edge (9 to 11
                                                    core edges after the request's data
                                                    word; see Read timing below) and
                                                    returns its bits 31:0
0x007    ``TIMEBASE_SNAP_HI``     RO    0           bits 47:32 of the last snapshot
0x008    ``LMS_CONFIG``           RW    see         3:0 ``STEP_SHIFT`` (reset 4), 7:4
                                                    ``CAPTURE_SHIFT`` (reset 8, clamped to
                                                    8 to 12), 25:16 ``LOOP_DELAY`` (reset
                                                    64, 0 reads back as 1)
0x009    ``SWAP``                 WO                any write requests a table swap
0x00A    ``SEGMENT_COMMIT``       WO                3:0 slot to mark valid
0x010    ``STATUS``               RO    0           0 ``UNDERRUN`` (sticky), 1 ``RATIO_SAT``
                                                    (sticky), 2 ``RUNNING``, 3
                                                    ``SWAP_PENDING``, 4 ``COPY``, 5 ``BANK``;
                                                    ``RUNNING`` is the run state at the
                                                    accumulator (E0) and ``BANK`` the bank
                                                    of the slot at E19, as they stand in the
                                                    cycle that ends at the read's edge E;
                                                    the sticky bits set one edge after the
                                                    slot's E0
0x011    ``STATUS_CLEAR``         WO                a write of 1 in bit 0 or 1 clears that
                                                    sticky bit of ``STATUS``
0x012    ``SEGMENT_VALID``        RO    0           15:0, valid bit of each slot
0x013    ``ACTIVE_SEGMENT``       RO    0           3:0 slot of the block at the port, 4
                                                    block has valid parameters; the block of
                                                    the slot that a snapshot would name; bits
                                                    3:0 read 0 when bit 4 is 0
0x014    ``EVAL_CYCLES``          RO    0           8:0, longest evaluation since reset
0x020    ``MUTED_BLOCKS``         RC    0           counter, at the boundary slot's E0
0x021    ``SEGMENT_SWAPS``        RC    0           counter, at the boundary slot's E0
0x022    ``TABLE_SWAPS``          RC    0           counter, one edge after the swap's E19
0x023    ``UNDERRUNS``            RC    0           counter, one edge after the slot's E0
0x024    ``REF_DROPPED``          RC    0           counter, one edge after the feedback edge;
                                                    a reference that a ``SWAP`` write drops
                                                    counts from E + 2 of that write, one an
                                                    edge
0x025    ``FB_IGNORED``           RC    0           counter, one edge after the feedback edge
0x026    ``LMS_UPDATES``          RC    0           counter, at the update's write, at most
                                                    15 edges after the pairing (29 with two
                                                    taps), which is one edge after the
                                                    feedback edge
0x027    ``LMS_SKIPPED``          RC    0           counter, at the update's mark check, at
                                                    most 9 edges after the pairing (23 with
                                                    two taps)
0x400    ``SEGMENT``              RW                0x400 + 32*slot + 2*word + half; half 0
                                                    is bits 31:0, half 1 bits 63:32
0x800    ``TABLE``                RW                0x800 + 0x100*tap + entry; the shadow
                                                    table of the tap
0xC00    ``PLAYOUT``              RW                0xC00 + 2*word + half, word 0 to 255;
                                                    the playout SRAM while ``MEM_TEST`` is 1
=======  =======================  ====  ==========  ========================================

RC counters read normally and clear on a write.

Read timing
~~~~~~~~~~~

Let ``R`` be the ``ring_clk`` edge at which the ring port takes a request's
data word. A register read takes its value at a core edge ``E`` after
``R + 40 ns + 3`` core periods and no later than ``R + 40 ns + 5`` core
periods: at 137.5 MHz and 25 MHz, the 9th or 10th core edge after ``R``, or
the 11th when the core's synchronizer resolves late. Status values are those
of that cycle. ``TIMEBASE_SNAP_LO`` names the slot that leaves the output
register at ``E`` (the slot on ``dac_valid`` and ``dac_data`` in the
following cycle), and ``ACTIVE_SEGMENT`` gives that slot's block. These reads
never wait for the evaluator, a swap or a table access. The rule is the
Padstow-IFR specification's, section Register ring and clock domains, Read
timing of the status registers.

Segment window
~~~~~~~~~~~~~~

A write of half 0 is kept in a staging register and changes nothing else. A
write of half 1 writes the whole 64-bit word, with the staged half 0, into
the SRAM and clears the slot's valid bit. A read returns the addressed half of
the stored word. A core reset clears the staging register. The host writes a
segment as: both halves of each word it changes, then ``SEGMENT_COMMIT``.

Once a segment access starts in the core, the core raises its acknowledge
level two core edges later for a write and four for a read. The response
header then follows through the two-stage synchronizers of the ring
handshake. An access held by an evaluation starts no later than one cycle
before the evaluation completes (``EVAL_CYCLES`` after the boundary), which
bounds the ring edge of its response header.

===========================================  ============================
Requests that meet                           Outcome
===========================================  ============================
ring access and evaluator search or fetch    the ring access waits until
                                             the evaluation has read its
                                             last coefficient (under 120
                                             cycles)
ring write to the slot in force, between     the running block is not
evaluations                                  affected; the next
                                             evaluation sees the slot
                                             invalid until the commit
``SEGMENT_COMMIT`` and a running evaluation  the commit is taken at once;
                                             the evaluation that is
                                             running keeps the valid bits
                                             it started with
===========================================  ============================

Table window
~~~~~~~~~~~~

Reads and writes reach entry ``entry`` of the shadow table of tap ``tap``
through port B. The active tables are not reachable from the ring.

==============================================  ============================
Requests that meet                              Outcome
==============================================  ============================
ring access from ``SWAP`` write to end of copy  error response, no change
ring write and an LMS update of the same entry  the write waits for an
                                                update in progress to
                                                finish, so the entry holds
                                                the written value; an update
                                                that starts later applies on
                                                top of it
ring write and an LMS update of another entry   both take effect; order free
predistorter read (port A, active) and copy     both proceed; the copy only
read (port B, active)                           reads the active table
``SWAP`` write while a swap is pending or the   error response, no change
copy runs
==============================================  ============================

Memory test window
~~~~~~~~~~~~~~~~~~

``CONTROL.MEM_TEST`` hands the playout SRAM to the ``PLAYOUT`` window. While
it is 1, ``mod_ready`` is low, no run starts and every slot is muted. Setting
it discards the buffer, a word accepted at the same edge included, so that
the next run after it fills from the stream as after a core reset. The window
has the write rules of the ``SEGMENT`` window, with a staging register of its
own that a core reset clears. No read timing is given: nothing else reaches
the SRAM while ``MEM_TEST`` is 1. The rules are the Padstow-IFR
specification's, section Memory test of the playout SRAM.

A ``CONTROL`` write takes effect at the core edge ``E`` at which Read timing
above has a read of the same request take its value. ``mod_ready`` changes
with ``MEM_TEST`` at these edges:

======================  ====================================================
Write at edge ``E``     ``mod_ready``
======================  ====================================================
sets ``MEM_TEST``       low from the cycle after ``E``; a word accepted at
                        ``E`` itself is discarded with the buffer
clears ``MEM_TEST``     still low in the cycle after ``E``, rises at edge
                        ``E + 1``; a word offered at ``E + 1`` is not
                        accepted, and the first word can be accepted at
                        ``E + 2``
======================  ====================================================

==============================================  ============================
Requests that meet                              Outcome
==============================================  ============================
``CONTROL`` write setting ``MEM_TEST`` while    error response, no change
``RUN`` is 1 or ``RUNNING`` is 1
``CONTROL`` write setting ``RUN`` while         error response, no change
``MEM_TEST`` is 1, or setting both
``PLAYOUT`` access while ``MEM_TEST`` is 0      error response, no change
stream word and the edge that sets              the word is discarded with
``MEM_TEST``                                    the buffer
``PLAYOUT`` half 0 write and ``SEGMENT`` half   each window keeps its own
0 write                                         staged half
``PLAYOUT`` access and an evaluation            the access may wait for the
                                                evaluation; outcome the same
core reset during a ``PLAYOUT`` access          error response; ``MEM_TEST``
                                                clears; whether a write took
                                                effect is not defined
ring reset during a ``PLAYOUT`` access          no response; a write takes
                                                full effect or none
``rst_n`` and ``ring_rst_n`` together during    no response, unless the
a ``PLAYOUT`` access                            response had fully left
                                                the node; ``MEM_TEST`` and
                                                the staged half clear; a
                                                write leaves its word old
                                                or wholly new, a read
                                                changes nothing
first access after both resets, its header on   a ``PLAYOUT`` access gets an
the first ring edge that the node takes         error response and changes
                                                nothing; ``CONTROL`` then
                                                reads 0
==============================================  ============================

Playout port
~~~~~~~~~~~~

The single-port playout SRAM serves one read or one write per cycle. A read
happens at every edge where a slot carries; the cycle after it is always
free, because two consecutive slots never carry. Stream words are written
only at edges after a carrying slot, or at any edge while the resampler is
stopped. Stream writes and reads never meet. While ``MEM_TEST`` is 1 only
the ``PLAYOUT`` window uses the port.

Two-tap block
-------------

``padstow_ifr_taps2`` is release 1.1's block with ``MEMORY_TAPS = 2``. Its
ports, packets and registers are those above, with these differences:

=======  ==========  ====  ==========  ==========================================
Address  Name        Type  Reset       Bits
=======  ==========  ====  ==========  ==========================================
0x000    ``ID``      RO    0x1F5B0002  block field 0x1F5B (two taps), revision 2
0x900    ``TABLE``   RW                0x900 + entry, entry 0 to 255; the shadow
                                       table of tap 1, I in bits 15:0 and Q in
                                       bits 31:16 as for tap 0 at 0x800
=======  ==========  ====  ==========  ==========================================

Addresses 0xA00 to 0xBFF stay unmapped. ``STATUS.BANK`` selects the active
table of both taps, and ``STATUS.SWAP_PENDING`` and ``STATUS.COPY`` are
shared by both taps, whose copies run side by side. ``LMS_UPDATES`` and
``LMS_SKIPPED`` count each tap on its own, so a paired reference adds two
to their sum. Inside a run, ``dac_data`` of the slot at a block boundary
takes tap 1 from the last slot of the block before, also where the tables
swap. Only the first slot of a run has ``u(n - 1) = 0``. The arithmetic, the
step of each tap and the latency are the Padstow-IFR specification's, section
Two-tap derivative.

==============================================  ============================
Requests that meet                              Outcome
==============================================  ============================
ring access to either tap's window from         error response, no change
``SWAP`` write to end of copy
``SWAP`` write while a swap is pending or the   error response, no change
copy of either tap runs
ring write and an LMS update                    the write waits until both
                                                taps' updates of the
                                                reference in progress are
                                                written
ring access to tap 1 and an LMS update of       as for tap 0 in Table window
tap 1
``SWAP`` write or table window access and the   error response when it takes
end of the copy                                 effect (edge ``E`` of Read
                                                timing) up to 258 edges after
                                                the E19 edge of the swap's
                                                boundary slot; executed from
                                                259 edges after it
``rst_n`` and ``ring_rst_n`` low at once,       both start from their reset
falling and rising in either order, during      states; no response if
an access                                       ``ring_rst_n`` falls first; if
                                                ``rst_n`` falls first, an error
                                                response unless
                                                ``ring_rst_n`` falls before it
                                                has left the node, and no
                                                response without the error bit
                                                after the third rising
                                                ``ring_clk`` edge after the
                                                fall; a write takes full
                                                effect or none
==============================================  ============================

150 MHz grade
-------------

``padstow_ifr_f150`` is release 1.1's block closed at a 6.66 ns core clock.
Its ports, pin positions, packets and registers are those above, with these
differences:

=======  ==========  ====  ==========  ==========================================
Address  Name        Type  Reset       Bits
=======  ==========  ====  ==========  ==========================================
0x000    ``ID``      RO    0x1F5C0002  block field 0x1F5C (150 MHz grade),
                                       revision 2
=======  ==========  ====  ==========  ==========================================

Read timing at 6.66 ns: a register read takes its value at the 10th core
edge after ``R``, at the 11th when the first core edge follows ``R`` within
40 ps or the core's synchronizer resolves late, and at the 12th when both
happen. This is the rule of Read timing, ``R + 40 ns + 3`` to ``+ 5`` core
periods, worked out at 6.66 ns in the Padstow-IFR specification, section
150 MHz speed grade. The 9th edge is never the one. Latency, arithmetic and
throughput are release 1.1's.

Release 1.4
-----------

``padstow_ifr_eco2`` is release 1.1's block and ``padstow_ifr_f150_eco2`` the
150 MHz grade, each with the fixes of the Padstow-IFR specification, section
Release 1.4. Ports, pin positions, packets, read timing and registers are
those of the block that each starts from, except ``ID``:

==========================  =======  ==========  ==========================================
Level                       Address  Reset       Bits
==========================  =======  ==========  ==========================================
``padstow_ifr_eco2``        0x000    0x1F5A0003  block field 0x1F5A, revision 3
``padstow_ifr_f150_eco2``   0x000    0x1F5C0003  block field 0x1F5C (150 MHz grade),
                                                 revision 3
==========================  =======  ==========  ==========================================

A ``TIMEBASE_HI`` write takes effect at the core edge at which it executes,
which is the edge at which a read of the same request would take its value.
The slot whose accumulator edge is two later gets the loaded port time.

Release 1.5
-----------

``padstow_ifr_taps2_eco2`` is the two-tap block with the fixes of the
Padstow-IFR specification, section Release 1.5. Ports, pin positions,
packets, read timing and registers are those of ``padstow_ifr_taps2``
(Two-tap block), except ``ID``:

==========================  =======  ==========  ==========================================
Level                       Address  Reset       Bits
==========================  =======  ==========  ==========================================
``padstow_ifr_taps2_eco2``  0x000    0x1F5B0003  block field 0x1F5B (two taps), revision 3
==========================  =======  ==========  ==========================================

A ``TIMEBASE_HI`` write takes effect as in Release 1.4.

Release 1.6
-----------

``padstow_ifr_respin`` is ``padstow_ifr_eco2`` laid out again (Padstow-IFR
specification, section Release 1.6). Its ports, pin positions, packets, read
timing and registers, ``ID`` included (0x1F5A0003), are those of
``padstow_ifr_eco2``, so the host cannot tell the two apart by a register.
