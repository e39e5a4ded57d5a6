R10: first whole sign-off of the slice
======================================

``signoff run signoff/export_slice.toml --record`` ran whole on the slice
layout of commit d4985e4, in 30 minutes. Every check passed but the drop
check::

    FAIL  ir           0 of 2 items passed, 1782 s
            fail drop/VDD: 1.4334 % (at most 1), 10 mV at u_templates.u_memory.u_memory (28.512, 130.32)
            fail drop/VSS: 1.3424 % (at most 1), 9.4 mV at u_queue.g_storage[1].u_regfile.u_macro (74.668, 122.016)
    SIGNOFF FAIL export_slice (not signed off): 26 passed; failed: ir

The standard cells saw at most 2.6 mV. The drop sat at the template SRAM
and the queue's register files. The power check gave 45.4 mW for the slice,
40.7 mW of it in the macros: sign-off adds the specification's estimate
(3, 1.5 and 0.5 mW) to each macro's own Liberty power, which is 2.8 mW for a
256x128, 4.9 mW for a 64x64 and about 2.8 mW for the 32x46. All of a
macro's current enters through the M5 straps that cross its M4 supply bars,
and at a 5.4 um pitch only one 0.12 um strap of each net crossed the 6.1 um
wide template SRAM. Its 14 vias to the bars were not the limit. The 0.12 um
M5 strap, at 0.463 ohm a square, was.

Fix (commit 8aca10e): M5 straps 0.216 um wide at a 2.7 um pitch, so each
net crosses the template SRAM twice with 3.6 times the strap width. The M6
straps and their pitch, on which the top lands its via stacks, are
unchanged. The slice then lost 12 ps of setup slack at the end of the flow
to the M5 tracks that the straps take, and still met timing.

The excerpt of the run is ``runs/excerpts/R10_export_slice_first.txt``.
R11 has the run on the mended grid.
