R13: third whole top run; the top's grid against the drop limit
===============================================================

Third top run, layout of 6b197fc
--------------------------------

``signoff run signoff/flow_exporter.toml --record`` on the layout of the
R12 fixes (M9 every 10.8 um, centred bumps, assertion arming, slew repair
before hold repair, 12 ps more hold margin on the record inputs): SIGNOFF
FAIL, 25 passed; open (on the pending list): drc (M4.W.3) and goals
(latency); failed: ir and electrical. Excerpt:
``runs/excerpts/R13_flow_exporter_third.txt``. Setup slack +84.6 ps; gatesim
24 of 24; levels passed against the slice's run of R12.

* ir: 3.20% (VDD) at u_slice_5 and 3.15% (VSS) at u_slice_6, against 2%.
* electrical: 9 pins over the 320 ps slew limit at SS, all inputs of setup
  repair's buffers in the band on M7 nets from the south row's slices, worst
  rebuffer1744/A at 337.2 ps. The flow read 264, 260, 256 and 252 ps on the
  four worst: sign-off reads these long RC nets about 1.28 times the flow.

A trial of ``signoff --only ir`` in R12 had read 0.52%: that run had no
slice power (each slice's power comes with the whole run), so it said
nothing. From here the grid was judged by an experiment script outside the
project that loads a DEF with each slice at 45.47 mW and feeds each net at
the bump points; on the layout of 6b197fc it read 3.20% and 3.15%, as
sign-off did. On the power grid stage alone (slices only) it read the same.

Grid trials (power grid stage of the top, slices only)
------------------------------------------------------

=================================================== ======== ======== ==============================
M8 and M9 (each net's pitch, width)                 VDD      VSS      Note
=================================================== ======== ======== ==============================
M8 10.8 / 1.2, M9 10.8 / 2.0 (6b197fc)              3.20%    3.15%    two straps of a net per pad
M8 5.4 / 1.2, M9 10.8 / 2.0                         --       --       grid stage fails: channels
                                                                      left unrepaired (PDN-0179)
M8 10.8 / 1.2, M9 5.4 / 2.0, 0.7 apart              1.62%    2.83%    three VSS straps per pad
                                                                      against four VDD
M8 10.8 / 1.2, M9 5.4 / 2.0, phase shifted 0.598 um 1.65%    1.63%    four straps per pad for both;
                                                                      router: 174 M9 spacing faults
M8 10.8 / 1.2, M9 5.4 / 1.7, 1.0 apart              1.70%    1.70%    the LEF's wide-metal spacing;
                                                                      detailed route clean
=================================================== ======== ======== ==============================

The last row is the committed grid. A trial build of it (without the slew
change below) routed with 0 violations, global route 40 edges over the
adjusted capacity and none short of tracks, flow setup +67.2 ps and hold
+12.3 ps: the doubled via stacks take more M7 over the slices, and the
south row's wires go round them.

Slews
-----

Slew repair now aims 30% under the limits at the top. ``signoff --only
electrical`` on a trial build with 30% and the grid of 6b197fc: PASS, worst
282.6 ps against 320.
