Microarchitecture
=================

The block is one flat level of these units. Each unit is one module in one
file under ``rtl/``. The signals between units are listed here, so that
each unit can be written and tested on its own.

.. code-block:: text

   in_* -> ingest -> sequence_buffer -> encoder -> bit_packer -> framer -> out_*
             |                            ^  ^         ^
          histograms -> normalizer -> table_builder    |
                            |                          |
                            +--> description_writer ---+

Conventions
-----------

- One clock, ``clk``. Every unit has an input ``reset_in`` from the
  synchronizer and registers it once (``reset``). Synchronous reset only.
- A pulse is high for exactly one cycle.
- Buses of per-symbol values are flat, symbol 0 in the low bits. LL has 32
  symbols, ML 48 and OF 17.
- A normalized count is 11 bits, two's complement: 0 absent, -1 (all ones)
  less than one, else 1 to 512.
- A field for the bit packer is ``data`` (40 bits, least significant bit
  first, unused bits zero), ``count`` (0 to 40), ``align`` (pad with zero
  bits to a byte boundary after this field) and ``last`` (pad and end the
  section after this field).
- Table order is LL, OF, ML wherever three tables travel together.
- Modes are two bits with the format's values: 1 RLE_Mode, 2
  FSE_Compressed_Mode.

Record
------

A record is 60 bits. Two records share a 128-bit buffer word: record
``2w`` in bits 59:0 and record ``2w+1`` in bits 123:64 of word ``w``. The
other bits are zero.

=======  ======================
Bits     Field
=======  ======================
5:0      LL code
11:6     ML code
16:12    OF code
29:17    literal length
42:30    match length - 3
59:43    offset value
=======  ======================

Wrappers
--------

``reset_sync``: ``clk``, ``rst_n``, ``scan_mode`` in, ``reset`` out
(active high). Two flops that sample ``rst_n`` on ``clk``, so reset is
asserted and released two cycles after the pin.
With ``scan_mode`` high, ``reset`` is ``~rst_n``.

``clock_gate``: ``clk``, ``enable``, ``test_enable`` in, ``gated_clk``
out. A latch that is open while ``clk`` is low, and an AND. Synthesis maps
it to the kit's ICG cell.

``sram_256x128``: ``clk``, ``enable``, ``write``, ``address[7:0]``,
``write_data[127:0]`` in, ``read_data[127:0]`` out. A read returns the word
after the edge at which ``enable`` is high and ``write`` low. A write
replaces the word. Instantiates ``fakeram_256x128``.

``regfile_128x64``: ``clk``, ``read_enable``, ``read_address[6:0]``,
``write_enable``, ``write_address[6:0]``, ``write_data[63:0]``,
``write_mask[63:0]`` in, ``read_data[63:0]`` out. Bits whose mask bit is 1
are written. A read returns the word after the edge. A read of the
address being written in the same cycle returns the old word, and no unit
relies on it. Instantiates ``fakeregfile_128x64``.

The kit's macros have the project's own simulation models in
``rtl/models/``, with the LEF's pins and replacing writes.

ingest
------

Parses input packets, checks ranges, derives codes, pairs records into
buffer words and counts the histograms. Holds the configuration register
and the block counter. ``in_ready`` is low while ``reset`` is high.

==========================  ===  =====  ==============================================
Signal                      Dir  Width  Meaning
==========================  ===  =====  ==============================================
``in_valid`` ...            --   --     the input stream ports
``open_allow``              in   1      a new block may open (half free, counts taken)
``open_half``               in   1      buffer half for the next block
``buffer_write_enable``     out  1      write a record pair
``buffer_write_half``       out  1
``buffer_write_index``      out  9      word in the half
``buffer_write_data``       out  128
``close_pulse``             out  1      a block closed, fields below valid in this cycle
``close_block``             out  16     its block number
``close_sequences``         out  11     number of sequences
``close_error``             out  4      error code
``close_ceilings``          out  12     captured ceilings: LL 3:0, ML 7:4, OF 11:8
``histogram_ll``            out  352    32 counts of 11 bits, held from close to next open
``histogram_ml``            out  528    48 counts
``histogram_of``            out  187    17 counts
``request_pulse``           out  1      a status request was accepted
``request_block``           out  16     blocks closed before it
``request_config``          out  29     the configuration register
``request_free``            in   1      the framer can hold a request
==========================  ===  =====  ==============================================

The first beat of a block (a sequence or an end of block) is accepted only
while ``open_allow`` is high. Configuration beats and, while
``request_free`` is high, status requests are accepted at any time. The
histograms count from the first beat of the block and stay stable from
``close_pulse`` until the next block opens.

sequence_buffer
---------------

Four ``sram_256x128`` banks: half ``h`` has banks ``2h`` and ``2h+1``, and
word index bit 8 selects the bank. Ingest writes one half while the encoder
reads the other, which ``block_control`` guarantees.

