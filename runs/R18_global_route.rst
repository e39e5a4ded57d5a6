R18: global route of the top
============================

The top's global route ended with 118 gcell edges over the capacity
adjusted for the detailed router (R14), all of them with free tracks, and
detailed routing then closed with no violation. The adjustments (M2 40%,
M3 25%, M4 to M6 10%, M7 none) had been set for the detailed router's vias
and pin access.

Diagnosis
---------

On a development build of the flow of R17 (182 edges over), every edge
over capacity was a horizontal one in the band, and most lay in two places: over the middle channel at the band's foot (x 240 to 260 um,
y 300 to 340 um) and over the west half of column 1. Placement had put the
distributor's steer registers of slices 2, 3, 6 and 7 and the flight
registers of slices 2 and 6 into the band's middle (x 206 to 272 um,
1,536 registers), and the slices' own columns lay up to 230 um away, so
every one of their nets ran horizontally through that strip, and repair
then added its buffers there (144 rebuffers and 129 slew buffers in one
20 um square).

Lower adjustments were tried first on the same tree-stage database (scratch
runs of the global-route stage): 30% on M2 left 155 edges over, and 25% on
M2, 20% on M3 and 5% on M4 to M6 left 50, while the router's own figure
for its tightest area rose from 110% to 114% and 115% of what detailed
routing can fill. That only moves the count, so the adjustments stay as they were.

Fix
---

Commit 69537b8: during global placement each slice's distributor
registers are held in the band's lowest 24 um over that slice's column,
within 5 um of its sides, and set free before legalization.

Results, from each run's global-route log and congestion report:

===========================================  ============  ============
Figure                                       R14           R22
===========================================  ============  ============
Edges over adjusted capacity, first route    66            0
Edges over adjusted capacity after repair    118           4
Edges with more wires than real tracks       0             2
Tightest area (router's figure)              113%          114%
Where                                        band middle   over slice 1
Detailed-route violations                    0             0
===========================================  ============  ============

The four edges left over the adjusted capacity lie along the band's top
edge, among the record inputs' hold buffers, each one track over. The two
edges without a real track are horizontal edges over slice 3 (capacity 0),
each crossed by one net from a band buffer to an inverter in the channel
between the slice rows (``net2824``, ``net2828``), where the global route
takes a one-gcell jog; detailed routing routes both with no violation. The
adjustments were not changed. The overflow is not removed entirely, and
those six edges stand as a known weakness in the README.
