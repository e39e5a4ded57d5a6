Flow-telemetry export engine: integration notes
================================================

``flow_exporter`` is delivered as one hard macro of 478.224 x 367.740 um on
ASAP7, with eight placements of the hardened ``export_slice`` inside it. This
page lists what the chip needs in order to place, feed, clock and time it.
Ports and behaviour are specified in the interface specification.

Views
-----

``make`` builds every view from the repository. Both levels deliver the
same set, in ``build/<level>/final`` and, for the slice, ``build/export_slice/views``:

============================ ===================================================
View                         Files
============================ ===================================================
Layout                       ``<level>.gds`` (macros as black boxes), ``<level>.def``
Abstract                     ``export_slice.lef``
Timing                       ``export_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
Netlist                      ``<level>.v``, with scan stitched
Parasitics                   ``<level>.spef``
Constraints                  ``constraints/<level>.func.sdc`` and ``.shift.sdc``
Cell report                  ``build/<level>/synth/cells.txt`` and the final one
============================ ===================================================

Each timing view is written in a session of its own corner, from the
functional constraints without port drivers, so a view carries only the
slice's own delays.

Pins
----

The record and export ports stand on the north edge on M5 in the flow
cache's and the injection port's order, bit 0 first, west to east. Both
clocks enter at the middle of the north edge on M7, ``clk_core`` 3 um west of
the centre line and ``clk_inj`` 3 um east of it. Resets, ``scan_en`` and the
78 scan chains are on the south edge on M5, each column's chains under that
column.

Clocks
------

============ ======== ============================================
Clock        Period   Insertion delay to the registers
============ ======== ============================================
``clk_core`` 1000 ps  see the README's table, per corner
``clk_inj``  1280 ps  see the README's table, per corner
============ ======== ============================================

The two clocks are asynchronous and meet only in the slices' export queues.
Port budgets count from the mean clock arrival at the macro's registers, so
the chip's tree should deliver its own launch and capture clocks with the
same insertion delay as the macro's pin arrival plus that mean.

The record inputs are held for a minimum input delay of 0 ps, as the
specification sets it, so the macro makes up all of their hold itself: at
FF each bit needs about 49 ps of data delay from its pin, and most of the
macro's 5,232 hold buffers stand in front of the ingress registers (run
R17). The ingress registers are clocked about 12 ps ahead of the mean for
the same reason. If the flow cache can guarantee a minimum delay (its
register's clock-to-output and the wire to the macro), each 10 ps of it
would let about 800 of those buffers go in a later build.

Power
-----

The macro's supplies are VDD and VSS on M9 straps 1.7 um wide, each net
every 5.4 um, the two nets alternating 2.7 um apart. The chip feeds them from
micro-bumps on a 43.2 um square grid, VDD and VSS alternating like a
checkerboard, so each net has a bump every 61 um along the diagonals. The
grid holds as many bumps as fit with their pads on the die, 11 columns by 9
rows (50 VDD, 49 VSS), centred on it: the first bump's centre is 23.112 um
from the west edge and 11.070 um from the south edge. Each bump has a 20 um
pad that reaches four straps of its net under it. The
drop analysis feeds each net at points every 2.16 um along those straps
under each pad. ``scripts/bump_sources.py`` writes those points from the
routed DEF into the sign-off configuration.

The static drop allowed on each rail is 3%, shared as 2% from the bumps to
the slices' M6 pins and 1% inside each slice.

Scan
----

Every chain is a plain shift register between its ports, with one
inversion per flop. ``scan_en`` high selects shift on every flop and opens
every clock gate. Shift runs at 200 MHz on each clock. Chains 0 to 71 pass
straight through to the slices, nine a slice (eight on ``clk_core``, one on
``clk_inj``); chains 72 to 75 are the top's own on ``clk_core`` and 76 and
77 on ``clk_inj``.
