R37: release 1.4.1
==================

Release 1.4.1 is release 1.4's layout signed off at both speed grades on the
corrected core reset testbench, which is now locked. No RTL, constraint or
layout changed. Commit c4f3183 was cloned into an empty folder beside the
lock folder, with an empty build folder, and we ran ``make -j2 signoff
SIGNOFF_OPTIONS=--record PNR_THREADS=8`` (the build, ``make own-checks``,
``signoff`` whole on the four configurations and the power breakdown),
then ``make handoff``, then ``signoff run --release`` on each configuration
with an output folder of its own, the two slices side by side and then the
two tops. The lock check passed in every run. Excerpts:
``runs/excerpts/R37_release_signoff.txt``.

The bench
---------

The lock's ``tb/flow_exporter_tb.sv`` now waits, after its flushes, for the
export bus to stay idle for 300 inject cycles before ``exp_ready`` falls
(it fails if the bus is still busy 20 us after the flushes), and it checks
each of the eight queued records by its serial number. That is R34's
corrected text. It was copied in with ``rsync -rl --exclude pending``, and
``tb/pending`` was emptied: all nine rows were the ``core_reset`` run at
909 ps or the checks that needed it (coverage, mutants, its two gate-level
runs and the top's levels check), and nothing fails under any of them.

The corrected run was then shown failing on two bad copies of the RTL at
909 ps (``make core-reset-bench-bad``, in CI and in ``make own-checks``):

========================================  ===================================================
Bad copy                                  First failing check of the ``core_reset`` run
========================================  ===================================================
``core_reset_clears_arbiter.sed``: the    the bus protocol check, at the run's first
core reset also clears the export         mid-traffic reset (1.3 ns pulse): "no word offered
arbiter                                   inside a message while exp_ready is high", then
                                          "exp_sop inside a message" and the watchdog
``core_reset_loses_message.sed``: after   "core_reset: 7 of 8 messages queued before a core
a core reset under back-pressure, the     reset left before it ended" and "the message of
next message not yet offered leaves the   collector 1.0 queued before the core reset did not
arbiter with ``exp_valid`` low            leave before it ended", nothing else
========================================  ===================================================

The first bad copy never reaches the queued-message checks, since the
run's earlier resets already break the bus. The second shows that the new
serial check sees a lost message. ``make core-reset-alignment`` and its bad
case stay as they were.

``make core-reset-seeds`` runs the locked bench's ``core_reset`` run at
seeds 1 to 40 at both core periods. On c4f3183's sources all 80 runs
passed (R34's bench failed 7 seeds at 909 ps and seed 36 at 1.0 ns)::

    period 0.909 ns: 40 of 40 runs passed, seeds 1 to 40
    period 1.0 ns: 40 of 40 runs passed, seeds 1 to 40
    seeds: 80 of 80 runs passed
    SEEDS PASS

Verdicts
--------

=================================  ====================================================
Run                                Verdict, as printed
=================================  ====================================================
``export_slice``, whole            SIGNOFF PASS export_slice: 29 passed; not
                                   applicable: frozen, antenna, rebuilt, levels, record
``flow_exporter``, whole           SIGNOFF PASS flow_exporter: 29 passed; not
                                   applicable: frozen, antenna, rebuilt, faults, record
``export_slice_1100``, whole       SIGNOFF PASS export_slice_1100: 28 passed; not
                                   applicable: frozen, antenna, rebuilt, levels,
                                   faults, record
``flow_exporter_1100``, whole      SIGNOFF PASS flow_exporter_1100: 29 passed; not
                                   applicable: frozen, antenna, rebuilt, faults, record
``export_slice``, ``--release``    SIGNOFF PASS export_slice: 30 passed
``flow_exporter``, ``--release``   SIGNOFF PASS flow_exporter: 30 passed
``export_slice_1100``,             SIGNOFF PASS export_slice_1100: 29 passed
``--release``
``flow_exporter_1100``,            SIGNOFF PASS flow_exporter_1100: 30 passed
``--release``
=================================  ====================================================

All four configurations are signed off, whole and with ``--release``. The
whole runs list record as not applicable because ``--record`` wrote it,
and the 1.1 GHz configurations have no fault entries of their own (the
slice's planted fault runs in the 1.0 GHz configuration), as in R36. ``make signoff`` took 69 minutes, ``make handoff`` under one more,
the slices' release runs 23 minutes side by side and the tops' 37 and 42,
for 135 minutes in all. Every own check passed in ``make signoff``, its
twelve bad cases among them.

The layout is release 1.4's: the final DEF and GDS of both levels have the
hashes of ``releases/release_1_4.sha256``, taken from R36's build, and
``make release-1.4`` rebuilt commit da58e56 and matched them from an empty folder.

Figures
-------

Every figure of the layout equals R36's, and ``--record`` left
``runs/signoff.csv`` unchanged. What is new is that mutants and coverage
now run at 909 ps:

=============================  ======================  ======================
Figure                         1.0 GHz                 1.1 GHz (909 ps)
=============================  ======================  ======================
Setup (SS), slice / top        +122.6 / +104.5 ps      +31.6 / +13.5 ps
Hold (FF), slice / top         +13.1 / +13.4 ps        +13.1 / +13.4 ps
Power, slice / top             20.26 / 177.11 mW       20.52 / 179.28 mW
Throughput (workload run)      198.5 Gb/s              199.3 Gb/s
Lines / branches, slice        100% / 99.4%            100% / 99.4%
Lines / branches, top          100% / 99.5%            100% / 99.5%
Mutants, slice (all, control)  28 of 30, 17 of 20      28 of 30, 17 of 20
Mutants, top (all, control)    28 of 30, 18 of 20      28 of 30, 18 of 20
=============================  ======================  ======================

The surviving mutants are the same nine at both grades and the same as in
R36: in the slice the drain's ``words_active`` and the queue's RUN term in
``read_fire`` stuck at 1, the offset tracker's reset and
``read_data_valid``'s reset value, and ``length_load``'s reset value; at
the top a merge lane's ``slot_end`` bit, the configuration gate's enable,
the drain's ``drain_read_data_valid`` and its DERIVE condition. Which of
them no check can see, and which the own invariants catch, is in R33.

The placed cells (slice 34,364, top 50,539), the cell area (5,808.7 and
7,839.5 um2), the SLVT share (6.3% and 8.9%) and 0 unapproved instances in
every netlist are R36's. R36 gave the hold buffers as 846 in the slice and
6,016 at the top; the final DEF of both builds holds 831 and 6,013
instances named ``hold*`` (the power breakdown of either build reads the
same), so R36's two figures were miscounted. Release 1.4's goals are
still met.

What failed or went unchecked
-----------------------------

* CI was not timed from a fresh clone of this release; its last time is
  R36's 13.7 minutes for 3478568. The bench's bad cases add about 40 s.
* The first bad copy fails before the run's queued-message checks (above).
* Release 1.3's hold-buffer counts disagree between its own record (807 and
  4,066) and R36's table (848 and 4,072); release 1.3's build was not
  kept, so they were not counted again.
