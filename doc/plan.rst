Flow-telemetry export engine: specification
===========================================

The engine packs merged flow records into IPFIX messages over UDP/IPv4 and
hands them to the injection port. It is built in two levels. The top,
``flow_exporter``, takes four 256-bit record streams, steers each word to one
of eight copies of the hardened slice ``export_slice``, and arbitrates the
slices' export queues onto one 256-bit export bus. A slice owns
``COLLECTORS`` collectors (two in this product, see Sizing), compacts each
record's selected bytes, appends them to its collector's message in SRAM,
and drains finished messages into a two-clock export queue. What is seen at the ports is specified in the interface
document (*Interface of the flow-telemetry export engine*); this document
describes how the engine is built and why.

Clocks and modes
----------------

========== ============ ============= ============= ============================================
Clock      Func period  Shift period  Uncertainty   Domain
                                      setup / hold
========== ============ ============= ============= ============================================
clk_core   1.000 ns     5.0 ns        30 / 10 ps    ingress, distributor, slice datapath, drain,
                                                    queue write side
clk_inj    1.280 ns     5.0 ns        38 / 10 ps    queue read side, export arbiter, export bus
========== ============ ============= ============= ============================================

The two clocks are asynchronous. The only crossings are inside each slice's
export queue. In ``shift`` mode ``scan_en`` is 1, both clocks run at 200 MHz
and every clock gate is open through its test enable.

The export bus carries 256 bits at 781.25 MHz, which is 200 Gb/s.

Resets
~~~~~~

Each asynchronous reset input goes through a two-flop synchronizer in
``reset_sync``, is stretched to 24 cycles after its release, and is then
distributed through pipeline flops as a synchronous, active-high reset. No
flop has an asynchronous reset, because no ASAP7 scan flop has one. The
stretch covers the top's three record stages, the slice's own reset flop and
input stage, and the credit loop, so ``rec<n>_ready`` rises only when every
stage behind the port has left reset.

A core reset clears all core-side state except the export queues' committed
pointers (see the export queue below). An inject reset clears the export
arbiter and both sides of every export queue through a handshake, so that
no Gray pointer is seen to jump.

Record pipeline
---------------

A record needs nine core cycles from acceptance to the write of its bytes,
against the specification's bound of ten. Cycle 0 is the cycle in which the
top port accepts it.

===== ============================================================= ==========
Cycle Stage                                                         Where
===== ============================================================= ==========
1     ingress skid register                                         top
2     round-robin choice, 4:1 mux, steer register                   top
3     flight register                                               top
4     slice input register; issue decision, template SRAM address   slice
5     template SRAM read; first prefix-count step                   slice
6     prefix counts; offset advance; close decision; snapshot       slice
7     crossbar: compacted bytes, rotated to the collector's offset; slice
      merge masks decoded
8     merge into the residue word; lane part-sums                   slice
9     buffer write of a completed word; lane sum                    slice
10    checksum accumulate and first fold                            slice
11    second fold; closed half handed to the drain                  slice
===== ============================================================= ==========

A record whose template differs from the collector's open set first sends a
set-header slot down the pipeline, one cycle ahead of it, so such a record
is stored in cycle 10. This is the only case that uses the spare cycle.

Slice: ``export_slice``
-----------------------

Issue (cycle 4)
~~~~~~~~~~~~~~~

``slice_ingress`` registers the slice's input port and holds an eight-entry
FIFO, bypassed when empty, which covers the top's credit loop. The word at
the FIFO head is decoded in cycle 4 and, if nothing holds it, leaves the
FIFO and returns a credit (``rec_credit``). It is either a configuration
packet or a record.

A record to an invalid collector or template is dropped here. A record to
collector *c* is held while any of these is true:

* a header commit for any collector is waiting;
* a flush of *c* is waiting;
* *c*'s other half is not free and the record might close *c*'s message:
  the committed byte count of *c*, plus 32 bytes for each record slot and
  4 for each set-header slot of *c* in cycles 5 and 6, plus 32 for this
  record (36 when it is issued with a set-header slot), would exceed 1,024,
  or *c*'s set count, plus those set-header slots and this record's own,
  would exceed 4. The record's template ID is read only in cycle 5, so its
  own set-header slot counts as a new set;
