R36: release 1.4
================

Commit da58e56 was cloned into an empty folder beside the lock folder, with
an empty build folder. ``make -j2 signoff SIGNOFF_OPTIONS=--record
PNR_THREADS=8`` ran once: the build of both levels, ``make own-checks``
(the invariants of 9355b9a among them), ``signoff`` whole on the four
configurations, the two slices side by side and then the two tops, and the
power breakdown. It took 77 minutes. ``make handoff`` followed, with the
views and constraints of both grades, then ``signoff run --release`` on
each configuration with an output folder of its own, the two slices side by
side and then the two tops. The lock check ran in every run. The final DEF
and GDS of both levels are the same bytes as the development build of
49f2762 (R35). Excerpts: ``runs/excerpts/R36_release_signoff.txt`` and
``runs/excerpts/R36_worst_paths.txt``.

Verdicts
--------

=================================  ====================================================
Run                                Verdict, as printed
=================================  ====================================================
``export_slice``, whole            SIGNOFF PASS export_slice: 29 passed; not
                                   applicable: frozen, antenna, rebuilt, levels, record
``flow_exporter``, whole           SIGNOFF PASS flow_exporter: 29 passed; not
                                   applicable: frozen, antenna, rebuilt, faults, record
``export_slice_1100``, whole       SIGNOFF OPEN export_slice_1100: 24 passed; open:
                                   bench, coverage, mutants, gatesim
``flow_exporter_1100``, whole      SIGNOFF OPEN flow_exporter_1100: 24 passed; open:
                                   bench, coverage, mutants, gatesim, levels
``export_slice``, ``--release``    SIGNOFF PASS export_slice: 30 passed
``flow_exporter``, ``--release``   SIGNOFF PASS flow_exporter: 30 passed
``export_slice_1100``,             SIGNOFF FAIL export_slice_1100: 25 passed; failed:
``--release``                      bench, coverage, mutants, gatesim
``flow_exporter_1100``,            SIGNOFF FAIL flow_exporter_1100: 25 passed; failed:
``--release``                      bench, coverage, mutants, gatesim, levels
=================================  ====================================================

