R07: first whole sign-off runs, unfinished
==========================================

The whole sign-off was started on the R06 layouts of both levels: the top on
commit 3940b1c, the slice on commit 82d800d, which adds the slice's crossing
entries, its declared scan insertion and the allowed unread slice-number
bits to its configuration. Neither run finished within the session: the
top's clock and DRC checks and the slice's function, power and DRC checks
were still running. No verdict was reached, so the design is not signed
off. The checks that finished:

============= ============================================= ================================
Level         Passed                                        Failed
============= ============================================= ================================
export_slice  lock, placement, grid, size, structure,       none so far
              design, lvs, equiv, crossings, routing,
              electrical, parasitics, slack, corners
flow_exporter lock, placement, size, structure, design,     crossings, gatesim
              grid, equiv, rtl, macros, bench, lvs, power,
              parasitics, electrical, slack, corners,
              coverage, ir
============= ============================================= ================================

The top's two failures were mended after its run started:

* ``crossings``: the reset inputs and the scan inputs passed to the slices
  had no entry. They are now listed (commit 82d800d): the resets as reset
  synchronizers in functional mode, the scan inputs as static, since nothing
  reads them while ``scan_en`` is low.
* ``gatesim``: from a random start, the export queue's assertion on its
  announcement credits fired before any reset had acted, on the synthesized
  netlist's runs, because the queue's checks were armed by a clear request
  that a random start could show as set. They are now armed only after each
  side has seen its reset (commit 0d51a2d, no logic change). On that commit
  ``--only design,gatesim`` passes all 24 runs.

An earlier start of the slice's run, on files that the flow was rewriting at
the time, failed ``equiv`` for want of the scan declaration and
``structure`` on the unread slice-number inputs ``rec_meta[5:3]``; both are
in its configuration now and pass above.

Both runs must be repeated whole on one commit; their failures then go into
``signoff/pending`` with their figures.

Excerpts
--------

The slice's run (commit 82d800d), as far as it got::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  lvs          7 of 7 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  crossings    4 of 4 items passed, 507 s
    PASS  routing      6 of 6 items passed, 1007 s
    PASS  electrical   13 of 13 items passed, 1329 s
    PASS  parasitics   3 of 3 items passed, 1330 s
    PASS  slack        36 of 36 items passed, 1334 s
    PASS  corners      11 of 11 items passed, 1334 s

The top's run (commit 3940b1c), as far as it got, first failure lines only::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 73 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    6 of 6 items passed, 86 s
    PASS  design       14 of 14 items passed, 102 s
    FAIL  crossings    1 of 2 items passed, 260 s
    PASS  grid         7 of 7 items passed, 326 s
    PASS  equiv        6 of 6 items passed, 837 s
    PASS  rtl          6 of 6 items passed, 1038 s
    PASS  macros       7 of 7 items passed, 1078 s
    PASS  bench        16 of 16 items passed, 1088 s
    PASS  lvs          7 of 7 items passed, 1134 s
    PASS  power        4 of 4 items passed, 1223 s
    PASS  parasitics   3 of 3 items passed, 1262 s
    PASS  electrical   13 of 13 items passed, 1262 s
    PASS  slack        36 of 36 items passed, 1266 s
    PASS  corners      11 of 11 items passed, 1266 s
    PASS  coverage     3 of 3 items passed, 1435 s
    PASS  ir           2 of 2 items passed, 1813 s
    FAIL  gatesim      12 of 24 items passed, 2029 s
    PASS  routing      6 of 6 items passed, 2323 s
        fail unlisted/func: 74 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_reset_core.u_synchronizer.first (clk_core), rst_inj_n (async
        fail synth/test=workload: fails from seed1: %Error: export_queue.sv:428: Assertion failed in flow_exporter_tb.dut.u_u_slice_0.u_queue.announcement_credi