* the drain is reading and this is an odd cycle (see the message buffer);
* a template was written in the previous cycle.

The third rule is conservative: it lets a close happen at cycle 6 only when
the other half is already free, so the pipeline behind the issue stage
never stalls. A record whose template differs from the template last issued
to its collector is issued as two slots: a set-header slot and then the
record.

A configuration packet is handled here. A template write writes the
template SRAM in its slot and updates the template's valid bit. A header
part 0 goes to the staging register. A header part 1 whose collector
matches the staging register starts a commit: a flush request for the
collector, then a wait until both halves are free and no slot of the
collector is in flight, then one cycle that loads the header, timeout, valid
bit and sequence number. A flush sets the collector's flush request.

Offset and close (cycle 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``offset_tracker`` keeps, per collector, the filling half, the byte count of
the open message (62 plus the bytes appended), the set count, the open set's
template ID and each set's start position and length. The record count and
the inactivity timer are in ``collector_state``. The template SRAM delivers the record's mask, length and
ID at the start of cycle 6. The byte count advances by the length, and the
new offset (byte count modulo 32) and word pointer are registered for cycle
8, together with their decoded byte-select masks in replicated flops, so
that no flop drives more than about 32 of the 256 merge multiplexers.

Every close is decided here, so no slot that already holds an offset can
land in a closed half:

* A set-header slot closes the message when the set header and the record
  would not fit, or when four sets are open; otherwise it appends 4 bytes.
  In an empty message it only records the first set's template.
* A record closes the message ahead of itself when it would not fit. It
  then becomes the first record of the next message, in the other half.
* A flush request or an expired timer closes a message with at least one
  record, in a cycle whose slot does not belong to that collector, and only
  while the other half is free; otherwise it waits.

Flush and timer closes also wait while the slot now in cycle 5 might close
the same collector, and while a set-header slot's record is still to come.
Any slot of the collector in cycle 6, a set-header slot included, restarts
its timer. From release 1.2 the timers count ticks of 1,024 cycles. One
ten-bit counter a slice, cleared by the core reset, gives the tick, and a
restart in the cycle of a tick does not count it. After a template write every collector's last issued template is
forgotten, so the next record to each sends a set-header slot, which
appends nothing if the template ID has not changed.

A close sends a close marker down the pipeline with its slot. At close the
byte count, set count, set positions and lengths, first set ID and the
record count before the message are copied into the collector's snapshot.
Only one half per collector can be closed at a time, since a close needs the
other half free, so one snapshot per collector is enough.

Compaction, rotation and merge (cycles 6 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``byte_compactor`` forms the prefix count of each mask bit in cycle 6 and,
in cycle 7, selects for each output byte *j* the record byte whose prefix
count is *j*. ``byte_rotator`` rotates the compacted bytes left by the
collector's offset. A set-header slot produces the 4 bytes
``{0x01, ID, 0x00, 0x00}`` instead. The rotation can be merged into the
crossbar's select (byte *j* of the rotated word takes the record byte whose
prefix count plus offset is *j* modulo 32), which saves a stage of
multiplexers on a wire-bound block.

``collector_merge`` holds each collector's residue word. In cycle 8 every
byte of the residue is either kept, replaced by the rotated byte, or
cleared, by the per-byte select masks from cycle 6. When the slot completes
the word (offset plus length reaches 32), the completed word goes to the
buffer write in cycle 9 and the residue keeps only the bytes that spilled
over, the rest zero. A record with a close marker ahead of it moves the old
residue into the collector's closing-residue register, and merges into the
seed word instead: header bytes 32 to 61 in lanes 0 to 29, zero above. A
residue whose offset is 0 is empty and is never written.

The closing-residue register (256 bits per collector) holds the closed
message's last, partial word until the drain has sent it. Without it the
next message's first record would overwrite the word before the drain reads
it.

Checksum (cycles 9 and 10)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot's rotated bytes, with zeros outside the slot's own bytes, are
summed as sixteen 16-bit lanes. Words are 32-byte aligned in the message, so
a lane's byte order matches the message's. The lane sum is added to the
collector's running ones' complement sum in cycle 10. When a close marker
reaches cycle 10, every earlier slot's bytes are in the running sum and
every completed word is in the buffer: the sum is copied into the snapshot,
the running sum restarts with the marker's own slot, and after a second fold
in cycle 11 the closed half is handed to the drain. The running sum covers the records and the set headers
appended after the first, with their lengths as zero; the drain adds the
rest.

Message buffer
~~~~~~~~~~~~~~

``message_buffer`` joins two 256x128 macros side by side as one 256-bit
word, byte lanes 0 to 15 in the west macro and 16 to 31 in the east one.
Each collector has 64 words: two halves of 32 words (1 KB). The address is
collector, half and word number. Word 0 of a half is never written, because
it is the header. Appends write in cycle 9 and have the port whenever they
need it. While the drain is reading, the issue stage sends slots only in
even cycles, so cycle-9 writes fall in even cycles and the drain reads in
odd ones. Five or six collectors use a second pair of macros, selected by
the top address bit.

Drain
~~~~~

``drain_engine`` takes closed halves in closing order from a FIFO of
``COLLECTORS`` entries. For each it first computes, over a few cycles, the
message length, the IPv4 header checksum and the UDP checksum (the running
sum from the snapshot, plus the header's fixed words, the pseudo-header,
the lengths, export time, sequence number and set headers). It then writes
the message into the export queue word by word: word 0 from the header
register with bytes 16-17 and 24-25 filled in; words 1 on from the buffer;
the last partial word from the closing-residue register; bytes 38-61 and
each later set header's length bytes are patched as they pass. After the
last word it writes the message's descriptor into the queue and frees the
half. If the queue is full it waits. If the queue's inject side is being
reset, it stops and restarts the same message from word 0 once the queue
has been cleared.

The drain sees, for each collector, the snapshot of its closed half, held
from the hand-off until the drain is done with it:

================= ====== ===================================================
Field             Bits   Meaning
================= ====== ===================================================
byte count        11     message length, 63 to 1,024
sequence          32     records sent in earlier messages, modulo 2^32
sets              3      1 to 4
first set ID      8      template ID of the first set
set positions     3x10   byte position of the set headers of sets 2 to 4
set lengths       4x11   each set's length, its header included
checksum          16     folded ones' complement sum of bytes 62 onwards as
                         appended, later set-length bytes taken as zero
closing residue   256    the last partial word, zero above the message
header            496    the collector's 62 header bytes
================= ====== ===================================================

A hand-off names the collector and the half. When the message's descriptor
is in the queue the drain reports the collector done, which frees the half
and its closing residue in the next cycle. The drain reads the buffer
through a request that is accepted in any cycle without an append write,
and gets the word one cycle later.

Export queue
~~~~~~~~~~~~

``export_queue`` holds four 64x64 register files side by side as one
256-bit, 64-word queue, written on ``clk_core`` and read on ``clk_inj``, and
a descriptor FIFO (word count and last-word bytes) of eight entries in
flops. Word and descriptor pointers cross in Gray code through two-flop
synchronizers. The descriptor is written after the message's last word, so
the inject side only ever sees whole messages.

On the inject side, each complete descriptor is announced once to the
arbiter (``queue_pending`` with ``queue_words``) while an announcement
credit is held. Each ``queue_credit`` reads the next word, which leaves the
slice three inject cycles later with its start and end flags.

A core reset leaves the committed pointers (the end of the last message
whose descriptor was written) alone and rewinds the drain's write pointer to
them. An inject reset raises a clear request, synchronized to the core side,
which clears the core-side pointers, stops the drain and answers with an
acknowledge. The inject side stays held until the acknowledge has been seen
and then withdrawn, one full handshake, so both sides restart from zero
together however short the reset pulse was.

Top: ``flow_exporter``
----------------------

``record_ingress`` (one per stream) is a two-entry skid buffer under the
stream's pins, so ``rec<n>_ready`` comes from a flop. It decodes the kind
and target, drops what the interface document says is dropped, and passes
export-time packets to ``top_config``.

``record_distributor`` has, for each slice, a round-robin choice among the
streams whose head word targets that slice, a 4:1 multiplexer, a credit
counter (8 credits) and two register stages, the steer register and the
flight register. A stream's head word can go only to its own slice; up to
four slices each take one word in the same cycle.

``top_config`` holds the export time and sends it to every slice through a
register per column.

``export_arbiter`` runs on ``clk_inj``. It keeps a four-entry FIFO of
announced message lengths for each slice, grants whole messages round-robin
among slices with an entry, and sends the granted slice one
``queue_credit`` for each word of the message in consecutive cycles while
its output FIFO has room for every word already asked for. The next grant
follows the last credit of the previous message directly. Credits and words
pass through register stages along the north band, the same number from
every slice, so words arrive in the order they were asked for. The output
FIFO's head flops drive ``exp_*``.

``reset_sync`` (one per clock) synchronizes, stretches and distributes a
reset.

Memories
--------

============================ ========= ===== ============= ===============================
Macro                        Per slice Total Size (um)     Use
============================ ========= ===== ============= ===============================
``fakeram_32x46``            1         8     6.08 x 11.2   template table
``fakeram_256x128``          2         16    16.72 x 84.0  message buffer
``fakeregfile_64x64``        4         32    8.36 x 28.0   export queue
============================ ========= ===== ============= ===============================

Each macro sits behind a wrapper (``sram_32x46``, ``sram_256x128``,
``regfile_64x64``). From release 1.3 the wrapper also gates the macro's
clock, so that the clock runs only in the cycles that read or write: the
SRAMs' clock by the chip enable, the register file's write and read clocks
by the write and read enables. ``scan_en`` holds the gates open, so in scan
shift the memories are clocked in every cycle, as before, and take random
reads and writes. Both resets must follow a scan session. The macros'
Liberty charges 1.345 pJ on every rising and every falling clock edge,
enabled or not, which was 27.2 mW of the slice's 45.5 mW on the sign-off
workload (R32). An assertion in each wrapper checks that the macro's clock
rises only in a cycle with the enable or ``scan_en`` high. The simulation models of the three macros are the
project's own, because the kit's register file model has the wrong ports and
the kit's RAM models merge a write into the old word. The macros' Liberty is
a single typical view, so timing through them carries a 10% derate and is an
estimate.

Sizing
------

``COLLECTORS`` sets the size of a slice, and the product's value is chosen
among 2 to 4 to bring the whole design nearest the planned 233,000 cells
(five and six collectors need a second pair of buffer macros). First
synthesis gave 29,583, 33,172 and 37,307 cells a slice at 2, 3 and 4
collectors, and 27,114 at the top, so the design comes to 263,770, 292,482
or 325,570 cells. The product therefore has two collectors a slice. Each
collector costs about 1,400 registers, mostly its 62-byte header register,
its 32-byte closing residue and its residue word.

Slice port budgets
------------------

Every slice port has a flop behind it, and the top has a flop at the other
end, so one cycle of the port's clock is shared between the levels. The top's
part is the longer one. A south-row slice sits one row and a channel below
the band, about 150 um of M7 with a repeater in the channel: about 60 ps of
clock-to-output, 150 ps for two drivers and the wire, 50 ps of skew between
the two trees and 5% derate, about 280 ps. The slice's part is the pin wire
and at most one buffer ahead of its port flop, about 100 ps with setup.
The top gets 60% of the period and the slice the rest, less the
uncertainty:

========== ======== ====================== ===================
Clock      Period   Input and output delay Left to the slice
========== ======== ====================== ===================
clk_core   1000 ps  600 ps                 370 ps
clk_core   909 ps   545 ps                 334 ps
clk_inj    1280 ps  768 ps                 474 ps
========== ======== ====================== ===================

The 909 ps row is the 1.1 GHz speed grade, whose functional constraints
take the top's 60% of the shorter period. The shift mode keeps the 1.0 GHz
budgets at both grades, since its 5 ns cycle leaves room for either.

Inputs have a minimum delay of 30 ps, the top's fast clock-to-output, and
outputs a minimum of 0. Scan ports get 2.0 ns of the 5 ns shift cycle on
each side. The budgets count from the mean clock arrival at the slice's
registers, as the top's own budgets do.

Floorplan
---------

Slice. The core is sized for 47% starting utilization: the standard-cell
area after the scan swap (5,344 um2 at two collectors) over 0.47, plus the
3,813 um2 of macros, with the aspect set by the two 84 um buffer macros. The
result is a 109.728 x 149.040 um die with a 105.41 x 144.72 um core. The
two 256x128 macros stand on the west and east edges, pins facing the
datapath, each holding one half of the buffer word. The template SRAM sits
under the record pins in the north-west, and the four register files stand
in a row under the queue pins in the north-east: a column of four 28 um
banks does not fit beside the east buffer macro. Every macro has a 2 um
halo. Signal pins are on the north edge on M5, record side west and queue
side east, and the scan pins on the south edge.

Top. The eight slices stand in two rows of four under a 57.8 um north band,
all with their pins facing north. The band carries the four streams east to
west past every column, 4 x 273 = 1,092 wires, and the export chain, about
270 more, on the horizontal layers M2, M4 and M6 (pitches of 36, 48 and
64 nm, 64 tracks a micron together). With 40% of the tracks left after the
band's own cells, rails and pin access, 1,362 wires need about 53 um, so the
band is planned at 54 um and takes the rest of the height that the 1.3:1
outline leaves. The die is 478.224 x 367.740 um (1.300:1),
with 11.664 um channels between columns and 7.560 um between the rows. The
record streams enter the band in the flow cache's order from the west and
the export bus leaves it in the east. Both clocks enter at the middle of the
north edge on M7, since every register of the top stands in the band and
every slice's clock pin is on its north edge. From the south edge the trunk
crossed both rows of slices first, which cost about 85 ps of insertion delay
at the fast corner and, through the 5% derate on both sides of each input's
hold check, several hold buffers on every record input bit. Slices 0 to 3 form the north row and 4
to 7 the south row, column by slice number modulo 4, which is how the
distributor and the arbiter number their band stages.

Each slice's steer and flight registers are placed in the band's lowest
24 um over that slice's column, so that the four streams are the only
wires that run the band's length. Left to the placer, the registers of
four slices met in the band's middle and its horizontal layers ran over
capacity there (run R18). The column channels hold no rows, except eight
short rows at the foot of the middle one, beside the south control ports,
which hold the buffers of the resets, ``scan_en`` and the top's scan ports.

RTL freeze
----------

The RTL of both levels is frozen from the commit that records this section.
The outlines follow from it and are frozen with it: the slice's from 47%
starting utilization of its scan netlist, the top's from the 1.3:1 rectangle
around two rows of four slices and the band.

============== ========== =========== ============== ===================
Level          Die width  Die height  Die area       Core
============== ========== =========== ============== ===================
export_slice   109.728 um 149.040 um  16,353.9 um2   105.41 x 144.72 um
flow_exporter  478.224 um 367.740 um  175,862.1 um2  1.300:1, 2.16 um margin
============== ========== =========== ============== ===================

A later change to the RTL needs a reason from a report, a review or a
failing test, and is listed here with that reason.

* Assertion arming, in the twelve modules that carry assertions (commit
  1ed5639). Reason: a failing test. Sign-off's gate-level run of the
  top's final netlist from its third random start failed every run at 3 ns
  on ``no_credit_unless_running`` in slice 4's export queue: from a random
  power-on state the reset synchronizer's, stretcher's and distribution
  flops pulsed the reset for a cycle before the port's reset reached them,
  which armed the checks while the state was still undefined. The checks
  now arm once a reset has held for twelve cycles in a row; a real reset is
  stretched to at least 21. Only code outside synthesis changed, so the
  netlists are the same.
* Inactivity timeout in ticks of 1,024 cycles (release 1.2). Reason: the
  longest timeout in cycles, 65.5 us at 1.0 GHz, is far below what an
  exporter needs for idle flows; in ticks it reaches about 67 ms. Release
  1.2 built it as an ECO on the layout of release 1.1 (see Release 1.2
  ECO). From release 1.3 it is in the RTL and is synthesized with the rest.
* Memory clock gates (release 1.3). Reason: the power report of R32, in
  which the memories' ungated clock pins drew 27.2 mW of the slice's
  45.5 mW. Only the clocks of the macros change, and the bench's port
  traces are the same (see the design review, G1 to G12).

Power
-----

The 3% static drop allowed on each rail is split between the levels,
because their drops add: 1.0% inside a slice, from its M6 pins, and 2.0% at
the top, from the M9 bumps to the slices' pins. The bumps stand on a
43.2 um grid with the two rails alternating, as the integration notes give
them, and the top's drop is analysed from feed points on the M9 straps under
each bump's pad. The slice's grid uses M1
and M2 rails, M5 straps 0.216 um wide at a 2.7 um pitch and M6 straps at a
5.4 um pitch, with its supply pins on M6. The M5 pitch is set by the small
memories: sign-off adds the specification's estimate to each macro's own
Liberty power, which puts 3 to 6 mW into the template SRAM and each register
file, and all of it enters through the M5 straps that cross their M4 supply
bars. Each crossing lands with one row of cuts on an M4 pad 72 nm tall,
flush with the bar's upper edge. The power via that the grid generator
draws there has two rows on a pad as tall as the bar (96 nm), which is
legal only where the memory's own layout merges with it, because M4.W.3
forbids a height that is an even multiple of 24 nm. The slice's GDS must be
clean without the memory's layout under it (R26). The top adds M8 and M9 straps over the whole die (each net's M8,
1.2 um wide, every 10.8 um; its M9, 1.7 um wide, every 5.4 um), with via
stacks down to the slices' M6 pins and the band's M6 straps. Macro power for the analysis is the specification's
estimate: 3 mW for each 256x128, 1.5 mW for each 64x64 and 0.5 mW for each
32x46.

