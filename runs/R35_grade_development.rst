R35: development runs at 909 ps
================================

The flow of 679f966 builds both levels for the 1.1 GHz grade: synthesis,
placement, the tree, every repair and routing read the 909 ps functional
constraints, and the 1.0 GHz constraints judge the same layout. Each build
was a full ``make all`` (about 8 minutes with eight router threads), timed
by ``signoff run ... --only timing`` (and ``power``, ``size``,
``placement``) with an output folder of its own at both grades. Hold and
clock-tree buffers are the instances named ``hold*`` and ``clkbuf*`` in
the final DEF.

First build (dev1, commit 2fa95fb)
----------------------------------

The slice closed at once. Synthesis at 909 ps estimated a miss of 21 ps
(67 ps at 1.0 ns for release 1.3), and the repairs took the rest: the
compactor's chain, the gate enables, the lane sums and the checksums all
passed, with the SLVT share of logic at 6.3%.

==========================  ==================  ==================
Figure                      Slice               Top
==========================  ==================  ==================
Setup at 909 ps (SS)        +31.6 ps            +51.3 ps
Setup at 1.0 GHz (SS)       +122.6 ps           +134.8 ps
Hold (FF)                   +13.1 ps            +13.1 ps
Power at 1.0 GHz (TT)       20.26 mW            15.81 mW own
Placed cells                34,364              51,329
Cell area                   5,808.7 um2         7,971.7 um2
Hold buffers                846                 6,647
SLVT share of logic         6.3%                14.8%
==========================  ==================  ==================

The top missed its goal of 50,807 placed cells by 522. Almost all of the
2,941 cells over release 1.3 were hold buffers: 4,072 in R33 and 6,647
here, 5,335 of them on the record inputs' paths into the ingress entries
(2,910 in R33) and 740 into the arbiter's chains (133). At global route,
setup repair at 909 ps sized 6,483 cells, only 262 of them down, where
release 1.3's at 1.0 ns sized 10,512 with 1,643 down, and 1,575 endpoints
then fell under the hold margin against 976.

Two builds of the top
---------------------

Both kept the dev1 slice, whose DEF came out the same byte for byte.

===================================  =================  =================
Figure                               X1                 X2
===================================  =================  =================
Synthesis / layout constraints       1.0 GHz / 909 ps   1.0 GHz / 1.0 GHz
Setup at 909 ps (SS)                 +13.5 ps           +26.6 ps
Hold (FF)                            +13.4 ps           +6.8 ps
Placed cells                         50,539             50,317
Cell area                            7,839.5 um2        7,929.9 um2
Hold buffers                         6,016              5,481
Record-input and chain hold buffers  4,780 and 518      3,876 and 701
===================================  =================  =================

The top's synthesis gives the same logic at either period (27,098 and
27,106 cells; its estimate met 909 ps with 9 ps to spare, and 1.0 ns with
16). X2, laid out against 1.0 GHz, missed the hold goal at a scan input of
slice 6 (+6.8 ps). X1 met every goal, and it was kept: the top is
synthesized with the 1.0 GHz constraints and laid out against 909 ps.

The hold buffers moved by up to 15% between builds whose netlists differ
by a few cells, so X1's margin of 268 cells under the goal rests on that
spread, not on a cure. The cause, the record inputs' minimum delay of 0 ps
and the repair's need for hold padding against tighter setup, is
unchanged; it is listed as a weakness.

Rehearsal (dev2, commit 49f2762)
--------------------------------

A fresh build of the committed flow gave both final DEFs byte for byte as
dev1's slice and X1's top. The slice's whole run at the grade on dev1's
layout passed 23 checks and failed only where the locked bench's
``core_reset`` run fails at 909 ps (bench, coverage, mutants and two
gate-level runs, R34), and the record, which had no row yet. With those
rows in ``tb/pending``, a run of those four checks came out OPEN on each.

Release 1.3 timed at the grade, for comparison (R34 build, these
configurations): slice power 20.34 mW and the top's own 14.73 mW at 909 ps
on the bench's workload, 177.4 mW for the whole macro.
