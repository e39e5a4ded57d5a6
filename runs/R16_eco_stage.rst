R16: the post-route ECO as a stage of its own
=============================================

In R14 the widening of slow slice inputs ran inside the detailed-route
stage: it could not be redone without routing again, it wrote no database
or netlist of its own, and no cell report or equivalence check ran on what
it changed.

Fix (commits 2501556 and 0945c6b): a stage ``8_1_eco`` between detailed
routing (``8_drt``) and the final stage, in ``flow/common/eco.tcl``. It
reads the routed database and writes its own database, DEF, netlist
(``8_1_eco.v``) and log. In rounds, it extracts the routed wires as the
sign-off does (R15), reads the constraints again on them, widens every
slice input over 288 ps on M7 and routes those nets again, until a round
changes nothing; a widened net that came out slower goes back to the
default rule. After that it checks hold on the extracted wires and repairs
only below a guard of 5 ps (R17 gives why the repair is not used to reach
the target). The final stage adds fill to the ECO's database.

``make cells-eco-export_slice cells-eco-flow_exporter`` writes the cell
report of each ECO netlist, and ``make equiv-eco`` proves both equal to the
RTL with scan held off. Both are part of ``make own-checks``.

Results in R22 (commit ed22bbf, clean checkout):

==============================================  ==========  ===========
Figure                                          Slice       Top
==============================================  ==========  ===========
Slice inputs over 288 ps, first round           none        0
Nets widened, reverted                          none        0, 0
Worst hold on the extracted wires               not set     14.0 ps
Hold repair (guard 5 ps)                        not set     not needed
Cell report of ``8_1_eco.v``: unapproved        0           0
SLVT share of logic                             4.8%        2.8%
Equivalence of ``8_1_eco.v`` with the RTL       EQUIVALENT  EQUIVALENT
==============================================  ==========  ===========

On this layout the ECO changed nothing: the column regions of R18 shortened
the south row's M7 nets, so none came near the threshold. On the way there
(development builds of the same flow before the column regions) it widened
4, 30 and 3 nets in two or three rounds, and on the first build that judged
with the new extraction and the old 215 ps threshold it widened 127 and
reverted 1, which is what made the threshold rise. The slice sets no
threshold and no hold guard, so its stage only writes its database,
netlist and log.
