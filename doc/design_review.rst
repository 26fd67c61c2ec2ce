Design review
=============

Each row is a fault shown in the plan by working a concrete case through it,
with the fix that the specification now carries and the run or check that
covers it. Rows R1 to R11 came from the review before design work, rows D1
to D5 from a later reading of the plan, and D6 from a failing bench run. Rows
E1 to E7 come from the review of release 1.1's change, the ``NO_SLOT`` bits
of ``ERROR``, against its RTL, and rows G1 to G7 from the layouts of the 1.1
GHz grade. Runs are those of the top-level testbench
(Specification, "Verification plan"). "Passes" marks a run that passed on the
RTL at commit 4a1b798 (every bench run passed there), and the layout checks
name their run (records in the run folder). The E rows name the runs of the
1.1 bench (the patch in ``eco/``) and the checks of the ECO's layout
(``runs/eco_no_slot.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A beat of four literals codes to 136 bits (138 with the line header),
       more than the 128 bits a cycle that the packed image takes. A page of
       30 random and 34 zero lines packs to about 2.3 KB (class 4), yet the
       packer's backlog outgrows a 256-bit accumulator and bits are lost.
     - high
     - Raw line mode behind a 2-bit header caps a line at 514 bits. The
       chunk-length add is 8 bits and the accumulator 384 bits, writing one
       word a cycle.
     - mixed run, bit for bit against the model, and an RTL assertion on the
       accumulator (passes)
   * - R2
     - The mode is chosen after the fourth beat, but beats 0 to 2 were already
       appended in dictionary mode. The line 0x4000_1000 + 4i codes to 261
       bits that way and to 162 in base-plus-delta, so the offset table and
       the image disagree.
     - high
     - A one-line holding stage ahead of the append. The model includes its
       latency.
     - mixed run, with that line and a page whose lines alternate modes
       (passes)
   * - R3
     - Four lanes in rotation on incompressible pages. Page N+1 waits for page
       N-1's 256-cycle drain, so a lane takes 64 lines in about 263 cycles and
       the intake falls to about 0.97 lines a cycle.
     - high
     - The four buffers form a pool, and at page end the buffer that will not
       be drained is freed at once. The line buffer depth covers the credit
       loop.
     - raw4 run (no ``in_ready`` gap in steady state) and the workload's
       throughput figure, 1,000 lines a kilocycle (passes)
   * - R4
     - With ``wr_ready`` low for many cycles and ``cpl_ready`` high, lane 2's
       completion reaches the port about 17 cycles before its last line is
       accepted, and the host may read stale data from the slot.
     - high
     - Last-line mark through ``write_merge``. Per-lane counts of accepted
       last lines release the completions.
     - backpressure run (passes)
   * - R5
     - A core reset while a lane is idle. Its root clock gate is closed, so
       the synchronous reset sees no edge and the free-list pointers survive.
     - high
     - The always-on stage registers ``rst_n`` and holds the root gate open
       during reset and for one cycle after.
     - core_reset run with one lane idle, then an allocation in it, and the
       four-state reset check (passes)
   * - R6
     - An APB reset while lane 3 is mid-page. Enable and base reset on one
       edge, and a level-enabled capture samples 31 changing bits, so the
       lane's remaining pages land in another lane's region. A base write to
       an enabled lane does the same.
     - high
     - The base is captured only on the rising edge of the synchronized
       enable and held until the lane is idle. A base write to an enabled
       lane completes with ``apb_pslverr``.
     - apb_reset run, checking every write address (passes)
   * - R7
     - A command for a disabled lane is accepted but never dispatched. Its
       lines stop at the head of the intake and all eight lanes stall, which
       the first command after an APB reset already does.
     - medium
     - A page that reaches a disabled lane is consumed at the normal rate
       and completed as "disabled" with nothing written. Per-lane busy status
       in the register bank.
     - disable run, with traffic queued for the lane and a re-enable with a
       new base (passes)
   * - R8
     - A macro row of nine macros with five 6 um channels is 172.1 um wide
       against a 171.6 um core, and narrower cores follow a smaller
       dictionary.
     - high
     - The free-list macro leaves the row for the east edge of the logic
       band. The row is 157.8 um, and row plus channels bounds the width.
     - floorplan check in CI (passes on the placed lane)
   * - R9
     - A core sized from synthesized area at 52% routes at 54.6 to 57.7%,
       because of hold buffers on 634 memory inputs and 8 to 24% growth.
     - medium
     - The core is sized as (1.15 times synthesized area plus 190 um2 plus
       macros) / 0.52, and 52% is judged on the routed lane.
     - utilization check on each routed lane (51.9% in lane run m,
       passes), outline set from the routed area at the nearest row count
       that the memories' pin grid allows
   * - R10
     - Root gate, two buffers, an inferred gate, a leaf buffer and about
       35 ps of wire make the lane's tree about 245 ps, over a 230 ps budget,
       with 0 to 50 ps left of the 595 ps cap.
     - medium
     - Budget split as 270 ps top, 290 ps lane and 35 ps margin. Inferred
       gates replace a tree level, and a lane tree trial comes before the
       top's tree.
     - insertion delay and skew checks: lane 251.3 ps and 25.7 ps (lane run
       m), 525.3 ps and 75.6 ps through the hierarchy (engine run L, flat)
   * - R11
     - The top's registered merge tree, skid buffers and repeaters for the
       512-bit broadcast make about 22,000 cells rather than 12,000, and the
       lanes place at about 30,000.
     - medium
     - Size restated. The dictionary depth is set from the first synthesis
       and placement counts, and nothing is padded or cut.
     - cell counts in the run records at the first synthesis and placement
       (recorded; the size is restated in the Specification, "Size")
   * - D1
     - Setting a lane's enable with a new base while the lane still drains
       from its last disable splits a page or keeps the old base in use.
     - high
     - Base and enable writes complete with ``apb_pslverr`` until the
       synchronized ``ENABLED`` and ``BUSY`` status show that the lane has
       seen the disable and finished its pages (Interface, "Registers").
     - apb_reset and disable runs (passes)
   * - D2
     - Free lists that survive an APB reset or a base change let one slot be
       allocated twice.
     - high
     - A disable empties the free lists once the lane is idle and before
       ``ENABLED`` falls. Software supplies the slots again.
     - disable run (passes)
   * - D3
     - After a core reset, a leftover intake line of an interrupted page
       becomes the first line of the next page.
     - high
     - Lines owed are counted per lane from accepted commands. A line for a
       lane owed none is accepted and dropped with ``LINE_DROPPED``, and the
       host abandons interrupted pages.
     - core_reset run (passes)
   * - D4
     - Matches within a beat had no defined entry numbering, and no test
       decoded a packed image.
     - high
     - Entry numbers are those of a decoder that updates word by word
       (Specification, "Line coding"). The reference model decodes every
       packed image.
     - every bench run, through the model's decoder (passes)
   * - D5
     - A "no slot" or "disabled" completion waits for a last-line count that
       never comes and blocks the completions behind it.
     - medium
     - Only "packed" and "raw" completions take a count.
     - disable and alloc runs (passes)
   * - D6
     - A page commanded before a disable but still queued at the top reaches
       the lane after a quick re-enable, and is coded with the new base and
       the emptied free lists.
     - medium
     - Setting an enable bit also needs ``BUSY`` low, and ``BUSY`` counts
       every page accepted for the lane until it completes.
     - apb_reset run (passes)
   * - E1
     - Counted when the lane hands it to the spine, a "no slot" completion
       of lane 2 that waits behind ``cpl_ready`` low and is then dropped by a
       core reset would set ``NO_SLOT`` bit 26 for a completion that the
       host never receives.
     - medium
     - The completion merge raises ``no_slot_sent`` from the port transfer
       itself (``cpl_valid`` and ``cpl_ready``), so a completion dropped
       inside the engine sets nothing.
     - ``no_slot_reset`` holds lane 2's "no slot" completion behind
       ``cpl_ready`` low and drops it by a core reset. ``ERROR`` reads 0
       both when a transfer at the port would already show and a round
       after the reset, and lane 2's next completion, which is sent, sets
       bit 26 (seen to fail on a copy that counts the completion when it
       leaves the lane). ``error_bits`` releases each lane's completion at a
       chosen edge, and each read shows exactly the bits of the completions
       released.
   * - E2
     - A "no slot" completion of lane 5 leaves the port in the same ``pclk``
       cycle at the bank as a write of 0x2000_0000 to ``ERROR``. A clear
       that wins loses the event, and the host sees neither the bit nor a
       second chance to read it.
     - medium
     - The event wins, as for the other bits: the register takes the old
       value less the clear, then ORs in the event. With the latency now
       stated, a testbench can aim the clear at the cycle that sets the bit.
     - ``error_bits``: a clear in the edge that sets eight ``NO_SLOT`` bits
       leaves FF000000, and one an edge later clears them (seen to fail on
       a copy in which the clear wins)
   * - E3
     - Release 1.0 took the clear from ``pwdata[23:0]``. Left that way, a
       write of 0x8000_0000 leaves ``NO_SLOT`` bit 31 set, and bits 31:24
       can never be cleared.
     - high
     - The clear takes all 32 bits of ``pwdata``, and the read returns all
       32 bits of the register.
     - ``error_bits`` clears the eight ``NO_SLOT`` bits one at a time, and
       ``alloc`` the seven that it sets (seen to fail on a copy whose writes
       cannot clear bits 31:24)
   * - E4
     - A "no slot" completion leaves the port at edge 66, counted from the
       first edge that samples ``rst_n`` high (66 mod 32 = 2), so it waits
       for the round that ends at edge 100. The host pulls ``rst_n`` low
       at edge 80, the core's pending bits are reset, and ``NO_SLOT`` never
       sets although the completion was delivered.
     - low
     - None in 1.1, which keeps the 1.0 behaviour of every bit class. The
       completion itself carries the outcome, and the bit is a summary.
       Resetting the pending bits with the bank's reset, as the toggles
       already are, would keep such events but changes the core's RTL. The
       Interface, "Registers", states when an event is lost.
     - ``event_reset`` sends a "no slot" completion at place 2 of a round
       and resets the core. A reset first sampled low 20 or 5 edges before
       the round's end leaves ``NO_SLOT`` at 0, and one 4 edges before sets
       it, and the bit is kept through the reset (seen to fail on a copy
       whose pending bits survive the core reset, and on one that clears
       them an edge early)
   * - E5
     - The Interface of release 1.0 gave no latency for error bits, so the
       1.0 release draw's mutant 23, which moves the flip from slot 0 to
       slot 8 of the round, broke no stated rule and survived.
     - medium
     - The Interface, "Registers", now states the round's phase from reset,
       the cut-off of each bit class and the ``pclk`` edge at which a read
       sees the bit.
     - ``error_bits`` tests both ends of the latency for every class (seen
       to fail on a copy with the flip moved within its round)
   * - E6
     - The ECO adds 64 flops to the spine: 32 on ``clk`` (``no_slot_sent``
       and bits 31:24 of the event, pending and toggle registers) and 32 on
       ``pclk`` (bits 31:24 of the two synchronizer stages, the seen register
       and ``ERROR``). A flop left unstitched, or a ``pclk`` flop put into a
       ``clk`` chain, passes the functional checks but fails shift or loses
       coverage, and chain 48 must not end on a synchronizer's first stage.
     - medium
     - The ECO inserts the new flops as scan flops; the eight new flops of
       each bus form one segment that enters a chain of their own clock
       just ahead of the 1.0 flop beside the lowest bit, so no chain
       gains an end and every chain stays at 2,000 flops or fewer.
     - the scan shift script on the ECO's netlist (all 49 chains shift
       through, the longest of 1,721 flops, run S); the placed-design check,
       which now follows repeaters by their Liberty function and clocks
       through the tree and its gates, on the final DEFs of the 1.0 top
       and of the ECO (every chain traced, seen to fail on a DEF with one
       SI pin cut), run by ``make signoff``
   * - E7
     - The functional-mode false paths to SI pins rest on the top's
       equivalence with ``scan_en`` held at 0, which run O proved for the
       1.0 netlist. The ECO's new scan flops have SI pins of their own that
       no proof has yet covered.
     - medium
     - The ECO's sign-off runs the same equivalence (equiv and rtl) on its
       netlist against the 1.1 RTL, and the exceptions rely on it as they
       did in 1.0 (Specification, "Scan").
     - the equivalence checks of the ECO's sign-off
   * - G1
     - At 909 ps the command, completion and freed-slot port keeps 329 ps
       inside the engine. The placer put ``u_completion_merge.port_q`` 303
       um from the ``cpl_data`` pins and the freed-slot skid buffer's clock
       gate 265 um from ``free_valid``, and the routed top missed by 44.4
       ps (run G2).
     - high
     - The grade fences every register and clock gate at the host port
       (the pins' logic cones) at the core's west edge beside the pins.
     - sign-off's slack and the flat timing check on the grade's top
       (``runs/grade_1100.rst``, trials 2 to 5)
   * - G2
     - Flat timing counts the port budgets from a mean arrival over the
       lanes' own flops, 4 ps later at the fast corner than the one that
       the top's layout sees through the lane's views, so a hold repair to
       6 ps left ``scan_out[16]`` at -1.0 ps flat (run G3).
     - medium
     - The grade's top repairs hold with 10 ps in hand.
     - the flat timing check at the fast corner in both modes
   * - G3
     - The 1.0 GHz lane's 40 ps skew target let the grade's routed lane
       spread over 48.6 ps, over the lane's 40 ps.
     - medium
     - The grade's lane tree is built to 25 ps.
     - the lane clock check at both corners
   * - G4
     - ``event_reset`` read its bit a fixed 36 cycles after the reset,
       which the forked reads of the same test had passed at 909 ps, so the
       grade's bench failed on the test rather than on the design.
     - low
     - The read waits for the first round's end still ahead.
     - ``event_reset`` in the sign-off benches of both grades
   * - G5
     - The scan shift script's chain tracer gave up after 64 repeater nets,
       and the grade's ``u_write_merge.read_pointer_q`` drives more ahead
       of its scan load, so chain 39 read as broken.
     - medium
     - The tracer searches a register's whole repeater tree.
     - the scan shift script on the grade's top (all 49 chains)
   * - G6
     - The top's placement reads the lane's slow Liberty view, but its
       stage is redone only when the floorplan's database or the lane's
       placed netlist changes, so a lane rebuilt from its tree leaves the
       top placed on the old view (run G6).
     - low
     - The placement stage's stamp now holds the lane's slow view as
       well. The rule is in the top's make include, whose content the 1.0
       top's stages also track, so every top stage was rebuilt from an
       empty build folder to show the 1.0 layouts unchanged (run V).
     - run V: the grade top's placement stamp holds the lane view's
       hash; no run changed a view to see the placement redone
   * - G7
     - Flat timing counts the write stream's 450 ps from the mean arrival
       over the lanes' flops too, and read ``wr_data[329]`` from
       ``u_write_merge.read_pointer_q`` at -2.0 ps where the layout saw
       +27.0 ps (run T), so a setup repair to 30 ps was not enough.
     - medium
     - The grade's top repairs setup with 45 ps in hand.
     - the flat timing check at the slow corner

Also worked through and found sound: allocation in four cycles, 16-bit
offsets, write-stream capacity against all-raw demand, macro sizes against
the kit, pin counts against the lane edge, the south-edge wiring over the
lower lanes, port budgets with at least 300 ps of slack, the drop split, and
the SLVT and idle estimates.
