The 1.1 GHz grade: first layouts at 909 ps
==========================================

The grade is release 1.1's RTL (the 1.0 sources with the ``NO_SLOT`` patch)
laid out again at a 909 ps period with the 1.0 GHz grade's outlines,
floorplans, power grids and clock structure. ``make GRADE=_1100`` builds it
into ``build/lane_1100`` and ``build/engine_1100``; the settings are those
of the 1.0 GHz grade, read through ``flow/lane_1100`` and
``flow/engine_1100``, and the constraints are ``constraints/*_1100_*.sdc``.

These runs (G1 for the lane, G2 for the top) were made in the working
checkout at commits c3641ba to ffab1e9, eight threads each, on a machine
with no earlier databases. They are not the clean-checkout run that the
grade's sign-off asks for.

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
input ports (454.5 ps budget)      ``line_valid`` to ``u_line_buffer.line_valid_q``  +155.4 ps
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
``free_valid`` (input, 550 ps budget)             ``clockgate$_713`` (gate check) -29.7 ps
``free_valid``                                    ``clockgate$_687``              -20.8 ps
``u_completion_merge.port_q[37]``                 ``cpl_data[37]``                -10.0 ps
================================================  ==============================  ========

This is the class that the Specification, "The 1.1 GHz grade", expected to
fail: the command, completion and freed-slot ports keep their 550 ps outside
the engine, which leaves 329 ps inside. The completion port registers drive
``cpl_data`` straight to the pins, so the miss is clock-to-output, wire from
the register to the west edge and the output buffer. ``free_valid`` is a
clock gate's enable, which must arrive before the gate's clock edge and so
has less than the full cycle. Neither was fixed here: a trial needs the
port registers placed at the pins and the enable retimed or its gate moved,
and none was run (see below). The APB-to-core counter reads, the top's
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

What failed or went unchecked
-----------------------------

* The routed top misses setup by 44.4 ps (TNS -173.2 ps) on the completion
  and freed-slot ports. No fix was tried, so this is not yet a target that
  three attempts have missed.

* The first sign-off of lane_1100 started before make had written the
  patched copy of the sources, and failed design, bench and power on the
  missing files. The lane's sign-off target now waits for the copy.
* The top's sign-off at 909 ps, the release runs and every own check of
  the grade have not run.
* No trial beyond the 1.0 settings was needed at placement or after the
  lane's routing, so the Vt plan of the Specification has not been tested
  against a failing class.
