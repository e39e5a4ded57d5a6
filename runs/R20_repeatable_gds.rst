R20: the same layout gives the same GDS
=======================================

A GDS written twice from one DEF differed in its header, because the stream
format records when the library and each cell were written. The sign-off's
levels check compares the slice's GDS that the top was built on with the
slice's own signed-off GDS, so every rebuild of the slice asked for the
slice's whole sign-off again before the top's could pass (R14).

Fix (commit 1e5ba2a): ``flow/common/gds_merge.py`` writes the GDS with
KLayout's ``gds2_write_timestamps`` off, so every date field is zero.

Check, on the slice's final DEF of R14 (run by hand, not part of ``make``):

============================================  =====================
Comparison                                    Result
============================================  =====================
Two merges of one DEF, two seconds apart      ``cmp``: identical
New GDS against the GDS of R14                ``LayoutDiff``: same
                                              shapes and cells
============================================  =====================

The final run (R22) rebuilds both levels from an empty build folder; the
slice's GDS there is compared again with the one of an earlier build of the
same commit.
