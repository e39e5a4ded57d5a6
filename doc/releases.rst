Releases
========

Each release of ``flow_exporter``, newest first, with the run that signed
it off, its commit and what changed against the one before. The README
gives the present state and the targets; ``runs/`` holds the run records,
each with the way it was made.

=========  ========  =====  ===================================================
Release    Commit    Run    Content
=========  ========  =====  ===================================================
1.4.2      3de45ba   R38    hand-off shift constraints time setup at the scan
                            ports
1.4.1      c4f3183   R37    release 1.4's layout signed off at both grades on
                            the corrected core reset testbench
1.4        da58e56   R36    the 1.1 GHz speed grade
1.3        c41b0c6   R33    memory clock gates, power at half of release 1.2
1.2        1a8936c   R31    inactivity timeout in ticks of 1,024 cycles, by ECO
1.1        267a904   R29    rule M4.W.3 at the top closed
1.0        2509420   R24    first release, the top open on M4.W.3
=========  ========  =====  ===================================================

Release 1.4.2
-------------

Release 1.4.2 is release 1.4's layout with its hand-off constraints written
again (run R38, commit 3de45ba). The shift-mode constraints written with
each level's views kept the functional mode's setup false paths from
``scan_in`` and to ``scan_out``, because the views session read its mode's
file on top of the functional one, so they timed no setup at any of the
top's 156 or the slice's 18 scan ports. Each views session now reads its
own mode's constraints alone, and the hand-off compares the exceptions of
every written constraint file with the committed file it stands for
(``make sdc-check-<level>``), which failed on both shift files of release
1.4.1 and passes on all six files now. The final DEF and GDS, every timing
view and abstract, and the functional constraint files are the same bytes
as release 1.4.1's. All four configurations give SIGNOFF PASS whole and
with ``--release``, with release 1.4.1's figures.

======================================  =========================  =======================
Hand-off shift constraints              Release 1.4.1 (20313ad)    Release 1.4.2 (R38)
======================================  =========================  =======================
Exceptions, slice / top                 7 / 6                      5 / 4
Top setup paths from / to scan ports    none / none                6 / 78
Slice setup paths from / to scan ports  none / none                9 / 9
Worst scan port setup at SS, top        not timed                  +2,637.8 ps
Worst scan port setup at SS, slice      not timed                  +2,673.8 ps
======================================  =========================  =======================

The 1.4.1 column is that release rebuilt from commit 20313ad before R38,
which gave release 1.4's layout bytes. The scan port figures come from our
own session on the final layouts with each written shift file
(``make scan-port-setup``). The top's
chains 0 to 71 end at the slices' pins, whose timing view has no setup arc,
so only its own six input chains are timed from ``scan_in``.

Release 1.4.1
-------------

Release 1.4.1 is release 1.4's layout, signed off at both speed grades on
the corrected core reset testbench, which waits for the export bus to be
idle before it stops ``exp_ready`` and checks each queued record by serial
number (run R37, commit c4f3183). No RTL, constraint or layout changed, and
the final DEF and GDS of both levels are release 1.4's bytes. All four
configurations give SIGNOFF PASS whole and with ``--release``, and mutants
(slice 28 of 30, top 28 of 30) and coverage now also run at 909 ps. The
locked ``core_reset`` run passes at seeds 1 to 40 at both core periods. R36
miscounted the hold buffers: the final DEFs hold 831 (slice) and 6,013
(top), not 846 and 6,016.

Release 1.4
-----------

Release 1.4 adds a 1.1 GHz speed grade: ``clk_core`` at 909 ps at SS, with
``clk_inj``, the uncertainty, the port delays in ns and the scan shift as
in the 1.0 GHz part. The same layout of each level is signed off at both
grades, as one part sorted into two speed bins, with configurations
``signoff/<level>.toml`` (1.0 GHz) and ``signoff/<level>_1100.toml`` (1.1
GHz) and the locked limits of each. The slice is synthesized and laid out
against 909 ps, and the top is synthesized with the 1.0 GHz constraints,
which give it the same logic, and laid out against 909 ps (plan, section
"Speed grade 1.1 GHz"; runs R34 to R36). The function and the testbench,
the locked release 1.2 text, are unchanged.

