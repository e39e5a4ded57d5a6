Interface of the flow-telemetry export engine
=============================================

The engine takes merged flow records from the flow cache on four record
streams and sends them to the switch's injection port as IPFIX messages in
Ethernet/IPv4/UDP frames, one 256-bit word per inject cycle. This document
gives everything that can be seen at the ports of ``flow_exporter`` and of
``export_slice``, the configuration packets, the exported message, and the
outcome wherever two requests meet on one resource. A testbench and a
reference model can be written from it alone.

Byte and bit order
------------------

Every 256-bit bus carries 32 bytes. Byte *i* of a word is bits
``8*i+7 : 8*i``, and byte 0 is the first on the wire. A multi-byte field of
the message (length, checksum, sequence number) is big-endian, as on the
wire. A multi-byte field of a configuration packet is little-endian inside
``rec<n>_data`` (bits ``31:0`` hold a 32-bit value).

Top-level ports
---------------

``flow_exporter`` has the following ports. Every wide interface is on the
north edge, west to east in the order of this table, each bus bit 0 first.
Clock, reset and scan ports are on the south edge.

=================== ===== ===== ========= ==========================================
Port                Dir   Width Clock     Function
=================== ===== ===== ========= ==========================================
``rec<n>_valid``    in    1     clk_core  record or configuration word present (n = 0 to 3)
``rec<n>_data``     in    256   clk_core  record bytes, or configuration payload
``rec<n>_meta``     in    16    clk_core  collector, template, kind, opcode
``rec<n>_ready``    out   1     clk_core  the stream can accept; driven by a flop
``exp_valid``       out   1     clk_inj   export word present
``exp_data``        out   256   clk_inj   export word
``exp_sop``         out   1     clk_inj   first word of a message
``exp_eop``         out   1     clk_inj   last word of a message
``exp_empty``       out   5     clk_inj   unused bytes at the top of the last word
``exp_ready``       in    1     clk_inj   the injection port accepts
``clk_core``        in    1               core clock, 1.0 GHz
``clk_inj``         in    1               inject clock, 781.25 MHz, asynchronous to clk_core
``rst_core_n``      in    1     async     core reset, active low
``rst_inj_n``       in    1     async     inject reset, active low
``scan_en``         in    1               shift enable (shift mode only)
``scan_in``         in    78              scan chain inputs (shift mode only)
``scan_out``        out   78              scan chain outputs (shift mode only)
=================== ===== ===== ========= ==========================================

A word moves on a record stream in a cycle where ``rec<n>_valid`` and
``rec<n>_ready`` are both high at the rising edge of ``clk_core``; the word
is then accepted. ``rec<n>_ready`` does not depend on ``rec<n>_valid`` in
the same cycle. The export bus moves a word in a cycle where ``exp_valid``
and ``exp_ready`` are both high. Once ``exp_valid`` is high it stays high,
with ``exp_data``, ``exp_sop``, ``exp_eop`` and ``exp_empty`` unchanged,
until the word moves. ``exp_empty`` is 0 on every word but the last of a
message.

Scan chain *s*\*9+*k* (bits 0 to 71) is chain *k* of slice *s*: chains 0 to 7
are on ``clk_core`` and chain 8 on ``clk_inj``. Bits 72 to 75 are the top's
own core chains and bits 76 and 77 its inject chains. In functional mode
``scan_en`` is 0 and ``scan_out`` carries no defined value.

Record metadata
---------------

=========== ======================================================
Bits        Field
=========== ======================================================
``5:3``     slice (0 to 7)
``2:0``     collector within the slice
``10:6``    template number (0 to 31)
``12:11``   kind: 0 record, 1 configuration, 2 and 3 undefined
``15:13``   opcode of a configuration packet, 0 on records
=========== ======================================================

Bits ``5:0`` together are the collector number. A collector is valid once
its header has been written (see below) and while its number within the
slice is below ``COLLECTORS``, which is 2 in this product (collectors 0
and 1 of each slice, 16 in all). A template is valid once
it has been written with a correct length.

A word is accepted and dropped, with no other effect, when it is

* a record to a collector or template that is not valid,
* a configuration packet on streams 1 to 3,
* of an undefined kind, or a configuration packet with an undefined opcode,
* a header or flush packet for a collector number at or above
  ``COLLECTORS``.

Configuration packets
---------------------

Configuration arrives as words of kind 1 on stream 0, in stream order with
the records of stream 0.

====== ================= ==========================================================
Opcode Name              Payload and effect
====== ================= ==========================================================
0      template write    Slice in ``meta[5:3]``, template in ``meta[10:6]``.
                         ``data[31:0]`` is the byte mask (bit *i* selects record
                         byte *i*), ``data[39:32]`` the length, ``data[47:40]``
                         the template ID. The template becomes valid when the
                         length equals the number of ones in the mask and the
                         mask is not zero; otherwise it becomes invalid.
