Release 1.1: the NO_SLOT bits as an ECO of the 1.0 top
======================================================

Release 1.1 adds bits 31:24 of ``ERROR``, one for each lane, set by a "no
slot" completion on the completion port. The RTL and bench changes are the
patch ``eco/no_slot.patch``, which make applies to a copy under
``build/no_slot/src``. The 1.0 sources, constraints and flow stay as they
are, so make still builds the 1.0 databases, and the ECO starts from the
1.0 top's finished database (run O's layout, ``build/engine/final.odb``).

How the ECO is made
-------------------

1. The patched top is synthesized with the 1.0 top's settings.
2. ``eco/cones.py`` compares every register, clock gate, lane pin and output
   port of the new netlist with the 1.0 netlist. It traces each input cone
   back to registers, ports and constants, and compares the cones first by
   structure, then by function on 256 random words. 64 registers are new
   (``no_slot_sent_q``, and bits 31:24 of ``event_q``, ``pending_q``,
   ``toggle_q``, the error synchronizer, ``error_seen_q`` and ``error_q``),
   and one endpoint group changed, the read data ``prdata_q[31:24]``. 4,355
   endpoints differ from 1.0 in structure only, because synthesis rebuilt
   shared logic; they are kept as they are, and sign-off's equivalence check
   is the judge of them. The cones come to 205 gates.
3. ``eco/no_slot.tcl`` reads the 1.0 database and adds the cells. A new
   register becomes a scan flop at once, takes the clock leaf and scan
   enable of a 1.0 register of the same bus (spread over its bits, so that
   no leaf takes more than a few new sinks), and joins that register's chain
   just ahead of it. The 1.0 gates that fed ``prdata_q[31:24]`` are swept
   (36 cells). ``apb_pwdata[31]``, which 1.0 left unread, gets a port
   buffer.
4. Each new register is placed at its neighbour, and each gate at the mean
   of the cells on its nets. A gate input whose 1.0 signal runs through a
   chain of repeaters takes the repeater of the same polarity nearest to it.
   Every start cell is locked while the rows are legalized.
5. Every net that gained or lost a pin loses its wires and is routed again
   incrementally. If timing, slew or load then miss, a repair round runs with
   every start cell and untouched start net held as they are.
6. The 1.0 finish stage writes the netlist, DEF and parasitics, and the GDS
   merge adds the lanes.

Trials
------

The first layout (trial 1) met timing only after repair on paper, at
-173.7 ps slow setup. The new ``no_slot_sent_q`` registers take
``cpl_ready``, which enters at the west edge 300 um from the completion
merge. The copied gates hung on the port's first inverter and drove the
whole distance with x1 cells, and the port buffer that the ECO added moved
1.0's own ``cpl_ready`` loads behind it. Its hold repair also padded 202 1.0
endpoints, which is not the ECO's business.

