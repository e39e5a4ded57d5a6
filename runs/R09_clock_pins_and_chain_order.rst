R09: top clock pins on the north edge, chains reordered by clock leaf
======================================================================

The top needed 16,835 hold buffers in R06, and R06 left the cause open. A
look at the hold violators after the top's tree (before any repair) on the
R06 database gave two causes:

* Every record input bit failed hold by up to 92 ps at SS. The input's
  minimum delay is 0, counted from the mean clock arrival, so the check
  compares the early (0.95) arrival at the reference register with the late
  (1.05) arrival at the capturing one. With 580 ps of insertion delay and
  little common path, the derates alone cost about 55 ps.
* Most shift links crossed from one clock leaf to another, so each link
  paid the derate on the part of the tree that its two flops do not share.

Clock pins (commit 3b4ca13)
---------------------------

Both clocks came in on the south edge and crossed both slice rows before
reaching the band, which holds every top register. With the pins at the
middle of the north edge on M7, the mean insertion delay at FF fell from
342 to 266 ps on ``clk_core`` and from 305 to 214 ps on ``clk_inj`` at the
clock tree stage. Hold buffers at the end of the flow fell from 16,835 to
11,054. The chain ends of those buffers were then counted: 7,363 led to a
scan input, 2,607 to a port buffer and 1,060 to a data input.

Two other ideas were tried at the tree stage on the R06 database and
changed nothing: evening out the standing tree, and letting the tree builder
copy clock gates.

Chain order (commit 1ace623)
----------------------------

Each chain now keeps its flops and ports but visits each clock leaf's flops
together, in the order that the chain first met the leaves. A
synchronizer's two stages stay together.

============================== ============= =============
Figure                         export_slice  flow_exporter
============================== ============= =============
leaf changes along the chains  5,811 → 1,127 7,688 → 936
hold buffers, end of flow      4,016 → 1,928 11,054 → 5,605
final setup / hold slack, ps   +89.6 / +9.5  +142.6 / +6.3
                               → +60.3 /     → +117.7 /
                               +10.5         +4.0
scan shift of the final        9 of 9        78 of 78
netlist (own run)
============================== ============= =============

The slice's setup slack fell by 29 ps. The moved shift nets now reach
farther, and some of them hang on critical flop outputs. It is still met.
