Flow-telemetry export engine: integration notes
================================================

``flow_exporter`` is delivered as one hard macro of 478.224 x 367.740 um on
ASAP7, with eight placements of the hardened ``export_slice`` inside it. A
derivative can take ``export_slice`` alone, which is a hard macro of
109.728 x 149.040 um. This page lists what the chip needs in order to
place, feed, clock and time either. Ports and behaviour are specified in the
interface specification (*Interface of the flow-telemetry export engine*).
Figures come from run R22 (commit ed22bbf) unless a run is named, and those
that rest on the memories' typical-only models are estimates.

Views
-----

``make handoff`` builds every view of both levels from the repository and
puts them in ``build/handoff/<level>/``:

================ ===================================================================
View             Files
================ ===================================================================
Layout           ``<level>.gds`` (memories as black boxes), ``<level>.def``
Abstract         ``<level>.lef``, with the signal pins, the supply pins and the
                 obstructions
Timing           ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
                 at 1.0 GHz, and ``<level>_1100_slow.lib`` and so on at 1.1 GHz
Netlist          ``<level>.v``, the final netlist with the scan chains stitched
Parasitics       ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
Constraints      ``<level>.func.sdc`` and ``<level>.shift.sdc``, and
                 ``<level>_1100.func.sdc`` for the 1.1 GHz grade
Cell reports     ``cells_synthesized.txt``, ``cells_placed.txt``, ``cells_routed.txt``,
                 ``cells_eco.txt`` and ``cells_final.txt``
================ ===================================================================

Each timing view is written in a session of its own corner, from the
functional constraints without port drivers, so a view carries only the
macro's own delays. The top's views were timed against flat timing of both
final netlists, port by port, under the same constraints: every record and
export port agrees within 1.2 ps at SS, 0.8 ps at TT and 0.6 ps at FF (run
R23, ``make view-check``). The kit's extraction rules hold one model, which
the sign-off also reads at every corner, so the three parasitics files are
the same extraction. The constraint files are the project's constraints as
the layout resolves them: each port budget names the register that the
budget counts from, so the files need no helper script. Each is written in
a session that reads that mode's constraints alone, and the hand-off checks
that its false and multicycle paths, max and min delays and case values are
those of the committed file it stands for (``make sdc-check-<level>``).

From release 1.4 one layout of each level is sold in two speed grades:
``clk_core`` at 1.0 GHz and at 1.1 GHz (909 ps), with ``clk_inj``, the
port delays in ns and the scan shift the same in both. The layout is built
and repaired for 1.1 GHz. Each grade has its own functional constraints
and timing views, written from the same layout and parasitics. The views of
the two grades differ only in rounding, since a view's arcs do not depend
on the period, but each carries its grade's clock in the constraints that
go with it. The shift constraints serve both grades.

Release 1.2 changes only the inactivity timeout, which counts ticks of
1,024 core cycles (interface specification, section "Inactivity timeout").
It is an ECO on the slice of release 1.1, and ``make handoff-eco`` puts its
views into ``build/handoff/eco/<level>/``. The slice keeps its ports, pins,
outline and abstract, so its LEF is the same file as release 1.1's; its
GDS, DEF, netlist, parasitics, timing views and constraints are new. The
top keeps its whole layout: its DEF, netlist and parasitics are release
1.1's, and its GDS and timing views are made again with the changed slice.

Pins
----

The record and export ports stand on the north edge on M5 in the flow
cache's and the injection port's order, bit 0 first, west to east. Both
clocks enter at the middle of the north edge on M7, ``clk_core`` 3 um west of
the centre line and ``clk_inj`` 3 um east of it. Resets, ``scan_en`` and the
78 scan chains are on the south edge on M5, each column's chains under that
column and the control pins in the middle.

The macro uses every routing layer: signals on M1 to M7 and the supply mesh
on M8 and M9. The abstract therefore obstructs M1 to M9 over the whole
outline, and the chip routes nothing across the macro. Wires reach the pins
from outside the outline only.

Clocks
------

