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

This is the method since commit 0085b58, the second attempt on the goal of
rerouted nets; the first attempt's differences are given under its trials.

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
   is the judge of them. A net of the new cones that a gate of the 1.0
   layout's own netlist computes is taken from that gate: random words
   nominate the gate, and it is taken only where both cones read the same
   leaves, at most 20, and agree on every assignment of them (21 nets). The
   cones then come to 142 gates.
3. ``eco/no_slot.tcl`` reads the 1.0 database and adds the cells. A new
   register becomes a scan flop at once and takes the clock leaf of a 1.0
   register of the same clock, of the same bus where there is one. The new
   registers of each bus form one scan segment, in bit order, that enters
   the chain just ahead of the register beside the lowest bit, with that
   register's scan enable. The 1.0 gates that fed ``prdata_q[31:24]`` are
   swept (36 cells). ``apb_pwdata[31]``, which 1.0 left unread, gets a port
   buffer.
4. Each new register is placed at its neighbour, and each gate at the mean
   of its loads. A gate input whose 1.0 signal runs through a chain of
   repeaters takes the repeater of the same polarity nearest to that place.
   Every start cell is locked while the rows are legalized.
5. Every net that gained or lost a pin loses its wires and is routed again
   incrementally. Every other wire of the start that passes more than
   0.5 um from a new cell is marked FIXED while the router runs
   (``eco/fixed_wires.tcl``), so that the router routes around it rather
   than moving it, and ROUTED again after. If timing, slew or load then
   miss, a repair round runs with every start cell and untouched start net
   held as they are.
6. The 1.0 finish stage writes the netlist, DEF and parasitics, and the GDS
   merge adds the lanes.

Trials of the first attempt
---------------------------

The first attempt (commits up to 17a7867) built every gate of the new
cones, joined each new register to the chain just ahead of its neighbour
with its neighbour's scan enable, placed each gate at the mean of every
cell on its nets, and routed with the start's wires free to move.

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

Second attempt: the rerouted nets
---------------------------------

Run Q's frozen check compared its final DEF with the start's. Comparing the
two DEFs net by net, outside the project's scripts and for this diagnosis
only, gave 271 new nets, 36 removed ones and 428 nets of the start whose
wires changed, 735 in all, the figure that sign-off printed. Of the 428,
221 gained or lost a pin: 64 scan inputs where a new register joined a
chain, 21 scan enables, 16 clock leaves, about 60 register outputs that
feed the rebuilt read data of bits 31:24, and the nets that the new cones
tap. The other 207 kept their pins, and the detailed router moved their
wires beside the new ones. The same comparison gives the counts of the
trials below; sign-off's frozen check gives the figure that counts.

Every trial is a whole ECO on run O's database, about two and a half
minutes on 8 threads; the rerouted count is new + removed + changed.

=====  ==========================================  ===============  ==============
trial  change                                      nets rerouted    slow setup
                                                                    after repair
=====  ==========================================  ===============  ==============
A      gates of the 1.0 synthesis taken for cone   \-               -4,324.4 ps
       nets on equal random words alone
B      taken only where proved, one scan segment   212+36+321=569   -182.0 ps
       for each bus
C      B, gates at the mean of drivers and loads   212+36+339=587   +34.2 ps
D      C without the nearest repeater              213+36+326=575   -176.6 ps
E      C, start wires fixed beyond 0.5 um of a     213+36+312=561   -124.8 ps
       new cell
F      E with the margin at 0                      2 router         -124.5 ps
                                                   violations left
H      taken from the 1.0 layout's own netlist     209+36+343=588   -153.4 ps
I      H, repeaters chosen near the loads          209+36+328=573   -286.6 ps
J      H, gates at the mean of their loads         211+36+353=600   +30.6 ps
K      J, start wires fixed beyond 0.5 um          215+36+320=571   +25.1 ps
L      K with the margin at 0.25 um                215+36+369=620   +20.9 ps
=====  ==========================================  ===============  ==============

* A: random words cannot tell decodes apart. An APB address decode, near
  constant over 256 random words, was taken for a net of the completion
  merge, and a path from ``apb_paddr[6]`` reached the ``no_slot_sent_q``
  registers. From B on a gate is taken only where its cone is built as the
  new one is, or where both read the same leaves, at most 20, and agree on
  every assignment of them.
