R34: release 1.3 at 909 ps, its rebuild, and the core reset run
================================================================

Before any change for the 1.1 GHz grade, release 1.3's layout (the R33
build of c41b0c6) was timed with the grade's configurations of 679f966
(``signoff run ... --only timing`` with an output folder of its own, both
levels), release 1.3 was rebuilt from its commit, and the one bench run
that fails at 909 ps was traced to its cause. Excerpts:
``runs/excerpts/R34_grade_baseline.txt``.

Rebuild of release 1.3
----------------------

``make release-1.3`` builds c41b0c6 in a worktree and an empty build folder
of its own, with eight router threads as R33 had, and checks the four
hashes committed in ``releases/release_1_3.sha256``. It took 9.0 minutes,
and both levels' GDS and DEF matched. Releases 1.1 and 1.2 keep their own
targets, unchanged.

Release 1.3 at 909 ps
---------------------

======================  ====================  ====================
Figure (SS, func)       export_slice_1100     flow_exporter_1100
======================  ====================  ====================
Worst setup slack       -46.3 ps              +23.4 ps (own paths)
Failing endpoints       52 of 18,070          8 of 8 (min period)
Total negative slack    -579.7 ps             -370.6 ps
Worst hold slack (FF)   +13.0 ps              +13.4 ps
Shift setup and hold    +2,582.7 / +13.0 ps   +672.4 / +13.4 ps
======================  ====================  ====================

The slice fails on its own paths. The top's own paths keep 23.4 ps (the
ingress read pointer into the other ingress units' ready), and its only
miss is the minimum period that the slice's timing view states for each of
the eight slices, which is the slice's worst path. Grouped by cause, from a
timing session on the sign-off's SS parasitics (53 endpoints, 602 ps in
all), the slice's misses are:

=====================================  ====  ========  ========
Cause                                  Ends  Worst ps  Total ps
=====================================  ====  ========  ========
Compactor into the lane parts          8     -46.3     -174
Template SRAM's clock-gate enable      1     -43.6     -44
Ingress stage-5 clock-gate enable      1     -38.4     -38
Collector lane sums                    3     -35.3     -72
Drain checksums (UDP and IP sums)      7     -35.2     -135
Template valid bits                    32    -17.6     -138
Ingress header flag                    1     -1.9      -2
=====================================  ====  ========  ========

The worst path is a ripple chain of 19 ``FAx1`` full adders, all LVT but
the last, from a register clocked 30 ps after the capturing one. The plan's
section "Speed grade 1.1 GHz" ranks these causes and gives each planned fix
its expected gain.

The core_reset run at 909 ps
----------------------------

With the grade's design file, ``signoff run signoff/export_slice_1100.toml
--only lock,design,bench`` fails one run: ``run/test=core_reset``, "10 of 8
messages queued before a core reset left before it ended". The bench is at
fault, and the design does what the interface specification asks.

