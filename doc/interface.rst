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
Both clocks enter at the middle of the north edge on M7. Resets,
``scan_en`` and the scan chains are on the south edge.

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

A word moves on a record stream at a rising edge of ``clk_core`` at which
``rec<n>_valid`` and ``rec<n>_ready`` are both high, and is then said to be
accepted at that edge. Each stream has a two-entry skid buffer behind its
pins, and ``rec<n>_ready`` is low after an edge exactly when both entries
are occupied after that edge. It does not depend on ``rec<n>_valid`` in the
same cycle. A stream's words leave its skid buffer in order, so a word waits
behind the stream's earlier word even when the two go to different slices.

The export bus moves a word at a rising edge of ``clk_inj`` at which
``exp_valid`` and ``exp_ready`` are both high. Once ``exp_valid`` is high it
stays high, with ``exp_data``, ``exp_sop``, ``exp_eop`` and ``exp_empty``
unchanged, until the word moves. The one exception is an inject reset, which
takes ``exp_valid`` low whatever ``exp_ready`` is (see Resets).
``exp_valid`` does not depend on ``exp_ready`` and can rise while
``exp_ready`` is low. ``exp_empty`` is 0 on every word but the last of a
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
``15:13``   opcode of a configuration packet, ignored on records
=========== ======================================================

Bits ``5:0`` together are the collector number. A collector is valid once
its header has been committed (see below) and while its number within the
slice is below ``COLLECTORS``, which is 2 in this product (collectors 0
and 1 of each slice, 16 in all). A template is valid once it has been
written with a correct length. Validity is judged when the slice reaches the
record in the order in which it takes words (see How a slice takes words).

A word is accepted and then dropped, with no other effect, in the cases
below. A word that the top drops leaves its stream's skid buffer in the
cycle after it reaches the head, as a word that a slice takes at once does,
and uses no slice credit. A word that a slice drops uses a credit and
waits its turn in the slice like any other word.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Word
     - Dropped by
     - Slice credit
   * - kind 2 or 3
     - top
     - no
   * - configuration packet on streams 1 to 3
     - top
     - no
   * - configuration packet with opcode 5, 6 or 7
     - top
     - no
   * - record to a collector or template that is not valid
     - slice
     - yes
   * - header or flush packet for a collector (``meta[2:0]``) at or above
       ``COLLECTORS``
     - slice
     - yes
   * - header part 1 whose collector is not the one in the staging register
     - slice
     - yes

A packet ignores the fields it does not use: the collector bits of a
template write, the slice, collector and template bits of an export-time
packet, the template bits of header and flush packets, and the data bits not
named in the table below.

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
                         inactivity timeout in ticks of 1,024 core cycles (0:
                         no timeout, see Inactivity timeout). If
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

Opcodes 0 to 3 act in the slice, in the order in which the slice takes its
words, so a record sees the templates, the header and the valid bits as they
stand when the slice reaches it. For a record of stream 0 that order is the
stream's own order. For a record of streams 1 to 3 it is given under How a
slice takes words.

A template write applies to every record that the slice takes after it.
Records taken before it use the old template, and no record uses a mix of
both.

A header commit acts on the collector as a flush. It then waits until the
open message has been closed and both halves have been drained into the
export queue, and only then loads all 62 header bytes, the timeout and the
valid bit together and sets the collector's sequence number to 0. While a
commit waits, the slice takes no further word from its input (records to
the other collector wait too). A timer or a flush already pending on the
other collector goes on meanwhile and can close its message. The wait has
no fixed bound, because a drain waits while the export queue is full. A
record taken before the commit goes into a message with the old header,
which the commit closes. A record taken after it goes into a message with
the new header. A record to a collector that has no header yet is dropped
if the slice takes it before the first commit.

An export-time packet is handled at the top, in stream 0's order. It leaves
stream 0's skid buffer in the cycle after it reaches the head, as a word
that a slice takes at once does. The new value reaches every slice at the
same edge, two edges after the packet leaves stream 0's skid buffer, which
is three edges after its acceptance when no earlier word of stream 0 is
waiting. Each message takes the export time when its drain starts, and keeps
it, also when an inject reset makes it start again. The start of a drain
cannot be seen at the ports. A message that holds any record accepted after
the packet left the skid buffer carries the new value or a later one. A
message that holds only records accepted before that may carry either.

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
placed in earlier messages since its header was committed, modulo 2^32.
Records in messages that an inject reset dropped count too, so the next
message shows the gap.

