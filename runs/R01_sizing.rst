R01: first synthesis and the number of collectors
=================================================

The slice was synthesized at 2, 3 and 4 collectors on commit f904199, with
the functional constraints at 1.0 ns and the approved cell list, and the top
with the eight slices as black boxes. Counts are synthesis's own, macros
included.

========== ============ ========= ================ =================
Collectors Slice cells  Registers Slice area (um2) Design cells
========== ============ ========= ================ =================
2          29,583       8,696     8,442            263,770
3          33,172       10,116    9,088            292,482
4          37,307       11,525    9,776            325,570
========== ============ ========= ================ =================

The design total is eight slices plus the top's 27,114 cells, less the eight
slice instances the top counts. Every value is above the plan's 233,000,
mostly because of registers: the 62-byte header register and the 32-byte
closing residue of each collector, the 8-entry input FIFO and the
replicated merge selects, none of which the plan's estimate of 6,200
registers a slice counted. Two collectors come nearest, so ``COLLECTORS`` is
2, which keeps the 56 macros. No function was added or removed to reach a
count.

Synthesis estimated the slice's clock missed by 16 ps at two collectors, on
the crossbar's prefix adder in cycle 6; placement later met it (R04). The
SLVT share of logic was 3.3% at two collectors.
