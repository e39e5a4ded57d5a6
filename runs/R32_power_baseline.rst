R32: release 1.2's RTL in the sources, built as before, and its power
=====================================================================

Commit 63713a9 holds release 1.2's RTL and testbench in ``rtl/``, ``model/``
and ``tb/``, and release 1.2's flow settings. ``make all`` built both levels
in 8 minutes over a kept build folder (synthesis and every stage ran again,
since the RTL had changed). ``signoff`` then ran whole on each level with
``--record``. This build is the "before" of release 1.3.

The slice's first whole run (``base_slice``) passed every check but the
record, whose wire length (331,065 um) lay 2.7% over the figure recorded
for release 1.1 (322,386 um). The run again with ``--record`` renewed
``runs/signoff.csv`` and passed. The top's run came after it and took
36 minutes.

======================================  ==================================================
Run                                     Verdict, as printed
======================================  ==================================================
``export_slice``, ``base_slice``        SIGNOFF FAIL export_slice (not signed off): 28
                                        passed; failed: record
``export_slice``, ``--record``          SIGNOFF PASS export_slice: 28 passed; not
                                        applicable: frozen, antenna, rebuilt, levels,
                                        faults, record
``flow_exporter``, ``--record``         SIGNOFF PASS flow_exporter: 29 passed; not
                                        applicable: frozen, antenna, rebuilt, faults,
                                        record
======================================  ==================================================

Against release 1.2
-------------------

================================  ====================  ====================
Figure                            R31 (release 1.2)     R32
================================  ====================  ====================
Slice power                       45.45 mW              45.49 mW
Slice placed cells                35,102                34,665
Slice cell area                   5,880.3 um2           5,826.6 um2
Slice hold buffers                1,471                 1,119
Slice setup / hold slack          +54.1 / +10.4 ps      +63.0 / +10.1 ps
Top power                         378.3 mW              379.3 mW
Top placed cells                  49,049                49,844
Top cell area                     7,778.5 um2           7,845.0 um2
Top hold / repair buffers         5,232 / 13,868        5,264 / 14,462
Top SLVT cells                    1,069                 3,672
Top setup / hold slack            +115.3 / +14.0 ps     +106.9 / +10.0 ps
================================  ====================  ====================

The slice comes near R31. Its tick logic is now synthesized and placed with
the rest, so the slice's layout is new: 352 fewer hold buffers, 9 ps more
setup slack, and the counter's flops spread over the chains (1,047 or 1,048
a chain). The top differs more. Its layout in R31 was release 1.1's, built
against release 1.1's slice views; here it is built again against the new
slice's views, and its repair bought 594 more buffers and far more SLVT
cells, which put the cell area 66.5 um2 over release 1.2's. The top's hold
came out 6 ps under the flow's margin of 16 ps, at +10.0 ps.

Power, slice
------------

From ``make power-breakdown`` on the recorded runs (``scripts/power_breakdown.py``;
the flops' clock pins are an estimate from their Liberty, the rest is
sign-off's table of instances):

========================================  ======  ========  =======
Group                                     Cells   mW        Share
========================================  ======  ========  =======
Memories, Liberty (27.24 mW clock pins)   7       28.171    61.9%
Memories, the specification's estimates   7       12.500    27.5%
Flop clock pins (estimate)                8,706   1.849     4.1%
Clock-tree buffers                        867     1.457     3.2%
Registers, data                           8,706   0.592     1.3%
Combinational logic                       20,844  0.437     1.0%
Repair and port buffers                   2,804   0.422     0.9%
Clock gates                               42      0.039     0.1%
Hold buffers                              1,119   0.027     0.1%
Total                                     34,672  45.495    100%
========================================  ======  ========  =======

Internal power is 30.25 mW, switching 1.81 mW and leakage 0.93 mW, of which
the memories' Liberty takes 0.90 mW. By unit the queue holds 25.9 mW (its
four register files), the message buffer 11.7 mW and the template table
3.4 mW; every other unit draws under 0.5 mW. 86.3% of the flops sit behind
one of the 42 clock gates, whose enables are open 5.3% of the cycles,
weighted by their flops. None of the 11 memory clock pins is gated: each
takes 2.69 mW at 1.0 GHz (2.10 mW at the register files' read clock), on
every edge, while the memories are enabled in 5.2% to 15.3% of the cycles.
Vt mix: 85.6% RVT, 9.9% LVT and 4.5% SLVT cells.

Power, top
----------

The top's 379.3 mW are the eight slices (363.96 mW) and 15.31 mW of its
own: repair buffers 4.91 mW (3.98 mW of it switching), the clock tree 2.55 mW, the flops' clock pins
2.10 mW, their data 2.34 mW, logic 2.10 mW, hold buffers 0.71 mW and port
buffers 0.56 mW. 97.1% of its 11,148 flops are gated.

Ranking
-------

The memories' clock pins are 60% of the slice and 57% of the whole design,
and every other cause is under 2 mW a slice. The plan's section "Power
recovery" gives the ranking, each fix's expected saving and the goals set
from it: a clock gate in each memory wrapper should save 25.2 mW a slice,
and take the slice to about 20.4 mW and the top to about 178.5 mW. The
other causes (ungated flops, the tree, repair) are left for a later release;
together they hold under 2.5 mW a slice.

Release 1.2 rebuilt
-------------------

``scripts/build_release.sh`` built commit 1a8936c in a new work tree and
build folder (``make release-1.2``, targets ``eco all``, 8 minutes): the
slice's and the top's GDS and DEF equalled the hashes in
``releases/release_1_2.sha256``, which come from the build of R31, and
those of release 1.1 in ``releases/release_1_1.sha256``. The check refused
a copy of the hash file with one hash changed. Excerpt:
``runs/excerpts/R32_release_1_2_rebuild.txt``.