Sets
~~~~

Records follow the header from byte 62, back to back, each as its template's
selected bytes in ascending byte order. Consecutive records with the same
template ID form one set. The first set's header is bytes 58 to 61 of the
message header. Where a record's template ID differs from the open set's, a
4-byte set header (set ID 256 + template ID, then the set length) is placed
ahead of it. A set's length counts its 4-byte set header and its records. A
message holds at most four sets and at most 1,024 bytes.

A record takes one extra slice cycle when its template number differs from
that of the previous record added to the collector, or when it is the
collector's first record after a reset or after a template write to the
slice. This cycle places a set header where one is needed and otherwise
only notes the template. It holds the words behind the record and their
credits one cycle (How a slice takes words), counts in whether a record
waits while the other half is busy (Closing a message) and moves the
timer's restart and close (Inactivity timeout).

Closing a message
~~~~~~~~~~~~~~~~~

Each collector has two halves of buffer, so one message can fill while the
previous one drains. A half is busy from the close of its message until the
drain has written the message into the export queue. The slice's one drain
takes the closed messages of both collectors in closing order. While the
export queue has room, a message of *n* words whose drain starts at once
keeps its half busy for 2*n* + 15 core cycles from the close, and for up to
about 2*n* + 20 while records go into the slice's buffer meanwhile. Records
of 32 bytes sent back to back to one collector therefore go in at about 0.35
records a core cycle, a message of 30 records every 86 core cycles, because
each close waits for the previous drain. A collector's open message is
closed when

* the next record to it would not fit in 1,024 bytes (with its set header,
  if it needs one),
* the next record would need a fifth set,
* no record has been added for the inactivity timeout (if not 0), or
* a flush or a header commit reaches it.

In the first two cases the record that did not fit opens the next message.
A message with no record is never sent.

Every close needs the collector's other half free. While that half is busy:

* A record that may not fit, or that takes the extra cycle (see Sets)
  while the open message could already hold four sets, waits in the slice,
  with every word behind it. The check is made before the template ID of
  the record and the lengths of the collector's records of the two previous
  cycles are known, so a record can wait although it fits. The record waits
  while the open message's bytes, plus 32 for each record and 4 for each
  extra cycle of the collector's words in the two slice cycles before, plus
  32 for the record (36 with its extra cycle), exceed 1,024, or while the
  set count, plus one for each extra cycle in those two cycles and one for
  the record's own, exceeds four. The check is repeated every cycle, so
  once the records of the two cycles before have been added, the record
  waits on until the other half is free only if the open message's bytes
  plus 32 (36 with its extra cycle) exceed 1,024, or its set count plus one
  for its own extra cycle exceeds four. It then closes the message and
  opens the next one, or joins the open message if it fits after all.
* Any other record is added to the open message as usual.
* A flush waits. A record to the same collector that the slice takes after
  the flush waits behind it, with every word behind it, and goes into the
  next message. Words ahead of such a record, to the other collector for
  instance, go on.
* An expired timer waits. A record accepted at least 4 edges before the
  other half is free is added to the open message and restarts the timer,
  so no close happens.

Inactivity timeout
~~~~~~~~~~~~~~~~~~

The timeout counts ticks of 1,024 core cycles. Each slice has one tick
counter, shared by its collectors, which the core reset clears and which
then runs freely. Counting edges of the rise as under Resets, the core
reset ends at edge 26, and a tick falls on every 1,024th edge after it:
edges 1,050, 2,074, 3,098 and so on (26 + 1,024 *k* for *k* = 1, 2 and so
on).

A collector's timer restarts at the edge at which a record is added to it.
For a record that the slice takes in the cycle after its acceptance, with
no word waiting in the slice, that is 6 edges after the record was
accepted, or 7 when the record took the extra cycle (see Sets). Each cycle
that the record waits to be taken (behind the round robin or an earlier
word of its stream) or waits in the slice moves the restart one edge later. A timeout of *T* ticks expires at the *T*-th tick edge after the
restart edge, and a restart that falls on a tick edge does not count that
tick. The timer of a message whose last record was added at restart edge
*R* therefore expires between 1,024 (*T* - 1) + 1 and 1,024 *T* edges after
*R*. A header commit loads the timeout, and the timer takes it at the
collector's next restart. The longest timeout, 65,535 ticks, is about 67 ms at 1.0 GHz.