In trial 2 the new gates take the nearest repeater of their signal (19
inputs moved, ``cpl_ready`` now from 1.0's last repeater before the merge), only
ports that 1.0 left unread get a buffer, and the repair round can touch only
new cells and touched nets. The route then gave -104.1 ps, which the repair
round took to +31.1 ps slow setup with +10.1 ps hold fast, by 16 resizes and
one buffer.

Trial 2's sign-off (``--only`` the layout, logic and timing checks) failed
parasitics on 229 nets. The new registers were created with bare brackets
in their names, where the netlist reader had escaped them in the 1.0
registers' names, so the DEF named each new register as a bit of a bus and
the extraction missed its pins. Trial 3 escapes them; its equivalence,
frozen, parasitics, slack, electrical and power checks pass.

Run Q: make signoff from a clean checkout
-----------------------------------------

A fresh clone at 5299cf4 with its build folder linked to an empty folder,
on this machine (15 cores, 47 GB)::

    make signoff SIGNOFF_JOBS=10    started 20:55:58, ended 23:16:35 (exit 2)
    Elapsed (wall clock) time: 2:20:37, at most 21.2 GB resident

The record check needs the ECO's figures in ``runs/signoff.csv``, and they
were written (``--record``) on trial 3's database while the clone built. The
clone was fast-forwarded to 17a7867, which adds those rows alone, during the
lane's sign-off and before the top's sign-off began; every build input is
the same at both commits.

The run built the 1.0 top again, and its ``final.def`` equals run O's but for
the header's date: ``make signoff`` still rebuilds 1.0's databases exactly,
with the comments that name the scan exceptions' proofs in the top's SDC.
The ECO then repeated trial 3 exactly (the same ``final.def``), and its log
reads::

    eco: 269 cells added, 36 cells removed: _048114_ _048119_ ...
    eco: port apb_pwdata[31] meets new logic, buffered
    eco: 19 inputs of new cells take a nearer repeater of their signal
    eco: new cells legalized at most 1.94 um from their targets
    eco: 491 nets touched, 221 of them unrouted to be routed again
    after the ECO route: corner slow  setup -104.1 ps  hold 30.7 ps
    eco: repair round
    after the repair round: corner slow  setup 31.1 ps  hold 30.7 ps
    after the repair round: corner fast  setup 194.0 ps  hold 10.1 ps
    final: corner slow  setup 22.8 ps  hold 30.6 ps
    final: corner fast  setup 187.5 ps  hold 10.1 ps

The lane's sign-off (7 jobs, beside the layouts) ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ECO's sign-off (10 jobs, beside the top's release run for its first hour)
ended on one of the ECO's own goals alone::

    PASS  equiv        6 of 6 items passed, 516 s
    PASS  rtl          6 of 6 items passed, 518 s
    PASS  frozen       7 of 7 items passed, 704 s
            note: placement: frozen.except allows 36 changes
            note: clock_tree: frozen.except allows 64 changes
    PASS  mutants      2 of 2 items passed, 1910 s
    PASS  ir           2 of 2 items passed, 2603 s
    PASS  routing      6 of 6 items passed, 3507 s
    PASS  drc          3 of 3 items passed, 6112 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 735 (at most 600)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL engine_no_slot (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, rebuilt, faults

The goals are the ECO's own, set before the run from the patch's size:
cells added 271 (at most 300), removed 36 (40), moved 0 (0), resized 0 (0),
nets rerouted 735 (600). The last came from the 491 nets that gain or lose a
pin, with a fifth in hand for repair. The detailed router also rerouted
neighbours of those nets, which the estimate left out. The goal is kept, and
the miss stands in ``signoff/pending`` under
``engine_no_slot:goals:nets_rerouted``. Every check of the specification's
limits passed, drc on 600 windows with 0 violations. The run took 2 hours 20
minutes 37 seconds of wall time and at most 21.2 GB. As ``make signoff``
stops at a failed sign-off, the own checks of the top ran after it in the
same clone, with ``make no-slot-own-checks``.

Before and after
----------------

Release 1.0 is run O, release 1.1 is run Q (the same figures as trial 3,
whose database it repeats). Sign-off figures come from each run's sign-off,
flat and clock figures from the own checks.

=====================================  ===============  ===============
figure (top)                           1.0, run O       1.1, run Q
=====================================  ===============  ===============
placed cells (lanes apart)             88,084           88,319
cells added by the ECO                                  271: 64 registers,
                                                        205 gates, the
                                                        port buffer and
                                                        one repair buffer
cells removed                                           36 (1.0's read
                                                        data of bits
                                                        31:24)
start cells moved, start cells                          0, 0
resized
new cells resized by repair                             3 for slew, 16
                                                        for setup
setup slack, slow, sign-off            +52.0 ps         +31.9 ps
hold slack, fast, sign-off             +10.3 ps         +9.4 ps
setup, hold, flat (func)               +46.4, +5.9 ps   +14.7, +5.9 ps
setup, hold, flat (shift)              +363.2, +5.9 ps  +362.9, +5.9 ps
static drop, VDD and VSS               1.41%, 1.25%     1.41%, 1.25%
workload power                         311.6 mW         311.7 mW
idle power, share of full load         12.6%            12.7%
clock insertion, skew                  502.0, 51.1 ps   502.0, 50.7 ps
top registers after the lanes' mean    30.4 ps          30.1 ps
scan chains, longest                   49, 1,708        49, 1,711
SLVT share                             6.1%             6.1%
wire length                            2.604 m          2.611 m
synthesized cells                      39,887           40,161
=====================================  ===============  ===============

The worst setup path is new and sits on a port: ``cpl_ready`` enters at
the west edge under its 0.55 ns budget and reaches the ``no_slot_sent``
registers of the completion merge through 1.0's repeaters and three new
gates. It leaves +31.9 ps at sign-off, and the flat timing reads +14.7 ps on
the same path.

Release runs
------------

Both ran from the project's checkout, where the lock check applies, beside
the other runs of the session.

The lane's ``signoff run --release`` (4 jobs, commit 5299cf4, on lane run m
of run O's build, which run Q rebuilt identically) passed in 47 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2815 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ``signoff run signoff/engine_no_slot.toml --release`` (5 jobs, on
trial 3's database, which run Q repeats) was stopped after 97 minutes, with
18 checks passed (lock, size, structure, design, placement, crossings, rtl,
frozen, equiv, grid, parasitics, electrical, slack, corners, bench, coverage,
macros and power), while mutants, gatesim, routing, drc, lvs, ir and the
remaining timing checks had not reported. At five jobs beside run Q's sign-off its drc had
finished 5 of 600 windows, so it could not end within the session, and it
was stopped to give run Q's drc the cores. It has no verdict. The bar that
the top misses at a release is known from run Q's mutants check, which gives
the design's own bench as what binds at a release::

    PASS  mutants      2 of 2 items passed, 1910 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

25 of 30 is one short of the 26 that 85% needs, so a complete release run
of the top fails on mutants.

A second release run of the top (14 jobs, commit a41b7dd, on the same
database) started at 23:33 once run Q had ended. Its mutants check failed as
expected::

    FAIL  mutants      1 of 2 items passed, 1322 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

It ran to the end in 78 minutes (29 checks passed, lock and drc on 600
windows among them) and failed on mutants and on the ECO's goal of rerouted
nets, as run Q did::

    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 735 (at most 600)
    SIGNOFF FAIL engine_no_slot (not signed off): 29 passed; failed: mutants, goals; not applicable: antenna, rebuilt, faults

Failed or unchecked
-------------------

* The ECO's own goal on rerouted nets failed (735 against 600), as above.
  Sign-off of the top is therefore FAIL, not PASS.
* The top's release run fails on mutants (25 of 30 against 26) and on the
  goal of rerouted nets; the first attempt was stopped, the second ran to
  its verdict.
* ``eco/cones.py`` keeps 4,355 endpoints whose cones differ from 1.0's in
  structure but agree on 256 random words. Random words do not prove them
  equal; sign-off's equivalence check of the final netlist against the
  patched synthesis and RTL does, and passed.
* The floorplan and scan check of the placed top (``make engine-check``)
  reads the 1.0 placement, not the ECO's, and the early sign-off in CI
  judges the 1.0 top's synthesized netlist; neither has been run on the ECO.
  The ECO's scan chains are covered by the scan shift script (49 chains,
  the longest of 1,711 flops).
* A new gate takes the repeater of its signal nearest to it by distance
  alone, without regard to the repeater's own slack.
* The 1.1 bench does not test a held "no slot" completion dropped by a core
  reset, nor a core reset with an error event pending in its round (review
  rows E1 and E4).
* Run Q's clone was fast-forwarded from 5299cf4 to 17a7867 (records only)
  while it ran, as described above.
