Engine: mutants with the design's own bench
===========================================

A release counts mutants with the design's own bench alone, and not with
the idle-lane clock check, which runs as an extra bench. In run L's whole
sign-off the design's bench caught 24 of 30 drawn mutants against a release
bar of 26; with the extra bench it caught 26.

Attempts
--------

1. Fold the idle-lane clock check into the design's bench. Idle clock
   gating is a requirement, since the idle power limit rests on it. We
   added ``tests/lane_clock_check.sv`` to a copy of the bench's file list
   and ran sign-off's design check on it. It failed ``bench/inside`` on both
   of the check's ``bind`` lines: a bench may not reach inside the design,
   and no define or plusarg tells an RTL run from a netlist run. No port
   shows the gate either, since an idle lane whose gate stays open clocks
   flops whose new values reach no output. The check stays an extra bench.
2. Directed checks for the survivors' classes (commit 2d03191): every run
   reads the register bank and the eighteen counters after power-up against
   their reset values, ``core_reset`` reads every counter and ``BUSY`` as the
   core comes back with traffic still held, ``apb_reset`` reads every bank
   register at its reset value, and ``alloc`` clears the eight
   ``LINE_DROPPED`` bits one at a time. Each check was seen to fail once on a
   mutated copy of the RTL (``tests/README.rst``). The bench passes all nine
   runs and 18 of 18 gate-level runs.

Result
------

With the design's bench alone, the mutants check (a copy of the top's
configuration without its extra bench, ``--only mutants``) caught 24 of 30
and 17 of 20 in control logic, and run N's whole sign-off read 80.0% and
85.0% for the design's bench alone (86.7% and 85.0% with the extra bench,
which pass the check). The survivors:

=======  ======================================  ==============================
mutant   change                                  why no port shows it
=======  ======================================  ==============================
3        lane 3's beat-valid reset value         feeds only a term of the gate's
                                                 enable that others cover
15       lane 3's ``busy`` reset lost            ``busy`` falls a cycle late,
                                                 inside the lane's own reset
18       bit 23 of ``COMMANDS`` stuck            needs over eight million
                                                 commands, and no preset exists
21       lane 1's gate reset term stuck open     holds an idle lane's clock
                                                 gate open (extra bench only)
23       the error toggles' flip moved within    shifts when an error bit
         its round                               shows; no latency is specified
27       lane 4's wake stuck at 1                holds an idle lane's clock
                                                 gate open (extra bench only)
=======  ======================================  ==============================

Even with checks for 15 and 23, mutants 21 and 27 keep the design's bench
under the bar. The release bar stays open in ``signoff/pending`` as
``engine_release_mutants``. The design and the draw were not changed.

Run O's release run of the top (``release_v1.rst``) failed on this check
alone: 24 of 30 caught with the design's own bench (80%, bar 85%), the
same six survivors, and 17 of 20 in control logic, which passes.
