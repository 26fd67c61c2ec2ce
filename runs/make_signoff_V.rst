Clean-checkout sign-off of release 1.2 on a new machine (run V)
================================================================

The machine that made runs T and U was replaced, and no database of theirs
was left. Commit 841192e adds the lane's slow Liberty view to the stamp of
the top's placement stage (review row G6). That stage's make include is an
input of every top stage of both grades, so the change reruns each of them;
run V shows that they come out as before.

Run V was made in a fresh clone of commit 841192e, ``/var/cache/clean_V``,
with ``build`` a link to an empty folder of its own. The clone ran, one make
at a time:

1. ``make signoff-1100``: the grade's lane and top, from synthesis to the
   sign-offs and every own check of both levels;
2. ``make -j 2 lane-gds no-slot-layout``: the 1.0 GHz layouts (lane, 1.0 top
   and ECO), beside the grade top's release run below;
3. ``make signoff``: the 1.0 lane's sign-off, the ECO's sign-off and the own
   checks of both, and the placed-design check on the 1.0 top's final DEF.

No ``SIGNOFF_RECORD`` was given, so the record check of each run compared
its figures with the rows of ``runs/signoff.csv`` (runs S and U) and did
not write them.

The grade: ``make signoff-1100``
--------------------------------

From 03:14 to 05:23 (2 h 09 min). The layouts took minutes; the two sign-offs
took the rest.

