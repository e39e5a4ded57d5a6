R14: the top on the final grid, run whole, with the own checks
==============================================================

Run on commit cd5b8fc (stopped)
-------------------------------

``signoff run signoff/flow_exporter.toml --record`` on the layout of the new
grid (M9 every 5.4 um a net) and 30% slew margin. The drop check passed:
1.71% (VDD) and 1.70% (VSS), against 3.20% and 3.15% on 6b197fc (R13).
The electrical check failed on two slice inputs, ``u_slice_6/rec_data[173]``
at 356.3 ps and ``rec_data[188]`` at 321.2 ps against 320 ps at SS: each a
160 um net from the band across the north row on M7 (49 fF, detouring round
the doubled via stacks), where the flow read 262 and 227 ps. The run was
stopped during drc, once the fix was built. Excerpt:
``runs/excerpts/R14_flow_exporter_cd5b8fc.txt``.

Fix (commit c392f9d): a post-route step in the detailed-route stage
extracts the routed wires and gives every net into a slice input over
215 ps double width and spacing on M7, then routes those nets again; a net
that the wide rule made slower goes back to the default rule and is routed
once more. On this layout: rec_data[129], [173] and [188] of u_slice_6, from
229, 262 and 227 ps to 247 (then back to the default rule), 121 and 130 ps.
The worst slice input then reads 216 ps in the flow.

Run on commit c392f9d
---------------------

``signoff run signoff/flow_exporter.toml --record``, whole: SIGNOFF OPEN, 27
passed; open drc (M4.W.3) and goals (latency), the two ``tool:`` rows of
``signoff/pending``. Setup slack +91.2 ps, hold slack +4.2 ps, drop 1.71% and
1.70%, electrical 13 of 13. Excerpt:
``runs/excerpts/R14_flow_exporter_c392f9d.txt``.

A CI run of ``make test`` from an empty build folder on that commit then
failed the placed-design gate of the top: the 375 buffers of the rebuilt
scan_en tree had their supply pins on no net until the final stage (750
pins). Fix (commit 2ede73a): the stitch stage runs the grid's connection
rules after building the tree. That changed the top's layout (154,692
instances against 154,831; the post-route step then widened seven nets,
each from 220 to 255 ps down to 64 to 188 ps), so the top was run again.
``make test`` on 2ede73a from an empty build folder, under ``.ci/run`` with an
empty HOME: passed.

Final run, layout of commit 2ede73a
-----------------------------------

``signoff run signoff/flow_exporter.toml --record``, whole, in both modes
at SS, TT and FF::

    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 4454 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed
    OPEN  goals        1 of 2 items passed
            error bench_record_latency_cycles: this run measured no figure
            bench_record_latency_cycles ...
    SIGNOFF OPEN flow_exporter (not signed off): 27 passed; open: drc, goals

Every other check passed, among them electrical (13 of 13), ir (VDD 1.71%,
VSS 1.70% against 2%), slack (36 of 36), gatesim (24 of 24), lvs,
crossings, equiv, rtl, coverage (100% of lines and branches) and mutants
(28 of 30; 17 of 20 in control logic). Figures: setup slack +91.1 ps, hold
slack +12.9 ps, power 377.7 mW (363.7 mW of it in the slices, which count
with the slice's own run), clock latency 412.2 ps and skew 33.1 ps over the
top's own registers, port skew 19.2 ps. Excerpt:
``runs/excerpts/R14_flow_exporter_signoff.txt``. The slice's run of R12
stands for this build: its netlist, layout and views are the same, and the
levels check passed on its GDS and RTL.

Own checks on the layouts of 2ede73a (``make own-checks``)
---------------------------------------------------------

* Cell reports: 0 unapproved instances in all four netlists; SLVT share of
  logic: slice 2.3% (synthesized) and 4.8% (final), top 0.8% and 1.3%.
* Flat timing, both final netlists with each slice's parasitics by path:
  between registers SS setup +48.4 ps, hold +33.1 ps; FF setup +434.3 ps,
  hold +10.4 ps (all inside the slices). Top ports against the flat
  reference: SS setup +97.5 ps, hold +37.7 ps; FF setup +335.2 ps, hold
  +15.1 ps. No net unannotated. ``FLAT slow PASS``, ``FLAT fast PASS``; the
  bad case fails as it must.
* Clocks over both levels' registers: clk_core SS 357.8 to 435.3 ps (skew
  77.5 ps), FF 211.9 to 251.1 ps (39.2 ps); clk_inj SS 373.7 to 421.0 ps
  (47.3 ps), FF 229.8 to 251.8 ps (21.9 ps). The top's port registers lie
  within 16.3 ps (SS) and 10.6 ps (FF) of the top's mean arrival.
* Scan shift through the final netlists: 9 of 9 chains (slice), 78 of 78
  (top).
* Bump feed points: the committed list matches the routed top (50 VDD
  bumps, 1,952 points; 49 VSS, 1,920); the bad case fails.
* M4 width outside the memories: 50,080 markers inside the 56 memory
  outlines, 0 outside; ``MEMORY M4 WIDTH PASS``; the bad case fails.
* Record latency (``make latency``, RTL of 1ed5639, unchanged since): 9
  cycles, longest of 584 uncontended records; reset check: no control
  output unknown after reset. Both bad cases fail.

Layout figures of the flow (final stage): top setup +86.0 ps, hold
+14.6 ps, detailed route 0 violations, global route 118 edges over the
adjusted capacity and none short of tracks, 5,870 hold buffers of 154,692
instances, worst slice input slew 212.8 ps in the flow's reading; slice
setup +48.4 ps, hold +10.4 ps, 1,524 hold buffers.
