R04: both levels placed at two collectors
=========================================

Commit d891f26, ``make pnr-export_slice views-export_slice pnr-flow_exporter``
with four threads: slice stages 1 to 5 in 36 s, top in 45 s.

================ ====================== ============== ========= =========
Level            Outline                Utilization    WNS       Hold
================ ====================== ============== ========= =========
export_slice     109.728 x 149.040 um   46.7% (start)  -7.4 ps   +21.5 ps
flow_exporter    478.224 x 367.740 um   1.300:1        +85.2 ps  -7.8 ps
================ ====================== ============== ========= =========

Slack is at SS with 5% OCV and the specification's uncertainty, ideal
clocks and estimated wires, after scan stitching. Both are inside the 5% of
the period that the trial netlist aimed at (-50 ps on clk_core and -64 ps
on clk_inj). Hold before the clock tree means little and is repaired after
it.

Checks on the placed designs:

* placed-design gate: slice 7 macros, top 8 macros, 0 findings each (no
  unconstrained endpoint, no constraint matching nothing, macros legal,
  every supply pin connected). Before the chains were stitched the same
  gate failed the slice with 11,152 unconstrained SI endpoints;
* floorplan check: slice 8 of 8 items, top 9 of 9 (starting utilization
  48.5% placed against 47 +-2, pins in the specified order, channels 11.664
  and 7.560 um, 1.300:1);
* cell list: 0 unapproved instances; SLVT share of logic 2.3% (slice) and
  0.9% (top);
* scan shift: 9 of 9 slice chains, 78 of 78 top chains;
* early sign-off of the slice: lock, placement, sdc, constrained and
  exceptions pass.

Placed cells, without taps: 32,153 a slice and 40,845 at the top, 298,069 in
all; with taps, 311,869.
