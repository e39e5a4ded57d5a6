R29: release 1.1
================

Commit 267a904 was cloned into an empty folder with an empty build folder.
``make signoff SIGNOFF_OPTIONS=--record`` ran once in 75.6 minutes (both
levels to GDS, the own checks, then ``signoff`` whole on the slice and then
the top), then ``make handoff`` (0.4 minutes, since every view was already
built), then ``signoff run --release`` on each level with an output folder
of its own. Excerpts: ``runs/excerpts/R29_release_signoff.txt`` (the whole
runs and the own checks), ``R29_export_slice_release.txt``,
``R29_flow_exporter_release.txt`` and ``R29_worst_paths.txt``.

The first attempt at the two release runs ran them side by side while the
four drc seeds of R27 were still running. The machine ran out of memory:
the top's run was killed after four minutes, and in the slice's run the
router that the routing check starts was killed (``openroad exited with
-9``), so that check reported an error. Both were run again, one after the
other, with nothing else on the machine. The verdicts below are those of
the second runs.

Verdicts
--------

================================  ===================================================
Run                               Verdict, as printed
================================  ===================================================
``export_slice``, whole           SIGNOFF PASS export_slice: 28 passed; not
                                  applicable: frozen, antenna, rebuilt, levels,
                                  faults, record
``flow_exporter``, whole          SIGNOFF PASS flow_exporter: 29 passed; not
                                  applicable: frozen, antenna, rebuilt, faults,
                                  record
``export_slice``, ``--release``   SIGNOFF PASS export_slice: 29 passed; not
                                  applicable: frozen, antenna, rebuilt, levels,
                                  faults
``flow_exporter``, ``--release``  SIGNOFF PASS flow_exporter: 30 passed; not
                                  applicable: frozen, antenna, rebuilt, faults
================================  ===================================================

Against release 1.0
-------------------

====================================  ================  ================
Figure                                R24 (1.0)         R29 (1.1)
====================================  ================  ================
Slice setup / hold slack              +54.1 / +10.4 ps  +54.1 / +10.4 ps
Top setup / hold slack                +115.3 / +14.0    +115.3 / +14.0
Slice drop VDD / VSS                  0.398% / 0.381%   0.424% / 0.403%
Top drop VDD / VSS                    1.71% / 1.70%     1.71% / 1.70%
Top drc                               open (M4.W.3)     pass
Mutants, top control logic            17 of 20          18 of 20
Power, slice / top                    45.5 / 378.4 mW   45.5 / 378.4 mW
Top latency, skew, port skew          407.5, 48.6,      407.5, 48.6,
                                      22.0 ps           22.0 ps
====================================  ================  ================

Every margin is at least its release 1.0 figure except the slice's drop,
whose margin to the 1% limit fell from 0.602 to 0.576 points: each memory
landing now has one cut instead of two (R26). The top's drop is measured
from the bumps to the slices' pins and did not move. The slice and the top
together stay at 2.13% of the 3% that the specification allows. The top's
control mutants rose to 18 of 20 because the distributor's round-robin
mutant is now caught by the contention run (R28). The ``--record`` run left
``runs/signoff.csv`` unchanged.

The own checks gave the figures of R22: flat timing (SS setup +53.7 ps and
hold +33.2 ps between registers, FF hold +10.4 ps; top ports SS hold
+26.0 ps, FF hold +14.4 ps), scan shift (9 and 78 chains), the M4 width
check (now 0 markers anywhere), the latency (9 cycles), the cell reports
(SLVT 4.8% and 2.8% final), the view check (1.2, 0.8 and 0.6 ps) and the
invariants (12 of 12 runs). No netlist changed from release 1.0, so no
cell moved. The committed layout pictures were made again from the new
layout and came out byte for byte the same at their resolution, so they
were not renewed.

Worst endpoints
---------------

From the sign-off's own timing reports of the whole runs (``setup.rpt``
and ``hold.rpt`` of every mode and corner, five paths a path group),
listed by ``scripts/worst_paths.py``. Cells on the path count the
launching register and each gate after it, or each gate after an input
port.

``export_slice``, setup, both modes at SS:

=========  =========================================================  =====  ===============================================
Slack      Path                                                       Cells  What would improve it
=========  =========================================================  =====  ===============================================
+54.1 ps   ``u_drain.ip_operand[0][0]`` to ``u_drain.ip_sum[19]``     27     The IPv4 header checksum is one ripple of
+57.4 ps   ... to ``u_drain.ip_sum[23]``                              28     full adders and majority cells. A carry-select
+60.7 ps   ... to ``u_drain.ip_sum[21]``                              27     or prefix adder, or splitting the sum over the
                                                                             drain's spare cycle before the commit.
