R05: first clock trees and routes
=================================

The back-end stages (clock tree, global route, detailed route, final stage
and GDS) were brought up on the placed levels of R04. These were
development runs on the flow of commit b220baf, before its last settings
were committed.

Slice. With the memories' clock pins hung on the nearest leaf of the
register tree, the west buffer macro was clocked at 305 ps against 239 ps at
its registers, and hold repair added 4,488 buffers, about 1,500 of them at
memory inputs (the macros need 50 ps of hold). Climbing one or two levels
from the nearest leaf did not converge: the memory's buffer then drove 40 to
100 um of wire and the template memory came out later still. Hanging each
memory on its own buffer two levels below the root put the memories 80 to
120 ps ahead of their registers, which costs nothing because their reads
take 218 ps, and cut the memory hold buffers to about 90 (2,683 in all).
Sign-off's electrical check then failed ``port_buffers`` on 22 inputs that
reached flops directly, because repair had removed or never placed their
buffers. The flow now buffers every port after the tree and tells the router
to keep those buffers.

Top. The first global route failed with 361% use in the column channel
between slices 0 and 1: 1,956 nets had to cross it against 1,078 tracks. The
floorplan's loop that removes the rows in the column channels ran before
the taps were placed, while every row still spanned the die, so it removed
nothing; repair then put its repeaters for the south row in the channels,
and every such net was drawn through a 12 um channel instead of over the
north row on M7, which was 12% used. The taps are now placed with a minimum
row width of 14 um, which leaves the channels without rows.

============== =========== ============ ============ =========== ===========
Level          Stage       Setup WNS    Hold         Overflow    DRC
============== =========== ============ ============ =========== ===========
export_slice   final       +44 ps       +9.0 ps      0           0
flow_exporter  final       +129 ps      +3.7 ps      0           0
============== =========== ============ ============ =========== ===========

Sign-off's slack check passed on both (slice +48.7 / +8.2 ps, top +131.1 /
+1.9 ps), as did electrical, clocks, placement and routing; the slice's DRC
(36 of 165 windows with markers only in rules that stock blocks also break)
and LVS passed. Top hold fell from +10.9 ps at global route to +3.7 ps after
extraction, so the top's hold margin was raised from 10 to 15 ps for R06.
