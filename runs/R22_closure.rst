R22: both levels from a clean checkout, signed off whole
========================================================

Commit ed22bbf was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_OPTIONS=--record`` ran once: both levels to GDS
(7.5 minutes), ``make own-checks`` (6 minutes), then ``signoff`` whole on
the slice (15 minutes) and on the top (33 minutes). ``runs/signoff.csv`` is
the one that run wrote. Excerpts: ``runs/excerpts/R22_export_slice_signoff.txt``,
``R22_flow_exporter_signoff.txt`` and ``R22_own_checks.txt``.

Verdicts
--------

* ``export_slice``: SIGNOFF PASS, 28 checks passed (not applicable: frozen,
  antenna, rebuilt, levels, faults, record). The new goal on the die area
  passed at 16,354 um2.
* ``flow_exporter``: SIGNOFF OPEN, 28 passed, open only on drc, whose one
  failing rule is M4.W.3 (2,751 markers in the 356 of 1,776 windows the
  deck ran on), the ``tool:`` row of ``signoff/pending``. The own check
  ``make memory-m4`` stands in: 50,080 markers inside the memories'
  outlines in the slices, 0 outside. The goals passed 4 of 4: throughput
  198.5 Gb/s, die area 175,862 um2 and aspect 1.3004 (at least 1.29 and at
  most 1.31).

The latency goal and the ``outline`` row are gone from ``signoff/pending``
with the revised limits; the latency is the own check ``make latency`` (9
core cycles, bound 10).

Figures against R12 and R14
---------------------------

=========================================  ==============  ==============
Figure                                     Before          R22
=========================================  ==============  ==============
Slice setup / hold, sign-off               +53.6 / +10.3   +54.1 / +10.4
Top setup / hold, sign-off                 +91.1 / +12.9   +115.3 / +14.0
Top shift setup / hold, sign-off           +884.2 / +12.9  +649.2 / +14.0
Flat timing SS setup, between registers    +48.4           +53.7
Flat timing FF hold, between registers     +10.4           +10.4
Flat timing, top ports SS / FF hold        +37.7 / +15.1   +26.0 / +14.4
Slice IR drop VDD / VSS                    0.398 / 0.381%  0.398 / 0.381%
Top IR drop VDD / VSS                      1.71 / 1.70%    1.71 / 1.70%
Top power (workload)                       377.7 mW        378.4 mW
Top clock latency / skew / port skew       412 / 33 / 19   407 / 49 / 22
Worst slew at sign-off, top, SS            (passed)        272.4 ps
Hold buffers, top / slice                  5,870 / 1,524   5,232 / 1,471
Global route, edges over capacity          118             4 (+2, R18)
Detailed-route violations                  0               0
=========================================  ==============  ==============

The clock figures are in ps, over the top's own registers. Every margin
that the closure was asked to keep is at least as large as before. The
top's flat port hold at SS fell from 37.7 to 26.0 ps and at FF from 15.1 to
14.4 ps, because the ingress registers now capture about 12 ps early
(R17); the top's shift-mode setup slack fell from 884 to 649 ps of its
5 ns cycle; the top's clock skew rose from 33 to 49 ps (limit none; port
skew 22 ps against 50).

Own checks
----------

All passed, and each bad case failed as it must: cell reports of every
netlist after the ECO and in the end (0 unapproved instances; SLVT share
slice 4.8%, top 2.8%), the top's placed gate, floorplan check, scan shift
and equivalence, the ECO netlists' equivalence, flat timing at SS and FF,
scan shift through the final netlists (9 of 9 and 78 of 78 chains), the
bump feed points, the M4 check, and the record latency (9 cycles).

The slice's GDS of this build is byte for byte the GDS of an earlier build
of the same flow (R20). The synthesized and placed slice's cell reports run
in CI and were not part of this run.
