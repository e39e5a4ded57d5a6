R08: bench, mutants and the latency measurement at two collectors
=================================================================

Commit e998afc. ``signoff run signoff/flow_exporter.toml --only
lock,design,bench,mutants`` (14 minutes with 6 cores) and ``--only
coverage``, and ``make latency``.

All twelve bench runs pass, in Verilator (9.2 s of runs in all) and in the
simulator (49 s). The workload run delivers 198.5 Gb/s on the export bus.
Coverage is 100% of lines (947) and branches (339).

Mutants: 28 of 30 over all modules and 17 of 20 in control logic are
caught. Before the last bench changes it was 23 of 30 and 15 of 20; a lone
header part after reset, single-byte templates at every mask bit,
descriptor exhaustion under backpressure and set changes while a half
drains caught the rest that a port can show. The five survivors change
nothing that a port shows:

============================== =====================================================
Survivor                       Why no port-level test can see it
============================== =====================================================
``collector_merge.sv:75``      residue lanes beyond the fill are always zero, so
                               taking the zero rotated byte changes nothing
``top_config.v:46``            the column registers reload a value that changes only
                               in the cycle before an update: power, not function
``record_distributor.sv:104``  which stream the round-robin favours first after
                               reset is left open by the interface
``drain_engine.sv:338``        the buffer answers every accepted read one cycle
                               later, so a pending read already implies valid data
``drain_engine.sv:227``        the snapshot cannot change while its half drains,
                               because a close needs the other half free
============================== =====================================================

The first mutant run could not start: with no mutant on, the workload run
failed on the RTL as one of the sign-off's Verilog readers reads it, which
wrote zeros for an assignment to a part-select with a variable offset. The
drain's set-length patch is now a compare on every lane (commit ab6c8ac).

Latency, measured inside the design by ``tests/latency`` (the sign-off
bench may observe only the ports): from the acceptance edge to the edge at
which the record's last byte is in its collector's residue register, or in
the buffer write register when it ends on a word boundary, over 584
uncontended records. The longest is 9 core cycles, against the
specification's 10: 8 for a record in the open set, 9 for one behind a
set-header slot, the first of a message, or one that opens the next message.
With its probes made to see storage two cycles late, the run reports 11 and
fails.