* B: the new registers of a bus now form one scan segment, so 8 scan inputs
  and 3 scan enables of the start change where 64 and 21 did. The routed
  paths from ``cpl_ready`` to ``no_slot_sent_q`` missed by 182 ps and the
  repair round left them as ends far behind the rest. An inverter of the
  cone sat 100 um from its load, pulled west by the far loads of its input
  net; from C on those loads no longer count.
* C passed the repair (+34.2 ps), but sign-off's equivalence check, run
  alone on its database, failed on the eight ``no_slot_sent_q`` registers,
  and the workload run of the idle-power check failed with it. The gate
  that B and C took for ``cpl_valid`` was proved equal in the 1.0
  synthesis, but the 1.0 layout's repairs had rebuilt that logic and left
  the name on a gate of the other polarity. The decode has one minterm in
  256 assignments, which the random words missed. From H on, gates are
  taken from the layout's own netlist and proved there.
* D shows that the nearest-repeater choice is needed for the port path.
* E and F hold the start's wires fixed while the router runs: the router
  then moves none of them. With every such wire fixed, the router found no
  access to 12 pins of new cells and stopped; with only the wires over the
  new cells free (F) it left 2 violations. At 0.5 um (E) it routed clean,
  but the new nets detoured and the port path missed by more than the
  repair round takes on.
* H: the gate now taken for ``cpl_valid`` is the inverter beside the west
  output port, and the gates that read it sat 60 to 100 um west of their
  loads. I chose the repeaters near the loads but still placed the gates
  between drivers and loads.
* J places each gate at the mean of its loads, and its inputs take the
  repeater nearest there: the late inputs are the completion ports, which
  reach the merge through chains of repeaters, and the inputs from distant
  registers have the cycle to cross. The port path then missed by 68.5 ps
  before the repair and met after it, at 600 rerouted nets.
* K adds E's fixed wires to J: 571 nets, the port path at -81.3 ps before
  the repair and +25.1 ps after it. L shows that the router's result is not
  monotonic in the margin; K's 0.5 um stands.

K is commit 0085b58. On its database, sign-off's checks run with
``--only`` (and ``--record``, which wrote the ECO's rows of
``runs/signoff.csv``) gave::

    PASS  equiv        6 of 6 items passed, 271 s

The same run's frozen check counted 571 rerouted nets (215 cells added,
36 removed, none moved or resized), which the goal of 600 takes.

Run S: make signoff from a clean checkout
-----------------------------------------

A fresh clone of commit 0085b58 with its build folder linked to an empty
folder, on this machine, beside the ``--only`` run above for its first
45 minutes and beside CI for 16::

    make signoff SIGNOFF_JOBS=10    started 02:17:41, ended 04:26:35 (exit 2)
    Elapsed (wall clock) time: 2:08:53, at most 20.5 GB resident

