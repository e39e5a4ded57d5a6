R27: drc on further windows
===========================

Sign-off's drc checks a sample of each die's 10 um windows: 36 of the
slice's 165 and 356 of the top's 1,776, drawn anew for each seed. Before
release 1.1, four further seeds ran at each level on the layout of commit
50b7855 (the same GDS as release 1.1's), each with its own output folder,
side by side::

    signoff run signoff/LEVEL.toml --only drc --seed N -j 2 --out ...   # N = 1 to 4

Each run passed: no rule beyond those that stock blocks break. The rules
with markers, as each run's ``violations.txt`` lists them (all of them stock
rules, which the sign-off counts but does not judge):

Slice (165 windows, 36 a run). Every run found markers in LIG.S.4-5,
M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V2.M3.AUX.2 and
V5.M6.AUX.2. LIG.LISD.S.7 appeared in seeds 1, 3 and 4 and in the whole
run, GATE.S.1 in seeds 1 and 4, V4.M5.AUX.2 in seeds 1 and 4 and in the
whole run.

====== ================ =================================================
Run    Stock markers    Rules, beyond the nine that every run found
====== ================ =================================================
R26    32,378 (11)      LIG.LISD.S.7, V4.M5.AUX.2
seed 1 30,753 (12)      GATE.S.1, LIG.LISD.S.7, V4.M5.AUX.2
seed 2 33,042 (9)       none
seed 3 32,880 (10)      LIG.LISD.S.7
seed 4 30,306 (12)      GATE.S.1, LIG.LISD.S.7, V4.M5.AUX.2
====== ================ =================================================

Top (1,776 windows, 356 a run). All five runs found markers in the same
15 rules: GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4,
M4.S.5, M5.S.5, M8.W.2, V0.S.1, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2,
V6.M7.AUX.2 and V7.M8.AUX.2.

====== ================ ==============
Run    Stock markers    Time
====== ================ ==============
R26    167,083          4,647 s
seed 1 172,375          7,880 s
seed 2 167,059          7,795 s
seed 3 170,748          7,854 s
seed 4 164,478          7,756 s
====== ================ ==============

No M4.W.3 marker in any run. The seeds ran with two cores each, beside
the release build, which is why each took over two hours.

``scripts/drc_window_share.py`` names the window behind each window file
of a run and counts the windows that the five runs of a level covered
together (the whole run of R26 and the four seeds):

====== ========================= =====================
Level  Windows, five runs         Share of the die
====== ========================= =====================
slice  97 of 165 (36, then 21,    58.8%
       16, 14 and 10 new)
top    721 of 1,776 (356, then    40.6%
       125, 90, 76 and 74 new)
====== ========================= =====================

The draw favours windows that hold more wires, so each further seed adds
fewer new ones, and the windows left out are those with less wiring. They
were not checked.

It was seen to fail once, on the top's windows measured against the slice's
die ("window0.gds ... fits no window that is still free").