The whole runs of the 1.1 GHz grade also list frozen, antenna, rebuilt,
faults and record (and the slice's levels) as not applicable, the record
because ``--record`` wrote their first rows. ``make signoff`` took 77
minutes, ``make handoff`` one more, the slices' release runs 24 minutes side by side
and the tops' 37 and 39, for 141 minutes in all. The slice's fault (a memory gate
held open) failed the bench as it must in the release run of the 1.0 GHz
slice.

The 1.0 GHz configurations are signed off. The 1.1 GHz configurations are
open only on the rows of ``tb/pending``: the locked bench's ``core_reset``
run, which fails at 909 ps for the bench's reason (R34), and the checks
that need every bench run to pass (coverage and mutants, which then do not
run, and that run's two gate-level simulations), and at the top the levels
check, which reads the slice's open run. With ``--release`` an open item
fails, so those runs end in SIGNOFF FAIL on the same rows and nothing else.
Every other check of the 1.1 GHz grade passed, slack among them.

Goals
-----

The goals were committed in 23657d0, before the first development run at
the grade, from release 1.3's figures with 5% of room.

==========================  ===================  ===============  ===============
Goal                        Bound                Slice            Top
==========================  ===================  ===============  ===============
Power at 1.0 GHz            21.1 / 184.1 mW      20.26 mW         177.11 mW
Placed cells                35,845 / 50,807      34,364           50,539
Cell area                   6,035.6 / 8,016.5    5,808.7 um2      7,839.5 um2
Setup at 1.0 GHz            at least +20 ps      +122.6 ps        +104.5 ps
Hold, both grades           at least +10 ps      +13.1 ps         +13.4 ps
Throughput at 909 ps        at least 190 Gb/s    199.3 Gb/s       199.3 Gb/s
==========================  ===================  ===============  ===============

Each goal passed in sign-off's goals check at both grades. Setup at the
1.1 GHz grade is +31.6 ps in the slice and +13.5 ps at the top.

Before and after
----------------

"Before" is release 1.3's layout (R33), at 1.0 GHz from R33 and at 909 ps
from R34. Hold and clock-tree buffers are the instances named ``hold*``
and ``clkbuf*`` in the final DEF.

====================================  ===================  ===================
Figure                                Release 1.3          Release 1.4 (R36)
====================================  ===================  ===================
Slice setup, 1.0 GHz / 909 ps (SS)    +44.7 / -46.3 ps     +122.6 / +31.6 ps
Slice failing endpoints at 909 ps     52, -579.7 ps        0
Top setup, 1.0 GHz / 909 ps (SS)      +114.4 / +23.4 ps    +104.5 / +13.5 ps
Top failing endpoints at 909 ps       8, min period        0
Hold, slice / top (FF, both grades)   +13.0 / +13.4 ps     +13.1 / +13.4 ps
Shift setup, slice / top (SS, ps)     +2,582.7 / +672.4    +2,644.7 / +740.6
Slice power, 1.0 GHz / 909 ps (TT)    20.09 / 20.34 mW     20.26 / 20.52 mW
Top power, 1.0 GHz / 909 ps (TT)      175.34 / 177.4 mW    177.11 / 179.28 mW
Placed cells, slice / top             34,138 / 48,388      34,364 / 50,539
Cell area, slice / top                5,748.2 / 7,634.8    5,808.7 / 7,839.5
SLVT / LVT / RVT logic, slice         5.7 / 13.1 / 81.3%   6.3 / 15.3 / 78.4%
SLVT / LVT / RVT logic, top           4.5 / 12.8 / 82.7%   8.9 / 12.3 / 78.8%
Hold buffers, slice / top             848 / 4,072          846 / 6,016
Clock-tree buffers, slice / top       781 / 987            770 / 1,014
Record latency (own)                  9 cycles             9 cycles
Drop, slice / top (worst rail, 1.0)   0.153% / 0.756%      0.132% / 0.762%
====================================  ===================  ===================

The top at 909 ps was before timed on the slice's release 1.3 view and
power at the top is eight slices plus its own (14.73 mW before at 909 ps).
The SLVT share of logic in every netlist stays far under the
specification's 35%: slice 2.5% synthesized, 6.3% placed, routed, after the
post-route stage and final; top 0.8%, 3.6%, 8.9%, 8.9% and 8.9%, with 0
unapproved instances in all ten.

Other figures of the release: mutants 28 of 30 and 17 of 20 in control in
the slice, 28 of 30 and 18 of 20 at the top, and 100% of lines with 99.4%
and 99.5% of branches (the 1.0 GHz runs); throughput 198.5 Gb/s at 1.0 GHz;
flat timing at 909 ps +31.3 ps between registers and +26.6 ps at the top's
ports (SS), hold +13.1 ps (FF); port skew 33.0 ps (limit 50 ps).

Worst endpoints at the 1.1 GHz grade
------------------------------------

Slice, setup (SS): the drain's UDP sum from its operand register (+31.6 and
+33.0 ps, 14 and 15 cells), the compactor into the lane parts (+35.7 and
+38.0 ps, 22 cells) and the UDP sum again (+42.1 ps). Both are adder chains;
a carry-select form of the UDP sum, or SLVT full adders along the
compactor's chain (6.3% SLVT now), would add most. Slice, hold (FF): five
register-to-register paths at +13.1 to +13.2 ps, all at the post-route
step's 13 ps target; a higher target would raise them at the cost of
buffers.

Top, setup (SS): ``rec1_valid`` into ``u_ingress_1.count[1]`` (+13.5 ps, 11
cells), then ``rec0_valid`` into the count, ``rec_ready`` and the entry
gates (+40.0 to +53.2 ps). These are record inputs behind hold buffers,
with the specification's 400 ps input delay; a guaranteed minimum delay
from the flow cache would let those buffers go and return the time. Top,
hold (FF): arbiter storage and distributor flight and steer registers at
+13.4 to +14.5 ps, at the post-route target. Shift setup is led by the
core reset's bound (+740.6 ps) and the scan outputs (+2,633 ps and more),
shift hold by the same paths as in function. The five worst of each mode
and check at both grades are in the excerpt.

What failed or went unchecked
-----------------------------

* The 1.1 GHz configurations are open, and fail with ``--release``, on the
  locked bench's ``core_reset`` run and the checks that need it (above).
  They ran no mutants and no coverage; the 1.0 GHz runs judge the same RTL.
* The top's placed cells are 268 under the goal; the hold buffers' spread
  between builds (R35) is larger than that.
* CI from a fresh clone of 862a6b4 (this release's sources with the
  records of R34 and R35), with an empty HOME, passed in 17.1 minutes
  beside the release build, and from a fresh clone of 3478568 (these
  records) in 13.7 minutes alone.
