R11: slice signed off, first flat timing across both levels
==========================================================

Slice sign-off
--------------

``signoff run signoff/export_slice.toml --record`` ran whole on the slice
layout of commit 8aca10e (M5 straps at 2.7 um, see R10)::

    PASS  ir           2 of 2 items passed
    SIGNOFF PASS export_slice: 27 passed; not applicable: frozen, antenna,
        rebuilt, levels, goals, faults, record

Figures of that run (``runs/signoff.csv``): setup slack +53.6 ps, hold slack
+10.3 ps, static drop 0.398% on VDD and 0.381% on VSS (limit 1%), power
45.47 mW with the specification's macro estimates, coverage of the slice's
RTL where it stands in the top's bench 100% of lines and branches. The run
was repeated on commit 25c7250 on a new machine, from an empty build folder:
the layout came out byte for byte the same (DEF and timing views) and the
verdict and figures were the same. The excerpt is
``runs/excerpts/R11_export_slice_signoff.txt``.

Flat timing
-----------

``make flat-timing`` reads both final netlists and every slice's
parasitics by path (``read_spef -path u_slice_N``) into one session a
corner, with the top's functional constraints and the slices' memory
derates, and judges register-to-register paths; paths from and to the
top's ports are reported against the flat reference, and every net must
be annotated. On the top of commit 65ebab9:

======== ==================== ==================== ==============================
Corner   Register to register Port paths           Verdict
======== ==================== ==================== ==============================
SS       setup +48.4, hold    setup +90.2, hold    FLAT slow PASS, 0 unannotated
         +33.1 ps             -4.0 ps
FF       setup +434.3, hold   setup +326.0, hold   FLAT fast PASS, 0 unannotated
         +10.4 ps             -4.1 ps
======== ==================== ==================== ==============================

The port paths' hold of -4 ps is against the flat reference, which counts
the slices' registers into the mean clock arrival and so lies about 10 ps
earlier than the top's own; sign-off's slack check, which times the top by
the slices' views, passed them. It is listed as a weakness and was mended in
R12. ``make flat-timing-bad`` leaves out one slice's parasitics and must
print ``FLAT fast FAIL``; it does.

The same runs measure the clocks over both levels' registers, which
sign-off does not (its figures count one level's registers):

======== ========= ================================ =========
Clock    Corner    Insertion delay min / mean / max Skew
======== ========= ================================ =========
clk_core SS        356.3 / 409.6 / 445.2 ps         88.9 ps
clk_core FF        208.4 / 240.6 / 259.2 ps         50.8 ps
clk_inj  SS        333.0 / 360.4 / 386.4 ps         53.3 ps
clk_inj  FF        196.9 / 209.9 / 220.1 ps         23.3 ps
======== ========= ================================ =========

The top's port registers lay within 28.2 ps (SS) and 10.6 ps (FF) of the
top's mean arrival. The excerpt is ``runs/excerpts/R11_flat_timing.txt``.