The next record to the collector, taken in the cycle after its acceptance
with no word waiting in the slice, joins the open message if it is accepted
at the expiry edge minus 4 or earlier. Accepted at the expiry edge minus 3
or later, it finds the message closed and opens the next one. Each cycle
that it waits to be taken moves its last joining edge one edge earlier. The
collector's other half still draining delays the timer's close (see above),
and so does a close of the other collector of the slice in the same cycle.
So does a slot in cycle 6 that may close a message: the extra cycle of
a record to either collector of the slice, or a record to a collector whose
open message holds more than 960 bytes, its header and set headers included.
For a record taken in the cycle after its acceptance at edge *A*, that slot
is in cycle 6 from edge *A* + 5 to *A* + 6. An expired timer closes the
message in the cycle that starts at the expiry edge, so a slot holds the
close when it is in cycle 6 in that cycle (for a record taken in the cycle
after its acceptance, one accepted at the expiry edge minus 5). A record
with the extra cycle to such a message holds two cycles, the extra cycle
first. Each cycle that such a slot holds the close moves the last joining
edge one edge later. When both collectors of a slice expire at the same tick
edge and both can close, collector 0 closes first and collector 1 one cycle
later, so a record to collector 1 then still joins if accepted at the expiry
edge minus 3, and collector 0's message leaves first. For a timeout of one
tick:

============================== ============ ============ ======================
Previous record accepted       Restart edge Expiry edge  Next record joins up
at edge                                                  to edge
============================== ============ ============ ======================
1,043                          1,049        1,050        1,046
1,044                          1,050 (tick) 2,074        2,070
1,045                          1,051        2,074        2,070
1,043, with the extra cycle    1,050 (tick) 2,074        2,070
============================== ============ ============ ======================

With a timeout of two ticks, each expiry edge of the table is 1,024 edges
later. A core reset in mid-count clears the tick counter and every timer
and timeout, and the ticks start again from the end of that reset.

Releases 1.0 and 1.1 count the timeout in core cycles. There a timeout of
*T* cycles expires *T* edges after the restart edge, so the next record
joins if it is accepted at most *T* + 2 edges after the previous record, or
*T* + 3 after a record with the extra cycle.

The export bus
--------------

A slice announces each message once its last word is in the slice's export
queue, a few inject cycles after the drain wrote it, since the announcement
crosses from the core clock. The arbiter grants whole messages, never
interleaved, in round robin among the slices that have an announced message.
It takes the first such slice counting up from the slice it granted last,
and after an inject reset it counts from slice 0, so slice 1 comes first.
The next grant follows the last credit of the previous message, and credits
are sent while the arbiter's output FIFO of 11 words has room. A grant comes
with the message's first credit and so also needs room. While ``exp_ready``
is low, messages are therefore granted as they are announced only until 11
words have been credited. A slice's messages leave in the order in which its
collectors closed them.

Because the announcement crosses clocks, which of two slices counts as
waiting first is not fixed at the ports when their messages complete within
a few cycles of each other. A checker must then accept any interleaving of
whole messages that keeps each collector's order.

While ``exp_ready`` is high, a message once started has a word on the bus in
every inject cycle until its last, also right after ``exp_ready`` comes back
after a drop. More generally, ``exp_valid`` is high in every inject cycle
that comes ten cycles after a cycle in which the arbiter had a message in
progress or announced. A message announced while another is being sent
therefore follows it with no idle cycle, and one announced to an idle
arbiter starts about a dozen inject cycles after its announcement.

How a slice takes words
-----------------------

Each slice takes at most one word a cycle from the four streams, and only
while it holds a credit. It has eight, one for each entry of its input FIFO.
Among the streams whose head word goes to it, it takes the first counting up
from the stream it took last. After a core reset stream 0 counts as taken
last, so stream 1 comes first. A word accepted at an edge can be taken in
the cycle after that edge.

