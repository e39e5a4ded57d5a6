R23: hand-off views of both levels, and the top's view against flat timing
==========================================================================

Until now only the slice had an abstract and timing views, and the
integration notes said that both levels delivered the same set.

What was built
--------------

Commits eba77b0 and 13805b2: ``make handoff`` puts every view of each level
into ``build/handoff/<level>/``, on the layouts of R22 (the build on
13805b2 gave byte for byte the same DEF, netlists, slice views and GDS as
R22's clean build of ed22bbf):

* GDS with the memories as black boxes, and DEF;
* the abstract, written from the routed database with every used layer
  obstructed: the top's has its signal pins on M5 and M7 and its supply
  pins as the 88 VDD and 89 VSS M9 straps that the bumps land on;
* Liberty at SS, TT and FF, each from a session of its own corner, from
  the functional constraints without port drivers;
* the final netlist, with the scan chains stitched;
* the parasitics, one file a corner from the one extraction model;
* the functional and shift constraints as the layout resolves them, each
  written in a session of its own mode;
* the cell report of every netlist of the level.

Cell reports, all with 0 unapproved instances:

================= =========== ====== ====== ========= =====
SLVT share        Synthesized Placed Routed After ECO Final
================= =========== ====== ====== ========= =====
``export_slice``  2.3%        6.2%   4.8%   4.8%      4.8%
``flow_exporter`` 0.8%        1.9%   2.8%   2.8%      2.8%
================= =========== ====== ====== ========= =====

The top's Liberty against flat timing
-------------------------------------

``make view-check`` times the same probe constraints twice at each corner:
the functional clocks with their uncertainty and 5% derates, and every
record and export port with a zero delay against its clock's edge. Once on
both final netlists with their parasitics (flat), once on the top's Liberty
under a wrapper with the same ports. ``scripts/view_compare.py`` then
compares the two slacks of every port, for setup and for hold, and fails
above 10 ps. The differences, view minus flat, in ps:

============== ===== ============= ============= ============= =============
Ports          Count SS setup      SS hold       TT setup      FF setup
============== ===== ============= ============= ============= =============
Record inputs  1092  -0.0 to 0.0   -0.0 to 0.0   -0.0 to 0.0   -0.0 to 0.0
Record ready   4     -1.2 to -0.6  -0.0 to 0.0   -0.8 to -0.6  -0.6 to -0.6
Export outputs 264   -1.2 to -0.6  -0.0 to 0.0   -0.6 to -0.5  -0.6 to -0.5
``exp_ready``  1     0.0           -0.0          -0.0          -0.0
============== ===== ============= ============= ============= =============

Hold agrees within 0.05 ps at TT and FF as well. The largest difference is
1.2 ps at SS, 0.8 ps at TT and 0.6 ps at FF: ``VIEW slow PASS``, ``VIEW
typical PASS``, ``VIEW fast PASS``. The bad case compares the fast view
with slow flat timing and fails as it must (``VIEW mixed FAIL``: largest
difference 310.8 ps). The flat slacks at the worst port of each group give
the port timing of the integration notes. The memories inside the slices
have typical-only models, so the slices' own arcs that pass through them
are estimates; none of the top's ports reaches a memory within one cycle.

Not checked here: the scan ports and resets (the probe covers the record
and export ports only), and the slice's views against its own flat timing
(the slice's sign-off times the slice from its netlist).