==================================  =========================  =========================
Figure                              Release 1.3 (R33, R34)     Release 1.4 (R36, da58e56)
==================================  =========================  =========================
Slice setup, 1.0 GHz / 909 ps       +44.7 / -46.3 ps           +122.6 / +31.6 ps
Slice endpoints failing at 909 ps   52 (-579.7 ps in all)      0
Top setup, 1.0 GHz / 909 ps         +114.4 / +23.4 ps          +104.5 / +13.5 ps
Hold, slice / top (both grades)     +13.0 / +13.4 ps           +13.1 / +13.4 ps
Slice power, 1.0 GHz / 909 ps       20.09 / 20.34 mW           20.26 / 20.52 mW (goal 21.1)
Top power, 1.0 GHz / 909 ps         175.34 / 177.4 mW          177.11 / 179.28 mW (goal 184.1)
Slice placed cells, cell area       34,138, 5,748.2 um2        34,364, 5,808.7 um2
Top placed cells, cell area         48,388, 7,634.8 um2        50,539, 7,839.5 um2
SLVT logic, slice / top (final)     5.7% / 4.5%                6.3% / 8.9%
Hold buffers, slice / top           848 / 4,072                846 / 6,016
Clock-tree buffers, slice / top     781 / 987                  770 / 1,014
Throughput, 1.0 GHz / 909 ps        198.5 Gb/s                 198.5 / 199.3 Gb/s
Record latency                      9 cycles                   9 cycles
==================================  =========================  =========================

The setup figures are at SS, the hold at FF; the top's "before" at 909 ps
counts its own paths, and its only miss there was the minimum period that
the slice's view gives the slice. Hold and clock-tree buffers are counted
by name in the final DEF. The goals (power at 1.0 GHz, cells and area 5%
above release 1.3, setup +20 ps at 1.0 GHz, hold +10 ps and 190 Gb/s at both
grades) were committed before the first development run at the grade
(23657d0), and all are met. The run record R36 gives the five worst
endpoints of each mode at the grade and what would improve them.

At 909 ps the locked bench's ``core_reset`` run fails: it stops the export
bus a fixed 1,200 core cycles after its flushes and counts two earlier
messages, still held on the bus, among the eight that it queues for the
reset. The design sends them whole and once, as the interface
specification requires, and ``make core-reset-alignment`` shows it at both
core periods. The corrected bench text is in R34, for locking; until then
the run stands in ``tb/pending`` and the 1.1 GHz grade is open on it.

Also new: the integration notes' port timing table is written from the
views of both grades by ``make port-table`` and checked against them by
``make port-table-check``, and ``make memory-clocks-shift`` sees every
memory clock pin of the final slice netlist toggle with ``scan_en`` high
(G3). The invariants of 9355b9a ran in the release run. CI runs the bench
at both core periods.

Open for release 1.4: the 1.1 GHz grade is open on the bench as above, and
runs no mutants and no coverage until the bench is corrected. The top's
hold buffers spread by up to 15% between nearly equal builds, more than its
268 cells of room under the cell goal (R35).

Release 1.3
-----------

Release 1.3 draws 175.3 mW at the top and 20.1 mW in each slice on the
sign-off workload, against 379.3 and 45.5 mW for release 1.2's RTL built
with its own flow (R32), with nothing changed at the ports. The
memories' Liberty charges their clock pins on every edge, enabled or not,
which was 27.2 mW of each slice's 45.5 mW. Each memory wrapper now gates
its macro's clock by the enable that the macro samples, held open by
``scan_en``; an assertion in each wrapper fails if the clock rises without
the enable. The flow hangs the gates on the clock tree one buffer below its
root, gives each endpoint still under 13 ps of hold after routing a buffer
of its own, clocks the top's record registers two buffer levels early, and
widens every long slow net after routing (plan, section "Power recovery";
design review G1 to G12; runs R32 and R33). The testbench is release 1.2's
and is locked.

==================================  =========================  =========================
Figure                              Before (R32, 63713a9)      Release 1.3 (R33, c41b0c6)
==================================  =========================  =========================
Slice power                         45.49 mW                   20.09 mW (goal 22.0)
Slice memories, Liberty part        28.17 mW                   3.00 mW
Top power (eight slices and own)    379.27 mW (363.96, 15.31)  175.34 mW (160.73, 14.61)
Slice placed cells, cell area       34,665, 5,826.6 um2        34,138, 5,748.2 um2
Top placed cells, cell area         49,844, 7,845.0 um2        48,388, 7,634.8 um2
Hold buffers, slice / top           1,119 / 5,264              807 / 4,066
Clock-tree buffers, slice / top     867 / 1,132                792 / 987
Flops behind a gate, slice / top    86.3% / 97.1%              86.3% / 97.1%
Memory clock pins gated             0 of 11                    11 of 11
SLVT cells, slice / top             4.5% / 7.4%                4.2% / 3.5%
Slice setup / hold slack            +63.0 / +10.1 ps           +44.7 / +13.0 ps
Top setup / hold slack              +106.9 / +10.0 ps          +114.4 / +13.4 ps
Drop, slice / top (worst rail)      0.42% / 1.71%              0.15% / 0.76%
==================================  =========================  =========================

