Interface
=========

The block has one clock, one reset, an input stream, an output stream and
the test pins. Every stream transfer happens on a rising edge of ``clk`` at
which both ``valid`` and ``ready`` are high. Both streams are registered at
the block's edge, so no input reaches an output or the other stream's
handshake in the same cycle. In release 1.2.1-eco1 the exception is
``rst_n``, which closes ``in_ready`` and ``out_valid`` through a gate
without a clock edge (section Reset). An input beat may be withdrawn or
changed until it is taken. An offered output beat holds, with ``out_bytes``
and ``out_last``, until it is taken, unless ``rst_n`` falls.

Ports
-----

=================  =====  =====  ================================================
Port               Dir    Width  Function
=================  =====  =====  ================================================
``clk``            in     1      core clock, 900 MHz in ``func``
``rst_n``          in     1      reset, active low, asynchronous to ``clk``
``in_valid``       in     1      input beat offered
``in_ready``       out    1      input beat taken
``in_data``        in     64     input beat, packet type in bits 63:62
``out_valid``      out    1      output beat offered
``out_ready``      in     1      output beat taken
``out_data``       out    64     output beat, byte 0 in bits 7:0
``out_bytes``      out    4      valid bytes in the beat, 0 on a header beat, else 1 to 8
``out_last``       out    1      last beat of an output packet
``scan_enable``    in     1      shift enable and clock-gate test enable
``scan_mode``      in     1      high in every test mode, bypasses the reset synchronizer
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs
=================  =====  =====  ================================================

In functional use you must hold ``scan_enable`` and ``scan_mode`` low. The
scan pins carry no function in ``func`` mode. Before layout ``scan_out``
is tied low.

Input packets
-------------

Each input beat is one packet. Its type is in ``in_data[63:62]``.

====  ===================  ==================================================
Type  Packet               Effect
====  ===================  ==================================================
0     sequence             adds one sequence to the open block, opening it if needed
1     end of block         closes the open block, opening an empty one if none is open
2     configuration        writes the configuration register
3     status request       asks for a requested-status packet
====  ===================  ==================================================

Sequence (type 0):

=========  ==================  =============================================
Bits       Field               Legal range
=========  ==================  =============================================
16:0       literal length      0 to 4,096
33:17      match length        3 to 4,096
55:34      offset value        1 to 3 (repeat codes), else offset + 3, at most window size + 3
56         end of block        1 closes the block after this sequence
57         block start         1 on the first beat of a block, else 0
61:58      reserved            ignored
=========  ==================  =============================================

End of block (type 1) carries the block-start flag in bit 57, like a
sequence, and ignores its other bits. Status request (type 3) ignores
bits 61:0.

Configuration (type 2):

=========  ========================  =========  =====================================
Bits       Field                     Reset      Applied value
=========  ========================  =========  =====================================
3:0        LL accuracy-log ceiling   9          clamped to 5 to 9
7:4        ML accuracy-log ceiling   9          clamped to 5 to 9
11:8       OF accuracy-log ceiling   8          clamped to 5 to 8
28:12      window size in bytes      65,536     0 and values above 65,536 give 65,536
61:29      reserved                             ignored
=========  ========================  =========  =====================================

The register is written when the beat is accepted, and it holds the applied values, which a requested-status packet returns. A block captures the
register when its first beat (a sequence or an end of block) is accepted,
and keeps that copy until its status packet has left. A configuration beat
inside an open block therefore applies to the next block, never to the open
one. The status packet of a block reports the accuracy logs that were used,
so you can see which copy applied.

Blocks
------

A block is the run of sequences up to and including the first sequence with
the end-of-block flag set, or up to an end-of-block packet. Blocks are
numbered from 0 after reset, in the order in which they close, modulo
2\ :sup:`16`. A block of one end-of-block packet has no sequences.

The sequences of a block are checked when they are accepted. The first
failing check sets the block's error code. When one beat fails several
checks, the lowest code is reported.

