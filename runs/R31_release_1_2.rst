R31: release 1.2
================

Commit 1a8936c was cloned into an empty folder with an empty build folder.
``make -j2 signoff-eco SIGNOFF_OPTIONS=--record`` ran once: the release 1.1
build of both levels, the ECO (``make eco``), its own checks (``make
eco-checks``), then ``signoff`` whole on the slice's and then the top's ECO
configuration. ``make handoff-eco`` followed, then ``signoff run
--release`` on each ECO configuration with an output folder of its own.
Excerpts: ``runs/excerpts/R31_release_signoff.txt``.

The clone for the whole runs stood where no lock folder lies beside it, so
their lock check printed N/A. The two ``--release`` runs ran from a second
clone of the same commit, over the same build folder, where the lock check
ran and passed. The build and the whole runs took 51 minutes.

Release 1.1 rebuilt
-------------------

``make release-1-1-check`` found the slice's and the top's GDS and DEF byte
for byte those of the clean build of commit 267a904 (R30), and its bad case
refused the changed slice's GDS. The top's ECO DEF is the same file
(``make eco-top-layout``).

Verdicts
--------

======================================  ===================================================
Run                                     Verdict, as printed
======================================  ===================================================
``export_slice_eco``, whole             SIGNOFF PASS export_slice_eco: 28 passed; not
                                        applicable: lock, antenna, rebuilt, levels,
                                        faults, record
``flow_exporter_eco``, whole            SIGNOFF PASS flow_exporter_eco: 29 passed; not
                                        applicable: lock, antenna, rebuilt, faults,
                                        record
``export_slice_eco``, ``--release``     SIGNOFF PASS export_slice_eco: 30 passed; not
                                        applicable: antenna, rebuilt, levels, faults
``flow_exporter_eco``, ``--release``    SIGNOFF PASS flow_exporter_eco: 31 passed; not
                                        applicable: antenna, rebuilt, faults
======================================  ===================================================

What changed and what stayed
----------------------------

====================================  ================  ================
Figure                                R29 (1.1)         R31 (1.2)
====================================  ================  ================
Slice cells added / removed           n/a               43 / 0
Slice cells moved                     n/a               0
Slice nets routed again               n/a               77
Slice setup / hold slack              +54.1 / +10.4 ps  +54.1 / +10.4 ps
Slice drop VDD / VSS                  0.424% / 0.403%   0.424% / 0.403%
Slice power                           45.5 mW           45.4 mW
Top setup / hold slack                +115.3 / +14.0    +115.3 / +14.0
Top drop VDD / VSS                    1.71% / 1.70%     1.71% / 1.70%
Top power                             378.4 mW          378.3 mW
Top latency, skew, port skew          407.5, 48.6,      407.5, 48.6,
                                      22.0 ps           22.0 ps
Mutants, slice (all / control)        28/30, 17/20      26/30, 19/20 (a)
Mutants, top (all / control)          28/30, 18/20      28/30, 18/20
====================================  ================  ================

(a) The slice's ECO draw is over ``collector_state`` and the slice's top
module only.

The slice's frozen check kept ports, pins, pin order, outline and placement
with 0 changes. The top's, started from release 1.1's final netlist, kept
ports, netlist, clock tree and logic with 0 changes; its DEF is release
1.1's byte for byte. The slice's goals from the estimate (at most 63 cells
added, 0 moved, at most 80 nets routed again) hold; so do the top's (0
cells added, removed or resized). Cell reports of the hand-off netlists: no
unapproved instance; SLVT share 3.1% in the patched RTL's synthesized slice,
4.8% in the ECO slice and 2.8% in the top.

Own checks
----------

All passed in the clean run: the release 1.1 byte check and its bad case;
the top's layout check and its bad case; the cell report of the ECO slice;
the ECO netlist EQUIVALENT to the patched RTL (12.7 s) and the released
slice refused against it (INCONCLUSIVE, no proof, 91.9 s); scan shift of 9
slice chains and of 78 top chains with the changed slice, and the released
chain file refused (8 passed, 1 failed); flat timing with the changed slice
at SS and FF.

Surviving mutants of the slice's ECO draw
-----------------------------------------

Five survive, and none can show at the ports in a state the bench reaches:

* 6: the test enable of ``u_s10_gate`` inverted. In functional mode the
  gate is then always open, and the cycle 10 lane sum loads every cycle;
  it is read only for a slot that is valid in cycle 10, which is its own
  load condition.
* 11: the reset dropped from collector 1's running checksum clear. After a
  reset a collector takes no record before its header is committed, and
  the commit clears the checksum.
* 12: ``length_load`` set to 1 by the reset. The lengths are loaded once
  from the cleared snapshot and loaded again at the next close, before any
  drain reads them.
* 26: bit 1 of ``closed_collector`` stuck at 0. With two collectors the bit
  is always 0.
* 91: ``commit_late`` set to 1 by the reset. One collector's counters are
  cleared once more in the first cycle after the reset, where they are
  already clear.

The survivor of the development run, bit 12 of the timer's decrement
stuck at 0, is caught since the bench's long-timeout cases.
