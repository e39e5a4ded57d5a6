R17: the top's hold buffers
===========================

The top carried 5,870 hold buffers among its 154,692 instances (R14), the
slice 1,524. Each of the top's buffers was traced, on the final layout of
R14 with its extracted wires at SS and FF and the constraints as the repair
read them, to the worst early path through it, and classed by that path's
start and end (scratch scripts, not part of the project; the slice's
buffers were not traced):

=================================  =======  =========  =====  ==============
Class                              Buffers  Area um2   Share  Leakage SS uW
=================================  =======  =========  =====  ==============
Record inputs into the band        5,108    444.1      87.0%  6.57
Band to slice                      0        0          0%     0
Slice to band                      43       3.2        0.7%   0.09
Scan shift (top flop to next SI)   495      39.9       8.4%   0.55
Inside the band                    214      16.9       3.6%   0.29
Other (``exp_ready``)              10       0.8        0.2%   0.02
Total                              5,870    504.8      100%   7.52
=================================  =======  =========  =====  ==============

All 5,375 functional buffers and 495 shift buffers were bought at the fast
corner; 4,406 came at the tree stage and 1,464 at global route. Leakage of
all hold buffers is 3.8% of the top's at SS; their dynamic power was taken
only at the default activity and is not given.

Diagnosis
---------

A typical record bit at FF (``rec2_data[100]`` to its ingress register)
needs 49 ps of data delay from the port, as the sign-off times it, and its
port buffer and wire give 14 ps. The shortfall of 35 ps is made of the 5%
derates on both clock paths with no common-path credit for a port launch
(23.6 ps), the hold uncertainty (10.0 ps), the capture register clocked
later than the reference register (8.6 ps) and the register's hold time
(7.6 ps), less the 14.3 ps. The minimum input delay of 0 ps on the record
inputs is the specification's, and so are the derates and the uncertainty.
The flow then added 27 ps on top: its 15 ps target and a 12 ps extra margin
on the record inputs.

That extra margin hid an error in the flow. The stage at global route read
the constraints before its parasitics, so each port budget counted from the
register whose clock arrived nearest the mean on bare wires, and that
register arrived late once the routes' parasitics were estimated. Read
again on the routes' parasitics (layout of 7_grt, run by hand), the worst
record input's hold fell from 21.9 ps to 7.4 ps.

The other hypotheses were measured and ruled out as the main cause: the
slices' clock pins against the top's tree (the slices' registers lie within
about 20 ps of the top's mean, and no band-to-slice buffer was needed), the
shift paths (8.4%), the 15 ps target (5 ps saved only 69 buffers with the
old reading) and the split between the tree stage and global route.

Fixes
-----

Commit 00b002b, at the causes the flow owns:

* Global route reads the constraints again on its parasitics before it
  repairs, and the 12 ps extra record margin is gone.
* The eight ingress entry clock gates take their clock one buffer level
  higher, so the record registers capture about 12 ps ahead of the mean
  (21.9 ps at most at SS, against the port skew limit of 50 ps). Two levels
  put one register 46.5 ps from the mean and added 851 buffers in the band
  (scratch run), so one level was kept.
* The port buffers are RVT BUFx2. Left to choose, the flow had put SLVT
  BUFx3, the fastest buffer of the list, in front of inputs that need more
  delay.
* The top's repair aims at 16 ps, since the extracted layout came out up to
  3 ps under the target of the repair at global route.

Tried and left out: hold repair on the extracted wires as the means to the
target. The router's repair started from one shift path 0.01 ps under a
12 ps target and inserted 1,296 buffers (13 ps target: 1,594 cells for a
path at 12.0 ps). It stays in the ECO stage as a guard below 5 ps, where it
has not acted.

The cause that remains is the specification's record budget. Each 10 ps of
minimum input delay that the flow cache can guarantee saves about 800
buffers (a scratch run with 30 ps: 3,462 buffers in all); the integration
notes state it.

Before and after
----------------

Layouts of R14 (2ede73a) and R22 (ed22bbf). Counts, area and power are
of the top's cells named ``hold*`` in the final netlist, with each run's
extracted wires; leakage is at SS, and the total at the default activity
(no activity file was read, so it only compares the two layouts).

==============================================  =========  =========
Figure                                          R14        R22
==============================================  =========  =========
Hold buffers, top                               5,870      5,232
Their area                                      504.8 um2  457.8 um2
Their leakage, SS                               7.52 uW    6.97 uW
Their power, default activity                   0.463 mW   0.420 mW
Hold buffers, slice                             1,524      1,471
Worst hold at sign-off, top                     +12.9 ps   +14.0 ps
Worst setup at sign-off, top                    +91.1 ps   +115.3 ps
Worst hold at sign-off, slice                   +10.3 ps   +10.4 ps
==============================================  =========  =========

On the way, builds of the same flow with other settings gave: 5,945
buffers with a 15 ps target and a 13 ps post-route target (852 of them
placed after routing), 6,243 with a 10 ps target before routing, 5,928 with
the RVT port buffers added, and 6,733 with the column regions of R18 and a
13 ps post-route target; the 16 ps target with the post-route repair as a
guard gave the 5,232 above. The slice gained from the corrected reading at
global route alone; its own buffers were not traced.
