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