====  ==========================================================
Code  Error
====  ==========================================================
0     none
1     literal length above 4,096
2     match length below 3 or above 4,096
3     offset value 0, or above window size + 3
4     a 1,025th sequence in the block
5     the sum of literal and match lengths of the block above 4,096
6     a block-start flag that disagrees with the block: clear on the
      first beat of a block, or set on a later beat
====  ==========================================================

After an error the block's remaining sequences are accepted and dropped up
to its end. A beat whose block-start flag is wrong still opens or continues
a block as its position in the stream says, so a block that lost its first
beats closes with error 6 at its own end. A block with an error sends no
section, only its status packet. The next block starts with no error.

Output packets
--------------

Every output packet starts with a header beat, and only a header beat has
``out_bytes`` = 0. All beats of a packet except the last have ``out_last``
low. On the other beats, bytes above ``out_bytes`` are zero.

Header beat (``out_bytes`` = 0):

=========  ====================================================
Bits       Field
=========  ====================================================
7:0        packet kind: 1 section, 2 block status, 3 requested status
23:8       block number
63:24      zero
=========  ====================================================

For a requested-status packet the block number is the number of the next
block to close, that is, the count of blocks closed before the request.

A section packet carries the Sequences_Section of the block (Zstandard
Compression Format, section Sequences_Section) after its header beat, eight
bytes a beat in stream order, with ``out_bytes`` = 8 on every beat but the
last, which carries 1 to 8 bytes and has ``out_last`` high.

A block-status packet follows the section of its block, or stands alone for
a block with an error. Its second beat is its last (``out_bytes`` = 8):

=========  ====================================================
Bits       Field
=========  ====================================================
15:0       section length in bytes, 0 for a block with an error
31:16      number of sequences in the section, 0 for a block with an error
35:32      LL accuracy log, 0 unless the table is in FSE_Compressed_Mode
39:36      OF accuracy log, 0 unless the table is in FSE_Compressed_Mode
43:40      ML accuracy log, 0 unless the table is in FSE_Compressed_Mode
47:44      error code
63:48      zero
=========  ====================================================

A requested-status packet has a second beat in the layout of the
configuration packet (bits 28:0), holding the register as it was when the
request was accepted, with the other bits zero. Its second beat is its
last (``out_bytes`` = 8).

Packet order
------------

Packets leave in the order in which their blocks closed: for each block its
section packet, if any, then its block-status packet. A requested-status
packet leaves after every packet of the blocks closed before the request was
accepted, and before any packet of a block closed after it. One request is
held at a time. A second status request waits in the two-beat input
buffer until the first one's packet has been queued for output, and
``in_ready`` falls once that buffer is full. A first beat of a block that
must wait for a free buffer half is held in the same way.

Section contents
----------------

The section follows Zstandard Compression Format, sections
Sequences_Section_Header, FSE Table Description and Decoding Sequences.
Everything that the format leaves to the encoder is fixed as follows, so
that the section is a function of the block's sequences and configuration.

Header:

- ``Number_of_Sequences`` in one byte below 128 and in two bytes from 128 to
  1,024. A block with no sequences is the single byte 0.
- Symbol compression modes: a table with exactly one symbol present uses
  RLE_Mode, every other table uses FSE_Compressed_Mode. Predefined_Mode and
  Repeat_Mode are never used.

Codes. The literal-length, match-length and offset codes and their extra
bits are those of Zstandard Compression Format, section The codes for
literals lengths, match lengths, and offsets. The offset code of an offset
value ``v`` is the index of the highest set bit of ``v``. Legal values give
LL codes 0 to 31, ML codes 0 to 47 and OF codes 0 to 16.

Accuracy log. For a table with at least two symbols present, with ``n``
sequences, ``p`` present symbols and ceiling ``c``:

- ``needed`` is the larger of 5 and the number of bits of ``n - 1``
- ``al`` is the smaller of ``c`` and ``needed``
- ``al`` is then raised, if needed, to the number of bits of ``p - 1``, so
  that every present symbol gets a slot