The two clocks are asynchronous and meet only in the slices' export queues.
Insertion delay from each clock pin to the macro's registers, as the
sign-off measures it (mean over the top's registers):

============ ======== ========== ========== ==========
Clock        Period   SS         TT         FF
============ ======== ========== ========== ==========
``clk_core`` 1000 ps  414.4 ps   302.9 ps   240.4 ps
``clk_core`` 909 ps   414.4 ps   302.9 ps   240.4 ps
``clk_inj``  1280 ps  380.8 ps   277.5 ps   221.4 ps
============ ======== ========== ========== ==========

Over the slices' registers as well, flat timing reads ``clk_core`` from
351.7 to 447.4 ps at SS and from 205.0 to 270.6 ps at FF, and ``clk_inj``
from 340.4 to 395.6 ps at SS and from 187.4 to 239.6 ps at FF (release 1.4,
run R36). Both grades have the same tree. Inside each slice the memories' clocks run through their own
clock gates, enabled only in the cycles that read or write.

Port timing
-----------

The specification's port budgets count from the mean clock arrival at the
macro's registers: the record inputs may arrive up to 400 ps after it, the
export bus's ready up to 580 ps, and the macro drives ``rec<n>_ready`` and
the export bus so that the chip keeps 450 and 640 ps. The timing views give
the same budgets as times from a rising edge at the macro's clock pin, and
the table below lists them for both speed grades. The period of
``clk_core`` is 1000 ps in the 1.0 GHz grade and 909 ps in the 1.1 GHz
grade, and that of ``clk_inj`` is 1280 ps in both, so the record inputs'
latest arrival is the only row that moves with the grade. A row marked
"Both" holds in either grade.

The figures are read from the views with an ideal edge at the clock pin,
an ideal transition at each input and no load beyond each output pin's
own. An input may arrive until the period less the specification's setup
uncertainty (30 ps on ``clk_core``, 38 ps on ``clk_inj``) and the view's
setup constraint, and may change again from the view's hold constraint
plus the hold uncertainty of 10 ps. The views' constraints already carry
the 5% derates of the paths inside the macro. Their clock-to-output delays
carry none, so an output's latest change is its late delay times 1.05 and
its earliest change its early delay times 0.95, with no uncertainty added.
Each row gives the worst port of its group (for example, every record
input of the four streams): the smallest latest arrival, the largest
earliest change, and the outputs' latest and earliest change.

The table is written by ``make port-table`` from
``build/flow_exporter/views`` and ``build/flow_exporter/views_1100``, and
``make port-table-check`` fails when it differs from them. The committed
table comes from release 1.4's views, and the release run checks it
against the views that it builds. The views in ``build/handoff`` are the
reference.

.. port timing table begins, generated by scripts/port_timing_table.py

============================== ======= ============ ============ ============
Ports, times after the edge    Grade   SS           TT           FF
============================== ======= ============ ============ ============
Record inputs, latest arrival  1.0 GHz 970.3 ps     990.8 ps     988.7 ps
Record inputs, latest arrival  1.1 GHz 879.3 ps     899.8 ps     897.7 ps
Record inputs, earliest change Both    338.7 ps     245.8 ps     199.1 ps
``exp_ready``, latest arrival  Both    1082.3 ps    1143.8 ps    1178.5 ps
``exp_ready``, earliest change Both    273.2 ps     206.8 ps     172.7 ps
``rec<n>_ready``, latest       Both    689.6 ps     511.5 ps     409.0 ps
``rec<n>_ready``, earliest     Both    518.1 ps     374.4 ps     292.2 ps
Export bus, latest             Both    655.5 ps     458.0 ps     348.9 ps
Export bus, earliest           Both    438.4 ps     316.8 ps     248.9 ps
============================== ======= ============ ============ ============

.. port timing table ends

To keep the specification's budgets, the chip's tree must clock the flow
cache's port registers and the injection port's registers at the macro's
clock pin arrival plus the insertion delay above, within the chip's own
skew allowance. Launched from such a register, a record input is held by
the macro's own hold buffers at a minimum input delay of 0 ps, as the
specification sets it: at FF each bit needs about 49 ps of data delay from
its pin, and most of the top's hold buffers stand in front of the
ingress registers (run R17; 6,016 in all in release 1.4). The ingress
registers are clocked ahead of the mean for the same reason, from release
1.3 two buffer levels of the tree early (port skew 33.0 ps at SS in
release 1.4, limit 50 ps). If the flow cache can guarantee a minimum delay (its register's
clock-to-output and the wire to the macro), each 10 ps of it would let
about 800 of those buffers go in a later build.

Power
-----

The macro's supplies are VDD and VSS on M9 straps 1.7 um wide, each net
every 5.4 um, the two nets alternating 2.7 um apart. They are the supply
pins of the abstract. The chip feeds them from micro-bumps on a 43.2 um
square grid, VDD and VSS alternating like a checkerboard, so each net has a
bump every 61 um along the diagonals. The grid holds as many bumps as fit
with their pads on the die, 11 columns by 9 rows (50 VDD, 49 VSS), centred
on it: the first bump's centre is 23.112 um from the west edge and
11.070 um from the south edge. Each bump has a 20 um pad that reaches four
straps of its net under it. The drop analysis feeds each net at points
every 2.16 um along those straps under each pad.
``scripts/bump_sources.py`` writes those points from the routed DEF into
the sign-off configuration.

The static drop allowed on each rail is 3%, shared as 2% from the bumps to
the slices' M6 pins and 1% inside each slice. The sign-off measured 0.762%
(VDD) and 0.760% (VSS) at the top and 0.126% and 0.132% in the slice in
release 1.4 at 1.0 GHz (R36), and at most 0.772% and 0.145% at 1.1 GHz. Release 1.2, whose slices drew more than twice as much,
measured 1.71% and 1.70% at the top and 0.424% and 0.403% in the slice
(R31).

In the sustained workload of the testbench the macro draws 177.1 mW at TT
at 1.0 GHz in release 1.4 (R36), of which 162.1 mW are the eight slices
(20.3 mW each, 15.5 mW of that in their memories, 12.5 mW of it the
specification's fixed estimates) and 15.0 mW the top's own logic. At 1.1
GHz it draws 179.3 mW. Release 1.3 drew 175.3 mW and release 1.2 378.3 mW.
The memories' power is the specification's estimate and what their Liberty
charges, mostly on their clock pins, so the total is an estimate. The
activity is the workload run's (198.5 Gb/s of export).

Resets
------

``rst_core_n`` and ``rst_inj_n`` are asynchronous, active low, and
synchronized inside. Power-on must assert both together, each for more than
one cycle of its clock with the clock running. A reset takes effect at the
sixth rising edge of its clock after the input falls, and ends at the 26th
edge after it rises. No record is accepted between those edges. Either
reset may be asserted alone in operation: a core reset clears every
template, collector and sequence number, and the chip must write the
configuration again before records count; an inject reset takes
``exp_valid`` low, drops the messages queued at that moment and resends the
one being drained. The interface specification, section "Resets", gives
the outcome edge by edge.

Scan
----

Every chain is a plain shift register between its ports, with one inversion
per flop. ``scan_en`` high selects shift on every flop and opens every clock
gate. Shift runs at 200 MHz on each clock; the shift mode's constraints are
``<level>.shift.sdc``. Chains 0 to 71 pass straight through to the slices,
nine a slice (eight on ``clk_core``, one on ``clk_inj``); chains 72 to 75
are the top's own on ``clk_core`` and 76 and 77 on ``clk_inj``. A
``scan_en`` edge reaches its latest load 1,333.6 ps after the pin at SS (run
R19), so the tester should allow one shift cycle after changing it. The
timing views hold the functional mode only, in which the scan inputs have no
setup check, so each ``scan_in`` pin has a hold arc and no setup arc. A chip
that times shift mode with the views must hold the scan inputs to the shift
constraints' budget itself, which lets them arrive up to 1.5 ns (top) or 2.0
ns (slice) into the 5 ns shift cycle, counted as the other port budgets are.

Cell list
---------

Every netlist of both levels uses only the approved cell list
(``constraints/approved_cells.txt``), which ``scripts/cell_list.tcl`` builds
from the installed library: no logic cell below x1 drive, none with four
devices in series, and no SLVT flop, latch or clock gate. The cell report
(``scripts/cell_report.tcl``) reads a netlist, counts every instance by
class and threshold, fails on any unapproved instance or an unparsed line,
and reports the SLVT share of logic against the limit of 35%. The hand-off
holds its report for each netlist of each level:

================= =========== ====== ====== ========= =====
SLVT share        Synthesized Placed Routed After ECO Final
================= =========== ====== ====== ========= =====
``export_slice``  2.5%        6.3%   6.3%   6.3%      6.3%
``flow_exporter`` 0.8%        3.6%   8.9%   8.9%      8.9%
================= =========== ====== ====== ========= =====

Every one of them holds 0 unapproved instances (release 1.4.2's hand-off,
run R38).
