Clean-checkout sign-offs of release 1.2 (runs T and U)
======================================================

Both runs were made in one clone of the project, ``/var/cache/clean_A``, with
``build`` a link to an empty folder of its own, on the machine that made the
grade's trials G2 to G7. The clone started at commit c267962, where its 1.0
GHz layouts (lane, 1.0 top and ECO) were built with ``make -j 2 lane-gds
no-slot-layout`` and came out as in run S: the 1.0 top's finish at +51.0 ps
and +10.5 ps, the ECO's at 196,551 um2 with +9.5 ps of hold, as run S's trial
K. It was then fast-forwarded, clean, to each commit below, and make redid
only the stages whose inputs had changed.

Run T: commit 8213f9a
---------------------

``make signoff-1100 SIGNOFF_RECORD=--record`` built the grade's lane and
top and signed both off. The lane gave SIGNOFF PASS with 27 checks in 943
s; the top gave SIGNOFF PASS with 28 checks (setup +32.5 ps, hold +8.2 ps,
341.3 mW). Every own check of the lane passed, and one of the top failed::

  flat timing func slow setup: worst slack -2.0 ps at wr_data[329], tns -6.9 ps  FAIL
  engine own checks: failed: engine_flat_timing_slow; open in signoff/pending: none

This top was placed on the current lane views, unlike trial 5 in the
working checkout, whose flat timing had passed; the cause and the fix are
trial 6 of ``runs/grade_1100.rst``. The ``make signoff`` that followed in
the same clone was stopped during the 1.0 lane's sign-off, so that both
grades could be signed off from one commit.

Run U: commit 37eaa67
---------------------

The clone was fast-forwarded to 37eaa67, which changes only the grade's top
settings (45 ps of setup in hand), and ran::

  make signoff-1100 SIGNOFF_RECORD=--record; make signoff

The grade's layouts: the lane was unchanged from run T, and the top was
rebuilt from its floorplan; its final DEF equals, byte for byte, that of
trial 6 in the working checkout.

=====================================  ============================================
step                                   result
=====================================  ============================================
grade's lane sign-off, 7 jobs          SIGNOFF PASS lane_1100: 27 passed; not
                                       applicable: lock, frozen, antenna, rebuilt,
                                       levels, faults, record (15 minutes)
grade's lane own checks                failed: none
grade's top sign-off, 14 jobs          SIGNOFF PASS engine_1100: 28 passed; not
                                       applicable: lock, frozen, antenna, rebuilt,
                                       faults, record (37 minutes, drc the longest
                                       at 2,196 s)
grade's top own checks                 failed: none (flat +21.9 ps and +5.9 ps)
1.0 lane's sign-off, 7 jobs            SIGNOFF PASS lane: 28 passed; not
                                       applicable: lock, frozen, antenna, rebuilt,
                                       levels, faults (18 minutes)
1.0 lane's own checks                  failed: none
ECO's sign-off, 14 jobs                SIGNOFF PASS engine_no_slot: 30 passed; not
                                       applicable: lock, antenna, rebuilt, faults
                                       (36 minutes)
ECO's own checks                       failed: none
placed-design check, 1.0 top's DEF     up to date from the same clone's run at
                                       c267962 on the same DEF and script, so make
                                       did not run it again: every chain traced
                                       (chains of 438 to 1,708 flops)
=====================================  ============================================

``make signoff`` redid no layout stage: the 1.0 lane, the 1.0 top and the ECO
kept the databases built at c267962, and the sign-offs and own checks ran on
them. The figures equal run S's:

=====================================  ====================  ====================
figure                                 run S                 run U
=====================================  ====================  ====================
lane setup, hold                       +63.0 ps, +5.5 ps     +63.0 ps, +5.5 ps
lane power, drop                       36.21 mW, 0.25%       36.21 mW, 0.24%
top setup, hold (ECO)                  +26.2 ps, +8.3 ps     +26.2 ps, +8.3 ps
top flat setup, hold                   +12.8 ps, +5.9 ps     +12.8 ps, +5.9 ps
top power, drop VDD and VSS            311.7 mW, 1.41%,      311.65 mW, 1.41%,
                                       1.25%                 1.25%