Speed grade 1.1 GHz
-------------------

Release 1.4 signs one layout of each level off at two grades: clk_core at
1.0 GHz and at 1.1 GHz (909 ps), with clk_inj, the uncertainty, the port
delays in ns and the scan shift unchanged. The layout is synthesized,
placed, repaired and routed against the 909 ps constraints, and the 1.0
GHz grade is judged on the same layout.

Release 1.3's layout (R33) timed at 909 ps fails in the slice only. The
sign-off reads 52 of 18,070 endpoints short at SS, by 46.3 ps at worst and
580 ps in all. The top's own paths keep 23.4 ps (the ingress read pointer
into the other ingress units' ready), and only the slice's minimum period
in its timing view fails there. Grouped by cause, from a timing session on
the sign-off's SS parasitics (53 endpoints, 602 ps in all):

=====================================  ====  ========  ========  ====================================  ========
Cause (R33 at 909 ps)                  Ends  Worst ps  Total ps  Fix                                   Gain ps
=====================================  ====  ========  ========  ====================================  ========
Compactor into the lane parts, a       8     -46.3     -174      synthesis and repair at 909 ps:       60-100
chain of 19 LVT full adders, captured                            SLVT full adders, a faster sum
30 ps earlier than launched                                      structure
Template SRAM's clock-gate enable,     1     -43.6     -44       repair at 909 ps on the enable's      40-60
from the ingress read pointer; the                               20 cells
gate is clocked one buffer below the
root, about 50 ps early
Ingress stage-5 clock-gate enable      1     -38.4     -38       as above                              40-60
Drain checksums (UDP and IP sums)      7     -35.2     -135      as above                              40-60
Collector lane sums                    3     -35.3     -72       as above                              40-60
Template valid bits                    32    -17.6     -138      as above                              20-40
=====================================  ====  ========  ========  ====================================  ========