The clone was fast-forwarded to 9776a61, which adds the ECO's rows of
``runs/signoff.csv`` alone, at 03:00:38, ten minutes after the top's
sign-off began; the record check, which reads that file, runs last and
passed. Every input of the build and of every other check is the same at
both commits. The run rebuilt the 1.0 top and made the ECO, and both
``final.def`` files equal those on which the trials ran (the header's date
aside): the ECO is trial K. The lane's sign-off (7 jobs, beside the
layouts) ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ECO's sign-off (10 jobs) met every limit and every goal, and failed on
a stale row of ``signoff/pending``::

    PASS  equiv        6 of 6 items passed, 403 s
    PASS  frozen       7 of 7 items passed, 615 s
            note: placement: frozen.except allows 36 changes
            note: clock_tree: frozen.except allows 64 changes
    PASS  mutants      2 of 2 items passed, 1672 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 2316 s
    PASS  routing      6 of 6 items passed, 3352 s
    PASS  drc          3 of 3 items passed, 5745 s
            note: the deck ran on 600 of the die's 2997 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail pending/nets_rerouted: nothing fails under the pending row engine_no_slot:goals:nets_rerouted: remove the row
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL engine_no_slot (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, rebuilt, faults

The row that listed the first attempt's miss was still in the checkout.
Commit 959b0af removed it, the clone was fast-forwarded to it (that file
alone changes), and the top's sign-off ran again in the same clone on the
same databases, with ``make signoff-no-slot``, which then runs the top's
own checks again. Those ended at 06:50:26 with ``no-slot own checks:
failed: none; open in signoff/pending: none`` (make exit 0) and the same
figures as their earlier run on trial K's database, quoted below:

The second sign-off (9 jobs, started 04:34:40) ended::

    PASS  equiv        6 of 6 items passed, 463 s
    PASS  frozen       7 of 7 items passed, 795 s
    PASS  mutants      2 of 2 items passed, 1646 s
    PASS  drc          3 of 3 items passed, 7324 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS engine_no_slot: 30 passed; not applicable: lock, antenna, rebuilt, faults

The top's own checks ran on trial K's database, which run S repeats
exactly, in the project's checkout at 0085b58 (the ten targets of
``make no-slot-own-checks``, 17 minutes beside the ``--only`` run), and all
passed::

    FIGURE engine_clock_insertion_slow_ps 502.0
    FIGURE engine_clock_lane_pin_insertion_slow_ps 250.3
    FIGURE engine_clock_lane_pin_skew_slow_ps 9.4
    FIGURE engine_clock_skew_slow_ps 50.1
    FIGURE engine_clock_top_from_lane_mean_slow_ps 29.4
    RESET X PASS
    check_withdrawn: build/no_slot/final.v is clear of fakeram_256x128
    engine_slvt_share: 5348 of 88263 cells SLVT (6.1%), LVT 24277, RVT 58638, limit 25%
    flat timing func fast hold: worst slack 5.9 ps at u_lane2/u_slot_allocator.stage1_found$_DFFE_PP_/SI, tns 0.0 ps  pass
    flat timing func fast setup: worst slack 178.8 ps at u_completion_merge.no_slot_sent_q[0]$_SDFF_PP0_/D, tns 0.0 ps  pass
    flat timing func slow hold: worst slack 23.7 ps at u_lane2/u_bit_packer.accumulator[335]$_SDFFE_PP0P_/SI, tns 0.0 ps  pass
    flat timing func slow setup: worst slack 12.8 ps at u_completion_merge.no_slot_sent_q[0]$_SDFF_PP0_/D, tns 0.0 ps  pass
    flat timing shift fast hold: worst slack 5.9 ps at u_lane2/u_slot_allocator.stage1_found$_DFFE_PP_/SI, tns 0.0 ps  pass
    flat timing shift fast setup: worst slack 687.4 ps at u_event_counters.answer_data_q[4]$_DFFE_PP_/D, tns 0.0 ps  pass
    flat timing shift slow hold: worst slack 23.7 ps at u_lane2/u_bit_packer.accumulator[335]$_SDFFE_PP0P_/SI, tns 0.0 ps  pass
    flat timing shift slow setup: worst slack 361.6 ps at u_event_counters.answer_data_q[21]$_DFFE_PP_/D, tns 0.0 ps  pass
    power: idle 12.7% of full load against 15%  pass
    scan shift: all 49 chains pass, 1721 flops in the longest, 128 bits compared on each

``make handoff`` wrote release 1.1's views in the project's checkout from
the same databases, in 16 minutes 23 seconds at three jobs beside run S's
sign-off, and both of its checks passed (the views agree, 1,368 engine
signal pins in LEF and netlist; the hand-off SDC matches on all 12 level,
mode and corner sets).

Before and after, second attempt
--------------------------------

Release 1.0 is run O; release 1.1 is run Q for the first attempt and run S
for the second. Sign-off figures come from each run's sign-off, flat and
clock figures from the own checks.

=====================================  ===============  ===============  ===============
figure (top)                           1.0, run O       1.1, run Q       1.1, run S
=====================================  ===============  ===============  ===============
placed cells (lanes apart)             88,084           88,319           88,263
cells added by the ECO                                  271              215: 64
                                                                         registers, 142
                                                                         gates, the port
                                                                         buffer and 8
                                                                         repair buffers
