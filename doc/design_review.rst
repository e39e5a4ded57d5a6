Design review
=============

The plan was reviewed twice against the requirements, by working concrete
cases through it. The first round (R1 to R13) came before any design work,
the second (S1 to S5) after the first plan was written. The change of
release 1.2, the inactivity timeout in ticks, was reviewed against the
interface specification and the RTL patch alone (E1 to E8, below the
table's earlier rows). The memory clock gates of release 1.3 were reviewed
against the plan, the interface specification and the RTL change alone
(G1 to G12, at the end of the table). Each row gives the
failing case, its severity, what was changed and the test or run that covers
it. Bench runs are named by their ``+test=`` argument; the bench is
``tb/flow_exporter_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Templates 1, 2, 1 to one collector. With one set per message every
       change closed a half, messages held about two records, the bus fell
       under 185 Gb/s, and template 2's records went out under template 1's
       Set ID.
     - serious
     - Up to four sets per message. A change of template appends a 4-byte
       set header; the drain fills in every set's ID and length.
     - ``sets``; the model checks every Set ID and set length
   * - R2
     - The drain read the live byte count, checksum and record count, which
       records of the next message had already moved. Sequence numbers came
       out as 3, 8 instead of 0, 3.
     - serious
     - A snapshot at close. The drain patches from the snapshot only.
     - ``closes`` (back-to-back closes, a drain queued behind another
       collector); the model checks every header field
   * - R3
     - One register per column on the export chain: a later grant collided
       with the previous message's words, or waiting for its end cost 3 to 8
       idle cycles per message. A registered ready dropped or repeated a word.
     - serious
     - Equal stage count from every slice, grants timed from the announced
       length, credits for every word, an output FIFO sized for the round
       trip.
     - ``workload`` (``FIGURE export_gbps``), ``backpressure``; RTL assertion
       that no bus cycle is idle while a message waits
   * - R4
     - A core reset after the drain wrote 10 words exported stale
       descriptors; an inject flush made a Gray pointer jump by three bits.
     - serious
     - Power-on asserts both resets. A core reset keeps the committed
       pointers and rewinds the drain; an inject reset clears both sides
       through a handshake and the drain restarts its message.
     - ``core_reset``, ``inject_reset``; the four-state reset simulation
   * - R5
     - A record took an offset at cycle 6 and the timer closed the half one
       cycle later, so the record landed over the next message's set-length
       bytes.
     - serious
     - Every close is decided at cycle 6, where an append restarts the
       timer.
     - ``timer_flush`` (timeout and flush in the same and adjacent cycles as
       an append)
   * - R6
     - After a core reset alone, stale template rows and headers were used;
       a record to collector 5 joined collector 1; a header rewrite mixed old
       and new bytes.
     - serious
     - Valid bits in flops, cleared by reset and set by a checked write;
       invalid records and misplaced configuration are dropped; a header
       commit flushes its collector and waits for both halves.
     - ``config`` (unconfigured template and collector after reset,
       configuration on stream 2, undefined kind and opcode, header rewrite
       under traffic)
   * - R7
     - 30 records of 32 bytes in a half needed 31 writes and 32 reads: 63
       cycles for 30 records. A close needed two writes in one cycle.
     - serious
     - Word 0 comes from the header register and the closing residue goes
       straight to the drain, so neither uses the buffer port.
     - ``append_rate``
   * - R8
     - Five or six collectors need 320 or 384 words; two macros hold 256.
     - serious
     - The RTL supports a second macro pair; the product value is chosen
       among 2 to 4.
     - first synthesis counts and the choice, in runs/
   * - R9
     - The planned slice outline gave 38% utilization, not 47%, and the
       cell area was underestimated.
     - serious
     - Core area = cell area / 0.47 + 3,813 um2 of macros, from the
       synthesized netlist.
     - the slice floorplan script and the floorplan check
   * - R10
     - 37 records of 26 bytes end at offset 0; an unconditional residue
       write on close overwrote the next half's word 0.
     - minor
     - A residue with offset 0 is empty and is not written.
     - ``closes`` (a half filled exactly to a word boundary)
   * - R11
     - A record at an odd byte position paired the wrong bytes in the
       checksum, which had no pipeline stage.
     - minor
     - Sum the rotated lanes in cycles 9 and 10.
     - every run; the model checks the UDP checksum of every message
   * - R12
     - After a one-cycle core reset the distributor left reset before the
       slices, and late credits overfilled the slice FIFO.
     - minor
     - The synchronized reset is stretched over the distribution pipeline
       and the credit loop.
     - ``core_reset`` (shortest pulse)
   * - R13
     - The top's units need at least 19,000 cells against the 17,000
       estimate.
     - minor
     - Planned at about 20,000; first synthesis decides.
     - first synthesis counts, in runs/
   * - S1
     - The closing residue word was overwritten by the next message's first
       record before the drain, 60 cycles later, read it.
     - serious
     - A 256-bit closing-residue register per collector, held until the
       drain has sent the message; counted in the slice's area.
     - ``closes``, ``append_rate``
   * - S2
     - A record at cycle 6 followed by a close at cycle 7 was missing from
       the closed message's checksum and counted in the next one; its last
       word could be read before it was written.
     - serious
     - The close travels down the pipeline as a marker; the checksum
       snapshot and the hand-off to the drain happen when it reaches cycle
       10.
     - ``closes``, ``timer_flush``
   * - S3
     - A two-cycle inject reset: the inject side left reset while the core
       side still showed the old write pointer, offered a dropped message,
       and then saw a nearly full FIFO.
     - serious
     - The inject side stays held until the core side has acknowledged the
       clear and withdrawn the acknowledge; nothing is announced before.
     - ``inject_reset`` (two-cycle pulse)
   * - S4
     - A header update in two packets, with a record from another stream
       between them, sent a message to a mix of the old and new addresses.
     - serious
     - Header parts go to a staging register; the second part flushes the
       collector, holds the slice's input until both halves are free, then
       loads all 62 bytes and the valid bit together.
     - ``config`` (header rewrite racing records of another stream)
   * - S5
     - To leave no idle cycle the arbiter had to grant from status that
       still described the previous message, and could grant a message that
       did not exist.
     - serious
     - Each complete message is announced once with its length; the
       arbiter grants only from a per-slice FIFO of announcements.
     - ``workload``, ``backpressure``; RTL assertions on the announcement
       FIFOs
   * - E1
     - Timeout of 1 tick, previous record accepted at edge 1,045 (expiry at
       2,074). The outcomes table said a record joins if accepted "at most
       4 edges before the expiry edge", so a record at 1,500 would open a
       new message and one at 2,072 would join; the RTL does the opposite.
     - document
     - The row says "at the expiry edge minus 4 or earlier", with the
       conditions on waits.
     - ``timer_flush``: 24 exact pairs at the expiry edge minus 4 (joins)
       and minus 3 (opens)
   * - E2
     - The verification table still listed the cycle rule (*T* + 2 and
       *T* + 3 cycles). With 1 tick and the previous record at 1,045, that
       rule checks 1,048 and 1,049, while the first record to open a new
       message comes at 2,071.
     - document
     - The rows list the tick windows that the bench checks.
     - ``timer_flush``
   * - E3
     - Two records accepted at edge 1,043 on streams 1 and 2 of one slice,
       to collectors 1 and 0. The slice takes stream 1 first, so collector
       0's record restarts its timer at 1,050, a tick edge, and its timer
       expires at 2,074, not 1,050. The document counted the restart from
       acceptance.
     - document
     - Restart and last joining edge are counted from the cycle in which
       the slice takes the record; each cycle of waiting moves them by one.
     - ``timer_flush``: two records to the two collectors of slice 2
       accepted at the same edge, the one taken second restarting on a
       tick, with the next records at the edges that join or open only
       because of the late take
   * - E4
     - Both collectors of a slice with a timeout of 1 tick, restarts at
       1,051 and 1,052, both expire at 2,074. Only one close a cycle is
       made, and the document did not say which collector goes first, nor
       whether a record to the other at the expiry edge minus 3 joins.
     - document
     - Collector 0 closes first and collector 1 a cycle later, so a record
       to collector 1 at the expiry edge minus 3 still joins; collector
       0's message leaves first.
     - ``timer_flush``: both collectors of slice 3 with 2 ticks expiring at
       one edge, records to collector 1 at the expiry edge minus 3 (joins)
       and minus 2 (opens), and the order of the two messages on the bus
   * - E5
     - Collector 1 drains while a record to collector 0 is accepted at
       1,043. The drain's read cycles may hold the record a cycle, so its
       restart falls at 1,049 or 1,050 and its timer expires at 1,050 or
       2,074. The ports do not show which.
     - document
     - A row in the table of outcomes that the ports do not fix.
     - not tested: ``timer_flush`` keeps drains away from its windows, and
       the other runs accept any timer close
   * - E6
     - An expired timer waits for the other half, busy up to edge 2,100. A
       record accepted at 2,096 joins although it reaches the collector
       after the half is free; the text said "before the half is free".
     - document
     - "A record accepted at least 4 edges before the other half is free
       joins"; the moment the half is freed is listed as not seen at the
       ports.
     - ``closes``: an expired timer waiting, a record after the expiry
       joining, the restarted timer's windows once the half is free
   * - E7
     - The tick edges were given as 26 + 1,024 *k*, which with *k* = 0
       names edge 26, where the counter is still held in reset.
     - document
     - *k* = 1, 2 and so on.
     - ``timer_flush``: the first windows after a reset, on the ticks at
       1,050 and 2,074
   * - E8
     - The plan had no entry for the RTL change, gave 1,045 or 1,046 flops
       for every clk_core chain, and placed the timer in ``offset_tracker``.
     - document
     - RTL freeze entry, a note on the chain that takes the ten counter
       flops, the timer in ``collector_state``, and a section on the ECO.
     - ``make eco-scan-shift`` in release 1.2: chain 4 of the changed
       slice with 1,056 flops. From release 1.3 ``make
       scan-shift-export_slice``, with the counter stitched by location

   * - E9
     - Found by a probe of the bench for E4, in cycles of the run. Slice 3
       with 2 ticks, collector 0 expiring at cycle 44,079. A record with a
       new template to collector 1 at 44,074 puts its set-header slot in
       cycle 6 just after the expiry, which holds collector 0's close a
       cycle, so collector 0's record at 44,076 (the expiry edge minus 3)
       joins. The document said
       it opens the next message. The same holds for a record to a
       collector whose open message holds more than 960 bytes.
     - document
     - The document lists these slots among what holds a timer's close,
       with the cycle in which they count.
     - ``timer_flush``

   * - G1
     - A gate closed in a cycle in which its memory must act: an enable
       that settles late (the template SRAM's ``read_enable``, which is the
       issue logic's deepest cone), an enable built from registers of the
       other clock, an enable that depends on a memory's output. Each gate
       takes the same net that the macro samples, and its latch holds the
       value from just before the rising edge, so it passes exactly the
       edges on which the macro acts. No enable crosses a clock except
       through synchronizers, and none depends on a memory output within
       a cycle.
     - none
     - None. The enable is now checked at the gate's latch, at the early
       clock of the memory, instead of at the macro's pin (G6).
     - the 12 bench runs; sign-off's clock-gating checks at every gate's
       enable in both modes (R33)
   * - G2
     - A read skipped while its data is used a cycle later. Every consumer
       takes read data only in the cycle after its own read (template
       slots in cycle 5 follow the read, the drain loads only after an
       accepted read, the queue's output word loads on ``read_valid``), and
       the models hold their output without a clock.
     - none
     - None.
     - ``read_data_only_after_accept`` in the drain; the 12 bench runs
   * - G3
     - Scan shift and capture. In shift ``scan_en`` holds all 11 gates of a
       slice open, so the memories take random reads and writes in every
       shift cycle, as before the change. In capture the gates act on their
       enables. A broken ``scan_en`` connection on a memory gate is seen
       neither by the scan shift test (the memories are outside the chains)
       nor by the equivalence runs that hold scan off.
     - document
     - The plan says that both resets must follow a scan session.
     - from release 1.4, ``make memory-clocks-shift``: with ``scan_en``
       high every one of the 11 memory clock pins of the final slice
       netlist toggles on each shift cycle, and none while reset holds the
       enables low; ``make memory-clocks-shift-bad`` fails with one gate's
       test enable tied low. The bench still never raises ``scan_en``
   * - G4
     - A reset in mid-traffic, a write in the first reset cycle and X on the
       enables at power-on. A write in the first reset cycle still gets its
       edge, as before. From the second reset cycle every enable is low. At
       power-on the gated clocks pulse to X until reset, and the models
       take an edge with an unknown enable as no access, as they did with a
       clean clock.
     - none
     - None.
     - ``core_reset``, ``inject_reset``; sign-off's gate-level runs from
       random starts
   * - G5
     - A write and a read of one register-file address around the crossing.
       The pointer protocol keeps them over a nanosecond apart, and each
       gate adds tens of picoseconds to its own port only.
     - none
     - None.
     - ``crossings`` (the queue's qualified entries); the 12 bench runs
   * - G6
     - The gate's enable is checked at the gate's clock, which stands at the
       memory's early clock point, and the gate's own delay comes on top of
       the memory's clock path.
     - timing
     - The gates hang one buffer below the tree's root and take a gate of
       the tree's drive (``ICGx5``), so that the memories keep an early
       clock and the enables keep their time (``flow/common/cts.tcl``).
     - sign-off's slack, gating checks included, in both modes (R33)
   * - G7
     - With the gate's delay on top, two buffers below the root, the
       memories' clock came at the registers' latency, and their inputs
       needed 730 hold buffers at the tree stage. The wrapper's ``ICGx2``
       took 110 ps into the macro's pin, with a 230 ps slew.
     - timing
     - As G6: 293 hold buffers at the tree stage, about 170 ps of memory
       clock against 190 to 260 ps at the registers.
     - the tree stage's report; the hold buffer counts in R33
   * - G8
     - A late enable at a latch-based gate can cut the macro's clock pulse
       short, which the macros' Liberty (no minimum pulse width) would not
       show.
     - timing
     - Covered by meeting G6 with margin.
     - sign-off's gating checks (R33)
   * - G9
     - RTL against gate-level simulation: the RTL already instantiates the
       kit's gate through ``clock_gate``, and no probe of the bench names a
       memory instance.
     - none
     - None.
     - sign-off's gate-level runs
   * - G10
     - The equivalence runs compare each netlist with the RTL of its own
       commit, so they show that synthesis and layout kept the gates, not
       that the ports are unchanged.
     - document
     - The port-neutral argument rests on the macros acting only on an
       enabled edge, which the bench's runs exercise.
     - the 12 bench runs. A sequential comparison of the old RTL with the
       new was not run
   * - G11
     - A mutant that widens a gate's enable (tied to 1) changes power only,
       so no port test can see it; a mutant that narrows one fails every
       bench run.
     - serious (test)
     - An assertion in each wrapper that the macro's clock rises only in a
       cycle with its enable or ``scan_en`` high.
     - the template gate's enable tied to 1 fails the ``workload`` run on
       ``clock_only_when_enabled``. A gate's test enable tied low is seen
       by ``make memory-clocks-shift`` from release 1.4 (G3), not by the
       bench
   * - G12
     - The plan had no RTL freeze entry for the change and did not name the
       memory clocks among the gated ones.
     - document
     - RTL freeze entry with its reason from R32, and the Memories and Scan
       and clock gating sections.
     - none needed

The review of release 1.2 found no fault in the RTL change. It worked these cases edge by
edge and found the document's windows right for them: restarts one edge
before, on and one edge after a tick (1,043, 1,044 and 1,045, and 1,042 and
1,043 with a set header, for timeouts of 1 and 2 ticks); a timeout of 1
tick, which can close a message 8 edges after its last record; an expired
timer waiting for the other half, with a record during the wait restarting
it; and a core reset in mid-count, after which the ticks start again from
the new reset's edge 26 and no timer closes until the header is committed
again.

The review of the memory clock gates found no fault in the RTL change
either. In scratch runs that are not kept in the project, it compared the
old and new wrappers side by side for 2,000 cycles with random enables, X
at power-on and ``scan_en`` high for 100 cycles (no output or array
differed), and it ran the 12 bench runs on the old and the new RTL with
every port traced at every edge: the traces were the same byte for byte.
Of seven mutants of the gate enables, the four that narrow an enable failed
every run and the three that widen one passed every run, which led to the
wrappers' assertions (G11).

Release 1.4 adds a 1.1 GHz speed grade of the same RTL and changes no RTL
file, so it has no review of its own. Its one new finding is in the
testbench: at a 909 ps core period the locked bench's ``core_reset`` run
counts two earlier messages, still held on the export bus when it stops
the bus, among the eight that it queues for the reset (run R34). The design sends them whole and once,
as the interface specification's section "Resets" requires, and ``make
core-reset-alignment`` rebuilds that state at both core periods. The run
stands open at the 1.1 GHz grade in ``tb/pending`` until a corrected bench
is locked.
