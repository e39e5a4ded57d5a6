Design review
=============

The plan was reviewed twice against the requirements, by working concrete
cases through it. The first round (R1 to R13) came before any design work,
the second (S1 to S5) after the first plan was written. Each row gives the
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
