R30: release 1.2 ECO, development runs
======================================

The release 1.2 change (the inactivity timeout in ticks of 1,024 cycles) was
built as an ECO on the routed slice of release 1.1 and run through the
sign-off on the way. This record covers those development runs; the release
run is R31.

Release 1.1 rebuilt
-------------------

Commit 267a904 (release 1.1) was built from a clean clone with an empty
build folder, and so was the working tree of this change. The slice's and
the top's final GDS and DEF came out byte for byte the same in both builds.
Their hashes are in ``eco/release_1_1.sha256``, and ``make
release-1-1-check`` compares every later build with them.

How the patch came about
------------------------

The first script put an AND with the tick in front of each collector's
"timer is not zero" input to the OR that enables the timer registers. It
found that OR for collector 0 (an OR3 of nonzero, slot and reset) but not
for collector 1, where synthesis had folded the enable into the next-state
gates (an AO32 per bit whose hold term relies on "not zero implies
decrement"). An AND there would have cleared a timer between ticks. The
ECO therefore leaves the released logic alone and puts each collector's 16
timer registers behind a clock gate of their own, opened by the tick, the
slot or the reset. The script finds the slot and reset nets as the inputs
of the OR in front of all 16 timer registers whose fan-in is only the slot
registers of cycle 6, and only the reset register through buffers and an
even number of inversions.

Four faults of the script were found and mended on the way:

============================================  ===============================================
Seen                                          Cause and fix
============================================  ===============================================
The scan trace ended after 21 registers       hold buffers on the shift path; the trace now
                                              follows buffers to the next scan input, and the
                                              counter goes in front of the second register
Hold -61.4 ps at the timers' scan inputs      the ICGx1 gate on the leaf net with 16 loads put
before repair (94 hold buffers)               the timers 130 ps late; the gate is now ICGx3
                                              and takes its clock one level up the tree, in
                                              place of the leaf buffer: hold +10.4 ps before
                                              repair, so no buffer is added
6 released cells moved 1 to 3 sites in the    the cells were locked only after the repair;
hold repair's legalization                    they are now locked before it
Sign-off's parasitics check: 23 nets partly   new register names written as bus bits in the
annotated                                     DEF; they now keep the bracket escaped as the
                                              released registers do
============================================  ===============================================

Result of the ECO stage (``build/eco/export_slice/pnr/10_eco.log``):
43 cells added (10 scan flops, 29 cells of increment, clear and tick, an
OR3 and an ICGx3 for each collector), 213 fill and decap cells removed where
they went and the gaps filled again by the final stage, no released cell
moved or resized, chain 4 longer by 10 flops, 58 nets routed again by the
script. Setup +53.6 ps and hold +10.4 ps at the flow's own report, against
+53.7 and +10.4 for release 1.1.

Equivalence and own checks
--------------------------

* ``make eco-equiv``: the ECO's final netlist is EQUIVALENT to the patched
  RTL (12.6 s, scan held off). ``make eco-equiv-bad``: the released slice
  against the patched RTL ends INCONCLUSIVE with no proof (95 s), which the
  rule counts as refused, as for the other bad cases.
* ``make eco-scan-shift``: 9 of 9 slice chains and 78 of 78 top chains
  shift, with the slice's chain 4 at 1,056 flops. With the released chain
  file the slice fails 8 passed, 1 failed.
* ``make eco-flat-timing``: flat timing with the changed slice passes at SS
  (setup +53.6 ps, hold +33.2 ps between registers) and FF (hold +10.4 ps).
* The cell report of the ECO's final netlist passes: no unapproved
  instance, SLVT share of logic 4.8%.

Sign-off of the slice's ECO configuration
-----------------------------------------

A whole run (``build/signoff/eco_slice_whole1``) passed 28 checks and failed
two: mutants, because ``[[mutants.keep]]`` named the top module, which
sign-off refuses, and record, since ``runs/signoff.csv`` had no row for the
ECO configuration yet. Both were configuration faults and are mended. The
bench of this run was the first bench patch; the patch was extended
afterwards (E3, E4, E9 in ``doc/design_review.rst``).

====================================  ================  ================
Figure                                R29 (1.1)         R30 (ECO)
====================================  ================  ================
Setup / hold slack                    +54.1 / +10.4 ps  +54.1 / +10.4 ps
Drop VDD / VSS                        0.424% / 0.403%   0.424% / 0.403%
Power                                 45.5 mW           45.4 mW
Clock skew, port skew                                   22.6, 7.6 ps
frozen                                n/a               ports, pins, pin
                                                        order, outline,
                                                        placement kept
cells added, moved, nets rerouted     n/a               43, 0, 77
====================================  ================  ================

The goals (at most 63 cells added, none moved, at most 80 nets routed
again) were written into the configuration after the first development run
of the ECO stage, which had printed 43 cells and 58 nets of its own, and
before any sign-off run measured them. The cell count is the design's; the
58 nets came from that run, not from a count made beforehand. The goals
hold. The router touched 77 nets where the script named
58, so the estimate's margin of 22 for neighbours was nearly used up.
