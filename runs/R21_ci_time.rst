R21: CI time
============

CI (``.ci/run``, which calls ``make test``) took 33 minutes on a fresh
clone once and 13 another time (785 s, measured on 1e5ba2a with other jobs
on the machine). It routed the slice, wrote its views and placed the top,
only so that the top's early sign-off could run on a placed DEF. The
specification asks for less: the bench with mutants and coverage, the flow
through global placement of the main partition, its floorplan and scan
check, equivalence of that flow's last netlist, and the early sign-off of
every level, the top on its synthesized netlist or its floorplan.

Fix (commit 594c902, README in 86352c9): ``make test`` places and stitches
the slice alone and runs the top's early sign-off on its synthesized
netlist, which needs no slice view (the top synthesizes with the slice as a
black box; SIGNOFF PARTIAL, with a note for the missing view). The bench
run adds coverage. The floorplan check's bad case now swaps a record pin
and a queue pin of the placed slice. The checks on the placed top (its
gate, floorplan check and bad case, scan shift, placed cell report and
placed equivalence) moved to ``make own-checks``, which ``make signoff``
runs. The slice's placement and the top's synthesis are built first, the
checks then run two jobs at a time at four threads each, and the bench with
mutants and coverage last at eight.

Fresh clone of 594c902, ``env -i PATH=$PATH HOME=$(mktemp -d) bash .ci/run``,
with a lighter load on the machine than the run before:

==============================================================  ========
Step                                                            Time (s)
==============================================================  ========
Cell list, synthesis of both levels                             7
Slice floorplan, scan swap, grid, placement, stitching          8
Checks, two at a time (early sign-off of the slice 129 s, of    140
the top 60 s, equivalence bad cases 31 and 32 s)
Bench, mutants and coverage (mutants 441 s)                     444
Total                                                           600
==============================================================  ========

=========================  ============  ==========
Figure                     Before        After
=========================  ============  ==========
Fresh-clone CI             785 s         600 s
Bench, mutants (coverage)  401 s         444 s
=========================  ============  ==========

The two totals were taken under different loads, so they are not a
controlled comparison. The mutants take three quarters of the run at eight
jobs, and were not cut. The placed-design gate has no bad case in CI; it was
seen to fail on the top's layout in R14 (unconnected supply pins), which is
the failure it exists for.