1      header, part 0    Collector in ``meta[5:0]``. Data bytes 0 to 31 are
                         header bytes 0 to 31. They are held in the slice's
                         staging register and change nothing else.
2      header, part 1    Collector in ``meta[5:0]``. Data bytes 0 to 29 are
                         header bytes 32 to 61, and ``data[255:240]`` is the
                         inactivity timeout in core cycles (0: no timeout). If
                         the staging register holds part 0 of the same
                         collector, the whole header is committed as described
                         below; otherwise the packet is dropped. The staging
                         register keeps part 0 after a commit, so a later
                         part 1 alone commits again with the same bytes 0 to
                         31.
3      flush             Collector in ``meta[5:0]``. The collector's open
                         message is closed if it holds a record.
4      export time       ``data[31:0]`` becomes the export time of every slice.
5-7    undefined         dropped
====== ================= ==========================================================

A header commit acts on the collector as a flush, then waits until neither
of its halves is filling or draining, and then loads all 62 header bytes,
the timeout and the valid bit together and sets the collector's sequence
number to 0. While a commit waits, the slice takes no further word from its
input (records to other collectors wait too), so no record can open a
message with a partly written header. A header can therefore be rewritten
under traffic, and each message carries either the old or the new header,
never a mix.

A template write takes effect for records taken by the slice after it.
Records of stream 0 accepted before the write use the old template, and
those accepted after it the new one. Records of streams 1 to 3 that race
with the write use either version, never a mix of both.

The export time is copied into each message when its drain starts. Messages
whose drain has started keep the old value.

The exported message
--------------------

A message is an Ethernet frame without FCS: the collector's 62-byte header,
then the records, in sets. The header bytes are those written by
configuration, except the fields below, which the slice fills in.

========== ========================================================
Bytes      Field filled in by the slice
========== ========================================================
16-17      IPv4 total length: message length - 14
24-25      IPv4 header checksum over bytes 14 to 33
38-39      UDP length: message length - 34
40-41      UDP checksum
44-45      IPFIX message length: message length - 42
46-49      IPFIX export time
50-53      IPFIX sequence number
58-59      first set ID: 256 + template ID
60-61      first set length
========== ========================================================

The IPv4 header checksum is the ones' complement of the ones' complement sum
of the ten 16-bit words of bytes 14 to 33, taken with bytes 24-25 as zero.
The UDP checksum is the ones' complement of the ones' complement sum of the
pseudo-header (source address at bytes 26-29, destination address at bytes
30-33, a zero byte, the protocol byte at byte 23, and the UDP length) and of
bytes 34 to the end of the message, with bytes 40-41 taken as zero and an odd
last byte padded with a zero byte. A result of 0x0000 is sent as 0xFFFF.

The sequence number is the number of data records that the collector has
sent in earlier messages since its header was committed, modulo 2^32.

Sets
~~~~

Records follow the header from byte 62, back to back, each as its template's
selected bytes in ascending byte order. Consecutive records with the same
template ID form one set. The first set's header is bytes 58 to 61 of the
message header. Where a record's template ID differs from the open set's, a
4-byte set header (set ID 256 + template ID, then the set length) is placed
ahead of it. A set's length counts its 4-byte set header and its records. A
message holds at most four sets and at most 1,024 bytes.

Closing a message
~~~~~~~~~~~~~~~~~

Each collector has two halves of buffer, so one message can fill while the
previous one drains. A collector's open message is closed when

* the next record to it would not fit in 1,024 bytes (with its set header,
  if it needs one),
* the next record would need a fifth set,
* no record has been added for the inactivity timeout (if not 0), or
* a flush or a header commit reaches it.