Normalized counts. For each present symbol of count ``k``:

- if ``k * 2^al <= n`` the normalized count is -1 (less than one, one slot)
- else it is ``floor(k * 2^al / n)``

The slots are then summed, -1 counting as one. A deficit against
``2^al`` is added to the symbol with the largest count ``k`` (the lowest
symbol on a tie). An excess is removed one unit at a time, each time from
the symbol with the largest normalized count above 1 (the lowest symbol on
a tie). Absent symbols have count 0.

Table description (FSE_Compressed_Mode). The description is written as in
the reference encoder's ``FSE_writeNCount``, which the decoder of
Zstandard Compression Format, section FSE Table Description, reads:

- four bits of ``al - 5``
- ``remaining`` starts at ``2^al + 1``, ``threshold`` at ``2^al`` and
  ``bits`` at ``al + 1``
- for each symbol from 0 while ``remaining > 1``: write
  ``value = count + 1`` (so -1 is written as 0). With
  ``max = 2 * threshold - 1 - remaining``, a value at least ``threshold``
  is written as ``value + max``. The field is ``bits`` wide, less one when
  the written number is below ``max``. Then ``remaining`` drops by the
  count (by 1 for -1), and while ``remaining < threshold`` both
  ``threshold`` halves and ``bits`` drops by one
- after a count of 0, the number of zero counts that follow up to the next
  nonzero symbol is written as 2-bit repeat flags, as many 3s as fit, then
  the rest (0 to 2)
- the description ends on a byte boundary

Decoding and state tables follow Zstandard Compression Format, section From
normalized distribution to decoding tables, with the symbol spread
``position += (size >> 1) + (size >> 3) + 3``.

Bitstream. With the sequences numbered 0 to ``n - 1``:

- the three states start on the first table entry of the last sequence's
  codes
- the extra bits of sequence ``n - 1``: LL, then ML, then OF
- for each sequence from ``n - 2`` down to 0: the state bits for OF, ML
  and LL, then the extra bits for LL, ML and OF
- the final states of ML, OF and LL, each in ``al`` bits
- a single 1 bit, then zero bits up to the byte boundary

Tables in RLE_Mode contribute no state bits. Bits are written
little-endian, each field from its least significant bit.

Throughput
----------

Encoding takes two cycles a sequence. With the output always ready and
full blocks of 1,024 sequences arriving without gaps, the last beats of two
successive section packets are at most 3,500 cycles apart. The next block's
ingest runs while the current one is encoded. The input stalls only for
these reasons:

- the first beat of a block waits until a buffer half is free and the
  previous block's counts have been taken by the normalizer
- a status request waits while another one is held
- output back-pressure, which holds the encoder and then the buffer

Reset
-----

``rst_n`` may be asserted at any time and must be held low for at least 16
cycles with ``clk`` running. It must be free of glitches and of shorter low
pulses at the pin, so drive it from a register or from a reset controller
whose output cannot glitch. Both its assertion and its release are
synchronized by two flops, and then registered once more in each unit, so
every unit enters and leaves reset on a clock edge, the third rising edge of
``clk`` that samples the new level of ``rst_n``. A first synchronizer stage
that goes metastable can add one edge, and every edge count below then moves
with it.

These rules hold in release 1.2.1 and in release 1.2.1-eco1:

- Every register, the configuration and the block numbers return to their
  reset values. The memories keep their contents, and nothing reads an
  entry that the current block has not written.
- A beat that was accepted before the input logic entered reset belongs to
  the discarded state: its block never leaves.
- A packet in flight is cut without ``out_last``. The frame writer must drop
  a packet whose ``out_last`` it has not seen when a header beat
  (``out_bytes`` = 0) arrives.
- The match finder is not told of the reset. If it goes on with a block
  that was cut, that block's remaining beats arrive without the
  block-start flag, and the block closes with error 6 and sends only its
  status packet.
