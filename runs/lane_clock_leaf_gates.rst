Lane: clock tree with the gates at the leaf level
=================================================

Run g took the depth-8 lane of run f through the whole flow again, with the
stage reports now written one corner a session. It came out as run f did
(same netlist and settings, the same layout), so it serves as the reference
for the tree. Run h changed only the clock stage.

What run g showed
-----------------

The memories' clock pins were taken off before the tree and joined to the
nearest free leaf after it. Measured on the finished lane with
``scripts/lane_clock.tcl``'s method (extracted parasitics, no timing derates),
they were clocked late against the flops:

==========  ===============  ================
corner      flops            nine memories
==========  ===============  ================
slow        245 to 287 ps    301 to 342 ps
fast        139 to 161 ps    187 to 212 ps
==========  ===============  ================

A memory's clock pin is 25 fF, about forty flops' worth, and it sits at the
far end of a leaf wire. The tree builder never saw that load, so the skew
against the flops was up to 97 ps, over the 40 ps budget, and the insertion
delay of 342 ps was over the 290 ps budget. Evening the built tree out after
the fact did not help (skew 164 ps before and 159 ps after two rounds on the
clock-tree database).

The tree itself ran root buffer, root gate, three buffer levels, inferred
gate, leaf buffer, flop. Synthesis maps every inferred gate to ICGx1, and the
builder put a BUFx12 behind each of the 1,193 of them, so a gate added a level
instead of taking the place of one.

Change
------

* The memories stay on the tree as ordinary sinks. The builder balances them
  with the flops: 259 to 272 ps against 258 to 277 ps at placement.
* The clock stage sizes the inferred gates to ICGx3 before the tree. Each
  gate then drives its own registers, where a leaf buffer would stand, and
  the builder adds no buffer behind it. The tree is now root buffer, root
  gate, four buffer levels, gate or leaf buffer, flop.

Results
-------

=====================================  ================  ================
figure                                 run g             run h
=====================================  ================  ================
clock buffers                          1,187             260
insertion delay, finished (slow)       342 ps            270.9 ps
skew, finished (slow)                  97 ps             35.7 ps
insertion delay, finished (fast)       212 ps            154.6 ps
skew, finished (fast)                  73 ps             18.6 ps
hold buffers at the clock tree stage   6,356 (stopped)   3,601
hold after the tree (fast)             -61.6 ps          6.0 ps
setup slack, finished (slow)           22.4 ps           44.5 ps
hold slack, finished (fast)            4.2 ps            5.5 ps
standard cells, finished               37,769            32,506
area, finished                         12,100 um2        11,561 um2
utilization, finished                  53%               50.3%
=====================================  ================  ================

The figures of run h come from ``make lane-own-checks`` and
``make lane-reports``::

    clock: slow corner, 7980 sinks, 235.2 to 270.9 ps (u_buffer_pool.g_buffer[0].u_high.u_macro/clk to u_word_coder.b_word[1][31]$_DFFE_PP_/CLK)
    clock: fast corner, 7980 sinks, 136.0 to 154.6 ps (u_slot_allocator.count[1][5]$_SDFFE_PP0P_/CLK to u_bit_packer.accumulator[41]$_SDFFE_PP0P_/CLK)

Hold repair now needs 2,755 fewer buffers, no longer stops at its buffer
limit, and meets hold at both corners after the tree. We have not sorted the
removed buffers by path, so how much of the saving was on the scan paths is
not known.

The scan enable reaches its 9,165 pins (7,971 scan flops and 1,194 gate test
enables) through a buffer tree of 473 buffers in eight levels, with at most
65 loads on a net.

Open points
-----------

The slowest edge at a clock pin is now at the memories, which the builder
drives straight from its buffers: about 87 ps at the slow corner on the
placement estimate (the builder's own figure is 116 ps). Sign-off limits the
clock-pin slew at the typical corner, and its figure decides whether the
memories need a buffer of their own. Chains ordered by clock leaf, and a hold
margin kept off the scan paths, are still untried.

Placement leaves the root gate where its loads pull it: in run k it stands
37 um north of the clk pin, beside the tree builder's BUFx12 root buffer, and
the always-on flops lie 17 to 24 um from the pin. The ungated clock wire from
the pin is therefore about 36 um long. Fixing the gate and the root buffer
beside the pin before the tree would shorten the wire that still toggles in
an idle lane, and is not done yet.