=========================  ===  =====  ======================================
Signal                     Dir  Width  Meaning
=========================  ===  =====  ======================================
``write_enable``           in   1
``write_half``             in   1
``write_index``            in   9
``write_data``             in   128
``read_enable``            in   1
``read_half``              in   1
``read_index``             in   9
``read_data``              out  128    valid in the cycle after ``read_enable``
=========================  ===  =====  ======================================

normalizer
----------

Picks the accuracy logs, scales the counts and corrects the totals, with
``NORMALIZER_LANES`` multiplier lanes. A run takes at most 250 cycles for
any block. With one lane it takes exactly
152 + max(E_ML - 18, E_LL - 2, E_OF) cycles from ``start`` to ``done``,
where a table's excess E is the number of slots above 2\ :sup:`al` before
correction (0 for a table in RLE_Mode). With more lanes its length is free
within that bound.

========================  ===  =====  ==============================================
Signal                    Dir  Width  Meaning
========================  ===  =====  ==============================================
``start``                 in   1      pulse, inputs below valid from then to ``taken``
``sequences``             in   11
``ceilings``              in   12
``histogram_*``           in          from ingest
``taken``                 out  1      pulse, the histograms are no longer read
``done``                  out  1      pulse, outputs valid until the next ``start``
``mode``                  out  6      per table, LL 1:0, OF 3:2, ML 5:4
``accuracy_log``          out  12     per table, LL 3:0, OF 7:4, ML 11:8
``rle_symbol``            out  18     per table, 6 bits each, the present symbol in RLE_Mode
``last_symbol``           out  18     per table, the highest present symbol
``normalized_ll``         out  352    32 normalized counts
``normalized_ml``         out  528
``normalized_of``         out  187
``cumulative_ll``         out  320    32 cumulative starts of 10 bits
``cumulative_ml``         out  480
``cumulative_of``         out  170
========================  ===  =====  ==============================================

A cumulative start is the sum of the slots of the lower symbols, -1
counting as one. ``sequences`` is at least 1 when ``start`` pulses.

table_builder
-------------

Spreads the symbols into two scratch regfiles, fills the three state
tables and computes the per-symbol transforms. Holds the five
``regfile_128x64`` instances. Scratch A holds LL at words 0 to 63 and OF
at words 64 to 95, scratch B holds ML at words 0 to 63, one symbol byte a
position (position ``u`` in byte ``u % 8`` of word ``u / 8``). A state
table holds entry ``i`` in bits ``16*(i%4)+15 : 16*(i%4)`` of word
``i / 4``. The entry is the state value ``2^al + u``. Tables in RLE_Mode are
neither spread nor filled.

A spreader takes T = m + w + 3 cycles from its start to its done pulse,
where m is the number of -1 counts and w the number of cycles of its walk.
The walk spends one cycle on each position that it lands on, starting at
position 0. It moves one step a cycle, or two when the first lands on a -1
position. A cycle on a -1 position, reached when both steps land on one,
writes nothing but still counts. w is 0 when the walk places nothing
(every count -1). ``spread_done`` pulses 1 + max(T_ML, T_A) cycles after
``spread_start``. T_A is the sum of 1 + T over the tables of scratch A (LL,
then OF) that are in FSE_Compressed_Mode, 0 when neither is, and T_ML is 0
when ML is in RLE_Mode. With all three tables in RLE_Mode, ``spread_done``
pulses after 1 cycle.

=========================  ===  =====  ==============================================
Signal                     Dir  Width  Meaning
=========================  ===  =====  ==============================================
``spread_start``           in   1      pulse, normalizer outputs valid
``spread_done``            out  1      pulse
``fill_start``             in   1      pulse
``fill_done``              out  1      pulse, transforms valid until the next fill
normalizer outputs         in          mode, accuracy_log, normalized, cumulative
``transform_ll``           out  800    32 transforms of 25 bits
``transform_ml``           out  1200
``transform_of``           out  425
``state_read_enable``      in   3      LL 0, OF 1, ML 2
``state_read_word``        in   21     word address, 7 bits a table
``state_read_data``        out  192    64 bits a table, in the cycle after the read
=========================  ===  =====  ==============================================

A transform is ``max_bits`` (bits 3:0), ``threshold`` (bits 14:4) and
``delta`` (bits 24:15, modulo 1,024). For a count of -1 or 1:
``max_bits = al``, ``threshold = 2^al``, ``delta = cumulative - 1``. For a
count ``k >= 2``: ``max_bits = al - highbit(k - 1)``,
``threshold = k << max_bits``, ``delta = cumulative - k``. A state ``x``
emits ``nb = max_bits`` bits if ``x >= threshold``, else ``max_bits - 1``,
and its next table entry is ``((x >> nb) + delta) mod 1024``. The
first state of a symbol is the table entry at its cumulative start.

