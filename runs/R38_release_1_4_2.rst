R38: release 1.4.2
==================

Release 1.4.2 is release 1.4's layout with its hand-off constraints
written again. The shift-mode constraints that the hand-off delivered with
each level timed no setup at any scan port, and that is mended. No RTL,
committed constraint file, layout or timing view changed. Commit 3de45ba
was cloned into an empty folder beside the lock folder, with an empty build
folder, and we ran ``make -j2 signoff SIGNOFF_OPTIONS=--record
PNR_THREADS=8`` (the build, ``make own-checks``, ``signoff`` whole on the
four configurations and the power breakdown), then ``make handoff``, then
``signoff run --release`` on each configuration with an output folder of
its own, the two slices side by side and then the two tops. The lock check
passed in every run. Excerpts: ``runs/excerpts/R38_release_signoff.txt``.

Cause
-----

Every layout session opened the design with the 1.1 GHz functional
constraints (``flow/common/open.tcl``), and the views session then read its
own mode's file on top of them before writing the result with
``write_sdc``. ``read_sdc`` adds to what is loaded. A later clock, port
delay, case value or max delay on the same points replaces the earlier one,
but the shift file has nothing to replace the functional file's
``set_false_path -setup -from scan_in`` and ``-to scan_out``, so both
written shift files kept them. The delivered ``flow_exporter.shift.sdc``
timed no setup at the top's 156 scan ports, and ``export_slice.shift.sdc``
none at the slice's 18. Sign-off did not see it, because it reads the
committed constraint files.

Fix
---

The open step leaves its functional read out when the session sets
``own_constraints``. The views session sets it and reads only its mode's
file, once the parasitics are in. ``flow/common/mode_sdc.tcl`` reads a
mode's committed files alone on the routed level, and
``scripts/sdc_exceptions.py`` compares the exceptions of a written file
(false and multicycle paths, max and min delays, case values, disabled
arcs, clock and path groups) with that reference. ``make
sdc-check-<level>`` runs it on the three written files of each level, and
the hand-off depends on it. ``make sdc-check-bad`` (CI and own-checks)
reads the functional and then the shift constraints on the placed slice,
as the views once did, and must fail at both scan false paths.

The check on release 1.4.1's views, rebuilt from commit 20313ad in this
session, before the mend::

    SDC exceptions PASS: .../export_slice/views/export_slice.func.sdc against .../export_slice.func.sdc: 7 exceptions, equal
    SDC exceptions FAIL: .../export_slice/views/export_slice.shift.sdc against .../export_slice.shift.sdc
      only in the written file (1x): set_false_path -setup -from @ports:scan_in%5B0%5D @ports:scan_in%5B1%5D ...
      only in the written file (1x): set_false_path -setup -to @ports:scan_out%5B0%5D @ports:scan_out%5B1%5D ...
    SDC exceptions PASS: .../export_slice/views_1100/export_slice.func.sdc against .../export_slice_1100.func.sdc: 7 exceptions, equal
    SDC exceptions PASS: .../flow_exporter/views/flow_exporter.func.sdc against .../flow_exporter.func.sdc: 6 exceptions, equal
    SDC exceptions FAIL: .../flow_exporter/views/flow_exporter.shift.sdc against .../flow_exporter.shift.sdc
      only in the written file (1x): set_false_path -setup -from @ports:scan_in%5B0%5D @ports:scan_in%5B1%5D ...
      only in the written file (1x): set_false_path -setup -to @ports:scan_out%5B0%5D @ports:scan_out%5B1%5D ...
    SDC exceptions PASS: .../flow_exporter/views_1100/flow_exporter.func.sdc against .../flow_exporter_1100.func.sdc: 6 exceptions, equal

In R38 all six pass (7, 5 and 7 exceptions at the slice, 6, 4 and 6 at the
top), and the bad case fails as it must.

Before and after
----------------

The final DEF and GDS of both levels are release 1.4's bytes
(``releases/release_1_4.sha256`` matched in R38's build). Every timing view
and abstract of both levels and both grades, and the functional constraint
files of both grades, are the same bytes as those built from 20313ad in
this session. The written shift files differ only by the two false paths.
We timed the scan ports' setup with each written shift file on the final
top and slice with their parasitics, at SS, with
``flow/common/scan_port_setup.tcl`` (a session of our own, outside the flow):

=====================================  ==============================  ==============================
Hand-off shift constraints             Release 1.4.1 (20313ad)         Release 1.4.2 (3de45ba)
=====================================  ==============================  ==============================
Top: setup paths from ``scan_in``      none timed                      6, worst +3,056.7 ps
Top: setup paths to ``scan_out``       none timed                      78, worst +2,637.8 ps
Slice: setup paths from ``scan_in``    none timed                      9, worst +2,826.5 ps
Slice: setup paths to ``scan_out``     none timed                      9, worst +2,673.8 ps
Exceptions, slice / top shift file     7 / 6                           5 / 4
Layout, timing views, func SDCs        release 1.4's bytes             the same bytes
=====================================  ==============================  ==============================

The top's 6 timed paths from ``scan_in`` are its own chains 72 to 77. Its
chains 0 to 71 go straight to the slices' pins, where the slice's timing
view has a hold arc and no setup arc (see below).

Sign-off's figures equal R37's: setup slice +122.6 ps and top +104.5 ps at
1.0 GHz, +31.6 and +13.5 ps at 909 ps; hold +13.1 and +13.4 ps; shift-mode
setup at SS slice +2,644.7 ps and top +740.6 ps; power 20.26 and 177.11 mW
(20.52 and 179.28 mW at 1.1 GHz); 34,364 and 50,539 placed cells; mutants
28 of 30 at both levels, 17 and 18 of 20 in control logic; lines 100%,
branches 99.4% and 99.5%. ``--record`` left ``runs/signoff.csv``
unchanged.

Verdicts
--------

=======================================  ===============================================
Run                                      Verdict
=======================================  ===============================================
``make -j2 signoff``                     rc 0 in 67 minutes; own checks pass, and each
                                         bad case fails as it must
``export_slice``, whole                  SIGNOFF PASS, 29 passed
``export_slice_1100``, whole             SIGNOFF PASS, 28 passed
``flow_exporter``, whole                 SIGNOFF PASS, 29 passed
``flow_exporter_1100``, whole            SIGNOFF PASS, 29 passed
``make handoff``                         rc 0; the six constraint checks pass
``export_slice``, ``--release``          SIGNOFF PASS, 30 passed
``export_slice_1100``, ``--release``     SIGNOFF PASS, 29 passed
``flow_exporter``, ``--release``         SIGNOFF PASS, 30 passed
``flow_exporter_1100``, ``--release``    SIGNOFF PASS, 30 passed
=======================================  ===============================================

The whole run took 139 minutes, from 01:43 to 04:03.

Not checked
-----------

- The timing views are written in functional mode only, where the scan
  inputs' setup is false, so neither level's Liberty views carry a setup
  arc at any ``scan_in`` pin (hold arcs only). A chip that times shift mode
  with them sees no setup check at the scan inputs. The views were not
  changed in this release.
- The constraint check compares exceptions only. Clocks, port delays and
  derates of the written files are not compared with the committed ones.
- ``make core-reset-seeds`` was not run again (R37: 80 of 80).
