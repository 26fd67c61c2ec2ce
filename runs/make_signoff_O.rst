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
3. Commit b9c21ad was cut off about 40 minutes in, when the machine was
   replaced: the lane's sign-off had passed its crossings, coverage and
   bench checks and the top's layout was built. It has no verdict, and its
   build folder was lost with the machine.
4. Commit 56bd9c6, which is b9c21ad with records and notes alone, gave
   SIGNOFF PASS at both levels, and every own check of both levels passed.
   It is described below.

Attempt 4
---------

A fresh clone at 56bd9c6 with its build folder linked to an empty folder,
on the replaced machine (15 cores, 47 GB)::

    make signoff                    started 12:02:03, ended 14:20:17
    Elapsed (wall clock) time: 2:18:14, at most 17.9 GB resident

=================================  ===============  =========================
part                               wall time        result
=================================  ===============  =========================
lane: synthesis to views           12:02 to 12:04   lane run m again
lane: sign-off (7 jobs)            12:04 to 12:32   SIGNOFF PASS, 28 passed
top: synthesis to finish, beside   12:04 to 12:11   +51.0 ps setup slow,
the lane's sign-off                                 +10.5 ps hold fast
lane: own checks                   12:32            all pass
top: sign-off (14 jobs)            12:32 to 14:05   SIGNOFF PASS, 29 passed
top: own checks                    14:05 to 14:20   all pass
=================================  ===============  =========================

The lane and the top came out as in attempt 2: the lane is lane run m, and
the top is run N with the ECO round's buffer on ``wr_data[322]`` (88,084
placed cells against run N's 88,083). The verdicts::

    SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's own
folder; it passes in the project's checkout (2 of 2). The top's items that
earlier runs missed::

    slack         setup +52.0 ps func SS, hold +10.3 ps shift FF
    electrical    slew/func/SS: 0 pins over; worst ...g_part[16].bits_q[20]/D 0.2818 ns (at most 0.32)
    ir            drop/VDD 1.4059 % (at most 2), 9.84 mV at u_lane5
                  drop/VSS 1.2454 % (at most 2), 8.72 mV at u_lane1
    mutants       86.667 % (at least 85), 26 of 30 caught; 80.0% by the design's own bench alone
    drc           0 violations on 600 of the die's 2,997 windows (the draw depends on the die)
    power         311.6 mW on the workload, mode func, corner TT

The drop is 1.41% against run N's 1.47% on VDD, since the bench's new
power-up reads moved the workload's window and with it the currents. The
own checks::

    lane   clock insertion 251.3 ps, skew 25.7 ps (slow); utilization 51.9%; SLVT 1.0%
    engine flat func  slow setup +46.4 ps, fast hold +5.9 ps
    engine flat shift slow setup +363.2 ps, fast hold +5.9 ps
    engine clock      insertion 502.0 ps, skew 51.1 ps, lane pins 250.3 ps, top after lanes' mean 30.4 ps
    engine idle power 12.6% of full load (12.547 of 99.426 mW)
    engine SLVT 6.1%; scan: 49 chains shift through, longest 1,708; four-state reset run pass
    both   no netlist holds the withdrawn 256x128 shape

The run's wall time is set by the top's sign-off (93 minutes, of which drc's
600 windows take 92) and its own checks (15 minutes, 11.5 of them the idle
power check). On the machine of attempt 2 the lane's layout took about ten
minutes and the top's about twelve; this machine built both in nine.

make handoff after attempt 4
----------------------------

In the same clone, right after ``make signoff``, ``make handoff`` wrote
every hand-off view of both levels from run O's databases in 4 minutes 33
seconds (exit 0), and both of its checks passed::

    check_views lane: pass (1225 signal pins in the LEF, 1225 netlist ports, 1227 GDS labels, 3 Liberty views)
    check_views engine: pass (1368 signal pins in the LEF, 1368 netlist ports, 1370 GDS labels, 3 Liberty views)
    handoff SDC comparison: pass on 12 level, mode and corner sets

The GDS files hold two labels more than the signal pins, those of the
supplies. The views take 1.5 GB, most of it the top's three SPEF files of
300 MB each.