idle share                             12.7%                 12.7%
clock insertion, skew                  502.0 ps, 50.1 ps     502.0 ps, 50.1 ps
ECO: added, removed, moved, resized    215, 36, 0, 0         215, 36, 0, 0
ECO: nets rerouted                     571                   571
longest scan chain                     1,721                 1,721
mutants, own bench alone (top)         25 of 30              25 of 30
=====================================  ====================  ====================

Figures of the grade from run U's sign-offs:

=====================================  ====================  ====================
figure                                 lane_1100             engine_1100
=====================================  ====================  ====================
setup slack, slow corner               +56.2 ps              +32.8 ps
hold slack, fast corner                +3.2 ps               +10.9 ps
workload power                         39.56 mW              341.52 mW
static drop, VDD and VSS               0.26%, 0.27%          1.54%, 1.36%
mutants (all, control)                 27 of 30, 18 of 20    27 of 30, 19 of 20
mutants, design's own bench alone      27 of 30              25 of 30 (83.3%)
synthesized cells                      25,443                40,248
cell area                              5,512.6 um2           13,945 um2
wire length                            0.285 m               2.651 m
=====================================  ====================  ====================

The top's worst setup path runs from ``free_data[14]`` into the freed-slot
skid buffer (+32.8 ps); its worst output from ``u_write_merge.read_pointer_q``
to ``wr_data[315]`` (+76.9 ps). At a release only the design's own bench
counts, and it catches 25 of 30 of the grade top's drawn mutants, one short
of the bar, as for the 1.1 top.

Both runs used ``--record``, so the record check wrote the grade's 20 and 21
figures into the clone's ``runs/signoff.csv`` in place of comparing them;
those rows were then committed. The lock check does not apply in a clone
outside the project's folder, since the locked copies are not beside it.

Release runs
------------

The release runs ran in the project's checkout, where the lock check
applies, one at a time with nothing else of weight beside them. The working
checkout's build held run U's layouts: copies of the 1.0 lane, 1.0 top and
ECO folders, and grade builds of its own whose final DEFs equal run U's byte
for byte. Each run had its own ``--out``.

=====================  ==========================================================
configuration          verdict
=====================  ==========================================================
``engine_no_slot``     SIGNOFF FAIL: 30 passed; failed: mutants (25 of 30 caught
                       by the design's own bench, against 85%; survivors 3, 15,
                       18, 21 and 27); 40 minutes
``lane_1100``          SIGNOFF PASS: 29 passed, lock, mutants and record among
                       them; 13 minutes
``engine_1100``        first run: SIGNOFF FAIL: 27 passed; failed: mutants (25
                       of 30, the same five survivors), levels and record; 58
                       minutes. Run again, see below
=====================  ==========================================================

The first release run of ``engine_1100`` read the lane's whole run from
run U's clone, which had judged that clone's lane GDS. The working
checkout's lane GDS, merged there from an equal DEF, is a different file, so
the levels check found no run of the lane's own on it, and the power check
then left the eight lanes out: 25.07 mW against the recorded 341.52 mW,
which failed record. The lane's own release run had judged the working
checkout's GDS, so the top's release run was started again with that run as
the lane's report. That second run was cut off with no verdict when the
machine was shut down. The grade top's release verdict came on run V's
layout, in the folder that also held the lane's run (``make_signoff_V.rst``).

What was not checked
--------------------

* The lock check, in both runs, for the reason above.
* The 1.0 lane's drop reads 0.24% and 0.25% (VDD and VSS) in run U; run S's
  README figure is 0.25%.
* Run T's top was not signed off again after its own check failed; run U
  replaced it.
