Release runs of run O
=====================

``signoff run --release`` applies the release bars, under which an open
item fails. Both levels ran from the project's checkout at commit 5faf941
(56bd9c6 with the top's whole-run item closed in ``signoff/pending``), so
the lock check applied, on the databases that ``make signoff`` built in
run O, each run with a folder of its own.

Lane
----

Four jobs, 59 minutes 24 seconds, at most 5.9 GB::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3552 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Engine
------

Eight jobs, 2 hours 21 minutes 38 seconds, at most 18.6 GB. Every check
passed but mutants::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 1152 s
    PASS  slack        36 of 36 items passed, 1169 s
    PASS  ir           2 of 2 items passed, 3087 s
    FAIL  mutants      1 of 2 items passed, 4645 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  routing      6 of 6 items passed, 4844 s
    PASS  drc          3 of 3 items passed, 8481 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The control item of the mutants check passed (17 of 20, bar 14). drc took
longer than in run O's whole run (8,481 s against 5,508 s) because the run
had eight jobs against fourteen.

The design's own bench catches 24 of the 30 drawn mutants, as in run O's
whole run (80.0% by the design's own bench alone), against the release bar
of 85%. The survivors, and why no port shows them, are in
``engine_mutants_release.rst``. The item stays open in ``signoff/pending``
as ``engine_release_mutants``, and v1.0 is tagged with it open.
