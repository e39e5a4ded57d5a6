R28: the surviving mutants' invariants, checked inside the slices
=================================================================

Commit b8797ca (harness) and a32b857 (make targets), on the RTL and bench
of release 1.0. The sign-off's mutants check was run on both levels first
(``signoff run ... --only mutants``, two cores each, scratch output
folders), to list the survivors as the sign-off gives them:

============== ============ ============== ===============================
Level          All drawn    Control logic  Survivors (row in mutants.csv)
============== ============ ============== ===============================
export_slice   28 of 30     17 of 20       24, 28, 102, 107, 108
flow_exporter  28 of 30     18 of 20       0, 17, 106, 109
============== ============ ============== ===============================

The distributor's round-robin mutant (``record_distributor.sv:113``, the
reset value of ``last_stream``), which R08 argued no port could show, is no
longer among them. The interface now fixes the first stream after a reset,
and the contention run checks it (commit 1805537), so the reasoning of R08
was wrong there and the bench's test kills it (row 105, caught by
``test=contention``). The other R08 arguments (residue lanes beyond the
fill, the column registers' reload, a pending read's data, the drain's
snapshot) still stand behind survivors, now at ``collector_merge.sv:84``,
``top_config.v:46``, ``drain_engine.sv:347`` and ``drain_engine.sv:236``.
Five survivors had no written argument. Their arguments were worked out from
the RTL and are in the table below.

The checks
----------

``tests/invariants`` wraps the unchanged testbench and connects probes to
every slice by hierarchical reference, as ``tests/latency`` does. ``make
invariants`` runs all twelve of the testbench's runs with them, and fails a
run on a failed check, on a failed testbench, or when an invariant was never
checked. On the RTL of the release all twelve pass, in 33 s:

=========================== ========== ====================================================
Invariant                   Checks     Survivors whose argument rests on it
=========================== ========== ====================================================
drain_read_answer           90,294     slice 24 (extra reads outside the word phase are
                                       answered before any load), slice 107 (the answer
                                       after a reset finds no read pending), top 106 (a
                                       pending read always has its answer)
drain_snapshot_stable       182,740    top 109 (the snapshot does not change from DERIVE
                                       to the commit, because a close needs the other
                                       half free)
drain_lengths_loaded        1,539      slice 108 (the set lengths are loaded after every
                                       close, before the drain derives the message)
pipeline_empty_after_reset  128        slice 102 (the stage-6 valid is low from the second
                                       reset cycle on, so its lost reset shows nowhere)
queue_credit_running        31,957     slice 28 (no credit arrives outside the RUN
                                       handshake)
merge_zero_beyond_end       55,219     top 0 (lanes beyond a slot's end are zero in both
                                       the rotated word and the residue)
column_time_current         417,772    top 17 (the export-time columns equal the register
                                       whenever no update is pending)
round_robin_start           128        the distributor mutant, now caught at the ports
=========================== ========== ====================================================

Scratch runs on the mutants
---------------------------

Each survivor's own mutant was put into a scratch copy of the RTL, in the
slice where the sign-off drew it, and the harness ran all twelve runs on
it. No check fired on any of the nine survivors' mutants, and the
testbench passed every run. That is what the arguments predict: in every
state that the testbench reaches, each mutant leaves its invariant intact,
so the difference it makes stays inside the slice. A check that fired on
such a mutant would have to read the mutated expression itself, which would
test the RTL's text, not its behaviour. For three survivors (slice 28, top
106 and slice 102) a probe showed that the mutated term never differs from
the original in any run: there is no credit outside RUN, no pending read
without data, and no slot in stage 5 in the first reset cycle. The other
six differ in many cycles (14,878 extra reads in slice 0 for survivor 24,
339 short slots in slice 4 for survivor 0), with no effect at the ports.

The one check that fired on its own mutant is ``round_robin_start``, on the
distributor mutant, in all twelve runs.

So that each check is still seen to fail, each was run on a one-line change
that breaks its invariant. All fired. For three of them (stage-8 valid,
credit, merge) the testbench itself passed all twelve runs:

========================== ============================================= ===========
Check                      Change in a scratch copy of the RTL           Runs failed
========================== ============================================= ===========
drain_read_answer          a read counts as pending without being        11 of 12
                           accepted
drain_snapshot_stable      a collector may close while its other half    6 of 12
                           drains
drain_lengths_loaded       the set lengths are never loaded              12 of 12
pipeline_empty_after_reset the stage-8 valid resets to 1                 12 of 12
queue_credit_running       the arbiter's credit survives the inject      1 of 12
                           reset                                         (inject_reset)
merge_zero_beyond_end      a completing slot keeps its whole rotated     11 of 12
                           word (``make invariants-bad``)
column_time_current        the update strobe never rises                 12 of 12
========================== ============================================= ===========

The merge case is the committed bad case: ``make invariants-bad`` applies
``tests/cases/invariant_merge_whole_word.sed`` to a copy of the RTL and
requires the contention run to pass the testbench and fail the check.

What this leaves
----------------

The survivor counts are the sign-off's and did not change: 28 of 30 and 17
of 20 in the slice, 28 of 30 and 18 of 20 at the top. Neither the RTL nor the
testbench was changed.

The merge case showed a gap in the testbench. With that change, 244 of 264
final message words of the workload run carried non-zero bytes beyond the
message's end (0 of 264 on the RTL), and the testbench passed, because the
interface specification does not define those bytes and the testbench reads
only the bytes that ``exp_empty`` counts as valid. A mutant that changed
only those bytes would survive. This is listed in the README; closing it
needs the interface to give those bytes a value and the testbench to check
it.

The harness runs in the four-state simulator only, and its checks do not
count for the sign-off's mutants check, which admits no bench that reaches
inside the design.