cells removed                                           36               36
nets rerouted                                           735              571
start cells moved, resized                              0, 0             0, 0
new cells resized by repair                             19               11 for setup
setup slack, slow, sign-off            +52.0 ps         +31.9 ps         +26.2 ps
hold slack, fast, sign-off             +10.3 ps         +9.4 ps          +8.3 ps
setup, hold, flat (func)               +46.4, +5.9 ps   +14.7, +5.9 ps   +12.8, +5.9 ps
setup, hold, flat (shift)              +363.2, +5.9 ps  +362.9, +5.9 ps  +361.6, +5.9 ps
static drop, VDD and VSS               1.41%, 1.25%     1.41%, 1.25%     1.41%, 1.25%
workload power                         311.6 mW         311.7 mW         311.7 mW
idle power, share of full load         12.6%            12.7%            12.7%
clock insertion, skew                  502.0, 51.1 ps   502.0, 50.7 ps   502.0, 50.1 ps
top registers after the lanes' mean    30.4 ps          30.1 ps          29.4 ps
scan chains, longest                   49, 1,708        49, 1,711        49, 1,721
SLVT share                             6.1%             6.1%             6.1%
wire length                            2.604 m          2.611 m          2.610 m
synthesized cells                      39,887           40,161           40,161
=====================================  ===============  ===============  ===============

The worst setup path is still ``cpl_ready`` into the ``no_slot_sent``
registers, now through 1.0's last repeater before the merge and three new
gates placed beside the registers: +26.2 ps at sign-off, +12.8 ps flat. The
sign-off's worst hold, +8.3 ps, is in the shift mode at the fast corner.

Release run of the second attempt
---------------------------------

The release run of the second attempt's ECO (``signoff run
signoff/engine_no_slot.toml --release``, 5 jobs, commit 9776a61, from a
worktree of the project's checkout whose build folder holds trial K's
database, equal to run S's) started at 03:53:40 beside run S's sign-off.
It passed 25 checks (lock, size, structure, design, placement, crossings,
rtl, equiv, coverage, frozen, grid, bench, parasitics, electrical, slack,
corners, macros, gatesim, power, lvs, exceptions, clocks, constrained, sdc
and ir) and was then killed by the kernel for want of memory, 50 minutes
in, when run S's second sign-off of the top started beside it (exit 137).
It has no verdict: mutants, routing, drc, levels, goals and record did not
run. At 9776a61 the stale pending row was still in the checkout, so its
goals check would have failed as run S's first did; its mutants check
would fail at a release, as the design's own bench catches 25 of 30 on the
same RTL and bench in run S.

Failed or unchecked
-------------------

* First attempt: the ECO's own goal on rerouted nets failed in run Q (735
  against 600), and the top's sign-off was FAIL. The second attempt meets it
  (571 in run S).
* Run S's first sign-off of the top failed goals on the stale pending row of
  the first attempt alone; its verdict after the row went is given above.
* The top's release runs fail on mutants (25 of 30 against 26), which stays
  open in ``signoff/pending``. The release run of the second attempt's ECO
  was killed for want of memory after 25 passed checks and has no verdict.
* ``eco/cones.py`` keeps 4,355 endpoints whose cones differ from 1.0's in
  structure but agree on 256 random words. Random words do not prove them
  equal; sign-off's equivalence check of the final netlist against the
  patched synthesis and RTL does, and passed. A cone net is taken from a
  1.0 gate only where an exhaustive comparison over at most 20 leaves
  proves it; trial C showed that a proof against the synthesized netlist
  does not hold for the layout, whose repairs rebuilt logic under the same
  names.
* The floorplan and scan check of the placed top (``make engine-check``)
  reads the 1.0 placement, not the ECO's, and the early sign-off in CI
  judges the 1.0 top's synthesized netlist. Run by hand on the routed DEFs,
  the placed check reports the same eight misses for the signed-off 1.0 top
  and for the ECO (six chains not traced to their scan outputs, two with no
  clock found); it was written for the placed DEF, and these were not
  traced further. The ECO's scan chains are covered by the scan shift
  script (49 chains, the longest of 1,721 flops).
* A new gate takes the repeater of its signal nearest to the mean of its
  loads, by distance alone, without regard to the repeater's own slack.
* Placing each gate at the mean of its loads suits this ECO, whose late
  inputs come through chains of repeaters; it is not a general rule.
* The margin of 0.5 um around new cells within which start wires stay free
  was chosen from three trials (0, 0.25 and 0.5 um); the router's count is
  not monotonic in it.
* The 1.1 bench does not test a held "no slot" completion dropped by a core
  reset, nor a core reset with an error event pending in its round (review
  rows E1 and E4).
* Run Q's clone was fast-forwarded from 5299cf4 to 17a7867, and run S's from
  0085b58 to 9776a61 and then 959b0af (records and the pending list only)
  while they ran, as described above.