The slice then acts on its words strictly in the order it took them, one a
cycle. A word that has to wait holds every word behind it, whatever their
collector, and once the slice's eight credits are used up the streams' words
for it wait too. The waits are those given under Configuration packets and
Closing a message, and three short ones for records. A record waits one
cycle after a template write, takes its extra cycle (see Sets), and
moves only every other cycle while the drain reads the message buffer. A
credit can be used again for the take six edges after its word's take when
the slice acts on the word at once, and one edge later for each cycle that
the word waits in the slice. Credits run out only when the slice falls
behind, so while it keeps up, a word at the head of its stream is taken in
the cycle after it was accepted, or after the words of the streams ahead of
it in the round robin.

As an example, every stream offers four records to the same idle slice in
the same cycle, just after a core reset. The slice takes streams 1, 2, 3, 0,
1, 2, 3, 0 and so on, and the records appear in the message in that order.
Each stream fills its skid buffer at once. From then on it accepts its next
word at the edge after the one at which the slice takes one of its words, so
the words are accepted at these edges, counted from the first:

======== ========== ========== ========== ==========
Stream   Word 0     Word 1     Word 2     Word 3
======== ========== ========== ========== ==========
1        0          1          2          6
2        0          1          3          7
3        0          1          4          8
0        0          1          5          9
======== ========== ========== ========== ==========

When a word waits in a slice, the slice holds at most eight words, the
waiting one included, and each stream whose head word goes to that slice
accepts two more into its skid buffer. ``rec<n>_ready`` then falls for those
streams only. A stream that sends only to that slice, with the slice's FIFO
empty before, therefore accepts exactly nine words after the waiting one.

The order between a configuration packet on stream 0 and a record on
streams 1 to 3 for the same slice is fixed at the ports while the slice
keeps up and neither stream has an earlier word waiting. The word accepted
at the earlier edge is then taken first, and of two words accepted at the
same edge the round robin takes first the one whose stream comes first after
the stream taken last. While the slice's input is held, both words wait and
the round robin orders them when it moves again, which the ports do not
show. A checker must then accept either order.

Order and outcomes where requests meet
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Words of one stream
     - Keep their order, to any slice.
   * - Words of several streams to one slice
     - Taken one a cycle in round robin (see How a slice takes words), then
       acted on in that order.
   * - Records of several streams to one collector
     - Placed in the order the slice took them.
   * - Configuration packet on stream 0 and record on streams 1 to 3 to the
       same slice
     - The packet applies to the record if the slice took the packet first.
   * - Record and flush on one collector
     - A record taken before the flush stays in the closed message, and one
       taken after it goes into the next.
   * - Record and timeout of *T* ticks on one collector
     - With the record taken in the cycle after its acceptance and no word
       waiting in the slice, it joins the message if accepted at the
       timer's expiry edge minus 4 or earlier, else it opens the next
       message (see Inactivity timeout).
   * - Timeouts of both collectors of a slice at the same tick edge
     - Collector 0 closes first and collector 1 one cycle later.
   * - Template write while records using it are in flight
     - Records taken before it use the old template, those taken after it the
       new one, never a mix.
   * - Header write while records to the collector are in flight
     - Records taken before the commit go out with the old header, which the
       commit closes. Records taken after it wait behind it.
   * - Flush while the collector's other half drains
     - The close waits until that half is free. Records to the collector
       taken after the flush wait behind it and go into the next message.
   * - Timeout while the collector's other half drains
     - The close waits. A record that comes first joins the open message.
   * - Both halves busy
     - A record that may not fit, or that takes the extra cycle while the
       message could hold four sets, waits (see Closing a message), with the
       slice's input behind it, while the check holds. The check is repeated
       every cycle, so once the records of the two cycles before are added,
       the record waits on until the drain frees a half only if the open
       message's bytes plus 32 (36 with its extra cycle) exceed 1,024, or its
       set count plus one for its own extra cycle exceeds four. Other records
       are added.
   * - Export queue full
     - The drain waits and its half stays busy. Records then wait as above,
       and ``rec<n>_ready`` falls for the streams whose head word goes to
       that slice.
   * - Messages of two slices complete together
     - Round robin among the slices, whole messages, in either order when the
       announcements cross the clocks within a few cycles.

Resets
------

``rst_core_n`` and ``rst_inj_n`` are asynchronous and active low, and are
synchronized inside with flops that have no asynchronous reset. A pulse
must last longer than one cycle of its clock, so that a rising edge samples
it. Power-on asserts both together.

