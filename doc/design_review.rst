Nocera-CDPC design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the statement of work and the plan. Each worked concrete
cases through it. The plan was fixed as below, and every finding has a test
or a run in the project. A second reading of the plan added rows 12 and 13,
and a reading of the first routed runs added rows 14 to 16. The release 1.1
ECO was read against the release 1.0 records, which added rows 17 to 19.
Those three rows were covered in release 1.1's own runs, on the ECO database
built from commit 4b3c6e1, and the main line no longer carries the ECO. Bench
runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 36

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Clock gates shut during reset, so gated flops are never reset: after
       a mid-traffic ``rst_n`` old traffic reaches ``dac_*``, and from a
       random start a disabled lane never clears.
     - serious
     - Every gate is open while its domain is in reset. A lane's output is
       forced to zero while it is disabled or in reset. ``rst_n`` lasts at
       least 32 ``clk`` cycles.
     - bench ``core_reset``, ``resets`` (random start, minimum length) and
       ``scan_reset``; four-state reset simulation (``make check-four-state``)
   * - 2
     - The bank gate froze ``dac_valid`` and the bank's tail in idle, and
       the stale code replayed at the next enable.
     - serious
     - ``dac_valid`` pipeline on the free clock. Bank gate held open for a
       drain after the last lane stops. ``dac_*`` is zero in idle.
     - bench ``idle``
   * - 3
     - A DELAY write on a running lane missed or repeated samples, and the
       kit's SRAM model drives X between reads.
     - serious
     - Read every cycle the word holding the sample due next, with address
       and lane select from one registered copy of DELAY. Same-slot read
       and write only at D = 508.
     - bench ``live`` and ``delays``
   * - 4
     - A core reset cleared an acknowledge already crossing, so
       ``csr_ack`` rose with zero or mixed read data.
     - serious
     - Core-side handshake flops are cleared by the register reset passed
       into ``clk``. The core starts no access in reset. An access executed
       before the reset is acknowledged with its data, one not executed
       waits.
     - bench ``core_reset`` (``rst_n`` in every ``reg_clk`` phase of a read
       and a write) and ``reg_reset``
   * - 5
     - Register-port bits crossed straight from the pins into ``clk``
       flops, failing the 1.0 ns crossing bound by about 1.17 ns.
     - serious
     - Request fields captured in ``reg_clk`` flops, and only those cross.
       ``csr_ack`` and ``csr_rdata`` come from ``reg_clk`` flops.
     - sign-off timing in ``func`` (crossing bounds, ``csr_*`` budgets) and
       the crossings check, both passing in run F1; ``signoff --early`` in CI
       holds the SDC
   * - 6
     - FIR products and the tap sum overflowed at -128 - j128 and at
       ``TAPS`` = 4.
     - serious
     - 17-bit products, 19-bit sum at ``TAPS`` = 4, and +512 saturates to
       +511.
     - bench ``extremes`` and ``vectors`` (model vectors at ``TAPS`` 2, 3
       and 4, with the rounding-boundary case)
   * - 7
     - An RVT clock tree exceeds 350 ps of insertion at SS.
     - serious
     - Tree and gates from LVT cells through explicit lists, clock wires on
       M5. Flops stay RVT.
     - the project's own insertion and skew measurement on the routed block
       (``make check-clock-tree``; 297.9 ps late at SS in run F1)
   * - 8
     - The polyphase branch had two cycles of history, not three.
     - minor
     - Four taps per branch, 32 coefficients.
     - model self-test (impulse of each branch); bench ``vectors``
       (workload and rounding-boundary cases)
   * - 9
     - Three stages were over the period at SS in RVT.
     - minor
     - Pair sums in their own stage, rotation kept in carry-save, transport
       registers after the lane select and after the IDFT. Latency 18.
     - placed timing at SS (+104 ps in run P2); bench latency figure (18)
   * - 10
     - The outline was sized from too small a cell.
     - minor
     - Outline computed by script from the scan netlist; SRAM positions as
       fractions of the core.
     - floorplan check in CI
   * - 11
     - Output registers drove the pins with no buffer.
     - minor
     - A buffer at every switching port.
     - sign-off electrical check (passing in run F1)
   * - 12
     - An asynchronously asserted reset reached synchronous clears inside
       their setup window, so a DELAY write crossing at that moment could
       load only some bits, and a read could be acknowledged with mixed
       data.
     - serious
     - Each reset is synchronized for assertion as well as release in every
       domain that uses it. The captured request fields are not reset.
       ``reg_rst_n`` lasts at least 8 ``reg_clk`` cycles.
     - bench ``reg_reset`` (write in flight takes effect whole or not at all)
       and ``core_reset``; the crossings check (reset scheme)
   * - 13
     - An eight-cycle bank drain stopped the clock before the output
       register reached zero, since the zero needs 11 edges from the lane
       output, and shared pair-sum registers on a lane clock froze.
     - serious
     - Pair sums are on the bank clock, each lane is zeroed ahead of them,
       and the drain lasts 16 cycles after the last lane stops.
     - bench ``idle`` (last lane disabled in mid-traffic with ``sc_valid``
       high)
   * - 14
     - No sign-off mode timed the scan-enable tree: ``func`` held
       ``scan_en`` at 0 and ``shift`` at 1, so a tree of 12 ns, or one
       with a 300 ps edge at the far flops, would pass sign-off and fail
       the change from shift to capture at 100 MHz.
     - serious
     - ``shift`` leaves ``scan_en`` free on the shift clock, with
       ``test_mode`` held, so its tree to every scan flop and clock gate is
       timed and its slew checked at 10 ns. Its paths to the ``reg_clk``
       chain get one shift period, not the register port's crossing bound.
       The reset pins' bypass in ``test_mode`` has its own crossing entry.
     - sign-off slack, electrical and crossings in ``shift``; scan-enable
       reading in the closure record
   * - 15
     - Leaf clusters sized by the tree builder's defaults gave the last
       registers of the ``dac_valid`` pipeline, at the east edge, a clock
       edge of 70 ps at TT against the kit's 60 ps.
     - minor
     - Leaves of at most 30 sinks within 40 um driven by ``BUFx12f``, and
       the clock gates as ``ICGx4``.
     - sign-off clocks; the own clock-tree check reads the slew at every
       tree pin in every corner and mode
   * - 16
     - ``reg_clk`` had no buffer at its pin, so the port's driver saw the
       wire to the root in the core and the root's input edge reached
       67 ps at SS.
     - minor
     - A buffer at each clock pin, ``clk`` and ``reg_clk``.
     - the own clock-tree check (slew)
   * - 17
     - The ECO reroutes signal wires among the bank's clock nets, whose leaf
       inputs had 0.7 ps of slew margin at SS in release 1.0; a little
       coupling there breaks the 60 ps limit.
     - serious
     - The clamp cells sit within a few microns of their registers, only
       the clamp's nets and a few neighbours are routed again, and the
       tree's root nets keep their wires through the ECO's detailed route.
     - the own clock-tree check on the ECO database, every corner and mode
   * - 18
     - Hold at FF had +10.7 ps in release 1.0, and rerouted data nets move
       the arrival at their registers.
     - minor
     - The clamp only adds delay on the data side, and no clock net changes
       shape.
     - sign-off slack of ``cdpc_eco1`` at FF in both modes
   * - 19
     - The code registers' inputs sit behind the rounding adder and the
       overflow compare, and the clamp adds two gate levels to bit 0.
     - minor
     - The clamp reads the register's own data nets, so it adds one NOR3 and
       one AO31 to bit 0 and nothing elsewhere. Those registers had at least
       100 ps of setup slack at SS in release 1.0.
     - sign-off slack of ``cdpc_eco1`` at SS; the ECO stage's report of
       every bit 0 through its clamp