The goals' bounds for cells and area are the placed count of R32 (slice
34,665, top 49,844) and release 1.2's cell area (5,880.3 and 7,778.5 um2,
R31); R32's top stood 66.5 um2 over that area, and release 1.3's is under
it. The run record R33 has the whole breakdown, the mean enable duty of the
gates (5.3% in the slice, 16.2% at the top, weighted by flops, as before)
and the Vt mix.

The goals (power from the plan's estimate with 8% of room, the placed cells
of R32, the cell area of release 1.2, setup +20 and hold +10 ps) were
committed before the changes and this run (9d8dc70), and all are met.
The memories' fixed estimates (12.5 mW a slice, 100 mW in all) stay as the
specification gives them and are now 62% of the slice's power.

Open for release 1.3: the other causes of the breakdown (flops without a
clock gate, 1,193 a slice, and the tree) are not addressed; they hold under
2.5 mW a slice. The bench never raises ``scan_en``, so a memory gate's test
enable is not tested (G3). Four of the nine surviving mutants can't be seen
by any check, and five are now caught by the own invariants, added after
the release commit (9355b9a). The integration notes' port timing table is
release 1.1's; the record inputs' hold and setup at the pins moved by up to
25 and 29 ps (R33).

Release 1.2
-----------

From release 1.2 the inactivity timeout counts ticks of 1,024 core cycles,
so it reaches about 67 ms at 1.0 GHz where it stopped at 65.5 us; 0 still
means no timeout. Each slice has one free-running tick counter, cleared by
the core reset and shared by its two collectors. The interface
specification gives the exact windows in edges, counted from the end of the
core reset (section "Inactivity timeout"), and says that releases up to 1.1
count cycles. No port, memory or other register changed.

Release 1.2 is commit 1a8936c (run R31). It was built as an ECO on the
routed slice of release 1.1 (plan, section "Release 1.2 ECO"; runs R30 and
R31): 43 cells added, none moved, 77 nets routed again, the top's layout
unchanged. From a clean checkout both ECO configurations signed off with
SIGNOFF PASS, whole and with ``--release`` (slice 28 and 30 checks passed,
top 29 and 31). The ECO stage, its patches and its configurations stay in
that commit; from release 1.3 the tick logic is in ``rtl/``.

Five mutants of the slice's ECO draw survived, none of them visible at the
ports in any state the bench reaches: the test enable of one pipeline clock
gate inverted (the gated register is read only under its own load
condition), the reset dropped from collector 1's running checksum clear (a
header commit clears it before any record), the reset values of
``length_load`` and ``commit_late`` inverted (the lengths are loaded again
at the next close, and the counters are already clear), and bit 1 of the
closed collector number stuck at 0 (always 0 with two collectors). The
router touched 77 nets where the ECO script changed the pins of 58, so the
estimate's margin for neighbours (22) was nearly used. The long-timeout
cases catch only the top bit of each loaded value stuck at 0.

Release 1.1
-----------

Release 1.1 is commit 267a904 (run R29). From a clean checkout with an
empty build folder, ``make signoff`` ran once, then ``make handoff``, then
``signoff run --release`` on each level:

* ``export_slice``: SIGNOFF PASS, 28 checks passed; with ``--release``,
  SIGNOFF PASS, 29 passed.
* ``flow_exporter``: SIGNOFF PASS, 29 checks passed; with ``--release``,
  SIGNOFF PASS, 30 passed.

Closed since release 1.0:

* Rule M4.W.3 at the top (R26). The markers were the slice's own M4 pads
  where its M5 straps land on the memories' supply bars, drawn as tall as
  the bar (96 nm), which the rule forbids wherever the memory's layout is
  not merged under them. Each landing is now one row of cuts on a 72 nm pad
  inside the bar, and ``make memory-m4`` fails on any marker, inside the
  memories too. The ``tool:`` row that stood for it in ``signoff/pending``
  was wrong and is gone.
* drc on four further window samples at each level (R27), and the
  surviving mutants' invariants checked inside the slices in every
  testbench run (R28, ``make invariants``).

Open: no sign-off item; the README's weaknesses of the time stayed. Release 1.0 was commit
2509420 (R24), with the top open on M4.W.3. The hand-off views of both
levels are in ``build/handoff`` after ``make handoff``
(``doc/integration.rst``).
