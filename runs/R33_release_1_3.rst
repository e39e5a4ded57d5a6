R33: release 1.3
================

Commit c41b0c6 was cloned into an empty folder, beside the lock folder, with
an empty build folder. ``make -j2 signoff SIGNOFF_OPTIONS=--record
PNR_THREADS=8`` ran once: the build of both levels, ``make own-checks``,
then ``signoff`` whole on the slice and on the top, and the power
breakdown. ``make handoff`` followed, then ``signoff run --release`` on
each level with an output folder of its own; the slice's release run ran
beside the top's whole run. The lock check ran in every run. Excerpts:
``runs/excerpts/R33_release_signoff.txt`` and
``runs/excerpts/R33_worst_paths.txt``.

Verdicts
--------

======================================  ==================================================
Run                                     Verdict, as printed
======================================  ==================================================
``export_slice``, whole                 SIGNOFF PASS export_slice: 29 passed; not
                                        applicable: frozen, antenna, rebuilt, levels,
                                        record
``flow_exporter``, whole                SIGNOFF PASS flow_exporter: 29 passed; not
                                        applicable: frozen, antenna, rebuilt, faults,
                                        record
``export_slice``, ``--release``         SIGNOFF PASS export_slice: 30 passed; not
                                        applicable: frozen, antenna, rebuilt, levels
``flow_exporter``, ``--release``        SIGNOFF PASS flow_exporter: 30 passed; not
                                        applicable: frozen, antenna, rebuilt, faults
======================================  ==================================================

The build, the own checks and both whole runs took 56 minutes. The slice's
fault (a memory gate held open) failed the bench as it must, in the whole
and the release run. ``tb/pending`` is empty.

Goals
-----

The goals were committed in 9d8dc70, before the flow and RTL changes and
this run, from the estimate in the plan's section "Power recovery" (R32):
20.4 mW a slice with 8% of room, and the top's own 15.3 mW plus eight such
slices. A development run of the slice had already shown 20.09 mW when they
were written; the bound comes from the estimate, not from that run.

==================  =============================  ============  =============
Goal                Bound                          Slice         Top
==================  =============================  ============  =============
Power               at most 22.0 / 193 mW          20.09 mW      175.34 mW
Placed cells        at most 34,665 / 49,844 (R32)  34,138        48,388
Cell area           at most 5,880.3 / 7,778.5 um2  5,748.2 um2   7,634.8 um2
Setup slack         at least +20 ps                +44.7 ps      +114.4 ps
Hold slack          at least +10 ps                +13.0 ps      +13.4 ps
==================  =============================  ============  =============

Each goal passed in sign-off's goals check (slice 6 of 6 with the die area,
top 9 of 9 with throughput, die area and aspect). The release's own
bounds, 5% under release 1.2 (43.2 and 359.3 mW), are met by far: the slice
draws 55.8% less than R32 and the top 53.8% less.

Before and after
----------------

"Before" is release 1.2's RTL built with release 1.2's flow (R32), "after"
this run. Power is at TT on the sign-off workload, split by
``make power-breakdown``; the flops' clock pins are an estimate from their
Liberty.

==========================================  ==================  ==================
Slice                                       R32 (before)        R33 (after)
==========================================  ==================  ==================
Power                                       45.49 mW            20.09 mW
Memories, Liberty (their clock pins)        28.17 (27.24) mW    3.00 (2.06) mW
Memories, the specification's estimates     12.50 mW            12.50 mW
Flop clock pins (estimate)                  1.85 mW             1.84 mW
Clock-tree buffers                          1.46 mW             1.29 mW
Registers, data                             0.59 mW             0.61 mW
Combinational logic                         0.44 mW             0.41 mW
Repair and port buffers                     0.42 mW             0.36 mW
Hold buffers                                0.03 mW             0.02 mW
Clock gates                                 0.04 mW (42)        0.05 mW (53)
Internal / switching / leakage              30.25 / 1.81 /      5.01 / 1.65 /
                                            0.93 mW             0.93 mW
Placed cells, cell area                     34,665, 5,826.6     34,138, 5,748.2
                                            um2                 um2
Hold buffers, clock-tree buffers            1,119, 867          807, 792
Flops behind a clock gate, mean enable      86.3%, 5.3%         86.3%, 5.3%
duty (by flops)
Memory clock pins gated                     0 of 11             11 of 11
Vt mix (cells): RVT / LVT / SLVT            85.6 / 9.9 /        85.2 / 10.6 /
                                            4.5%                4.2%
Setup / hold slack                          +63.0 / +10.1 ps    +44.7 / +13.0 ps
Drop VDD / VSS                              0.424% / 0.403%     0.126% / 0.153%
==========================================  ==================  ==================

==========================================  ==================  ==================
Top                                         R32 (before)        R33 (after)
==========================================  ==================  ==================
Power                                       379.27 mW           175.34 mW
Eight slices                                363.96 mW           160.73 mW
Own logic                                   15.31 mW            14.61 mW
Repair buffers                              4.91 mW             4.65 mW
Clock-tree buffers                          2.55 mW             2.43 mW
Flop clock pins (estimate), data            2.10, 2.34 mW       2.09, 2.32 mW
Combinational logic                         2.10 mW             1.96 mW
Hold buffers                                0.71 mW             0.46 mW
Placed cells, cell area                     49,844, 7,845.0     48,388, 7,634.8
                                            um2                 um2
