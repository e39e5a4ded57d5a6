R06: both levels to GDS from the committed flow
===============================================

Commit 3940b1c, ``make all`` from synthesis (13 minutes on a loaded
machine; a second build gave the same figures to the digit). Figures are the
flow's own, slow and fast corner together, and sign-off's slack check.

============== ================= ================= =================
Stage          export_slice      flow_exporter     Note
============== ================= ================= =================
scan stitch    +29.3 / +19.7     -64.9 / -7.9      ideal clocks
clock tree     +64.6 / +9.8      +72.7 / +10.0     setup / hold, ps
global route   +73.7 / +10.5     +85.3 / +11.7     no overflow
detailed route 0 violations      0 violations
final          +89.6 / +9.5      +111.6 / +5.2     DRC 0
sign-off slack +98.0 / +9.4      +126.9 / +3.3
============== ================= ================= =================

The top's placed slack is taken with ideal clocks against slice views that
carry about 230 ps of tree, so its -64.9 ps clears once its own tree is
built. Its tree is 12 to 17 levels deep (378 to 587 ps at SS) because it
must match the slices' insertion from clock pins on the south edge.

Weak points, left for the next runs:

* The top needs 16,835 hold buffers, 10% of its instances. Scan inputs take
  about 6,000 and data inputs about 2,000. The chains were stitched by
  location before the tree, and the clock-gated branches arrive 40 to 50 ps
  apart at FF, so nearly every link crosses branches. Stitching after the
  tree by branch, or clock pins on the north edge, are the likely remedies.
* Top hold is +3.3 ps, on ``scan_in[5]`` into slice 0's scan input.
* The top's scan enable tree is more than 32 levels deep in places.

Cells: slice 82,838 with fill, decap and taps (28,585 logic, 8,696 flops),
top 168,479 (47,802 logic, 11,148 flops); 0 unapproved; SLVT share of logic
5.3% and 0.8%.

Pictures of the routed levels, written by ``scripts/layout_image.tcl`` from
the final DEFs, are ``doc/images/export_slice_routed.png`` and
``doc/images/flow_exporter_routed.png``. In the top's, the M7 wires to the
south row cover the north row.