Release 2.0
-----------

The release 2.0 part of the plan, the 1.2 GHz grade, was reviewed for faults
against its budgets by a reviewer with no part in the plan, which added rows
20 and 21. The same review worked the ``sc_*`` and ``dac_*`` budgets, the
register-port crossing under its one-period bound, the SRAM read path, the
testbench's latency and switch window with a TAP write one cycle later, the
reset length, the Vt limits and scan shift at 833 ps, and found that they
hold. Both rows are covered on the routed release 2.0 block, and neither run
has been made yet.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 36

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - The SRAM load in the IR analysis was not scaled to 1.2 GHz. 3 mW per
       SRAM is full load at 1.0 GHz and 3.6 mW at 1.2 GHz, or 5.7 mA per
       macro at 0.63 V instead of 4.8 mA, so a drop of 2.6% near the SRAM
       pairs at 3 mW would be about 3.1% at 3.6 mW, over the 3% limit.
     - serious
     - The limits take 3.6 mW per SRAM, and the flow's own drop estimate at
       placement uses the same load, so the straps of release 1.x are judged
       at it. The figure is an estimate, because the SRAM has no power
       model.
     - sign-off's ir check on the routed release 2.0 block, at 3.6 mW per
       SRAM (run F5: 1.09% on VDD, 0.96% on VSS)
   * - 21
     - The idle limit, a ratio to full load, lets standby power grow with
       the clock. Full load grows about 20% at 1.2 GHz, so 15% of it allows
       0.18 of release 1.0's full load, although the standby budget is a
       fixed power.
     - minor
     - Idle power is reported in mW and in percent, and held both to 15% of
       release 2.0's full load and to 4.59 mW, 15% of release 1.0's.
     - the own idle-power check (``tests/idle_power``) on the routed release
       2.0 netlist, with both figures