description_writer
------------------

Writes the section header, the modes byte and the three table
descriptions (or RLE bytes) as fields into the bit packer.

======================  ===  =====  ==============================================
Signal                  Dir  Width  Meaning
======================  ===  =====  ==============================================
``start``               in   1      pulse, normalizer outputs and ``sequences`` valid
``sequences``           in   11
normalizer outputs      in          mode, accuracy_log, rle_symbol, last_symbol, normalized
``field_*``             out         to the bit packer, with ``field_ready`` in
``done``                out  1      pulse after the last field was taken
======================  ===  =====  ==============================================

With no sequences it writes the single byte 0 with ``last`` set. Otherwise
the section continues with the encoder's bitstream, and no field of the
description has ``last`` set.

encoder
-------

Walks the block backward with the three state recurrences and emits state
bits and extra bits, two cycles a sequence.

======================  ===  =====  ==============================================
Signal                  Dir  Width  Meaning
======================  ===  =====  ==============================================
``start``               in   1      pulse
``half``                in   1      buffer half of the block
``sequences``           in   11     at least 1
``mode``                in   6
``accuracy_log``        in   12
``transform_*``         in          from table_builder
``buffer_read_*``       out         to sequence_buffer, ``read_data`` in
``state_read_*``        out         to table_builder, ``state_read_data`` in
``field_*``             out         to the bit packer, with ``field_ready`` in
``half_free``           out  1      pulse, the last record of the block was read
``done``                out  1      pulse, the field with ``last`` was taken
======================  ===  =====  ==============================================

Each state recurrence takes exactly two cycles: the registered table read
with the entry selected before the register, then the compare, shift and
10-bit add that forms the next table address. A stall holds the recurrence
between its two cycles.

bit_packer
----------

Packs fields of up to 40 bits into 64-bit words, counts the section's
bytes and ends each section on a byte boundary.

===================  ===  =====  ==============================================
Signal               Dir  Width  Meaning
===================  ===  =====  ==============================================
``field_valid``      in   1
``field_ready``      out  1
``field_data``       in   40
``field_count``      in   6
``field_align``      in   1
``field_last``       in   1
``word_valid``       out  1
``word_ready``       in   1
``word_data``        out  64     byte 0 in bits 7:0
``word_bytes``       out  4      1 to 8
``word_last``        out  1
``section_bytes``    out  16     bytes of the section so far, final with ``word_last``
===================  ===  =====  ==============================================

The top selects the field source with ``block_control``'s
``packer_from_encoder``.

framer
------

Sends the packets. Holds a two-entry queue of block descriptors and one
status request, and a two-entry skid buffer on the output. ``out_valid`` is
low while ``reset`` is high.

=========================  ===  =====  ==============================================
Signal                     Dir  Width  Meaning
=========================  ===  =====  ==============================================
``descriptor_push``        in   1      pulse, a block enters the output stage
``descriptor_ready``       out  1      the queue has room
``descriptor_block``       in   16
``descriptor_error``       in   4
``descriptor_sequences``   in   11
``descriptor_logs``        in   12     LL 3:0, OF 7:4, ML 11:8, zero unless FSE_Compressed_Mode
``word_*``                 in          from the bit packer
``request_pulse``          in   1
``request_block``          in   16
``request_config``         in   29
``request_free``           out  1
``out_*``                  --   --     the output stream ports
=========================  ===  =====  ==============================================

For a descriptor without an error it sends the header beat, every packer
word up to ``word_last`` and then the block-status packet. With an error it
sends only the block-status packet. A held request is sent between two
blocks' packets once the number of blocks whose packets have left equals
its ``request_block``.

block_control
-------------

Schedules the phases and owns the stores. It holds three stages of block
descriptors (block number, half, sequences, error, ceilings):

- closed: counts held in ingest, waiting for the normalizer
- normalized: tables normalized, spread running or done
- output: fill and description, then encode

A block moves on when the next stage is empty, with these conditions:

- normalize starts when the normalized stage is empty and the output stage
  is empty or has finished both its fill and its description
- spread starts when the output stage is empty or has finished its fill
- a block enters the output stage when that stage is empty and its spread
  is done. Fill and description then start together, and the encode starts
  once both are done
- ingest may open a block when the closed stage is empty and a half is
  free. A half is freed by the encoder's ``half_free``, or at close for a
  block that will not be encoded

When a block closes after every packet of the earlier blocks and earlier
requests has left, ``out_valid`` is first high with its section header at
the (14 + N + S)th rising edge after the edge that takes its closing beat,
where N is the normalizer run and S the spread above. A block with no
sequences has no N or S, and its header comes at the 11th edge. The
testbench checks this latency on blocks with sequences.

A block with an error skips every phase and enters the output stage only
to push its descriptor. A block with no sequences runs only the
description. The descriptor is pushed to the framer when a block enters
the output stage.