In the first two cases the record that did not fit opens the next message.
A message with no record is never sent. A collector whose other half is
still draining holds its records (and, behind them, the slice's input) until
that half is free.

The export bus
--------------

Messages leave in the order in which the slices finish writing them to
their export queues, round-robin among slices whose messages are complete,
and are never interleaved. While ``exp_ready`` is high and a whole message
is waiting in any slice, a word is offered in every inject cycle, so
messages follow each other with no idle cycle.

Order and outcomes where requests meet
--------------------------------------

=============================================== ==============================================
Requests                                        Outcome
=============================================== ==============================================
Records of one stream to one collector          Keep their order.
Records of two streams to one collector         Either order; each record once, whole.
Two streams to one slice in one cycle           Round-robin between the streams; the other
                                                waits, and its ready falls once its two-entry
                                                skid buffer is full.
Record and timeout on one collector, same       The record is added and restarts the timer;
cycle                                           no close.
Record and flush on one collector               The record goes into the next message when it
                                                reaches the close point in the same cycle as
                                                the flush; earlier records stay in the closed
                                                message.
Template write while records using it are in    See configuration packets: old template for
flight                                          earlier records of stream 0, never a mix.
Header write while records to the collector     Records wait behind the commit; the open
are in flight                                   message closes with the old header.
Flush while the collector's other half drains   The close waits until that half is free.
Both halves busy                                Records to that collector, and the slice's
                                                input behind them, wait.
Export queue full                               The drain waits; halves stay closed until
                                                drained, then records wait as above, then
                                                ``rec<n>_ready`` falls for streams whose head
                                                word goes to that slice.
=============================================== ==============================================

Resets
------

``rst_core_n`` and ``rst_inj_n`` are asynchronous and active low, and are
synchronized inside with flops that have no asynchronous reset. A reset
pulse must therefore last at least two cycles of its clock. Power-on asserts
both together. A reset takes effect six cycles of its clock after the input
falls (two synchronizer stages, the stretch register, two distribution
stages and the port flop), and ends 24 cycles after the synchronizer
releases it.

* Core reset clears every template and collector valid bit, the staging
  register, every collector's open and closed messages and the sequence
  numbers. Messages that were filling or draining are lost, and so are words
  accepted in the six cycles before the reset takes effect. Messages whose
  last word had already entered an export queue are still sent whole.
  ``rec<n>_ready`` falls when the reset takes effect, at the same edge as the
  stages behind the port, and rises 24 core cycles after the synchronized
  release, when every stage behind the port has left reset. No word is
  accepted in between.
* Inject reset takes ``exp_valid`` low when it takes effect and drops every
  message waiting in the export queues. A message on the bus at that moment
  ends without its last word, and so without ``exp_eop``; the injection
  port, which shares the inject reset, discards it. The slices keep the
  messages that were closed or draining and send them again from their first
  word once the queues have been cleared. A message whose last word enters
  its queue while the reset is still reaching the core side (a few cycles)
  counts as queued and is dropped. No other message is sent in part, and
  none twice.

After either reset ends, the first word can be accepted (or sent) in the
first cycle in which ready is high.

``export_slice`` ports
----------------------

The slice's ports are used only by ``flow_exporter``. Every port has a flop
right behind it, so flow control in both directions is by credits.

================== ===== ===== ========= ==========================================
Port               Dir   Width Clock     Function
================== ===== ===== ========= ==========================================
``clk_core``       in    1               core clock
``clk_inj``        in    1               inject clock
``rst_core``       in    1     clk_core  synchronous core reset, active high
``rst_inj``        in    1     clk_inj   synchronous inject reset, active high
``rec_valid``      in    1     clk_core  a word for this slice
``rec_data``       in    256   clk_core  as ``rec<n>_data``
``rec_meta``       in    16    clk_core  as ``rec<n>_meta``
``rec_credit``     out   1     clk_core  one pulse for each word that leaves the input FIFO
``export_time``    in    32    clk_core  the export time register
``queue_pending``  out   1     clk_inj   one pulse for each complete message, in order
``queue_words``    out   6     clk_inj   that message's length in words (1 to 32), with the pulse
``queue_grant``    in    1     clk_inj   the oldest announced message is taken
``queue_credit``   in    1     clk_inj   send the next word
``queue_valid``    out   1     clk_inj   a word, exactly 3 cycles after its credit
``queue_data``     out   256   clk_inj   the word
``queue_sop``      out   1     clk_inj   first word of a message
``queue_eop``      out   1     clk_inj   last word of a message
``queue_empty``    out   5     clk_inj   unused bytes of the last word
``scan_en``        in    1               shift enable
``scan_in``        in    9               chains 0 to 7 on clk_core, 8 on clk_inj
``scan_out``       out   9               as scan_in
================== ===== ===== ========= ==========================================

The top may send a word only while it holds a credit for the slice. It
starts with 8 credits, one for each entry of the slice's input FIFO, and gets
one back with each ``rec_credit`` pulse.

A slice announces each complete message once with ``queue_pending`` and its
length, while it holds an announcement credit. It starts with 4, one for
each entry of the arbiter's announcement FIFO for that slice, and gets one
back with each ``queue_grant``. ``queue_grant`` comes at most once for each
announced message, with or before that message's first ``queue_credit``. The
arbiter sends exactly as many ``queue_credit`` pulses as the message has
words, and the slice answers each with one word three inject cycles later.
During an inject reset, and until the queue's two sides have both been
cleared, the slice announces nothing.