Release 2.1
-----------

The release 2.1 part of the plan, the clamp status register made in metal
only, was reviewed by a reviewer with no part in it, for faults in ordinary
operation, at limits and mode changes, and against the budgets. Four
findings were shown and the plan was fixed, rows 22 to 25. A fifth, that the
level ``cdpc_eco2`` would need a locked limits file of its own name, was
tried: a configuration of that name that includes the locked ``cdpc`` limits
passes sign-off's lock check. The reviewer found address 0x02 unused in
release 2.0, the clearing write against a clamp defined, and the spare cells
enough by type for the edit. These rows were covered in release 2.1's own
runs, on level ``cdpc_eco2`` and the patched testbench, which are rebuilt
from release 2.1's commit 6cfe5df. The main line no longer carries that
level, and its testbench is now the main line's locked testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 36

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - The set path needs flops that the frozen clock tree and scan plan did
       not allow. Branch 7's clamp select lies about 180 um from the
       register core, in a cone with little of the 833 ps left, so four OR
       levels and that wire in RVT spares cannot reach CLIP in one cycle.
       Stage flops are new clock sinks and unstitched flops, and the
       patched RTL must hold the same stages or equivalence fails.
     - serious
     - One register stage of four flops, one per pair of branches, then the
       CLIP flop, with the set latency in the specification. The six new
       flops are listed by name in the frozen clock-tree exception, stitched
       into chains and present in the patched RTL.
     - sign-off's frozen, equiv and slack checks on ``cdpc_eco2`` at commit
       6cfe5df, the own scan-shift check on the ECO database, and the exact
       set cycle in ``+test=clip`` of release 2.1's testbench
   * - 23
     - A core reset could set CLIP for a code that never reaches ``dac_*``.
       A sum that rounds to +130 sits in the branch when ``rst_n`` falls,
       the code register is cleared, and a set path without reset loads the
       clamp at the same edge.
     - minor
     - ``rst_n`` clears CLIP and wins over a set in the same cycle. It lasts
       at least 32 cycles, so the stage flops hold zero when it ends.
     - ``+test=clip`` of release 2.1's testbench: core reset alone in
       mid-traffic with clamps, CLIP read after it and in the first access
       after the reset ends
   * - 24
     - The new flops could join a chain or a crossing of the wrong domain.
       The ``reg_clk`` select flop sits among ``clk`` configuration flops,
       so the nearest chain is a ``clk`` chain, and the select flop read in
       ``clk`` would be an unlisted crossing.
     - minor
     - Each flop joins the nearest chain of its own clock. The select flop
       joins the captured selects in the handshake's crossing entry.
     - sign-off's crossings check on ``cdpc_eco2`` at commit 6cfe5df and the
       own scan-shift check through every chain of the ECO database
   * - 25
     - The CLIP reset rule contradicted the released reset rules. The plan
       said that the register reset clears CLIP "as it clears every
       register", while ``reg_rst_n`` alone keeps the configuration, so the
       testbench and the RTL could read the rule in opposite ways.
     - minor
     - ``rst_n`` clears CLIP as it clears the configuration, and
       ``reg_rst_n`` alone leaves it.
     - ``+test=clip`` of release 2.1's testbench: each reset alone in
       mid-traffic with CLIP set, and both together, with CLIP read after
       each