Hold buffers, clock-tree buffers            5,264, 1,132        4,066, 987
Flops behind a clock gate, mean enable      97.1%, 16.2%        97.1%, 16.2%
duty (by flops)
Vt mix (cells): RVT / LVT / SLVT            84.3 / 8.4 /        86.3 / 10.2 /
                                            7.4%                3.5%
Setup / hold slack                          +106.9 / +10.0 ps   +114.4 / +13.4 ps
Drop VDD / VSS                              1.71% / 1.70%       0.76% / 0.75%
Latency, skew, port skew                    434.6, 43.5,        434.5, 53.2,
                                            25.6 ps             22.8 ps
Mutants, all / control                      28/30, 18/20        28/30, 18/20
==========================================  ==================  ==================

The slice's mutants caught 28 of 30 (2 others proved equivalent) and 17 of
20 (1 proved equivalent), with the same five survivors as R32. Coverage is
100% of lines at both levels, and 99.4% and 99.5% of branches: the
register file model's branches for a clock edge without its enable are no
longer reached, since the gate stops those edges. The top's drop halved
because its slices draw less.

The memory gates took the memories' Liberty power from 28.17 to 3.00 mW a
slice, 25.17 mW less, as the estimate gave (25.18 mW); their clock pins
now draw 2.06 mW, at the duties of their enables. The 11 gates themselves
draw 0.02 mW. The slice's own logic changed little. On a placement that
differs from R32's, its tree came out with 75 fewer buffers and its repairs
with 312 fewer hold buffers. The share of flops behind a gate (86.3%) and
those gates' mean enable duty (5.3% weighted by flops) are as before,
since no register's gating changed.

What the flow changes did
-------------------------

* Memory gates on the tree. The gates hang one buffer below the root and
  are sized up to ``ICGx5``: 293 hold buffers at the slice's tree stage,
  against 394 in R32 and 730 two buffers below the root in a development
  run.
* Endpoints under 13 ps of hold after routing. The slice's 41 scan inputs
  and the top's 6 endpoints got one buffer each, and the worst hold came
  out at +13.0 ps in the slice (sign-off). The flow's general post-route
  hold repair had bought 780 buffers for the slice's 41 in a development
  run.
* Record registers two levels early at the top. The top's hold buffers
  fell from 5,264 to 4,066, and its cell count and area came under
  release 1.2's.
* Long nets widened after routing. One 230 um net from a repair buffer to
  an inverter read 346 ps of slew at sign-off in a development run of the
  top; the widening now takes it, and the top's electrical check passes.

Worst endpoints
---------------

The five worst setup and hold endpoints per mode of each level are in
``runs/excerpts/R33_worst_paths.txt``.

* Slice setup (+44.7 to +56.0 ps at SS): the compactor's rotated word into
  the collectors' lane parts (23 and 24 cells), the lane sums, and the UDP
  checksum sum, as in release 1.1, and new among them the template SRAM's
  clock gate, whose enable comes from the issue logic's deepest cone and is
  checked at the gate's early clock (+55.2 ps, G6). A stage split in the
  lane sum or faster cells on those cones would raise the first; the
  template gate could hang one level later, for some hold buffers at the
  SRAM's inputs.
* Slice hold (+13.0 to +13.2 ps at FF, both modes): one-cell paths between
  neighbouring registers and scan links, held exactly at the post-route
  margin of 13 ps; a higher margin raises them at one buffer each.
* Top setup (+114.4 to +125.3 ps at SS): the ingress read pointer into the
  other ingress units' ready (21 cells) and the record valids into the
  entry gates. A register on the ready's fan-in would raise the first.
* Top hold (+13.4 to +14.8 ps at FF): distributor flight and steer
  registers and record inputs, again at the post-route margin.
* Shift setup has over 670 ps at both levels; the top's worst are the
  reset inputs' max-delay paths.

Own checks
----------

All passed in ``make own-checks``: the cell reports of every netlist (no
unapproved instance; SLVT share of logic 5.7% in the slice's final
netlist, 4.5% at the top), the placed top's floorplan check with its bad
case, the equivalence of the placed and post-route netlists with the RTL
at both levels (EQUIVALENT), scan shift through all 9 chains of the slice
and all 78 of the top in the final netlists, flat timing at SS (between
registers setup +44.7 ps, hold +34.0 ps; ports setup +122.1 ps, hold
+36.0 ps) and at FF (setup +436.0 ps, hold +13.0 ps; ports hold +19.7 ps)
with every net annotated, the views against flat timing (largest
difference 1.3 ps at SS), the bump feed points, the M4 width check, the
record latency (9 cycles, longest of 584 records) and the invariants in
all twelve runs, each with its bad case. The invariants that now catch
five of the nine surviving mutants (9355b9a) came after this commit and
were run in a scratch clone only.

Not checked
-----------

* The port timing table of the integration notes is release 1.1's views
  (R23); it was not derived again. From the views' Liberty, the record
  inputs must now hold up to 16 ps (FF) and 25 ps (SS) longer after the
  clock edge at the pin, and may arrive up to 11 ps (FF) and 29 ps (SS)
  later, since their registers capture earlier.
* The bench never raises ``scan_en``, so a memory gate whose test enable
  were cut would not be seen (G3).
* The register file model's branches for a clock edge without its enable
  are no longer reached in the bench (branch coverage 99.4%, 313 of 315),
  since the gate now stops those edges.

After the release run
---------------------

Commit c0831d9 took out a filter in the memory clock hanging that never
chose another net, and made the post-route stage extract only after its
wiring changes. ``make all`` from a new build folder on that flow gave the
final DEF, GDS and netlists of both levels byte for byte those of this run,
in 7.8 minutes.