Synthesis maps the sums to ripple chains of ``FAx1`` at 1.0 GHz, which
has one drive strength, so only its SLVT twin (about 20% faster a stage)
or another structure makes it faster. The SLVT share of logic is 5.7% in
the slice and 4.5% at the top, against the specification's 35%. The
expected cost is leakage: SLVT at a fifth of the logic would add about 1 mW
a slice at TT, against the 1.0 GHz goal of 21.1 mW (R33: 20.09). If the
rebuilt layout still misses, the next steps are useful skew where the
report shows the next stage's slack to pay for it, and the template
gate one buffer deeper in the tree. Every exception and uncertainty stays
as the specification gives it at both grades.

Built for 909 ps, the slice met the grade at once with 6.3% SLVT logic,
so the later steps were not needed (R35). The top's synthesis gives the
same logic at either period, and built from the 909 ps netlist it came out
790 placed cells over the one built from the 1.0 GHz netlist, nearly all
of them hold buffers on the record inputs, whose count moves by some 15%
between such builds. The top is therefore synthesized with the 1.0 GHz
constraints and laid out against 909 ps, like the slice.

Power recovery
--------------

Release 1.3 lowers the power of release 1.2's function without changing a
port cycle. The baseline is release 1.2's RTL built with release 1.2's flow
settings (R32). There the slice draws 45.5 mW on the sign-off workload, of
which the memories take 40.7 mW: 12.5 mW of the specification's fixed
estimates, which stay as given, and 28.2 mW from their Liberty. Almost all
of the Liberty part is the clock pins, which the Liberty charges on every
edge, enabled or not. The top draws 15.3 mW of its own besides the eight
slices.

