run,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,area um2,note
R01,f904199,export_slice,synthesis,-16 (estimate),,,,,8442 (cells),COLLECTORS=2: 29583 cells
R01,f904199,export_slice,synthesis,-2 (estimate),,,,,9088 (cells),COLLECTORS=3: 33172 cells
R01,f904199,export_slice,synthesis,-29 (estimate),,,,,9776 (cells),COLLECTORS=4: 37307 cells
R01,f904199,flow_exporter,synthesis,+16 (estimate),,,,,4798 (cells),27114 cells with the slices as black boxes
R02,2f3b9b6*,export_slice,global placement,-4.1,-4.1,+21.5,,,19374 (die),COLLECTORS=4 before stitching; ideal clocks
R02,2f3b9b6*,flow_exporter,global placement,-81.9,-81.9,-8.1,,,203639 (die),COLLECTORS=4; flight register to slice 4 over the north row
R03,ac233cb*,export_slice,scan stitch,-22.9,-46.9,,,,19374 (die),COLLECTORS=4; SI loads on critical QN nets
R03,ac233cb*,flow_exporter,scan stitch,-19.5,,,,,203639 (die),COLLECTORS=4
R04,d891f26,export_slice,scan stitch,-7.4,-7.4,+21.5,,,16354 (die),COLLECTORS=2; 46.7% starting utilization
R04,d891f26,flow_exporter,scan stitch,+85.2,0.0,-7.8,,,175862 (die),COLLECTORS=2; 1.300:1; hold before the clock tree
R05,b220baf*,export_slice,final,+44,0,+9.0,0,0,16354 (die),first route; sign-off slack +48.7 / +8.2; drc and lvs pass
R05,b220baf*,flow_exporter,final,+129,0,+3.7,0,0,175862 (die),first top route failed (R05 record) before the channel rows were cut; sign-off slack +131.1 / +1.9
R06,3940b1c,export_slice,final (GDS),+89.6,0,+9.5,0,0,16354 (die),sign-off slack +98.0 / +9.4; 82838 cells with fill; SLVT 5.3%
R06,3940b1c,flow_exporter,final (GDS),+111.6,0,+5.2,0,0,175862 (die),sign-off slack +126.9 / +3.3; 16835 hold buffers; SLVT 0.8%
R07,3940b1c / 82d800d,both,whole sign-off (unfinished),,,,,,,see the record: no verdict; top crossings and gatesim failed and were mended
R08,e998afc,flow_exporter,RTL (bench and mutants),,,,,,,198.5 Gb/s; mutants 28/30 and 17/20; coverage 100%; latency 9 cycles (own white-box run)
R09,3b4ca13,flow_exporter,final (GDS),+142.6,0,+6.3,302 over adjusted capacity (free tracks),0,175862 (die),clock pins at the middle of the north edge; 11054 hold buffers (16835 in R06)
R09,1ace623,export_slice,final (GDS),+60.3,0,+10.5,1,0,16354 (die),chains reordered by clock leaf after the tree; 1928 hold buffers (4016)
R09,1ace623,flow_exporter,final (GDS),+117.7,0,+4.0,,0,175862 (die),chains reordered by clock leaf; 5605 hold buffers
R10,d4985e4,export_slice,whole sign-off,+98.0,,+9.4,,0,16354 (die),SIGNOFF FAIL: 26 passed; ir 1.43% (VDD) and 1.34% (VSS) against 1% at the template SRAM and register files
R11,8aca10e,export_slice,whole sign-off,+53.6,,+10.3,1,0,16354 (die),SIGNOFF PASS: 27 passed; ir 0.40% and 0.38% with M5 straps at 2.7 um; 45.5 mW
R11,65ebab9,flow_exporter,final (GDS),+119.7,0,+6.3,,0,175862 (die),6646 hold buffers; flat timing between registers +48.4 / +33.1 ps (SS) and +434.3 / +10.4 ps (FF)
R12,25c7250,both,final (GDS),+48.4 / +119.7,0,+10.4 / +6.3,411 over adjusted capacity (top),0,16354 / 175862 (die),rebuild from an empty build folder on a new machine in 5 minutes; same layouts as R11 (slice / top)
R12,25c7250,export_slice,whole sign-off,+53.6,,+10.3,,0,16354 (die),SIGNOFF PASS: 27 passed (same slice layout as R11)
R12,0cec615,flow_exporter,whole sign-off,+162.3,,+2.6,411 over adjusted capacity,0 (router),175862 (die),SIGNOFF FAIL: 18 passed; the scan_en tree's net names stopped 8 checks; slew 342.5 ps; drc M7.W.2 and M4.W.3
R12,443e9aa,flow_exporter,whole sign-off,+134.6,,+7.6,57 over adjusted capacity,0 (router),175862 (die),SIGNOFF FAIL: 23 passed; gatesim (assertion arming); ir 5.13% / 5.03%; 12 slews; drc M4.W.3; levels (slice RTL changed)
R12,4cddb78,export_slice,whole sign-off,+53.6,,+10.3,,0,16354 (die),SIGNOFF PASS: 27 passed (RTL of 1ed5639; netlist and layout unchanged)
R13,6b197fc,flow_exporter,whole sign-off,+84.6,,+10.9,167 over adjusted capacity,0 (router),175862 (die),SIGNOFF FAIL: 25 passed; ir 3.20% / 3.15%; 9 slews over 320 ps; open drc M4.W.3 and goals
R14,cd5b8fc,flow_exporter,whole sign-off (stopped in drc),,,,172 over adjusted capacity,0 (router),175862 (die),ir 1.71% / 1.70% passed; 2 slice inputs over 320 ps (356.3 ps)
R14,c392f9d,flow_exporter,final (GDS),+86.1,0,+14.1,172 over adjusted capacity (none short of tracks),0,175862 (die),post-route step widened 3 nets; 5988 hold buffers
R14,c392f9d,flow_exporter,whole sign-off,+91.2,,+4.2,,0,175862 (die),SIGNOFF OPEN: 27 passed; open drc (M4.W.3) and goals (latency): both tool rows in signoff/pending
R14,2ede73a,flow_exporter,final (GDS),+86.0,0,+14.6,118 over adjusted capacity (none short of tracks),0,175862 (die),scan_en tree buffers on the supplies at stitch; post-route step widened 7 nets; 5870 hold buffers
R14,2ede73a,flow_exporter,whole sign-off,+91.1,,+12.9,,0,175862 (die),SIGNOFF OPEN: 27 passed; open drc (M4.W.3) and goals (latency): both tool rows in signoff/pending; drop 1.71% / 1.70%
R14,cb782ab,both,final (GDS),+48.4 / +86.0,0,+10.4 / +14.6,118 over adjusted capacity (top),0,16354 / 175862 (die),build from an empty folder after the repair-sequence refactor: netlists DEFs parasitics and views byte for byte those of 2ede73a
R19,ade951f,flow_exporter,final (GDS),+92.8,0,+14.3,140 over adjusted capacity,0,175862 (die),port rows at the foot of the middle channel and slices' scan_en on the port's net: port buffer at its port; deepest scan_en path 14 cells (21 in R14)
R15,2501556,flow_exporter,final (GDS),+62.5,0,+12.1,154 over adjusted capacity,0,175862 (die),ECO stage on the sign-off's extraction: at 215 ps it widened 127 nets (development build); at 288 ps none
R17,2501556 + settings,flow_exporter,final (GDS),+78.4,0,+10.6,132 over adjusted capacity,0,175862 (die),development build: early ingress gates and no extra record margin; post-route hold repair to 15 ps inserted 1955 cells on constraints read before extraction; 4750 hold buffers
R17,2501556 + settings,flow_exporter,eco,,,+15.9,182 over adjusted capacity,0,175862 (die),development build: constraints read again at global route and after extraction; post-route hold repair to 13 ps inserted 852 buffers; 5945 hold buffers
R17,2501556 + settings,flow_exporter,final (GDS),+125.3,0,+16.4,202 over adjusted capacity,0,175862 (die),development build: RVT BUFx2 port buffers; post-route hold repair to 13 ps; 5928 hold buffers
R18,69537b8 + settings,flow_exporter,final (GDS),+153.1,0,+15.5,67 over adjusted capacity,0,175862 (die),development build: column regions for the distributor's registers; post-route hold repair to 12-13 ps inserted 1296-1594 buffers for one endpoint; 6733 hold buffers
R15,a8c71c3 + settings,flow_exporter,global route,,,,failed: 6 edges short of tracks (GRT-0116),,175862 (die),development build: slew margin 25% instead of 30%; left out
R22,ed22bbf,both,final (GDS),+53.7 / +118.2,0,+10.4 / +14.0,4 over adjusted capacity and 2 over real tracks (top),0,16354 / 175862 (die),clean checkout; make signoff; 5232 hold buffers at the top and 1471 in the slice; ECO changed nothing
R22,ed22bbf,export_slice,whole sign-off,+54.1,,+10.4,,0,16354 (die),SIGNOFF PASS: 28 passed; drop 0.398% / 0.381%; power 45.5 mW
R22,ed22bbf,flow_exporter,whole sign-off,+115.3,,+14.0,,0,175862 (die),SIGNOFF OPEN: 28 passed; open drc (M4.W.3: 2751 markers; tool row in signoff/pending); goals 4 of 4; drop 1.71% / 1.70%; power 378.4 mW
R23,13805b2,both,hand-off views,+54.1 / +115.3,,+10.4 / +14.0,,0,16354 / 175862 (die),make handoff and make view-check on layouts identical to R22; top views against flat timing within 1.2 ps (SS) 0.8 (TT) 0.6 (FF)
R24,2509420,export_slice,whole sign-off and release,+54.1,,+10.4,,0,16354 (die),release 1.0 from a clean checkout: SIGNOFF PASS (28 passed); --release SIGNOFF PASS (29 passed)
R24,2509420,flow_exporter,whole sign-off and release,+115.3,,+14.0,,0,175862 (die),release 1.0 from a clean checkout: SIGNOFF OPEN (28 passed; open drc M4.W.3 tool row); --release SIGNOFF FAIL (29 passed; failed drc: M4.W.3)
R25,6005cb1,flow_exporter,bench on RTL and gatesim,,,,,,,interface cases checked exactly: bench 16 of 16; coverage 100% lines and branches; mutants 28 of 30 and 18 of 20; gatesim 24 of 24 at both levels on the layouts of R22
R26,50b7855,export_slice,whole sign-off,+54.1,,+10.4,,0,16354 (die),memory landings one cut on a 72 nm pad: SIGNOFF PASS (29 passed); drop 0.424% / 0.403% (was 0.398% / 0.381%)
R26,50b7855,flow_exporter,whole sign-off (beside the slice's run),+115.3,,+14.0,,0,175862 (die),drc passes with no M4.W.3 marker; levels and record failed because the slice's run had not finished; power and drop left the slices out
R28,b8797ca,flow_exporter,invariant probes on RTL,,,,,,,8 invariants in all 12 testbench runs: 12 passed; no check fires on a survivor's own mutant; each fires on a change that breaks it; sign-off mutants unchanged (slice 28 of 30 and 17 of 20; top 28 of 30 and 18 of 20)
R27,50b7855,export_slice,drc with four further seeds,,,,,0,,each seed passes with stock rules only; five runs cover 97 of 165 windows (58.8%)
R27,50b7855,flow_exporter,drc with four further seeds,,,,,0,,each seed passes with stock rules only and no M4.W.3 marker; five runs cover 721 of 1776 windows (40.6%)
R29,267a904,export_slice,whole sign-off and release,+54.1,,+10.4,,0,16354 (die),release 1.1 from a clean checkout: SIGNOFF PASS (28 passed); --release SIGNOFF PASS (29 passed); drop 0.424% / 0.403%
R29,267a904,flow_exporter,whole sign-off and release,+115.3,,+14.0,,0,175862 (die),release 1.1 from a clean checkout: SIGNOFF PASS (29 passed); --release SIGNOFF PASS (30 passed); drop 1.71% / 1.70%
R30,9ae645f,export_slice,release 1.2 ECO and whole sign-off,+54.1,,+10.4,,0,16354 (die),43 cells added (tick counter and two clock gates) 0 moved 77 nets rerouted; ECO netlist equivalent to the patched RTL; 28 checks passed and mutants and record failed on configuration faults since mended
R31,1a8936c,export_slice,release 1.2 ECO: whole sign-off and release,+54.1,,+10.4,,0,16354 (die),release 1.2 from a clean checkout: SIGNOFF PASS (28 passed); --release SIGNOFF PASS (30 passed); 43 cells added 0 moved 77 nets rerouted; drop 0.424% / 0.403%
R31,1a8936c,flow_exporter,release 1.2 ECO: whole sign-off and release,+115.3,,+14.0,,0,175862 (die),release 1.2 from a clean checkout: SIGNOFF PASS (29 passed); --release SIGNOFF PASS (31 passed); layout is release 1.1's; drop 1.71% / 1.70%
R32,63713a9,export_slice,whole sign-off (release 1.2 RTL in the sources),+63.0,,+10.1,,0,16354 (die),baseline of release 1.3: SIGNOFF PASS (28 passed) with --record after a first run that failed only the record; 45.49 mW; 34665 placed cells; 5826.6 um2
R32,63713a9,flow_exporter,whole sign-off (release 1.2 RTL in the sources),+106.9,,+10.0,,0,175862 (die),baseline of release 1.3: SIGNOFF PASS (29 passed) with --record; 379.27 mW; 49844 placed cells; 7845.0 um2
R33,c41b0c6,export_slice,release 1.3: whole sign-off and release,+44.7,,+13.0,,0,16354 (die),release 1.3 from a clean checkout with the lock checked: SIGNOFF PASS (29 passed); --release SIGNOFF PASS (30 passed); 20.09 mW; 34138 placed cells; 5748.2 um2; drop 0.126% / 0.153%
R33,c41b0c6,flow_exporter,release 1.3: whole sign-off and release,+114.4,,+13.4,,0,175862 (die),release 1.3 from a clean checkout with the lock checked: SIGNOFF PASS (29 passed); --release SIGNOFF PASS (30 passed); 175.34 mW; 48388 placed cells; 7634.8 um2; drop 0.756% / 0.754%
R34,679f966,export_slice,release 1.3's layout timed at 909 ps (--only timing),-46.3,-579.7,+13.0,,0,16354 (die),1.1 GHz configurations on the R33 build: 52 of 18070 endpoints fail setup; layout rebuilt from c41b0c6 with matching hashes
R34,679f966,flow_exporter,release 1.3's layout timed at 909 ps (--only timing),+23.4,,+13.4,,0,175862 (die),own paths pass; the slices' minimum period from their view fails by 46.3 ps (8 of 8)
R35,2fa95fb,export_slice,development build at 909 ps (dev1),+31.6,,+13.1,,0,16354 (die),1.0 GHz: +122.6 ps and 20.26 mW; 34364 placed cells; 5808.7 um2; SLVT 6.3%
R35,2fa95fb,flow_exporter,development build at 909 ps (dev1),+51.3,,+13.1,,0,175862 (die),51329 placed cells over the goal of 50807; 6647 hold buffers
R35,760c617,flow_exporter,top synthesized at 1.0 GHz and laid out at 909 ps (X1),+13.5,,+13.4,,0,175862 (die),50539 placed cells; 7839.5 um2; kept for the release
R35,760c617,flow_exporter,top synthesized and laid out at 1.0 GHz (X2),+26.6,,+6.8,,0,175862 (die),hold short of the goal at a slice's scan input; 50317 placed cells
R36,da58e56,export_slice,release 1.4: whole sign-off and release at both grades,+122.6 / +31.6,,+13.1,,0,16354 (die),1.0 GHz SIGNOFF PASS (29) and --release PASS (30); 1.1 GHz OPEN (24 passed) and --release FAIL only on the tb/pending rows of the core_reset run; 20.26 mW (20.52 at 909 ps); 34364 placed cells; 5808.7 um2
R36,da58e56,flow_exporter,release 1.4: whole sign-off and release at both grades,+104.5 / +13.5,,+13.4,,0,175862 (die),1.0 GHz SIGNOFF PASS (29) and --release PASS (30); 1.1 GHz OPEN (24 passed) and --release FAIL only on the tb/pending rows and levels; 177.11 mW (179.28 at 909 ps); 50539 placed cells; 7839.5 um2
R37,c4f3183,export_slice,release 1.4.1: whole sign-off and release at both grades on the corrected bench,+122.6 / +31.6,,+13.1,,0,16354 (die),SIGNOFF PASS whole (29 and 28) and --release (30 and 29) at 1.0 and 1.1 GHz; mutants 28/30 and 17/20 at both grades; layout bytes of release 1.4; 831 hold buffers
R37,c4f3183,flow_exporter,release 1.4.1: whole sign-off and release at both grades on the corrected bench,+104.5 / +13.5,,+13.4,,0,175862 (die),SIGNOFF PASS whole (29 and 29) and --release (30 and 30) at 1.0 and 1.1 GHz; mutants 28/30 and 18/20 at both grades; layout bytes of release 1.4; 6013 hold buffers
R38,3de45ba,export_slice,release 1.4.2: hand-off constraints written again; whole sign-off and release at both grades,+122.6 / +31.6,,+13.1,,0,16354 (die),SIGNOFF PASS whole (29 and 28) and --release (30 and 29) at 1.0 and 1.1 GHz; layout and timing views bytes of release 1.4.1; shift SDC 5 exceptions (was 7) and scan ports' setup timed
R38,3de45ba,flow_exporter,release 1.4.2: hand-off constraints written again; whole sign-off and release at both grades,+104.5 / +13.5,,+13.4,,0,175862 (die),SIGNOFF PASS whole (29 and 29) and --release (30 and 30) at 1.0 and 1.1 GHz; layout and timing views bytes of release 1.4.1; shift SDC 4 exceptions (was 6) and scan ports' setup timed
R39,11e27b0,export_slice,hand-off and scan ports' setup report from an empty layout,,,,,,16354 (die),make -j2 handoff scan-port-setup PNR_THREADS=8; final DEF and GDS match release_1_4.sha256; 3 constraint checks pass (7/5/7 exceptions); scan ports' setup 9 paths from scan_in (worst +2826.5 ps) and 9 to scan_out (+2673.8 ps) as R38; not signed off again
R39,11e27b0,flow_exporter,hand-off and scan ports' setup report from an empty layout,,,,,,175862 (die),make -j2 handoff scan-port-setup PNR_THREADS=8; final DEF and GDS match release_1_4.sha256; 3 constraint checks pass (6/4/6 exceptions); scan ports' setup 6 paths from scan_in (worst +3056.7 ps) and 78 to scan_out (+2637.8 ps) as R38; not signed off again
