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
grade's top own checks                 see below
``make signoff``                       see below
=====================================  ============================================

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

What was not checked
--------------------

* The lock check, in both runs, for the reason above.
* Run T's top was not signed off again after its own check failed; run U
  replaced it.