Edges below are rising edges of the reset's own clock. Edge 1 of the fall is
the first edge after the input falls, and edge 1 of the rise the first edge
after it rises.

=========================== ====================================== ======================================
Moment                      Core reset                             Inject reset
=========================== ====================================== ======================================
takes effect                edge 6 of the fall, ``rec<n>_ready``   edge 6 of the fall, ``exp_valid``
                            low after it                           low after it
ends                        edge 26 of the rise, ``rec<n>_ready``  edge 26 of the rise, the arbiter runs
                            high after it and the first word       again, and ``exp_valid`` stays low
                            accepted at edge 27                    until the slices have cleared their
                                                                   queues
=========================== ====================================== ======================================

The six edges are two synchronizer stages, the stretch register, two
distribution stages and the port flop. No word is accepted between edges 6
of the fall and 27 of the rise.

* Core reset clears every template and collector valid bit, the staging
  register, every collector's open and closed messages, timeout and timer,
  the sequence numbers, the tick counter and the round robin of each slice,
  and sets the export time to zero. A message whose last word and descriptor were in its export queue
  at edge 6 is sent whole, and the export bus keeps running through the
  reset. Every other word accepted up to and including edge 6 is lost
  wherever it waits (skid buffer, slice input, open or closed half, drain),
  configuration packets included. The ports do not show when a
  descriptor is written, so a message that closes shortly before the reset
  may be sent or lost, but never in part. From edge 27 every collector and
  template is invalid, a record is dropped until its collector's header and
  its template have been written again, and a configuration packet takes
  effect as usual. A record on streams 1 to 3 accepted at edge 27 together
  with the first configuration packet for its slice goes first in the round
  robin, so it is dropped.
* Inject reset takes ``exp_valid`` low at edge 6 and clears the arbiter. A
  message on the bus at that moment ends without its last word, and so
  without ``exp_eop``. The injection port, which shares the inject reset,
  discards it. Each slice's export queue is cleared through a handshake with
  the core side, which reaches the core side about seven inject cycles and
  two to three core cycles after the input falls. Every message whose
  descriptor was written before then is dropped whole. The message that a
  drain was writing is kept and written again from its first word once the
  queue has been cleared, with the same export time and sequence number,
  and the closed halves follow in closing order. The drains stop until a
  few cycles of each clock after the reset ends. Records keep being taken
  and added meanwhile, so ``rec<n>_ready`` is affected only through
  back-pressure once halves fill. After the reset ends, ``exp_valid`` stays
  low until a message has been written, announced and granted again, and
  the first word sent is the first word of a whole message. No other
  message is sent in part, and none twice.
* If one reset starts while the other is in effect, each acts as above. The
  inject side's clear waits for the core side, so nothing leaves the export
  bus after the inject reset takes effect until both resets have ended.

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

The top holds ``rst_core`` and ``rst_inj`` high for at least 21 cycles of
their clock and raises ``rec_valid`` no earlier than the fifth core cycle
after ``rst_core`` falls; a slice used alone needs the same. At the slice's
ports, a tick falls on every 1,024th core edge after the first edge at
which ``rst_core`` is low.

A slice announces each complete message once with ``queue_pending`` and its
length, while it holds an announcement credit. It starts with 4, one for
each entry of the arbiter's announcement FIFO for that slice, and gets one
back with each ``queue_grant``. ``queue_grant`` comes at most once for each
announced message, with or before that message's first ``queue_credit``. The
arbiter sends exactly as many ``queue_credit`` pulses as the message has
words, and the slice answers each with one word three inject cycles later.
During an inject reset, and until the queue's two sides have both been
cleared, the slice announces nothing.

Verification
------------

