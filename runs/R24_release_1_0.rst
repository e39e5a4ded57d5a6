R24: release 1.0
================

Commit 2509420 was cloned into an empty folder with an empty build folder.
``make signoff SIGNOFF_OPTIONS=--record`` ran once in 62.5 minutes (both
levels to GDS, the own checks, then ``signoff`` whole on the slice and the
top), and then ``make handoff``. ``signoff run --release`` then ran on each
level with an output folder of its own. Excerpts:
``runs/excerpts/R24_release_signoff.txt`` (the whole runs, the own checks
and the hand-off's cell reports), ``R24_export_slice_release.txt`` and
``R24_flow_exporter_release.txt``.

Verdicts
--------

================================  ===================================================
Run                               Verdict, as printed
================================  ===================================================
``export_slice``, whole           SIGNOFF PASS export_slice: 28 passed; not
                                  applicable: frozen, antenna, rebuilt, levels,
                                  faults, record
``flow_exporter``, whole          SIGNOFF OPEN flow_exporter (not signed off): 28
                                  passed; open: drc; not applicable: frozen,
                                  antenna, rebuilt, faults, record
``export_slice``, ``--release``   SIGNOFF PASS export_slice: 29 passed; not
                                  applicable: frozen, antenna, rebuilt, levels,
                                  faults
``flow_exporter``, ``--release``  SIGNOFF FAIL flow_exporter (not signed off): 29
                                  passed; failed: drc; not applicable: frozen,
                                  antenna, rebuilt, faults
================================  ===================================================

Comparison with the README
--------------------------

Every sign-off figure of the run equals the one the README gives from R22
(commit ed22bbf): slice setup +54.1 ps and hold +10.4 ps, top setup
+115.3 ps and hold +14.0 ps, drop 0.398% and 0.381% in the slice and 1.71%
and 1.70% at the top, power 45.5 and 378.4 mW, the top's clock latency
407.5 ps, skew 48.6 ps and port skew 22.0 ps, and 2,751 M4.W.3 markers. The
``--record`` run left ``runs/signoff.csv`` unchanged. So did every own
check: flat timing (SS setup +53.7 ps and hold +33.2 ps between registers,
FF hold +10.4 ps; top ports SS hold +26.0 ps, FF hold +14.4 ps), scan shift
(9 and 78 chains), the M4 check, the latency (9 cycles), the cell reports
and the view check (1.2, 0.8 and 0.6 ps). The final GDS, DEF and views of
both levels are byte for byte those of R22's build and of the development
build, so no figure of the README had to be corrected.

What is not signed off
----------------------

The top stays open on drc rule M4.W.3, the ``tool:`` row of
``signoff/pending``: the deck does not take the memories inside the slice's
GDS as black boxes at the top, as it does in the slice's own run. The own
check ``make memory-m4`` stands in (0 markers outside the memories). The
release bars allow nothing open, so the top's release run cannot pass while
that row stands.