The bench holds ``exp_ready`` low a fixed 1,200 core cycles after the
flushes and counts every message that leaves from then on as one of the
eight that it queues. The traffic before the flushes leaves a backlog for
the export bus, which drains at the inject clock's rate, so whether it has
drained by then depends on the core period. At 909 ps with seed 1 (the
bench's half period rounds to 455 ps, so 0.91 ns runs the same trace) it
had not: ``exp_ready`` fell after 24 of the 28 words of collector 4.1's
message, with collector 7.0's message granted behind it. Both had been
closed some 1,850 and 2,075 core cycles before the reset and waited in the
export arbiter's buffer, which runs on ``clk_inj`` and which a core reset
does not clear. When ``exp_ready`` rose they left whole and once, with
their sequence numbers in order, ahead of the eight queued messages.

The interface specification, section "Resets", says that a message whose
last word and descriptor were in its export queue at edge 6 is sent whole
and that the export bus keeps running through the reset. Both messages were
past their queues, so sending them is required, and the either-way outcome
for a message that closes just before the reset does not apply.

The margin before ``exp_ready`` falls, at seed 1, was 298 ns at 0.90 ns,
27 ns at 0.905 ns, 45 to 73 ns from 0.92 to 0.98 ns and 336 ns at 1.0 ns.
Over seeds 1 to 40 the locked bench fails this run at 909 ps for 7 seeds,
and at 1.0 ns for seed 36 ("11 of 8"); sign-off uses seed 1 only. The
1.0 GHz part therefore passes by the traffic of seed 1, not by design, and
the same race is open there.

The locked bench stays as it is. ``tb/pending`` lists the run for both 1.1
GHz configurations with this cause. ``make core-reset-alignment`` rebuilds
the failing state (a message cut by ``exp_ready`` after 24 of 28 words, a
second one behind it, one one-record message queued in every slice, a core
reset 1,500 cycles later) at 909 ps and at 1.0 ns, and requires exactly the
ten messages to leave whole and once before the reset ends, and nothing
else. It passes at both periods, and ``make core-reset-alignment-bad``
shows it failing on a copy of the RTL whose core reset also clears the
export arbiter.

The corrected bench text, for locking later, waits for the export bus to
stay idle for 300 inject cycles before ``exp_ready`` falls, and checks each
of the eight queued records by its serial number. In a scratch copy it
passed the bench at 909 ps and at 1.0 ns (16 of 16 runs each), and the core
reset run for seeds 1 to 40 at both periods and seed 1 at seven other
periods (87 of 87). It fails on the arbiter mutant above, but through
earlier checks; its new lines have not been seen to fail on their own.

.. code-block:: diff

   --- a/tb/flow_exporter_tb.sv
   +++ b/tb/flow_exporter_tb.sv
   @@ -1474,7 +1474,10 @@
        stream_word first_record;
        stream_word part0;
        stream_word part1;
   +    stream_word queued_records [SLICES];
        int queued;
   +    int idle;
   +    realtime start;
        power_on();
        configure_all(0);
        wait_all_idle();
   @@ -1516,9 +1519,22 @@
          send_flush(i / COLLECTORS, i % COLLECTORS);
        settle();
        wait_core(1000);
   +
   +    // The traffic before the flushes can leave more than a microsecond of messages queued
   +    // for the export bus. Wait for the bus to empty before exp_ready falls, so the eight
   +    // messages below are the only ones the reset finds queued.
   +    idle = 0;
   +    start = $realtime;
   +    while (idle < 300 && $realtime - start < 20000.0) begin
   +      @(negedge clk_inj);
   +      idle = exp_valid === 1'b1 ? 0 : idle + 1;
   +    end
   +    if (idle < 300)
   +      board.fail("core_reset: export bus still busy 20 us after the flushes");
        ready_mode = READY_LOW;
        for (int slice = 0; slice < SLICES; slice++) begin
   -      send_record(0, slice, 0, collector_template[slice*COLLECTORS]);
   +      queued_records[slice] = record_word(0, slice, 0, collector_template[slice*COLLECTORS]);
   +      send(0, queued_records[slice]);
          send_flush(slice, 0);
        end
        wait_all_idle();
   @@ -1544,6 +1560,10 @@
        if (board.messages != queued)
          board.fail($sformatf("core_reset: %0d of %0d messages queued before a core reset left before it ended",
                               SLICES - (queued - board.messages), SLICES));
   +    foreach (queued_records[slice])
   +      if (!board.seen_time.exists(scoreboard::key(0, queued_records[slice].serial)))
   +        board.fail($sformatf("core_reset: the message of collector %0d.0 queued before the core reset did not leave before it ended",
   +                             slice));
        foreach (first_words[i])
          if (first_words[i].cycle != core_ready_cycle)
            board.fail($sformatf("core_reset: word of stream %0d accepted %0d cycles after ready rose",