The testbench checks the outcomes above at the ports against the reference
model. The cases where requests meet are checked exactly, as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Case
     - Run
     - Checked
   * - Four streams to one slice
     - contention
     - the acceptance edges of the example above in every slice after a
       reset, and the record order after a reset and after stream 2 was
       taken last
   * - Configuration packet and record in the same cycle
     - config
     - template write, header commit and first header commit, each with
       stream 0 and with stream 1 taken last
   * - Flush and record in the same cycle
     - timer_flush
     - both round-robin orders
   * - Timeout against the next record
     - timer_flush
     - timeouts of 1 and 2 ticks, the previous record with and without the
       extra cycle and its restart one edge before, on and one edge after a
       tick, each with a next record at the expiry edge minus 4 and minus 3
       that takes an extra cycle of its own in half of the cases, and
       the first record after a template write restarting on a tick
   * - Ticks after a core reset in mid-count
     - timer_flush
     - the windows of a timeout of 1 tick for records without the extra
       cycle, after a reset that moves the ticks by about half a tick and
       loses a running timer, and the first record after the reset
       restarting on a tick
   * - Record taken a cycle late behind the round robin
     - timer_flush
     - two records to the two collectors of a slice accepted at the same
       edge, the one taken second restarting on a tick instead of one edge
       before it, with a next record at that tick minus 3 and at the new
       expiry edge minus 4 and minus 3, and a next record accepted at the
       expiry edge minus 5 and minus 4 and taken a cycle late behind a
       record to the other collector
   * - Timeouts of both collectors of a slice at one tick edge
     - timer_flush
     - timeouts of 2 ticks restarted between the same pair of ticks, a
       record to collector 1 at the expiry edge minus 3 and minus 2, one to
       collector 0 at minus 3, and collector 0's message leaving first
   * - Timeout held by a slot of the other collector in cycle 6
     - timer_flush
     - a timeout of 1 tick and a record to the other collector that takes
       the extra cycle or goes to its message of 961 bytes, at the
       expiry edge minus 5 with a next record at minus 3 and minus 2, and
       at minus 4 with a next record at minus 3, and as controls the record
       at minus 5 without the extra cycle or to a message of 960 bytes
   * - Long timeouts
     - timer_flush
     - timeouts of one tick more than each power of two from 1 to 32,768
       (2, 3, 5 and so on up to 32,769 ticks) on each collector of slices 0
       to 3, restarted before a tick with a next record at that tick minus 3
       to collector 0 and minus 2 to collector 1, which must join, and a
       timeout of 65,535 ticks with the next records at the second tick
       minus 3 and minus 2
   * - Closes while the other half drains
     - closes
     - an expired timer waiting and a record after the expiry joining, then
       the restarted timer's last joining and first closing edges once the
       half is free, flush waiting, records behind the flush, records to the
       other collector passing it
   * - Both halves busy
     - closes
     - records that fit, the waiting record, the nine words behind it, the
       falling ready, another stream to another slice
   * - Core reset
     - core_reset
     - edges 6 and 27 in mid-traffic, queued messages sent during the reset,
       words at edge 27, export time 0
   * - Inject reset
     - inject_reset
     - edges 6 and 26 in mid-traffic, ``exp_ready`` high from the first cycle
       after the reset, a core reset outlasting it

Some outcomes depend on a moment that no port shows. There the testbench
accepts either result, as follows, and relies on no order that this
document leaves open.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Case
     - Not seen at the ports
     - Accepted by the testbench
   * - Configuration packet and record on streams 1 to 3 while the slice's
       input is held
     - when the slice's credits come back
     - either version for a record accepted within 64 core cycles of the
       packet
   * - Export time against the start of a drain
     - the start of a drain
     - any value in force from 16 core cycles before the message's last
       record was accepted until the message left
   * - Message closing just before a core reset
     - when its descriptor is written
     - the message whole or absent
   * - Message queued just before an inject reset
     - when the clear reaches the core side
     - records accepted up to 16 core cycles after the assertion may be
       missing, at most the bytes of one export queue and one message a slice
       for each reset
   * - Messages of two slices completing together
     - when announcements cross the clocks
     - any interleaving of whole messages that keeps each collector's order
   * - Timeout in the cycle of another close in the slice
     - the slice's close decision
     - any timer close on a collector with a timeout, except on the ten
       collectors whose windows the timer_flush run checks, where every
       record is held to the exact window and another close comes near the
       expiry only when both collectors of the slice expire at the same tick
       edge
   * - Record taken while the slice's drain reads the message buffer
     - whether the record waits a cycle for the drain
     - a restart one edge later, and so, next to a tick edge, an expiry at
       either of two tick edges
   * - Expired timer waiting for the other half
     - when the drain frees the half
     - either outcome for a record accepted while the expired timer waits