- Both ports stay closed until the logic behind them has left reset.
  ``in_ready`` rises after the fourth edge that samples ``rst_n`` high, so
  the first beat after reset can be taken at the fifth. It may be offered
  in the first cycle in which ``in_ready`` is high.
- ``out_bytes`` is 0 and ``out_last`` is low from the third edge that
  samples ``rst_n`` low until the output logic leaves reset. ``out_data``
  is not cleared, so read it only with ``out_valid``.

The two releases differ in when the handshakes close:

=====================================  =================================  =====================================
Case                                   Release 1.2.1                      Release 1.2.1-eco1
=====================================  =================================  =====================================
``rst_n`` falls                        ``in_ready`` and ``out_valid``     ``in_ready`` and ``out_valid`` fall
                                       fall at the third edge that        within 596 ps at the pins, with no
                                       samples ``rst_n`` low              clock edge
power-up with ``rst_n`` low, before    ``in_ready`` and ``out_valid``     ``in_ready`` and ``out_valid`` low
the third edge                         take any value
``out_valid`` falls with no transfer   only when the output logic enters  only when ``rst_n`` falls
                                       reset
=====================================  =================================  =====================================

In release 1.2.1-eco1, ``in_ready`` and ``out_valid`` are low whenever
``rst_n`` is low, from power-up on and whatever the registers hold. In an
RTL or gate simulation without delays they fall in the same time step as
``rst_n``. They are closed by ``rst_n`` itself, ahead of the synchronizer,
and held closed by the synchronizer's output from the second edge that
samples ``rst_n`` low, while the units keep running on their own handshakes
until they enter reset. A beat is transferred only at an edge at which valid and ready are
both high at the ports, so:

- An input beat offered while ``in_ready`` is low is not taken. The input
  logic may still have read it, but it is part of the state that the reset
  discards.
- An output beat that ``out_valid`` no longer shows is not delivered, and
  the frame writer must not count it. The output logic may have moved on
  from it, but its packet is cut, as above. Under back-pressure the
  offered beat is withdrawn when ``rst_n`` falls.

The ports fall at any point of the cycle, and a neighbour register that
samples a port as it falls can go metastable. For a reset of the block
alone, while its neighbours keep running, hold ``in_valid`` and
``out_ready`` low at every rising edge of ``clk`` from the last one before
``rst_n`` falls to the fourth one after it. No transfer then depends on the
level that a neighbour sees, and by the fourth edge both ports are held
low from registers, timed like every other output. When the
neighbours are reset with the block, their own reset discards what they
sampled.

A low pulse of ``rst_n`` shorter than 16 cycles is outside this interface.
In release 1.2.1-eco1, a pulse of at least 3 cycles still resets every unit
and keeps both ports closed from its start until the logic behind them has
left reset. A shorter pulse is not safe, because the units go on taking and
sending beats on their own handshakes while the ports are closed:

- A pulse shorter than 3 cycles can end before the synchronizer holds the
  ports closed, and the ports then reopen until the next edge on state
  that is about to be discarded. In a simulation without delays this
  happens for a pulse of 1 cycle, and a pulse of 2 cycles can do the same
  when the first synchronizer stage goes metastable. An output beat sent
  while ``out_valid`` was low is lost, and its packet can still end with
  ``out_last`` at the reopened port, short of that beat or ending with the
  tail of the next packet.
- A pulse shorter than one cycle may not be sampled by the synchronizer at
  all, while a neighbour still samples a closed port, because the two
  branches of ``rst_n`` inside the block have different delays. The units
  then never enter reset, and an output beat lost or an input beat taken
  twice stays in the stream.

No later reset repairs a packet that the frame writer has already taken as
complete. In release 1.2.1 a shorter pulse either resets the units or has no
effect.

In ``scan_mode`` the synchronizer is bypassed and ``rst_n`` acts directly,
so every unit enters and leaves reset at the first edge that samples the
new level, and ``in_ready`` rises after the second edge that samples
``rst_n`` high. In release 1.2.1-eco1 the handshakes follow ``rst_n`` in
this mode too.
