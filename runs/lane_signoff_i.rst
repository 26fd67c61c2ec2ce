Lane: first whole sign-off (run i)
==================================

``signoff run signoff/lane.toml -j 4 --record`` on the finished lane of run i
took 46 minutes, with the machine at most about 15 GB in use. Its verdict::

    SIGNOFF FAIL lane (not signed off): 24 passed; failed: gatesim, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

========================  ==========  ==========  ==========
figure                    SS          TT          FF
========================  ==========  ==========  ==========
setup slack, func         54.1 ps     250.4 ps    292.6 ps
hold slack, func          18.8 ps     11.2 ps     4.9 ps
setup slack, shift        4.75 ns     4.82 ns     4.86 ns
mean clock arrival        244.9 ps    177.9 ps    140.7 ps
========================  ==========  ==========  ==========

Clock skew 28.0 ps, port skew 16.7 ps, clock slew 23.1 ps. Utilization
50.3% (5,526 um2 of cells and 5,969 um2 of memories in a 22,994 um2 core),
no router violation, 287 mm of signal wire. Power 38.1 mW on the workload, of
which 32.9 mW are the memories' given figures; static drop 0.22% (1.5 mV).
Mutants 86.7% caught (90% of the control ones).

Failures
--------

LVS stopped before tracing anything::

    fail gds/cells: 185 cells differ between the GDS and the database: SDFHx3_ASAP7_75t_L is not drawn as in its library, ...
    error run: the connections were not traced, since the cells differ

The GDS merge drew every cell from its LEF, because KLayout's macro
resolution mode 1 ignores FOREIGN. It now takes the kit's GDS for the
standard cells.

DRC found one rule broken at the buffer memories' pins::

    fail rule/M4.S.2: 62 of 'Min. horizontal spacing between M4 : 40nm' at (102.73, 80.17) in lane, (102.70, 80.17) in lane, (102.73, 81.32) in lane and 59 more; stock blocks have none

Each marker pair stands at one M4 pin of a memory, on the edge of the pin
channel between the macros of a buffer. The memories were drawn from their
LEF, and the reader leaves 24 nm between each pin and the cut-out M4
obstruction around it. The merge now leaves the memories empty, as black
boxes, as the stock flow does.

The electrical check wanted a buffer at four inputs::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: cmd_valid, free_valid, line_valid, wr_credit

Placement now buffers every input port (595 BUFx2, RVT).

The gate-level simulation failed in all 18 runs, from a random start (seed 2,
and seed 3 on the final netlist) and from all ones, on the synthesized and
the final netlist::

    fail synth/test=latency: fails from seed2, ones: %Error: write_merge.sv:175: Assertion failed in engine_tb.dut.u_write_merge: 'assert' failed.
    [1.0 ns] %Error: write_merge.sv:175: Assertion failed in engine_tb.dut.u_write_merge: 'assert' failed.

It fails at the first clock edge, before any reset. The assertion in the
top's ``write_merge`` is guarded by ``local_reset_n``, a register of its own,
and checks ``centre_fill``, ``centre_valid_q`` and ``from_centre``, which
are all registers of the top. From a random or all-ones start the guard is 1
and the three can be in the forbidden state at once. No lane signal is
involved, so the lane's netlists cannot pass this check until the assertion
waits for a reset that has been seen. That is a change to ``rtl/top``.

All else passed: the bench on the RTL, coverage, mutants, the RTL and
equivalence proofs, structure, crossings, timing in both modes at every
corner, clocks, constraints and exceptions, placement, macros, grid, drop and
routing.
