R12: whole sign-off of the top, its misses and their fixes
==========================================================

The build folder was empty on a new machine: ``make all`` rebuilt both
levels from commit 25c7250 in 5 minutes, and the slice's DEF and timing
views and the top's flow figures came out as in R11 (top setup +119.7 ps,
hold +6.3 ps). The slice was signed off again on that build (R11's
figures). Then the top was run whole, twice, each run changing the layout
for the next.

The scan_en tree (commit 0cec615)
---------------------------------

The top's scan_en was a tree of 945 buffers and inverters, 42 levels deep
at the stitch stage: timing-driven placement had buffered the 11,229-load
net as a string across the die. The stitch stage now takes that tree down
and builds it again from below by location: 351 BUFx4 leaves of at most 32
loads, 22 BUFx8 above them, 2 under the port (3 levels; 13 at the deepest
after the port buffer and the repairs for long wires).

First top run, layout of 0cec615
--------------------------------

``signoff run signoff/flow_exporter.toml --record``: SIGNOFF FAIL, 18
passed. Excerpt: ``runs/excerpts/R12_flow_exporter_first.txt``.

============================ ================================================ ===================================
Failure                      Cause                                            Fix
============================ ================================================ ===================================
rtl, structure, crossings,   Yosys could not read the final netlist: each new Net names ``scan_en_L_I``
equiv, power, ir, gatesim,   scan_en tree net had its buffer's name           (d1b58e0)
parasitics (375 nets)
electrical: slew             ``u_slice_6/rec_data[143]`` 342.5 ps against     20% slew margin in repair (d1b58e0)
                             319.8 ps at SS
drc: M7.W.2 (559 markers)    the M6-to-M9 via stacks landed on M7 with pads   at most two cut columns (443e9aa)
                             1.392 um wide; M7 allows 0.64 um across
drc: M4.W.3 (4,454 markers)  the slice's 96 nm via landings on the memories'  none: a ``tool:`` row, and the own
                             96 nm LEF supply bars, inside the memories'      check ``make memory-m4`` (14fef48)
                             outlines; at the top the deck does not take the
                             memories inside the slice's GDS as black boxes
goals: latency               the figure is internal (``tool:`` row)           none
============================ ================================================ ===================================

The same run's global route had ended with 411 gcell edges over the
adjusted capacity (336 on M7 over the north row, one track over its 10%
reserve): M7 now keeps nothing back at the top, and the placer spreads
cells where its congestion estimate runs over (d1b58e0). Flat timing on a
trial build of d1b58e0: the top's port paths' hold went from -4.0 / -4.1 ps
(R11) to +11.4 ps (SS) and +5.0 ps (FF).

Second top run, layout of 443e9aa
---------------------------------

SIGNOFF FAIL, 23 passed. Excerpt:
``runs/excerpts/R12_flow_exporter_second.txt``. Setup slack +134.6 ps, hold
+7.6 ps (sign-off's slack check), power 377.7 mW; M7.W.2 and parasitics
were gone.

============================ ================================================ ===================================
Failure                      Cause                                            Fix
============================ ================================================ ===================================
gatesim, final netlist,      from a random power-on state the reset           assertions arm after twelve reset
third random start (12 of    synchronizer's, stretcher's and distribution     cycles in a row (1ed5639);
24 runs)                     flops pulsed the reset before the port's reset   ``--only gatesim`` then passed 24
                             arrived, and armed the RTL assertions on an      of 24 on the same layout
                             undefined state; slice 4's
                             ``no_credit_unless_running`` then fired at 3 ns
electrical: slew, 12 pins    inputs of setup repair's rebuffer cells, worst   slew repair again after setup
                             362.8 ps (rebuffer2648/A: 160 um of M7 from      repair, before hold repair
                             ``u_slice_4/queue_data[219]`` to the band); the  (4cddb78)
                             flow read 290 ps
ir: 5.13% VDD, 5.03% VSS     first run with the bump feed points: slices 3    each net's M8 and M9 straps every
                             and 7 lay 38.5 um and more from the east bump    10.8 um, M9 2.0 um; bump grid
                             column; one 1.6 um M9 strap under each pad       centred, 11 by 9 (4d033a2);
                                                                              ``--only ir`` on a trial build:
                                                                              0.52% and 0.51%
drc: M4.W.3 (4,350)          as above                                         ``tool:`` row
levels                       the slice's RTL had changed since its run        slice run again (below)
============================ ================================================ ===================================

A first try of the wider grid set M8 to 1.5 um: the band then kept 41 of
its 199 VSS via stacks, the rest having no room beside the M8 straps, and
the drop check read 412% on VSS. M8 stays 1.2 um.

On trial builds of the new grid the flow's final hold at FF fell to
-0.9 ps on record inputs, whose hold drops about 16 ps from global route to
the extracted layout. A 25 ps hold margin for every path gave +5.8 ps with
10,500 hold buffers; a 12 ps margin on the record inputs and exp_ready alone
gave +11.3 ps with 5,059 (34713e1).

Slice, again
------------

The RTL change touched only code outside synthesis: the slice's netlist,
DEF, LEF and timing views were byte for byte the same. ``signoff run
signoff/export_slice.toml --record`` on that build (commit 4cddb78):
SIGNOFF PASS, 27 passed, with R11's figures. Excerpt:
``runs/excerpts/R12_export_slice_signoff.txt``.