+54.4 ps   ``u_collectors.lane_parts_s9[19]`` to ``lane_sum_s10[18]`` 24     The running checksum's lane sum: twelve full
                                                                             adders in a row. Carry-save partial sums,
                                                                             folded one stage later.
+58.2 ps   ``u_compactor.rotated_s8[105]`` to                         25     The partial sums of the rotated word. Same
           ``u_collectors.lane_parts_s9[34]``                                 cure, or moving the first adder level into
                                                                             cycle 8.
=========  =========================================================  =====  ===============================================

In the shift mode the five worst are the paths from the last flops of
chains 0, 2, 6, 7 and 8 to ``scan_out``, at +2,587.4 to +2,712.9 ps
against the 5 ns shift cycle, 3 or 4 cells. Nothing needs improving there.

``export_slice``, hold, at FF (the same five in both modes):

=========  ===================================================================  =====
Slack      Path                                                                 Cells
=========  ===================================================================  =====
+10.4 ps   ``u_collectors.close_valid_s10`` to ``u_drain.high_lane[1][2]``      1
+10.6 ps   ``u_collectors.collector[1].first[0]`` to                            1
           ``u_offsets.collector[0].first[2]``
+11.0 ps   ``u_offsets.collector[0].bytes[2]`` to ``record_limit_s6[5]``        1
+11.2 ps   ``u_ingress.entry[0].word[140]`` to ``entry[4].word[143]``           1
+11.5 ps   ``u_collectors.collector[1].closing_word[86]`` to                    1
           ``collector[0].closing_word[80]``
=========  ===================================================================  =====

All five are scan connections, a flop's QN straight to the next flop's
SI, timed in both modes. Each would gain about 15 ps from one delay cell on
the connection. The repair before routing aims at 16 ps of hold, and after
routing these paths stand 4.5 to 5.6 ps below that. A post-route repair
aimed at these connections alone would mend them. The general post-route
repair is held back as a guard, since it overshoots (R17).

``flow_exporter``, setup, functional mode at SS:

=========  ============================================================  =====  =============================================
Slack      Path                                                          Cells  What would improve it
=========  ============================================================  =====  =============================================
+115.3 ps  ``rec3_valid`` to ``u_ingress_3.g_entry[0].u_gate`` (enable)  4      The ingress entry gates are clocked early on
+122.8 ps  ``rec3_valid`` to ``u_ingress_3.g_entry[1].u_gate``           4      purpose for the record inputs' hold (R17), and
+132.4 ps  ``rec2_valid`` to ``u_ingress_2.g_entry[0].u_gate``           3      the gate's setup is 106 ps. Less early clock
                                                                                trades this slack for hold buffers.
+127.7 ps  ``u_ingress_1.read_pointer`` to ``u_ingress_2.rec_ready``      19     The ready of one stream depends on the other
+133.6 ps  ``u_ingress_0.read_pointer`` to ``u_ingress_3.rec_ready``      21     streams' skid state through the distributor's
                                                                                round robin, and ends in two hold buffers.
                                                                                A registered grant per slice would cut it.
=========  ============================================================  =====  =============================================

In the shift mode the worst are the reset inputs' maximum delays
(``rst_core_n`` +649.2 ps, ``rst_inj_n`` +1,011.0 ps, both under
``set_max_delay``) and three paths to ``scan_out`` above +2,691 ps.

``flow_exporter``, hold, at FF (the same five in both modes): +14.0 ps
``u_arbiter.g_storage[9].word[153]`` to ``g_storage[1].word[114]``,
+14.3 ps ``u_distributor.g_slice[6].steer_data[103]`` to
``g_slice[2].steer_data[109]``, +14.3 ps ``u_arbiter.g_storage[0].word[262]``
to ``g_storage[9].word[227]``, +14.5 ps
``u_distributor.g_slice[7].steer_data[50]`` to ``flight_meta[3]`` and
+14.6 ps ``u_arbiter.g_storage[7].word[43]`` to ``g_storage[5].word[30]``.
Each is a scan connection (QN to SI, no gate), and one delay cell each
would add about 15 ps, as in the slice.

Open
----

Nothing is open in sign-off. The weaknesses that the README lists stay,
among them the drc windows left unchecked (R27) and the testbench's blind
spot on the unused bytes of the last export word (R28).