Causes in the slice, ranked, with the planned fix and its expected saving:

=================================  =======  =========================================  ==========
Cause (R32)                        mW       Fix                                        Saving mW
=================================  =======  =========================================  ==========
Memory clock pins, ungated         27.24    a clock gate in each memory wrapper,        25.18
                                            enabled by the memory's enable
Flop clock pins                    1.85     none in this release; 1,193 flops have      (0.4)
                                            no gate, 345 of them in the drain
Clock-tree buffers                 1.46     none; follows the tree                     (0.2)
Registers, logic, repair buffers   1.45     none                                       n/a
Hold buffers                       0.03     fewer, as a side effect of the new clock   n/a
                                            points (below)
Memory fixed estimates             12.50    none; the specification's                  0
=================================  =======  =========================================  ==========

The saving of the memory gates is each clock pin's power times the share of
cycles without its enable on the workload: 9.8% for the message buffer's
pair, 15.3% for the template SRAM, 5.2% and 6.7% for the register files'
write and read ports. That is 25.2 mW less, less a few microwatts for the
gates themselves, so the slice should come to about 20.4 mW and the top to
about 15.3 + 8 x 20.4 = 178.5 mW. The sign-off goals are set from this
estimate with about 8% of room for the workload's activity on a new layout:
at most 22.0 mW in the slice and 193 mW at the top. They lie far inside the
release's own bounds of 43.2 and 359.3 mW (5% under release 1.2).

