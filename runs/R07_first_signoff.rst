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