Release 3.0
-----------

The release 3.0 part of the plan, the clock gates of the SRAM ports, the
configuration registers and the tap copies, was reviewed once by a reviewer
with no part in it, who was given only the requirements and the plan. Four
findings were shown and the plan was fixed, rows 26 to 29 (the review's
findings 18 to 21). The review walked the held-word read through DELAY
writes at all four word phases, within a word and across words, at delays 0
and 500, and through a lane stop and restart, and found the switch cycles
kept. The count of gated flops (552), the 63.8 mW goal and the idle limits
were worked again and hold.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 36

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 26
     - The configuration gates stay closed through a core reset. With
       ENABLE at 0xF, DELAY_0 at 100 and non-zero taps, ``rst_n`` alone for
       32 cycles in mid-traffic resets the registers synchronously, but
       their gates open only on a load, so ENABLE still reads 0xF after the
       reset and the lanes run on. At power-up the registers and the lane
       gate enables stay X until the first write.
     - serious
     - Every configuration gate and tap-copy gate is also enabled by the
       synchronized core reset R.
     - bench ``core_reset`` (core reset alone in mid-traffic, registers
       read in the first access after it) and its planted fault
       ``cdpc_tb_config_gate_no_reset.patch``; the lane-gates testbench
       (``make check-lane-gates``), core reset alone in mid-traffic; the
       four-state reset simulation (``make check-four-state``), every
       configuration register and tap copy known after reset
   * - 27
     - The tap copy loads in the wrong cycle or misses its load. A copy gate
       on the TAP strobe itself loads the copy at the same edge as the
       register, takes the old value and closes, so the products keep the
       old tap from s + 2. A TAP write to a disabled lane loses its one copy
       cycle behind the closed lane gate, where release 2.1's copy reloaded
       in the lane's first cycle.
     - serious
     - The copy gate opens on the TAP load delayed one cycle, in a flop that
       only the core reset clears, on the lane's first enabled cycle, or on
       R. The specification tables every gate with its enable and load
       cycle.
     - bench ``live`` (TAP writes at their exact cycle) and its planted
       fault ``cdpc_tb_tap_copy_same_cycle.patch``; the lane-gates
       testbench: a TAP write to a disabled lane, then the enable,
       ``reg_rst_n`` in the cycle after a TAP load, and TAP writes at exact
       cycles, products against the model, with planted faults of rows 26
       and 27
   * - 28
     - The plan refreshed the held word on a write to it, which can never
       happen. A word in use is written again only at a delay of 508 or
       more, and DELAY is clamped at 500, so the term would be dead logic
       whose mutants all survive.
     - minor
     - No refresh term. The invariant is stated in the specification
       (section SRAM ports).
     - the held-word testbench (``make check-held-word``), which asserts in
       every cycle that selects a sample that the macro output equals a
       shadow copy of memory; mutants of the read-gate enable
   * - 29
     - SRAM power after gating was underestimated at 6.6 mW, a quarter of
       release 2.1's 26.4 mW. About 0.6 mW of it is not charged on clock
       edges and does not fall, so about 7.0 mW is due.
     - minor
     - Estimate restated, with about 58.4 mW expected in all against the
       63.8 mW limit (specification, section Power).
     - sign-off power on the sustained window, with the SRAM clock pins
       toggling at a quarter of ``clk``