=====================================  ============================================
step                                   result
=====================================  ============================================
grade's lane sign-off, 7 jobs          SIGNOFF PASS lane_1100: 28 passed, record
                                       among them (22 of 22 figures as recorded);
                                       not applicable: lock, frozen, antenna,
                                       rebuilt, levels, faults (2,074 s, beside the
                                       top's layout)
grade's lane own checks                failed: none
grade's top sign-off, 14 jobs          SIGNOFF PASS engine_1100: 29 passed, levels
                                       and record among them (23 of 23 figures as
                                       recorded); not applicable: lock, frozen,
                                       antenna, rebuilt, faults (4,521 s, drc the
                                       longest)
grade's top own checks                 failed: none
=====================================  ============================================

The finish reports equal run U's: the lane at 11,543 um2 with +3.1 ps of
hold, the top at 197,377 um2 with +11.4 ps. Figures of the grade from run
V's sign-offs and own checks, beside run U's:

=====================================  ======================  ======================
figure                                 run U                   run V
=====================================  ======================  ======================
lane setup, hold                       +56.2 ps, +3.2 ps       +56.2 ps, +3.2 ps
lane power, drop VDD and VSS           39.56 mW, 0.26%, 0.27%  39.56 mW, 0.26%, 0.27%
lane mutants, all and control          27 of 30, 18 of 20      26 of 30, 18 of 20
top setup, hold                        +32.8 ps, +10.9 ps      +32.8 ps, +10.9 ps
top power, drop VDD and VSS            341.52 mW, 1.54%,       341.52 mW, 1.54%,
                                       1.36%                   1.36%
top mutants, all and control           27 of 30, 19 of 20      27 of 30, 19 of 20
top mutants, design's own bench alone  25 of 30 (83.3%)        25 of 30 (83.3%)
top flat setup, hold (func)            +21.9 ps, +5.9 ps       +21.9 ps, +5.9 ps
top flat shift setup, hold             not listed              +334.5 ps, +5.9 ps
clock insertion, skew (flat)           525.9 ps, 45.5 ps       525.9 ps, 45.5 ps
lane pins, spread, top after lanes     not listed              263.2 ps, 12.6 ps,
                                                               24.9 ps
lane clock insertion, skew (slow)      254.6 ps, 23.3 ps       254.6 ps, 23.3 ps
idle share                             12.5%                   12.5% (14.24 mW)
SLVT share, lane and top               2.1%, 10.9%             2.1%, 10.9%
lane utilization                       51.9%                   51.9%
scan chains                            49, longest 1,710       49, longest 1,710
placed-design check, final DEF         every target met        every target met
bump list                              matches                 matches
=====================================  ======================  ======================

The lane's mutants check drew a different set from run U's and caught 26 of
30 (86.7%, against 85%); its survivors are 1 (the bit packer's tail stop),
10 (the lane's clock-gate enable held on, a change of power alone, of the
kind that the top's idle-lane clock check looks for; that check was not run
on this mutant), 14 (an address bit of the word coder's entry write) and 25
(the drain sequencer's start). Why the draw differs from run U's was not
traced; the figure is not a recorded one. The top's draw left the same five survivors as runs Q,
S and U, of which the design's own bench leaves 3, 15 and 18, and the
idle-lane clock check catches 21 and 27.

The 1.0 GHz grade: ``make signoff``
-----------------------------------

``make -j 2 lane-gds no-slot-layout`` (05:23 to 05:40) rebuilt the 1.0
lane, the 1.0 top and the ECO with the finish reports of runs S and U: the
lane at 11,546 um2, the 1.0 top at 196,517 um2 with +51.0 ps of setup and
+10.5 ps of hold, and the ECO at 196,551 um2 with +9.5 ps of hold, its cone
comparison again taking 21 nets from the layout and adding 142 cells.
``make signoff`` then ran from 06:46 to 08:58 (2 h 12 min).

=====================================  ============================================
step                                   result
=====================================  ============================================
1.0 lane's sign-off, 7 jobs            SIGNOFF PASS lane: 28 passed, record among
                                       them; not applicable: lock, frozen, antenna,
                                       rebuilt, levels, faults (06:47 to 07:27,
                                       beside the grade lane's release run)
1.0 lane's own checks                  failed: none
ECO's sign-off, 14 jobs                SIGNOFF PASS engine_no_slot: 30 passed,
                                       frozen, goals (7 of 7), levels and record
                                       among them; not applicable: lock, antenna,
                                       rebuilt, faults (07:27 to 08:43, alone)
ECO's own checks                       failed: none (flat func +12.8 ps and
                                       +5.9 ps, shift +5.9 ps of hold, insertion
                                       502.0 ps, skew 50.1 ps, top after lanes
                                       29.4 ps, idle 12.7%, SLVT 6.1%, 49 chains
                                       with the longest at 1,721, reset and
                                       withdrawn-shape checks, bump list)
placed-design check, 1.0 top's DEF     every target met, chains of 438 to 1,708
                                       flops; ``make signoff`` exited 0 at 08:58
=====================================  ============================================

=====================================  ====================  ====================
figure                                 run U                 run V
=====================================  ====================  ====================
lane setup, hold                       +63.0 ps, +5.5 ps     +63.0 ps, +5.5 ps
lane power, drop VDD and VSS           36.21 mW, 0.24%,      36.21 mW, 0.24%,
                                       0.25%                 0.25%
lane mutants, all and control          not listed (run S:    26 of 30, 19 of 20
                                       26 of 30)
lane clock insertion, skew (slow)      251.3 ps, 25.7 ps     251.3 ps, 25.7 ps
lane utilization, SLVT                 51.9%, 1.0%           51.9%, 1.0%
top setup, hold (ECO)                  +26.2 ps, +8.3 ps     +26.2 ps, +8.3 ps
top power, drop VDD and VSS            311.65 mW, 1.41%,     311.65 mW, 1.41%,
                                       1.25%                 1.25%
top mutants, all and control           not listed            27 of 30, 19 of 20
top mutants, design's own bench alone  25 of 30              25 of 30 (83.3%)
ECO: added, removed, moved, resized    215, 36, 0, 0         215, 36, 0, 0
ECO: nets rerouted                     571                   571
=====================================  ====================  ====================

Release runs
------------

The release runs ran in the project's checkout, where the lock check
applies, with its ``build`` a link to run V's build folder, so that each
judged the very files that run V built and that its sign-offs judged. Each
had its own ``--out``.

=====================  ==========================================================
configuration          verdict
=====================  ==========================================================
``engine_1100``        SIGNOFF FAIL: 29 passed, lock, levels and record among
                       them; failed: mutants alone (25 of 30 caught by the
                       design's own bench, against 85%; survivors 3, 15, 18, 21
                       and 27). 14 jobs, 05:23 to 06:46 (83 minutes), with
                       only the 1.0 layouts beside it (05:23 to 05:40)
``lane_1100``          SIGNOFF PASS: 29 passed, lock, mutants (26 of 30, 86.7%)
                       and record among them. 7 jobs, 06:47 to 07:27, beside
                       the 1.0 lane's sign-off (7 jobs)
``engine_no_slot``     not run again: its release verdict, SIGNOFF FAIL on
                       mutants alone with 30 checks passed, is from run U's
                       layout (``make_signoff_T.rst``)
=====================  ==========================================================

The grade top's first release run, on run U's layout, had failed levels and
record because the lane's run it read had judged another copy of the lane's
GDS. Here the lane's run and the top's GDS come from one build folder, and
both checks pass. What fails is the item that ``signoff/pending`` holds as
``engine_release_mutants``: the same five survivors as in the 1.1 top's
release run.

What was not checked
--------------------

* The lock check in the clone, which has no locked copies beside it; it
  applies in the release runs, which ran in the project's checkout.
* Run U's databases were gone, so the DEFs were compared with run U's
  figures (finish reports, sign-off records and own checks), not byte for
  byte.
