Engine: first synthesis and placement
=====================================

The top was synthesized from the committed RTL (``rtl/top`` at e7f3b61,
``rtl/common`` at 045a0ee) with the eight lanes as black boxes, and laid out
through placement with ``flow/engine``. No lane abstract had been handed over
yet, so the lane's LEF and slow Liberty were written in the engine's own build
folder, with the lane's abstract script, from the lane's placed database of
run b (9,001 flops, see the lane's first placement record). The figures below
rest on that view of a placed lane with ideal clocks, and are estimates until
the routed lane's views exist.

Synthesis
---------

=============================  ==========  ========  =========  ===========
netlist                        cells       flops     area       clock
                                                      (no lanes)
=============================  ==========  ========  =========  ===========
lanes as black boxes           56,693      18,423    8,843 um2  met, 1 ps
lanes by a stand-in Liberty    39,713      18,423    7,679 um2  missed 122 ps
=============================  ==========  ========  =========  ===========

With a stand-in lane Liberty of the planned size read as a cell, synthesis
timed the lanes' scan outputs straight to the ``scan_out`` ports, the only
path of the unstitched netlist that can't meet 1 ns, and relaxed the whole
core clock for it (1,130 clock gates became 2,506 and the cell count fell by
a third)::

    [FLOW-040] 39713 cells, 18423 of them registers, area 166085.2; the clock of 1000 ps is missed by 122 ps
    [FLOW-046] the latest path runs from u_lane0/scan_out[0] to scan_out[0]

The functional constraints now cut the scan links while ``scan_en`` is held
low, but synthesis still reported the same miss, so the top is synthesized
with the lanes as black boxes, whose ports come from ``rtl/lane/lane.sv``. The
shared synthesis script needs a setting for that (``SYNTH_BLACKBOX``).

The plan put the top's own logic at 12,000 to 22,000 cells and about 8,000
clk flops. The RTL has 18,423 flops (17,985 on clk, 438 on pclk), and 17,541
of the 56,693 cells are the inverters that follow ASAP7's inverting flops.

Placement
---------

The lane view is 193.968 x 122.040 um, so the floorplan came out at
817.614 x 335.340 um (spine 80.46 um) against the plan's 752 x 313 um. Both
stages ran with the router's end-of-run checks; the floorplan passed under
``--no-guess``, the placement only without it (see below).

=================================  ==============
figure                             value
=================================  ==============
spine cells (no taps or lanes)     84,091
of which repair buffers            27,468
taps                               5,252
area, cells, taps and lanes        202,283 um2
utilization of the core            77%
spine cell utilization             about 20%
WNS / TNS, slow corner, setup      0 / 0 ps
worst hold (ideal clocks)          +38.3 ps
=================================  ==============

::

    wns max 0.0
    tns max 0.0
    worst slack min 38.3

Repair of slew, load and long wires inserted 8,644 buffers on 5,726 nets, and
timing-driven placement grew the cell area by 22%. The spine's cells gathered
between x = 200 and 650 um, so the stations of columns 0 and 3 sit about
100 um from the middle of their lanes' pin edges. Timing still met, with these paths the closest:

=========================================================  ==========================  =======
path                                                       logic                       slack
=========================================================  ==========================  =======
``u_event_counters.event_q[12]`` to ``count_q[415]``       32-bit event counter        40.7 ps
``u_event_counters.count_q[0]`` to ``count_q[31]``         counter carry               41.3 ps
``wr_ready`` to ``u_write_merge.g_count[3].count_q[2]``    port ready into last-line   43.0 ps
                                                           counts
``cmd_lane[2]`` to ``u_command_queue.g_lane[1].pending_q`` command port decode         49.6 ps
``u_completion_merge.port_q[48]`` to ``cpl_data[48]``      completion port             51.4 ps
=========================================================  ==========================  =======

An earlier netlist, from the RTL before ``ccd5743`` and placed against a
stand-in lane view, missed by 23 ps from ``wr_ready`` through a 512-bit
enable fan-out into ``u_write_merge.port_q``. That path lies wholly in the
top and no longer shows among the closest.

Scan
----

Every chain is over the 2,000 flop limit::

    scan: chain 0: 286 + lane 2251 + 285; chain 1: 281 + lane 2251 + 281; ...
    scan: chain 0 holds 2822 flops, over the limit of 2000

The lane's chains alone hold 2,251 flops each, and the 17,985 clk flops of the
top add 559 to 572 to each of the 32 chains, so the chains hold 2,810 to 2,823
flops. Chain 32 holds the 438 pclk flops. Within the 33 chains of the
Interface the engine's 90,000 clk flops need at least 2,800 a chain, so no
stitching can meet the limit. Either the RTL sheds about a third of its
flops at both levels, or the Interface gets more scan ports (at least 45 clk
chains) and the lane more chains.

What failed or went unchecked
-----------------------------

* Under ``--no-guess`` the placement stops after timing-driven placement with
  ``STA-3792 a model cannot know that these pins switch as one:
  u_lane3/free_index[19], ... u_lane3/scan_in[0] ...``, a message about the
  lane's timing model, so ``make engine-place`` fails until the lane's views
  or the allowed messages change.
* The early sign-off passed lock, placement (taps), sdc, constrained and
  exceptions on the placed DEF of the same flow with a stand-in lane view of
  the planned size. It was not repeated on this run.
* Equivalence, the crossings, routing and the full sign-off were not run. A
  trial of ``flow/engine/clock.tcl`` built the H-tree and met setup and hold
  at the slow corner after repair, but put the top's flops at 381 to 648 ps
  of insertion delay, over the 270 ps that the plan gives the top, because
  the H-tree's legs of 100 to 200 um have no repeaters yet.
