The 1.1 GHz grade: first layouts at 909 ps
==========================================

The grade is release 1.1's RTL (the 1.0 sources with the ``NO_SLOT`` patch)
laid out again at a 909 ps period with the 1.0 GHz grade's outlines,
floorplans, power grids and clock structure. ``make GRADE=_1100`` builds it
into ``build/lane_1100`` and ``build/engine_1100``; the settings are those
of the 1.0 GHz grade, read through ``flow/lane_1100`` and
``flow/engine_1100``, and the constraints are ``constraints/*_1100_*.sdc``.

Runs G1 (lane) and G2 (top) were made in the working checkout at commits
c3641ba to ffab1e9, eight threads each, on a machine with no earlier
databases. Runs G2 again, then G3 to G6, were made on the next machine in
the working checkout from commit c267962 on, with the same thread counts;
G2 came out as before, to the picosecond. None of these is the
clean-checkout run that the grade's sign-off asks for (see
``runs/make_signoff_T.rst``).

Trial 1: the 1.0 GHz grade's settings at 909 ps
-----------------------------------------------

We started from the 1.0 settings unchanged, with scan flops, clock gates,
OCV (5%) and 30 ps of setup uncertainty in, to see which path classes the
shorter period breaks. None did, so trial 1 is also the only trial so far.

Placed lane (run G1, ``scripts/path_classes.tcl`` on ``2_place.odb``, wires
estimated from placement, slow corner):

=================================  ===============================================  ===========
path class                         worst path                                       slack
=================================  ===============================================  ===========
dictionary compare                 ``u_word_coder.b_beat[0]`` to ``c_delta_ok``     +26.4 ps
bit packer offset loop             ``u_offset_table.page_bits[12]`` to              +49.3 ps
                                   ``u_bit_packer.tail_words[1]``
SRAM read data                     ``u_buffer_pool.g_buffer[3].u_low.u_macro`` to   +251.8 ps
                                   ``u_drain_sequencer.line_words[175]``
input ports (454.5 ps budget)      ``line_valid`` to                                +155.4 ps
                                   ``u_line_buffer.line_valid_q``
output ports (454.5 ps budget)     ``u_bit_packer.lower_write_data[41]`` to          +154.1 ps
                                   ``scan_out[2]``
=================================  ===============================================  ===========

The placement's own repair started from -18.2 ps on the same endpoint and
ended at +17.4 ps::

    0 |  0 |  0 |   0 | 0 | 0 | +0.0% | -18.227 | -18.2 | 1 | u_word_coder.c_delta_ok$_DFFE_PP_/D
  final | 397 | 12 | 348 | 0 | 1 | -0.0% |  17.351 |   0.0 | 0 | u_word_coder.c_delta_ok$_DFFE_PP_/D
  [INFO RSZ-0051] Resized 12 instances: 2 up, 0 up match, 0 down, 10 VT

The dictionary compare is the lane's critical class, as at 1.0 GHz: the
base-plus-delta check runs through two full adders and a five-input AND
chain (823.7 ps of arrival against 879 ps required). The SRAM class has the
most room because the macros' 218 ps clock-to-output feeds a short register
path. The routed lane (``final.def``, extracted) holds the same order:

::

  Startpoint: u_word_coder.b_beat[0]$_DFFE_PP_
  Endpoint: u_word_coder.c_delta_ok$_DFFE_PP_
           26.5   slack (MET)
  Startpoint: u_bit_packer.hold[0][1]$_DFFE_PP_      (hold, fast corner)
  Endpoint: u_word_coder.coded_words[67]$_DFFE_PP_
            4.6   slack (MET)
  Design area 11536 um^2 52% utilization.

Placed top (run G2, ``build/engine_1100/place.log``): repair ended at
+15.3 ps on a clock gate's enable (``clockgate$_712/ENA``), with 1,566 cells
changed in Vt, and the worst hold slack at placement was +29.8 ps. The
reports do not yet split the top's paths by class, so the ``cpl_ready``
path into the completion merge (+26.2 ps at 1,000 ps in release 1.1) was
not read at 909 ps.

Routed top (run G2, ``build/engine_1100/finish.log``, extracted parasitics)::

  final: corner slow  setup -44.4 ps  hold 25.8 ps
  final: corner fast  setup 105.0 ps  hold 10.2 ps
  tns max -173.2

The misses are all port paths:

================================================  ==============================  ========
startpoint                                        endpoint                        slack
================================================  ==============================  ========
``u_completion_merge.port_q[8]``                  ``cpl_data[8]`` (output, 550    -44.4 ps
                                                  ps budget)
``u_completion_merge.port_q[9]``                  ``cpl_data[9]``                 -35.4 ps
``free_valid`` (input, 550 ps budget)             ``clockgate$_713`` (gate        -29.7 ps
                                                  check)
``free_valid``                                    ``clockgate$_687``              -20.8 ps
``u_completion_merge.port_q[37]``                 ``cpl_data[37]``                -10.0 ps
================================================  ==============================  ========

This is the class that the Specification, "The 1.1 GHz grade", expected to
fail: the command, completion and freed-slot ports keep their 550 ps outside
the engine, which leaves 329 ps inside. The completion port registers drive
``cpl_data`` straight to the pins, so the miss is clock-to-output, wire from
the register to the west edge and the output buffer. ``free_valid`` is a
clock gate's enable, which must arrive before the gate's clock edge and so
has less than the full cycle. Neither was fixed in trial 1; trial 2 below
places the port registers and the gate at the pins. The APB-to-core counter reads, the top's
longest register paths, keep +290.4 ps.

Vt and idle power
-----------------

The placed lane has 4.6% SLVT, 39.6% LVT and 55.7% RVT cells
(``path_classes.tcl``, 30,912 cells with taps), against 1.0% SLVT in the
1.0 GHz lane. Idle power was not measured at this trial: the own checks of
the grade, idle power among them, have not run.

Sign-off of the grade's lane
----------------------------

``make GRADE=_1100 signoff-lane`` (commit ffab1e9, seven jobs) ran every
check of ``signoff/lane_1100.toml`` on run G1's lane. 28 checks passed,
mutants among them (the design's own bench leaves four of 30 drawn mutants
alive, as in the 1.0 GHz lane), and one failed: ``record``, because
``runs/signoff.csv`` had no row for the grade yet::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for lane_1100: run once with --record, and commit it
  figures: ... power_mw=39.351 period_ns=0.909 setup_slack_ns=0.034768 hold_slack_ns=0.004139 ...
  SIGNOFF FAIL lane_1100 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's own timing gives the lane +34.8 ps of setup and +4.1 ps of hold
slack at 909 ps, and 39.35 mW of workload power against 36.21 mW for the
1.0 GHz lane. A second whole run with ``--record`` (14 jobs, the same
databases) wrote the 20 figures into ``runs/signoff.csv`` and ended::

  SIGNOFF PASS lane_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It ran in the working checkout at commit 4d819f4 and later, not from a clean
checkout, and the grade's release run has not run.

Checks of the open points of 1.1
--------------------------------

The placed-design check, run on the grade's routed lane
(``CHECK_STAGE=final``, ``build/lane_1100/final.def``), passed: 6 chains of
1,329, 1,329, 1,329, 1,329, 1,329 and 1,326 flops traced to their outputs,
each on ``clk``, utilization 51.9%. On a copy of that DEF with the ``SI``
pin of ``u_drain_sequencer.queue_tag[3][5]`` disconnected it failed, as it
should::

  check_placed: FAIL chain 4 branches or stops after u_drain_sequencer.queue_head\[0\]$_SDFF_PP0_: 0 scan loads
  check_placed: FAIL 967 scan flops are on no chain
  Error: check_placed.tcl, 397 check_placed: 2 targets missed

On the grade's routed top (``build/engine_1100/final.def``) the top's
version of the check passed as well: every chain traced through the lanes
and the hold buffers and clock tree cells that routing and repair added,
with chains of 470 to 1,709 flops::

  engine_check_placed: die 806.058 x 360.720 um, spine 110.160 um, chains 470 1693 1696 1698 1699 1703 1707 1708 1709
  engine_check_placed: every target met

The final DEFs of the 1.0 top and of the ECO, where the eight misses were
seen, were not on this machine, so the check has not been run on them.

The bump check (``engine_bumps.py --check``) found the lists of
``signoff/engine.toml``, ``signoff/engine_no_slot.toml`` and
``signoff/engine_1100.toml`` equal to the one that the grade's top
floorplan gives (VDD and VSS 112 bumps and 1,960 points each), and failed on
a copy of ``engine_1100.toml`` with one point moved by 10 nm.

Top path classes
----------------

``make GRADE=_1100 engine-path-classes`` (``scripts/engine_path_classes.tcl``)
reports the worst setup path of each port class of the top, at the slow
corner alone, on the placed database (wires estimated, ideal clocks) or, with
``PATH_STAGE=final``, on the finished one with its own extraction and the
port budgets counted from the routed tree. Being one corner a session, it
reads G2's finished top a little better than the flow's finish report does
(-19.0 against -44.4 ps on the completion outputs); sign-off's own timing is
the one that counts.

Trial 2 (run G3): the host port fenced at its pins
--------------------------------------------------

G2's misses had one cause. The timing-driven placer pulled the port
registers of the completion port, and the clock gate of the freed-slot skid
buffer, towards the spine's centre, where the logic that feeds them sits
(``u_completion_merge.port_q[8]`` 303 um east of its pin, the gate 265 um).
A 550 ps port leaves 329 ps inside the engine, and four to six repeaters of
wire took most of it. Their other paths run register to register with a
whole cycle. So the grade gets a fence (``flow/engine_1100/port_region.tcl``):
30 um deep at the west edge of the core and 8 um beyond the host pins' span,
holding every register and clock gate that a host input reaches through
logic alone, every register that drives a host output through logic alone,
and the clock gates of those registers (194 registers and 25 gates). A first
version that took the port's registers by name left the command queue's
``pending_q`` registers out, which capture ``cmd_valid`` directly; they read
+8.3 ps placed, so the fence was taken from the pins' logic cones instead.

==============================  ===========  ===========  ===========  ===========
class (worst path)              G2 placed    G3 placed    G2 finished  G3 finished
==============================  ===========  ===========  ===========  ===========
host port inputs (550 ps)       +28.6 ps     +56.6 ps     -31.7 ps     +5.0 ps
host port outputs (550 ps)      +47.9 ps     +86.9 ps     -19.0 ps     +75.8 ps
intake inputs (400 ps)          +105.0 ps    +97.0 ps     +74.2 ps     +44.7 ps
``in_ready`` (400 ps)           +234.0 ps    +190.4 ps    +245.4 ps    +169.4 ps
write stream outputs (450 ps)   +39.0 ps     +69.9 ps     -24.9 ps     +45.2 ps
``wr_ready`` (450 ps)           +52.5 ps     +64.8 ps     +30.8 ps     +61.3 ps
into the completion merge       +34.9 ps     +106.2 ps    +34.5 ps     +27.0 ps
into the free router            +38.7 ps     +113.2 ps    +8.3 ps      +18.0 ps
==============================  ===========  ===========  ===========  ===========

The flow's finish reported +5.3 ps of setup at the slow corner and +3.0 ps
of hold at the fast one, and sign-off's timing alone (``--only
slack,electrical``) passed with +6.7 and +9.7 ps. Flat timing failed by
fractions of a picosecond in both directions::

  flat timing func slow setup: worst slack -0.2 ps at u_command_queue.g_lane[6].pending_q$_SDFF_PP0_/D
  flat timing func fast hold: worst slack -1.0 ps at scan_out[16], tns -1.0 ps  FAIL

Both are port paths whose budgets count from the tree's mean arrival, which
flat timing takes over the lanes' own flops as well: 495.3 ps at the slow
corner against the layout's 489.8 ps, and 314.6 against 310.6 ps at the fast
one. The setup path carries two hold buffers at the ``cmd_lane[0]`` pin
(75 ps at the slow corner), and the hold path runs from a fenced register at
the end of chain 16 to its scan output. The top's SLVT share was 9.7%, and
idle power was not measured on this trial.

Trial 3 (run G4): the fence without the input registers
-------------------------------------------------------

To take the hold buffers off the input pins, trial 3 left the registers that
capture host inputs out of the fence (67 registers and 25 gates), and
repaired hold with 10 ps in hand. It ran while the own checks of another
trial rebuilt stages in the same build folder, so its databases are not
trusted and its figures (-43.0 ps on ``wr_data[222]``, -18.4 ps from
``free_valid``) are not used. It was not repeated, since trial 4 closed.

Trial 4 (run G5): trial 2 with 10 ps of hold in hand
----------------------------------------------------

Trial 2's fence, with the top's hold repaired 10 ps ahead rather than 6
(``flow/engine_1100/setup.tcl``), to cover the 4 ps by which flat timing's
fast-corner mean trails the layout's. Placement is trial 2's. The repair
that follows the tree then took a different course, and the finished top
gained on setup as well::

  final: corner slow  setup 30.4 ps  hold 35.3 ps
  final: corner fast  setup 163.1 ps  hold 8.1 ps

Sign-off's timing alone gave +32.6 ps and +9.7 ps. Flat timing passed
(+26.2 ps setup, +4.6 ps hold, both at lane flops), as did idle power
(12.9%), the SLVT share (9.6%) and the top's clock (insertion 525.1 ps, skew
65.4 ps). Two own checks failed:

* Scan shift: the chain tracer stopped after ``u_write_merge.read_pointer_q``,
  whose output drives more than 64 repeater nets ahead of its scan load, the
  tracer's search limit. The placed-design check traced the same chain. The
  tracer now searches a register's whole repeater tree, and all 49 chains
  then shifted through (longest 1,710 flops).
* The lane's clock: G1's routed lane spread over 48.6 ps at the slow corner
  (a buffer-pool macro at 219.6 ps, ``u_clock_control.wake_q`` at 268.1 ps),
  against its 40 ps limit. The 1.0 GHz lane, built with the same 40 ps
  target, spread over 25.7 ps.

Trial 5 (run G6): the lane's tree built to 25 ps
------------------------------------------------

The grade's lane gets a 25 ps skew target, the routed spread of the 1.0 GHz
lane (``flow/lane_1100/setup.tcl``). The lane was rebuilt from its clock
tree, and the top from its tree on the new lane views (its placement did not
change).

============================  ===================  ===================
figure                        G1 lane, G5 top      G6
============================  ===================  ===================
lane clock, slow              268.1 ps, 48.6 ps    254.6 ps, 23.3 ps
lane clock, fast              153.2 ps, 24.0 ps    148.3 ps, 16.8 ps
lane setup, hold (flow)       +26.5, +4.6 ps       +46.5, +3.1 ps
lane setup, hold (sign-off)   +34.8, +4.1 ps       +56.2, +3.2 ps
top setup, hold (flow)        +30.4, +8.1 ps       +30.3, +7.9 ps
top setup, hold (sign-off)    +32.6, +9.7 ps       +24.3, +9.4 ps
flat setup, hold              +26.2, +4.6 ps       +28.3, +5.9 ps
top clock insertion, skew     525.1, 65.4 ps       525.6, 46.8 ps
top registers after lanes     26.2 ps              23.5 ps
idle power                    12.9%                12.5%
top SLVT share                9.6%                 9.5%
============================  ===================  ===================

Sign-off figures here are from ``--only slack`` runs. Every own check of both
levels passed on G6 (``make GRADE=_1100 engine-own-checks lane-own-checks``):
flat timing in both modes at both corners, the clocks, idle power (14.27 mW
idle against 110.31 mW busy in standard cells), SLVT, the withdrawn shape,
scan shift through all 49 chains, the four-state reset run, the
placed-design check on both final DEFs, and the bump list. Finished top path
classes on G6: host inputs +30.1 ps (``cmd_tag[0]`` into the command skid
buffer), host outputs +77.6 ps (``port_q[8]`` to ``cpl_data[8]``), intake
+47.9 ps, write stream +41.7 ps, ``wr_ready`` +39.0 ps.

Trial 6 (run G7): 45 ps of setup in hand
----------------------------------------

The first clean build of the grade (run T, ``runs/make_signoff_T.rst``)
placed the top on G6's lane views, which G6 itself had not done (its
placement stage kept G5's, see below), and came out a little different: the
finish read +27.0 ps and +11.0 ps, sign-off +32.5 ps and +8.2 ps and SIGNOFF
PASS, but flat timing missed at the slow corner::

  flat timing func slow setup: worst slack -2.0 ps at wr_data[329], tns -6.9 ps  FAIL

The path runs from ``u_write_merge.read_pointer_q``, which selects between
the two entries of the write merge's output queue for every bit of the
write stream, through seven repeaters of its select tree, the bit's mux and
a long wire to the south-edge pin. Flat timing counts the port's 450 ps from
the mean arrival over the lanes' flops as well and read the path 29 ps worse
than the layout. The top's setup repair therefore keeps 45 ps in hand
rather than 30 (``flow/engine_1100/setup.tcl``). Rebuilt from placement on
G6's lane::

  final: corner slow  setup 28.9 ps  hold 35.5 ps
  final: corner fast  setup 160.3 ps  hold 11.4 ps
  flat timing func slow setup: worst slack 21.9 ps at wr_data[505], tns 0.0 ps  pass
  flat timing func fast hold: worst slack 5.9 ps at u_lane4/u_line_buffer.entry[3][255]$_DFFE_PP_/SI, tns 0.0 ps  pass

The other own checks passed on it as well: the top's clock (insertion
525.9 ps, skew 45.5 ps, lane pins 263.2 ps and 12.6 ps apart, top registers
24.9 ps after the lanes' mean), idle power 12.5% (14.24 mW idle against
113.90 mW busy in standard cells), SLVT 10.9% (10,451 of 95,623 cells, up
from 9.5% with the wider repair), scan shift through all 49 chains and the
placed-design check. The second clean build (run U) rebuilt this layout to
the same DEF, byte for byte, and signed it off: SIGNOFF PASS with +32.8 ps
of setup and +10.9 ps of hold (``runs/make_signoff_T.rst``). Its pictures
are ``runs/lane_1100_layout_U.png`` and ``runs/engine_1100_layout_U.png``,
where the fence shows as a grey box at the west end of the spine.

Drop and power against the 1.0 GHz grade
----------------------------------------

From run U's sign-offs and own checks, against run S for the 1.0 GHz grade:

================================  ===================  ===================
figure                            1.0 GHz (run S)      1.1 GHz (run U)
================================  ===================  ===================
lane workload power               36.21 mW             39.56 mW
top workload power                311.7 mW             341.5 mW
idle share of full load           12.7%                12.5%
lane static drop, VDD and VSS     0.25%                0.26%, 0.27%
top static drop, VDD and VSS      1.41%, 1.25%         1.54%, 1.36%
SLVT share, lane and top          1.0%, 6.1%           2.1%, 10.9%
================================  ===================  ===================

Power rises by about 9.5% at both levels, close to the 10% of the faster
clock, and the top's drop by about a tenth, inside its 2% limit. The idle
share moved by 0.2 points, although the top has 4.8 points more SLVT; the
split of idle power into leakage and switching was not read.

What failed or went unchecked
-----------------------------

* Trial 3's databases were overwritten while it ran, and it was not run
  again.
* Idle power was not measured on G2 and G3, only from G5 on.
* The lane's path classes were read at placement in G1 only; G6 changed the
  lane's tree, not its placement.
* G6's top was placed on G1's lane views: the top's placement stage is
  redone when the floorplan's database or the lane's placed netlist
  changes, not when the lane's timing views do, and a lane rebuilt from its
  tree changes only the views (review row G6). G6's top figures are
  therefore those of a placement on the older views; the clean builds
  place on the current ones.
* Two builds in one folder at the same time also raced on the kit copy's
  stamp and left it half written; the builds here were rerun one at a time
  after that, and the Makefile does not guard against it.

* The first sign-off of lane_1100 (run G1) started before make had written
  the patched copy of the sources, and failed design, bench and power on
  the missing files. The lane's sign-off target now waits for the copy.
* The Vt plan of the Specification was not tried against a failing class:
  the classes that failed were port paths, closed by placement, and the
  flow's own Vt choice left the top at 9.5% SLVT.