The gates need two changes in the flow. A gate stands in front of each
macro's clock pin, so the gate, not the macro, goes onto the register tree
at a set depth, and it is sized up to ``ICGx5`` there, because the
wrapper's ``ICGx2`` took 110 ps into the macro's pin. The gate's own delay
moved the memories' clock from about 100 ps ahead of their registers to
level with them, and their inputs then took 730 hold buffers at the tree
stage; one buffer below the root instead of two, they took 293 (release
1.2's build: 394). Routing also left 41 scan inputs up to 5 ps under the
hold margin. A post-route step gives each endpoint under 13 ps one buffer
of its own, where the flow's general hold repair had bought 780 buffers
for those 41.

The cell count and the cell area must not rise above release 1.2's, and
the worst slack must stay at least +20 ps for setup and +10 ps for hold.
The top, built again against the new slice, came out 77 cells and 1 um2
over them, with 5,607 hold buffers, most of them on the record inputs
(R17). Its ingress entry gates now take their clock two buffer levels
above their leaf instead of one, so the record registers capture earlier
and need less delay from their inputs; the record paths keep over 200 ps
of setup slack. The same post-route step buffers the few endpoints that
routing leaves under 13 ps of hold. A long net from a repair buffer to an
inverter also read 346 ps of slew at sign-off, over the 320 ps limit,
because the post-route widening looked only at the slices' inputs. It now
takes every cell input on a net longer than 100 um as well.

Scan and clock gating
---------------------

Every flop is an SDFH scan flop, swapped in after the floorplan. Chains are
stitched by location after global placement, one clock domain a chain, in a
serpentine over strips of equal flop count that starts and ends near the
south scan pins. A synchronizer's first stage always sits directly ahead of
its second stage, so no chain ends on it. SDFH has only an inverting output,
so each chain inverts once per flop.

============== ============ =================== ==========================
Level          Chains       Flops a chain        Ports
============== ============ =================== ==========================
export_slice   8 clk_core   1,047 or 1,048 (a)  scan_in/out 0 to 7
export_slice   1 clk_inj    329                  scan_in/out 8
flow_exporter  4 clk_core   1,697 or 1,698       scan_in/out 72 to 75
flow_exporter  2 clk_inj    2,178 or 2,179       scan_in/out 76 and 77
============== ============ =================== ==========================

(a) From release 1.3, whose RTL holds the tick counter. Release 1.1 had
1,045 or 1,046, and release 1.2 added the counter's ten flops to chain 4
alone.

The slices' chains go straight from the top's scan ports to the slices'
ports, so the top has 78 chains in all. Clock gates are ICG cells behind the
``clock_gate`` wrapper, with ``scan_en`` on their test enable. They gate the
pipeline stages, the FIFO and skid entries, the residue and closing-residue
words, the merge selects, the header and snapshot registers, the output
words and, from release 1.3, each memory's clock.

Release 1.2 ECO
---------------

This section describes how release 1.2 was built. Its ECO stage and
patches stay in its commit, which ``make release-1.2`` rebuilds; from
release 1.3 the tick timeout is in the RTL.

The tick timeout of release 1.2 is built as a functional ECO on the routed
slice of release 1.1, so that the slice keeps its ports, pins, outline and
placement and the top keeps its whole layout. The released netlist loads
each collector's 16 timer registers through one OR of the reset, the
collector's slot in cycle 6 and the timer's nonzero detect, since synthesis
read the timer as a register with an enable. The new RTL only adds the tick
to the count-down condition. The ECO therefore puts each collector's timer
registers behind a clock gate of their own, whose enable is the OR of the
tick, the slot and the reset. While the gate is shut the timer keeps its
value, and while it is open the released logic gives the next value as
before. The gate takes its clock one level up the tree, from the net that
drives the leaf buffer of most of the timers, so that the gate stands in
for that buffer and the timers keep about their arrival. The tick counter
is ten scan flops with an increment and a synchronous clear, placed between
the two collectors' timers, clocked from the nearest of their former
leaves, and stitched into the nearest clk_core chain in front of its next
register.

The estimate of the change, from its design (the count of 58 nets was
read from the first development run of the stage, R30):

==================== ======== =============================================
Figure               Estimate From
==================== ======== =============================================
cells added          43       10 flops, 29 cells of increment, clear and
                              tick detect, an OR and a clock gate for each
                              collector
hold buffers         20       at most, for the counter's scan and clear
                              paths and the gated timers' inputs
cells moved          0        every released cell is locked while the new
                              cells are placed
nets routed again    58       43 new nets and 15 released ones whose pins
                              change (reset, two slots, the clock nets that
                              lose or gain pins, scan enables and the chain
                              link)
nets, router margin  22       neighbours that the detailed router rips up
==================== ======== =============================================

The sign-off goals of the ECO's configuration are set from this estimate:
at most 63 cells added, none moved and at most 80 nets routed again.

Approved cell list
------------------

The list is built by ``scripts/cell_list.tcl`` from the installed library:
it reads the Liberty files for function, drive and threshold, and the kit's
transistor netlists for series stacks. It drops logic below x1 drive, every
cell with four devices in series between an output and a rail, SLVT flops,
latches and clock gates, and flops with no rising-edge scan twin. Of 887
cells, 376 stay. ``scripts/cell_report.tcl`` then reports, for each
netlist, the unapproved instances, which must be none, and the SLVT share
of combinational logic, which must stay within 35%.
