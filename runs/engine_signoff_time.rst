Engine: sign-off run time
=========================

Run L's whole sign-off took about three and a half hours on ten
jobs, and the drop analysis ended last but one, 3.2 hours in. We read the
start and end of every step from the run's logs (each ``*.log.cmd`` is
written as a step starts, its ``*.log`` as it ends) to see what held it up.

Run L
-----

Steps on the routed database ran one at a time for the whole run, even while
nothing else ran: for the first 72 minutes one or two steps were running, and
after drc's windows ended at minute 160 only one. The chain of those steps
was, in minutes from the start:

======================================  =======  =====
step                                    from     to
======================================  =======  =====
six timing sessions, one after another  8.9      87.9
grid (VDD, VSS)                         43.4     67.5
power, clock activity and power         67.7     109.2
timing audit, shift and func            114.7    182.2
drop, VDD and VSS                       145.7    192.8
router check, 15 tiles                  48.8     229.5
======================================  =======  =====

drc's 600 windows took 855 minutes of job time and ran ten at a time from
minute 73 to 160, beside that chain, so they did not set the run's length.

Sign-off lets large steps run side by side only while their estimated memory
fits the machine, and it estimates that from the size of the routed
database: its own process at 60 bytes and each step at 22 bytes for every
byte of the database. Run L's database was 672 MB, so sign-off expected to
grow to 40 GB itself, more than the 38 GB it allows, and every large step
waited for the one before.

The database was that large because of fill. The spine is four fifths empty
(13,294 um2 of cells in 85,970 um2 of rows), and with plain fillers of one
and two sites it held 2,504,390 fill cells. Without them the same database
was 210 MB.

Fix
---

The top's fill now puts decap cells first (``flow/engine/setup.tcl``), which
also gives the spine's supply some decoupling. Run N has 326,000 fill cells
(196,210 of them DECAPx10) and sign-off's copy of the database is 192 MB,
so it estimates 11.5 GB for itself and 4.2 GB a step and lets about six
large steps run at once. The check's rules, the design and the die are
unchanged. ``make signoff`` also builds the top's layout while the lane's
sign-off runs, and the top's sign-off takes twelve jobs.

Note that the kit has no timing or power view of the decap cells, as of any
fill cell, so their leakage is not in the power figures.

Results
-------

Run N's whole sign-off (``engine_signoff_N.rst``) took 1 hour 38 minutes on
twelve jobs, against about three and a half hours for run L on ten, with at
most 17.8 GB. The six timing sessions ran side by side and the slack check
ended at minute 17, the two audits at minutes 41 and 47, and the drop
analysis at minute 49. The router check again checked two of its tiles
(17 and 21) once more in six parts each, and ended at minute 66. drc's 600
windows set the run's length: its deck was written at minute 17 and the
check ended at minute 98. ``make signoff`` gives the top's run fourteen
jobs for that reason.

==================================  =============  ===========
item                                run L          run N
==================================  =============  ===========
sign-off's copy of the database     672 MB         192 MB
fill cells                          2,504,390      about 326,000
timing checks ended (slack)         88 min         17 min
drop analysis ended (ir)            194 min        49 min
whole run                           about 210 min  98 min
==================================  =============  ===========

The drc windows drew the same 600 of 2,997 windows, which depend on the
die and not on the fill.

make signoff from an empty build folder
---------------------------------------

``make signoff`` at commit 56bd9c6, in a fresh clone whose build folder was
linked to an empty folder, took 2 hours 18 minutes of wall time and at most
17.9 GB (``make_signoff_O.rst``, attempt 4). The top's layout was built in
seven minutes while the lane's sign-off ran (28 minutes); the top's
sign-off on fourteen jobs took 93 minutes, of which drc's 600 windows set
92; the own checks of the top took 15 minutes. Both levels gave SIGNOFF
PASS. That leaves well over half of an eight-hour session for the rest.