Release 3.1
-----------

The release 3.1 part of the plan, power sizing with the small sizes in the
size-recovery stage, was reviewed once by a reviewer with no part in it, who
was given only the requirements, the plan and the installed cell library.
Five findings were shown and the plan was fixed, rows 30 to 34 (the review's
findings 22 to 26). The review confirmed the library figures that the plan
rests on (XNOR2x2 against XNOR2xp5 internal energy about 2.5 to 1 at TT,
0.97 fF inputs on both, 23 fF against 92 fF maximum capacitance), and found
that setup at SS does not block swaps on lightly loaded nets.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 36

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 30
     - The stage's slew rule fails under either reading. A carry-save sum
       bit loads an XNOR2xp5 with 1.6 to 2.1 fF, which gives 55 to 70 ps at
       SS (RVT), so the 60 ps data ceiling admits almost no swap. With the
       library's 320 ps limit and the 23 fF capacitance rule instead, an
       XNOR2xp5 on a 15 fF net passes and reaches about 430 ps at SS.
     - serious
     - The ceiling on the small size's edge is a power guard, derived from
       the library's energy tables for each family and flavour (at SS, 140
       ps for RVT XNOR2 and XOR2, 70 ps for RVT INV, 20 to 60 ps for LVT and
       SLVT), and a load bound for each small master keeps its edge at SS
       below 0.8 of the load at which it reaches 320 ps (8.9 fF for
       XNOR2xp5).
     - ``make check-small-size-settings``, which derives both from the
       Liberty tables again, and its bad case; sign-off slew, capacitance
       and fanout checks on the routed release 3.1 block; the stage's log of
       swaps refused on load and on slew
   * - 31
     - A smaller XNOR can break hold. XNOR2x2 has a buffered output and
       XNOR2xp5 has none. At FF and 1.44 fF the fastest arc falls from 17.6
       to 11.9 ps, so a path through two swapped cells that hold repair
       padded to +5 ps goes to -4.6 ps.
     - serious
     - Hold at FF and SS is checked after each swap against the floor of
       the threshold recovery, with a margin for the wires that are routed
       again. No stage after it adds hold buffers.
     - sign-off hold at FF and SS on the routed release 3.1 block; the
       stage's log of swaps put back on hold
   * - 32
     - The miss path could not reach a release run. With the target given
       an own check, a release with the target missed cannot also have
       every own check passing.
     - serious
     - The target has an own check that fails above 37.0 mW. A failing own
       check whose row stands in ``tb/pending`` under a key without a colon
       is printed as open and lets ``make signoff`` exit 0; any other
       failure stops it.
     - ``make check-standard-cell-power`` and its bad cases (R6's figure,
       a missing figure, an estimated one); the own-checks run with and
       without the row
   * - 33
     - MAJ and most other families have no small size of the same
       function. MAJIxp5 is inverting, so it cannot replace MAJx2, and AND,
       OR, AO and OA have no ``xp`` size at all.
     - minor
     - The stage is limited to XOR2, XNOR2 and the inverting families with
       an ``xp`` size of their own function and pins.
     - the run record's table of families let in, with the router's pin
       access and DRC lines
   * - 34
     - Two baselines for one target. Sign-off gave 38.43 mW and the own
       check 38.390 mW in run R6, so a saving of 1.40 mW lands on either
       side of 37.0 mW.
     - minor
     - The target is judged on the own idle-power check's full-load figure,
       and both R6 values are given.
     - the own standard-cell check in the release run
