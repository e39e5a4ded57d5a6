R15: slews into the slices, flow against sign-off
=================================================

Sign-off read the slews at the slices' inputs on the long M7 nets (from the
band across the north row to the south row) far above the flow's figure.
The flow covered this with a 30% slew margin and a post-route step that
widened nets over 215 ps on its own figure (R14). On the layout of R14 the
20 worst slice inputs read 1.43 to 1.66 times the flow's figure at
sign-off, more than the 1.28 that the settings had noted.

Diagnosis
---------

The layout of R14 was timed in scratch sessions, each parasitics file in
both the flow's session and one set up as the sign-off's: the timers agree
within 1% on every one of the 2,560 slice inputs, so the gap lies in the
parasitics. Per net, the two extractions agree on total resistance within
0.5% (M7 12.51 ohm/um in both, as in the kit's rules) and on total
capacitance within 6%. Via resistance (6% of the slew on these nets),
detours (routed length 1.00 to 1.10 of the bounding box), the driver's
input slew (within 4 ps), the view's pin capacitance (0.8 fF against 40 to
49 fF of wire), corners and thresholds were all checked and ruled out.

The difference is the network. The sign-off's extractor (OpenROAD's) keeps
each straight wire as one resistor, splits its ground capacitance between
its ends and puts its coupling capacitance at the end nearer the slice pin:
on ``net17903`` one 1,952 ohm M7 resistor with 37 fF of coupling at its far
end. The router's own extractor cuts the same wire into 49 ohm pieces with
the coupling spread along them. The Elmore delay to the pin is then 1.72
times the router's. Spreading the coupling of the sign-off's own parasitics
file along each long resistor, as a test, took the worst 20 from 260.5 ps
to 179.5 ps on average, against 170.4 ps in the flow: the network explains
90% of the gap, and the 6% of extra capacitance the rest.

Before detailed routing no setting brings the estimate within 10%. On the
worst 20 the global-route estimate reads 0.36 to 0.55 of the sign-off's
slew (M7 priced at 0.147 fF/um against 0.24 to 0.27 fF/um extracted on
these crowded bundles), and elsewhere up to 3.2 times, where a global route
detours (77 of the 1,240 long M7 nets have global routes with more than
1.3 times the final resistance). Per-layer capacitances of 0.26 to
0.45 fF/um on M7 left the worst 20 at 0.71 to 1.66 times.

Fix
---

Commits 2501556 and 0945c6b, with the router's notes in ``tools/``: the
ECO stage and the final stage write their DEF and extract it with
OpenROAD's extractor and the kit's rules, as the sign-off does
(``flow/common/extract.tcl``, cut resistance from the platform's RC
settings), and read that parasitics file back. Run on the final DEF of R14
this gave a file equal to the sign-off's but for its date, and every slice
input's slew within 1% of the sign-off's (worst 20 within 0.1 ps).

The margins that followed:

* The post-route widening threshold rises from 215 ps on the router's
  figure (up to 363 ps at sign-off) to 288 ps on the sign-off's figure, 10%
  under the views' 320 ps limit. It now runs in rounds until no slice input
  is over it, since a rerouted net moves its neighbours.
* The slew margin of repair before routing stays at 30%. The estimates
  there are off in both directions, and band nets repaired to 224 ps read
  up to 272 ps on the extracted wires of the final flow (1.22 times). With
  25% on that flow, global route failed with six gcell edges short of real
  tracks (GRT-0116), so the margin was not lowered.

Worst 20 slice inputs
---------------------

Before: layout of R14 (2ede73a), SS. "Flow" is the router's parasitics of
that run in the flow's session; "sign-off" is the sign-off's parasitics of
R14 timed as the sign-off times them (a scratch session that gives its
worst pin, 306.86 ps, exactly).

==========================  =========  ======  =====
Pin                         Sign-off   Flow    Ratio
==========================  =========  ======  =====
u_slice_6/rec_data[18]      306.9      212.4   1.44
u_slice_6/rec_meta[5]       289.2      200.5   1.44
u_slice_5/rec_data[102]     274.8      185.5   1.48
u_slice_7/rec_data[14]      274.1      186.3   1.47
u_slice_6/rec_data[154]     271.1      179.2   1.51
u_slice_6/rec_meta[12]      265.5      174.0   1.53
u_slice_7/rec_data[49]      259.2      166.4   1.56
u_slice_6/rec_data[190]     259.2      172.5   1.50
u_slice_7/rec_data[98]      256.8      168.6   1.52
u_slice_6/rec_data[175]     255.4      159.7   1.60
u_slice_7/rec_data[250]     254.7      167.8   1.52
u_slice_5/rec_data[85]      254.2      177.4   1.43
u_slice_6/rec_data[158]     253.0      161.1   1.57
u_slice_5/export_time[28]   252.2      159.9   1.58
u_slice_7/rec_data[127]     250.6      169.1   1.48
u_slice_6/rec_data[222]     247.7      151.2   1.64
u_slice_6/rec_data[143]     246.9      149.1   1.66
u_slice_6/export_time[5]    246.9      160.8   1.53
u_slice_7/rec_data[246]     246.2      152.0   1.62
u_slice_6/rec_data[160]     245.7      155.2   1.58
==========================  =========  ======  =====

After: layout of R22 (commit ed22bbf, built from a clean checkout), SS.
The flow's parasitics file of the final stage is byte for byte the
sign-off's ``SS.spef`` of R22 but for its date line, so both columns were
timed in the flow's session from the two files (a scratch script); over all
2,560 slice inputs the ratio is 1.000. The worst 20 are other pins than
before, because the layout changed (R17, R18): the distributor's registers
now stand over their slices' columns, and no slice input came out over the
288 ps threshold, so the ECO widened no net.

==========================  =========  ======  =====
Pin                         Sign-off   Flow    Ratio
==========================  =========  ======  =====
u_slice_4/rec_data[38]      250.2      250.2   1.000
u_slice_4/rec_data[39]      247.5      247.5   1.000
u_slice_4/rec_data[42]      246.2      246.2   1.000
u_slice_4/rec_data[51]      243.5      243.5   1.000
u_slice_4/rec_data[5]       242.4      242.4   1.000
u_slice_4/rec_data[7]       239.6      239.6   1.000
u_slice_4/rec_data[25]      238.3      238.3   1.000
u_slice_4/rec_data[6]       238.3      238.3   1.000
u_slice_5/export_time[12]   235.5      235.5   1.000
u_slice_6/export_time[15]   235.0      235.0   1.000
u_slice_4/rec_data[37]      233.6      233.6   1.000
u_slice_7/export_time[13]   233.6      233.6   1.000
u_slice_4/rec_data[254]     233.4      233.4   1.000
u_slice_4/rec_data[136]     232.2      232.2   1.000
u_slice_4/rec_data[74]      231.2      231.2   1.000
u_slice_4/rec_data[173]     231.0      231.0   1.000
u_slice_4/rec_data[121]     231.0      231.0   1.000
u_slice_4/rec_data[129]     230.9      230.9   1.000
u_slice_4/rec_data[68]      230.4      230.4   1.000
u_slice_4/rec_data[64]      230.4      230.4   1.000
==========================  =========  ======  =====

Not checked: why the sign-off's extractor places coupling this way (seen in
its output only); slews in the shift mode and at TT and FF, which read the
same parasitics file at sign-off.
