R19: the top's scan_en tree and port buffers
============================================

In R14 the scan_en tree was built 3 levels deep at the stitch stage, but
its deepest path after the port buffer and the repairs held 21 cells. The
port buffer stood 153 um from its port, in the channel between the slice
rows, because the column channels keep no rows and the port lies at the
foot of the middle one. Its path ran from the port up to the band, down
through the tree's root and levels, and back south: the slices' scan_en
pins lie on the slices' south edges, four of them beside the south edge of
the die, but the tree's root stood in the band among the flops.

Fix (commit ade951f):

* Eight rows of 140 sites, each with its own tap, at the foot of the middle
  channel. A placement blockage keeps them empty until the port buffers
  are inserted after the tree, so only the buffers of the south control
  ports (resets, scan_en, the top's scan chains) and their repairs use
  them.
* The slices' scan_en pins hang on the port's own net; the tree built by
  location serves the band's flops only.

Measured on the final layouts of R14 (2ede73a) and R22 (ed22bbf), with
each run's own extracted wires, by scratch scripts: the deepest chain of
buffers and inverters from the port to a load, and the arrival of a
``scan_en`` edge at its latest load at SS, taken from the port at time 0.

=====================================  ==============  ==============
Figure                                 R14             R22
=====================================  ==============  ==============
Port buffer from its port              153 um          at the port
Tree built at stitch                   3 levels        3 levels
Deepest path after repair              21 cells        16 cells
Latest arrival at SS                   1,866.6 ps      1,333.6 ps
Shift setup at sign-off, SS            +884.2 ps       +649.2 ps
Shift hold at sign-off, FF             +12.9 ps        +14.0 ps
=====================================  ==============  ==============

The arrival is a quarter of the 5 ns shift cycle, and ``scan_en`` is held
constant in both sign-off modes, so it is reported, not bounded. The
remaining depth comes from the tree's leaf groups that hold flops both in
the band and in the channel between the slice rows, 150 um apart, which
repair then buffers; that was not changed.
