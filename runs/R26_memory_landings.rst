R26: the slice's landings on the memories' supply bars
======================================================

Release 1.0 (R24) left the top open on drc rule M4.W.3, with 2,751 markers
in the windows checked, and ``signoff/pending`` called it a fault of the
command. It was not. Every marker was one of the slice's own M4 pads where
an M5 strap lands on a memory's 96 nm M4 supply bar. The grid generator
draws there its power via ``via4_5_216_96_2_1_250_58``: two rows of
216 x 24 nm cuts on a pad of 216 x 96 nm, as tall as the bar. M4.W.3
forbids an M4 height that is an even multiple of the 24 nm minimum (48, 96,
... 480 nm). In the slice's own run the pads lie inside the memories' LEF
pins, which the sign-off takes as the abstract's own shapes, so they merge
with the bar. At the top the memories are not drawn and each pad stands
alone. The memory's real layout is what an integrator merges under it, so
the slice's GDS must be clean without it, and the fix belongs in the slice's
grid.

Trial
-----

Seven landings were drawn alone (M4 pad, V4 cuts, a length of M5 strap)
and run through the kit's deck. Only the stock two-row pad broke a rule
(M4.W.3, both vertical edges). Pads of 24, 38 and 72 nm with one row of
cuts, on or off the 24 nm grid, passed every M4 and V4 rule. The deck codes
the V4 enclosure rule so that a cut flush with its pad passes, and checks
M4's grid in x only, so the choice was made on the design rules as written
rather than on what the deck catches:

* a pad height that is an odd multiple of 24 nm (a one-row pad is 38 nm),
* 11 nm or more of M4 beyond the cut on two opposite sides, which a 24 nm
  pad cannot give (the cut spans the strap's full 216 nm width, so the
  sides along the strap have none),
* horizontal edges on the 24 nm grid, and the cut inside the bar.

A pad of 72 nm, flush with the bar's upper edge (the bar spans 384 to
480 nm from the memory's origin, so the pad spans 408 to 480 nm) with the
cut in its middle (24 nm of M4 above and below), meets all three. Two rows
of cuts need 82 nm, which fits no odd multiple of 24 nm inside the 96 nm
bar, so each landing keeps one cut. Its area is 0.0156 um2 (minimum
0.002 um2).

Fix
---

``flow/export_slice/pdn.tcl`` runs the generator as before and then finds,
by query, every M4-to-M5 via of VDD and VSS whose pad lies inside a
memory's outline, checks that the pad is the bar's height, and puts the
one-row via ``memory_landing_m4_m5`` in its place, 12 nm higher. All 3,130
landings of the slice were replaced. No cell moved: the synthesized,
routed and final netlists are byte for byte those of R24, and the slack in
the router's own reports is unchanged (slice +53.7 / +10.4 ps, top +118.2 /
+14.0 ps at the final stage).

Pictures of one landing (``make build/export_slice/final/landing.png``,
from ``scripts/landing_picture.py``, which draws the bar's outline from the
memory's LEF): ``runs/excerpts/R26_landing_before.png`` (R24's layout) and
``runs/excerpts/R26_landing_after.png``.

Results
-------

Whole ``signoff`` runs on both levels, on the development build of commit
50b7855 (excerpts ``runs/excerpts/R26_export_slice_signoff.txt`` and
``R26_flow_exporter_signoff.txt``):

=========================== ======================== ==========================
Figure                      R24 (release 1.0)        R26
=========================== ======================== ==========================
V4 cuts a landing           2 (pad 96 nm)            1 (pad 72 nm)
Slice verdict               SIGNOFF PASS, 28 passed  SIGNOFF PASS, 29 passed
Slice drc, lvs, grid        pass                     pass
Slice drop VDD / VSS        0.398% / 0.381%          0.424% / 0.403%
Slice setup / hold          +54.1 / +10.4 ps         +54.1 / +10.4 ps
Top drc                     open: M4.W.3, 2,751      pass, no rule beyond the
                            markers                  stock ones
Top setup / hold            +115.3 / +14.0 ps        +115.3 / +14.0 ps
Top drop VDD / VSS          1.71% / 1.70%            not measured here (below)
=========================== ======================== ==========================

The slice's drop rose by 0.026 and 0.022 points, because each landing now
has one cut instead of two. The worst points stay on the register files'
bars (2.97 mV at ``u_queue.g_storage[2]``), and the limit is 1%. The top's
drc run notes that nothing fails under the pending row, so the row is
removed from ``signoff/pending`` with this record.

The top's run was started beside the slice's, to save time, and so it read
no finished slice run: ``levels`` failed ("no run of its own has judged this
GDS"), the slices counted no power (14.7 mW in place of 378.4 mW), the
``record`` check failed on that power, and the top's drop (0.56%) left the
slices' current out. Every other check passed. The sign-off's own help says
to run the block whole and then the top, as ``make signoff`` does. Release
1.1 (R29) ran them in that order and gives the top's verdict, power and
drop.

``make memory-m4`` now fails on any marker, inside the memories too. On
the new top it reads 0 inside and 0 outside (50,080 inside in R22), and its
bad case, a 96 nm pad in the die's corner, still fails.
