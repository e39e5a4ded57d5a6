R02 and R03: first placements and the cost of scan stitching
============================================================

These were development runs at four collectors, while the slice's RTL was
still being finished, on the flow of commits 2f3b9b6 (placement) and
ac233cb (stitching).

Placement with ideal clocks gave the slice -4.1 ps (one checksum adder
path) and the top -81.9 ps. The top's path ran from a flight register in
the north band to slice 4's input register, over the north row on M7 with
no repeater, which the plan's risk list expected.

Stitching the chains by location then cost the slice 27 ps: each SDFH
flop has only QN, so every SI load lands on a QN net that also drives
logic, and the critical nets picked up 10 to 14 fF (``rotated_s8[235]``'s
net carried 13.8 fF). The top lost 17.5 ps the same way.

================ ========= ========== ==========
Level            Placed    Stitched   Cause
================ ========= ========== ==========
export_slice     -4.1 ps   -22.9 ps   SI loads on critical QN nets
flow_exporter    -81.9 ps  -19.5 ps   band wire to the south row
================ ========= ========== ==========

At two collectors (R04) both levels shrank, the top's south-row wire became
shorter and its slack positive. Timing repair after the clock tree is left
to buffer the SI branches off critical nets.
