Engine: first synthesis and placements
======================================

Run a
-----

The top was synthesized from the committed RTL (``rtl/top`` at e7f3b61,
``rtl/common`` at 045a0ee) with the eight lanes as black boxes, and laid out
through placement with ``flow/engine``. No lane abstract had been handed over
yet, so the lane's LEF and slow Liberty were written in the engine's own build
folder, with the lane's abstract script, from the lane's placed database of
run b (9,001 flops, see the lane's first placement record). The figures below
rest on that view of a placed lane with ideal clocks, and are estimates until
the routed lane's views exist.

Synthesis
~~~~~~~~~

=============================  ==========  ========  ==========  ===========
netlist                        cells       flops     area        clock
                                                     (no lanes)
=============================  ==========  ========  ==========  ===========
lanes as black boxes           56,693      18,423    8,843 um2   met, 1 ps
lanes by a stand-in Liberty    39,713      18,423    7,679 um2   missed 122 ps
=============================  ==========  ========  ==========  ===========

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
~~~~~~~~~

The lane view is 193.968 x 122.040 um, so the floorplan came out at
817.614 x 335.340 um (spine 80.46 um) against the plan's 752 x 313 um. Both
stages ran with the router's end-of-run checks; the floorplan passed under
the strict mode of the layout tool (see ``tools/``), the placement only
without it (see below).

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

==========================================================  ==========================  =======
path                                                        logic                       slack
==========================================================  ==========================  =======
``u_event_counters.event_q[12]`` to ``count_q[415]``        32-bit event counter        40.7 ps
``u_event_counters.count_q[0]`` to ``count_q[31]``          counter carry               41.3 ps
``wr_ready`` to ``u_write_merge.g_count[3].count_q[2]``     port ready into last-line   43.0 ps
                                                            counts
``cmd_lane[2]`` to ``u_command_queue.g_lane[1].pending_q``  command port decode         49.6 ps
``u_completion_merge.port_q[48]`` to ``cpl_data[48]``       completion port             51.4 ps
==========================================================  ==========================  =======

An earlier netlist, from the RTL before ``ccd5743`` and placed against a
stand-in lane view, missed by 23 ps from ``wr_ready`` through a 512-bit
enable fan-out into ``u_write_merge.port_q``. That path lies wholly in the
top and no longer shows among the closest.

Scan
~~~~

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

Run b: six lane chains and 49 top chains
----------------------------------------

The Interface then gave each lane six chains and the top 49 ports, and the
lane went to a dictionary depth of 8. The top was synthesized again (56,700
cells, 18,423 flops, met by the estimate) and laid out against a slow view
of the lane placed with six chains, again written in the engine's own build
folder, since the lane's handed-over abstract still had four. The lane view
is 187.056 x 117.720 um, which makes the die 789.966 x 326.700 um.

=================================  ==============  ==============
figure                             run a           run b
=================================  ==============  ==============
die                                817.6 x 335.3   790.0 x 326.7
spine cells (no taps or lanes)     84,091          81,810
of which repair buffers            27,468          25,192
area, cells, taps and lanes        202,283 um2     188,881 um2
utilization of the core            77%             77%
WNS / TNS, slow corner, setup      0 / 0 ps        0 / 0 ps
worst hold (ideal clocks)          +38.3 ps        +38.6 ps
longest clk chain                  2,823           1,705
pclk chain                         438             438
=================================  ==============  ==============

Every chain is now within the limit (lane chains of 1,329 and 371 to 376
spine flops), and the check of the placed engine passes::

    engine_check_placed: die 789.966 x 326.700 um, spine 80.460 um, chains 438 1700 1701 1702 1703 1704 1705

The closest setup paths moved to the completion port
(``u_completion_merge.port_q[27]`` to ``cpl_data[27]``, 45.6 ps), ``wr_ready``
into ``u_write_merge.occupancy_q`` (51.0 ps) and the event counters' carry
(51.5 ps).

What failed or went unchecked
-----------------------------

* In the strict mode both placements stop at the first timing after the
  chains are stitched, with a message that the lane's timing model cannot
  tell that some of its pins (``u_lane3/free_index[0]`` to
  ``u_lane3/scan_in[0]``) switch as one. Both runs were placed without
  the strict mode, and ``make engine-place`` fails until the lane's views or
  the allowed messages change.
* The early sign-off with the engine's configuration passed lock, placement
  (taps), sdc, constrained and exceptions on run a's placed DEF with the
  handed-over four-chain lane views, and on run b's with the six-chain views
  of the engine's build folder (all three corners). Run b is still to be
  repeated on the views that the lane's own build hands over.
* Equivalence, the crossings, routing and the full sign-off were not run.
* A trial of ``flow/engine/clock.tcl`` on run a put the lanes' clock pins at
  384 ps and the top's flops at 381 to 648 ps. Repeaters on the 200 um legs,
  and the lanes' pins hung on the taps themselves, brought the lane pins to
  295 ps on run b, still over the 270 ps that the plan gives the top, with
  the top's flops at up to 665 ps. Setup and hold met at the slow corner
  after repair in both trials. The fast corner and the balance against the
  lanes' own latency were not looked at.
