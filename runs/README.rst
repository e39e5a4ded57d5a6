Runs
====

Each row is one run of the flow, with the commit it ran on. A star marks a
development run whose slice RTL was still being written, so its commit holds
the flow scripts but not yet the RTL that was run. Slack is at SS with 5%
OCV and the specification's uncertainty; before the clock tree it is taken
with ideal clocks and estimated wires. Areas are the die's unless marked.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records
-------

* ``R01_sizing.rst``: first synthesis and the choice of ``COLLECTORS``
* ``R02_first_placement.rst``: first placements, and what scan stitching costs
* ``R04_two_collectors.rst``: both levels placed at two collectors a slice
* ``R05_backend.rst``: first clock trees and routes, and the two faults they showed
* ``R06_final_build.rst``: both levels to GDS from the committed flow
* ``R08_bench.rst``: bench, mutants and the latency measurement at two collectors
* ``R07_first_signoff.rst``: the first whole sign-off runs, which did not finish
* ``R09_clock_pins_and_chain_order.rst``: top clock pins on the north edge, chains reordered by clock leaf
* ``R10_first_whole_signoff.rst``: first whole sign-off of the slice, failing on IR drop
* ``R11_slice_signoff_and_flat_timing.rst``: slice signed off; first flat timing across both levels
* ``R12_top_signoff.rst``: whole sign-off runs of the top, their misses and fixes
* ``R13_top_grid_and_slews.rst``: third whole top run; the top's grid against the drop limit, and slews
* ``R14_final.rst``: the top built and run whole on the final grid, with the own checks
* ``R15_slew_correlation.rst``: slews into the slices, the flow's extraction against the sign-off's
* ``R16_eco_stage.rst``: the post-route ECO as a stage of its own, with its cell report and equivalence
* ``R17_hold_buffers.rst``: the top's hold buffers by class, the record inputs' budget, and the fixes
* ``R18_global_route.rst``: the band's congestion at global route and the column regions
* ``R19_scan_en.rst``: port buffers beside the south ports and the scan_en tree
* ``R20_repeatable_gds.rst``: GDS written without dates
* ``R21_ci_time.rst``: CI cut to the slice's placement and the top's synthesis
* ``R22_closure.rst``: both levels built from a clean checkout and signed off whole
* ``R23_handoff_views.rst``: hand-off views of both levels, and the top's view against flat timing
* ``R24_release_1_0.rst``: release 1.0 from a clean checkout, with the release runs
* ``R25_interface_read.rst``: the interface specification read without the RTL, and what it settled
* ``R26_memory_landings.rst``: the slice's landings on the memories' supply bars, and M4.W.3 at the top
* ``R27_drc_windows.rst``: drc on four further window samples at each level
* ``R28_survivor_invariants.rst``: the invariants behind the surviving mutants, checked inside the slices
* ``R29_release_1_1.rst``: release 1.1, both levels at SIGNOFF PASS, with the worst endpoints
* ``R30_eco_development.rst``: the release 1.2 ECO on the released slice, its faults on the way and first sign-off
* ``R31_release_1_2.rst``: release 1.2 from a clean checkout, the ECO at both levels at SIGNOFF PASS
* ``R32_power_baseline.rst``: release 1.2's RTL in the sources, built as before, its power broken down, and release 1.2 rebuilt from its commit
* ``R33_release_1_3.rst``: release 1.3, memory clock gates and the flow's closure, both levels at SIGNOFF PASS with the goals met
* ``R34_grade_baseline.rst``: release 1.3 timed at 909 ps, rebuilt from its commit, and the cause of the core reset run that fails at 909 ps
* ``R35_grade_development.rst``: development builds for the 1.1 GHz grade, and why the top keeps its 1.0 GHz synthesis
* ``R36_release_1_4.rst``: release 1.4, one layout of each level at 1.0 GHz (SIGNOFF PASS) and 1.1 GHz (open on the locked bench's core_reset run)
* ``R37_release_1_4_1.rst``: release 1.4.1, release 1.4's layout at SIGNOFF PASS in all four configurations on the corrected core reset testbench
* ``R38_release_1_4_2.rst``: release 1.4.2, the hand-off's constraints written from each mode's own files and checked against them, all four configurations at SIGNOFF PASS
