Both levels: make signoff from a clean checkout (run O)
=======================================================

``make signoff`` builds both levels from an empty build folder, signs off
the lane while the top's layout is built, then signs off the top and runs
the own checks of both levels. Run O is what it builds: lane run m again,
and run N's top with the ECO round's port buffer. Each attempt ran in a
fresh clone with its build folder linked to an empty folder.

Attempts
--------

1. Commit 350af19 stopped at once. The lane's view SDC was the first target
   of the parallel make and found no build folder. Its rule now makes its
   folder (commit 479f174).
2. Commit 479f174 built both levels. The lane came out as lane run m, and
   the top repeated run N up to its ECO round (setup +48.8 ps slow and hold
   +10.5 ps fast before the round), buffered ``wr_data[322]`` and finished
   at +51.0 ps and +10.5 ps, as on run N's database. The lane's sign-off
   then failed its record check alone::

       FAIL  record       21 of 22 items passed, 0 s
               fail power_mw: 36.207, recorded as 37.958 (within 0.759)
       SIGNOFF FAIL lane (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   The bench's new power-up register reads (commit 2d03191) moved the
   workload's window, so the lane's power over it fell by 4.6%. We renewed
   the bench figures earlier but not the power. With ``--only power
   --record`` the lane recorded 36.21 mW and the top, whose power counts
   each lane with its own run's figure, 311.6 mW (commit b9c21ad). A
   ``--release`` run of the lane on the same database, before the renewal,
   passed every check and bar but the same record item (28 passed).
3. Commit b9c21ad: running.
