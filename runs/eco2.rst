Release 2.1 ECO
===============

Run E2 makes release 2.1, the clamp status register CLIP and ID version
0x02, in metal only on release 2.0.1's routed database (``build/flow/final.odb``,
the database of runs F4, F5 and R4). The patch ``eco/eco2.patch`` changes a
copy of the sources (RTL, model, testbench, design file), the copy's model
writes its vector files, and the copy is synthesized as sign-off's reference.
``eco/eco2_plan.py`` reads release 2.0.1's routed netlist and DEF and writes
the edit as a list of pin connections, and ``eco/eco2.tcl`` applies it to the
routed database, routes the touched nets and writes the database, DEF,
netlist and parasitics. ``make eco2`` runs both, each on a content stamp.

The plan
--------

.. image:: eco2-spares.png
   :width: 350
   :alt: routed block with the 47 spare cells that the ECO wired boxed in red, most of them in the east half among the branches and four groups near the register port


The edit wires 47 of the 682 spare cells. No cell is added, removed, resized
or moved, fill and taps included, and the stage stops if one is.

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
     - groups
   * - clamp select taps, one per select, in the group nearest to a pin of
       the select's net
     - 14 BUF, 2 INV
     - 32, 34, 36, 37, 39 to 47, 56, 57, 59
   * - stage logic, an AND of two inverted selects (OA21 with tied inputs)
       twice and a NAND2 per stage
     - 8 OA21, 4 NAND2
     - 33, 38, 42 to 45, 56, 59 (OA21), 38, 42, 44, 56 (NAND2)
   * - four stage flops
     - 4 scan flops
     - 38, 44, 42, 56
   * - CLIP set (OR of the stages), clear and hold, next state
     - 2 NAND2, 2 AO21, 2 NOR2, 1 OA21
     - 37, 41, 43 (set), 20, 50 (clear, hold, next state)
   * - CLIP flop
     - 1 scan flop
     - 50
   * - select of 0x02 (decode, load, hold) and its flop
     - 1 NAND2, 2 NOR2, 1 AO21, 1 scan flop
     - 13, 21
   * - read data bit 0 (CLIP) and bit 9 (ID version)
     - 2 OA21
     - 20, 21

The clamp selects are found by simulating each branch's code-register cone
from its sum registers, with 4,096 random sums and sums near both limits,
against the RTL's rule. Every select has a net of its own in the routed
netlist, active high or low. Where there are several, the planner takes the
buffered copy with the fewest loads. Fourteen of the sixteen selects are
active low, so their tap is a buffer, and branch 1 Q and branch 2 Q get an
inverter. Sign-off's equivalence check proves the choice. The register-side
nets are found by structure from RTL-named registers: the access term and
the ID term of ``read_data``, the configuration write of ``enable[0]``, the
core reset of the configuration, and the address decode of ``select[19]``
(address 0x22) and ``select[0]``. The ID's bit 8 is removed by moving one
OA21 input from ``select[0]`` to the access term that the same AND already
has, so it needs no cell.

.. list-table::
   :header-rows: 1

   * - flop (RTL name)
     - spare flop
     - clock leaf
     - slew at its clock pin (worst corner)
     - chained ahead of
   * - ``u_bank.clip_stage[0]``
     - spare_38_flop
     - ``clknet_leaf_16_bank_clock``
     - 28.5 ps
     - ``u_bank.u_branch1.history3_i[11]``
   * - ``u_bank.clip_stage[1]``
     - spare_44_flop
     - ``clknet_leaf_45_bank_clock``
     - 30.3 ps
     - ``u_bank.u_branch4.history2_i[9]``
   * - ``u_bank.clip_stage[2]``
     - spare_42_flop
     - ``clknet_leaf_63_bank_clock``
     - 31.5 ps
     - ``u_bank.u_branch4.history3_q[0]``
   * - ``u_bank.clip_stage[3]``
     - spare_56_flop
     - ``clknet_leaf_77_bank_clock``
     - 34.2 ps
     - ``u_bank.u_branch3.history3_q[10]``
   * - ``u_config.clip``
     - spare_50_flop
     - ``clknet_leaf_6_clk_pin3413_regs`` (free ``clk``)
     - 35.4 ps
     - ``u_csr_core.read_data[14]``
   * - ``u_csr_port.select[22]``
     - spare_13_flop
     - ``clknet_3_1_0_reg_clk_pin3414``
     - 11.3 ps
     - ``u_csr_port.write_data[4]``

Each flop takes the leaf of its own clock whose buffer is nearest, and joins
the chain of its nearest flop of the same clock, ahead of it, with that
flop's scan enable. The flops keep their spare names. Sign-off's frozen check
reads a renamed instance as one cell removed and one added, which the goals
of this level do not allow, and its equivalence check pairs each spare flop
with its RTL register by function.

The route
---------

The stage destroys the wires of the 114 nets whose pins changed, tie nets
included, routes them again and holds the tree's 24 root nets as release
1.1's ECO did. The detailed route starts from 375 violations and is clean
after three iterations, in 15.5 minutes on 8 threads.

::

    ECO: 47 spare cells used, 114 nets touched
    ECO: 24 root nets of the tree held through the detailed route
    [INFO DRT-0199]   Number of violations = 375.
    [INFO DRT-0199]   Number of violations = 0.
    ECO: every cell kept its master, place and orientation

Sign-off's frozen check counts 114 nets rerouted, the touched nets and no
neighbour. A trial of the check with every layer listed found the changes on
M1 (112 nets), M2 (114), M3 (112), M4 (87), M5 (28) and M6 (1, the
``write_data[0]`` output that reaches the CLIP clear), and on V1 to V5. M7,
M8, M9 and V6 to V9 are unchanged, and the level's frozen table holds M7 to
M9 and V6 to V8.

What failed on the way
----------------------

- A trial renamed a spare flop to its RTL name. The frozen check then listed
  the spare as removed and the RTL name as added, and counted one cell added
  and one removed. The flops keep their spare names.
- Run X1 put each select's gate at the midpoint between two selects. The
  long stubs on the select nets cost the code registers up to 28 ps, seven
  of them failed (worst -9.3 ps, branch 3 Q) and stage 1 missed by 34.7 ps.
- Run X2 tapped each select with a buffer in the nearest group. The code
  registers came back to +14.2 ps, and stage 1 missed by 1.5 ps, because the
  OA21 of branch 3 lay 17 um west of its flop with branch 3 Q's tap 60 um
  south.
- Run X3 put each OA21 near the midpoint of its taps and the flop, and stage
  2 missed by 7.7 ps.
- Run E2 chooses, for each stage, the flop among the five groups nearest to
  its code registers, the pairing of the selects and the two OA21 groups for
  the shortest longest wire from a tap through its OA21 to the flop (27 to
  36 um). All paths meet timing.
- The first sign-off of E2 stopped in every check that builds the testbench.
  Two functions of the patched testbench were marked to stay out of line,
  and Verilator then writes invalid C++ when it splits its output as
  sign-off asks. The marks are gone.

Before and after
----------------

Release 2.0.1 is run F5. Release 2.1 is run E2. Slack is sign-off's, with
extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0.1 (F5)
     - release 2.1 (E2)
   * - setup, SS, ``func`` / ``shift``
     - +19.1 / +137.0 ps
     - +11.9 / +136.4 ps
   * - setup, FF, ``func`` / ``shift``
     - +195.9 / +455.6 ps
     - +195.4 / +459.3 ps
   * - hold, FF / SS
     - +10.1 / +55.0 ps
     - +10.0 / +54.9 ps
   * - clock insertion / skew (own check)
     - 282.7 / 33.9 ps
     - 283.1 / 34.2 ps
   * - tree-pin slew, worst at SS (own check)
     - 48.2 ps
     - 48.2 ps
   * - sign-off clock-pin slew, TT
     - 35.3 ps
     - 35.3 ps
   * - Vt mix, SLVT / RVT
     - 4.20% / 91.94%
     - 4.20% / 91.94%
   * - idle standard-cell power (own check, TT)
     - 1.324 mW, 3.48% of 38.1 mW
     - 1.324 mW, 3.39% of 39.0 mW
   * - own drop check, VDD / VSS
     - 1.87% / 1.62%
     - 1.87% / 1.62%
   * - placed cells, cell area, utilization
     - 55,080, 7,729.5 um2, 60.31%
     - 55,080, 7,729.5 um2, 60.31%
   * - wire length
     - 200,469 um
     - 201,570 um
   * - DRC, router violations
     - 0, 0
     - 0, 0

The worst ``func`` path at SS is now the stage flop of branches 4 and 5
(spare_42_flop, +11.9 ps): branch 5's select, its tap, an OA21 and the
NAND2. The code registers keep +13.0 ps or more. Hold at FF is the path of
release 2.0.1.

Own checks
----------

On the ECO database, with the patched copy's RTL and testbench of commit
481caaf (``make eco2-own-checks``), all ten passing:

::

    RESULT scan_shift PASS chains 9 flops 5606 longest 693
    RESULT four_state PASS taps 2-4 cycles_after_reset 1431 unknown_outputs 0
    RESULT clock_tree PASS insertion_ps 283.1 skew_ps 34.2 slew_ps 48.2
    RESULT vt_mix PASS slvt_pct 4.20 rvt_pct 91.94 lvt_pct 3.87 cells 55080
    RESULT idle_power PASS ratio_pct 3.39 idle_mw 1.324 idle_limit_mw 4.59 workload_mw 39.000 corner TT
    RESULT ir_drop PASS vdd_pct 1.87 vss_pct 1.62 sram_mw 10.20 corner TT
    RESULT clock_gating PASS taps 2-4 flush_edges 16 drain_edges 16 disables_measured 13 4
    RESULT stale_words PASS proof k-induction depth 6
    RESULT spare_cells PASS groups 62 share_pct 0.99
    RESULT views PASS every port's latest and earliest arrival, setup and hold within 1.0 ps at SS and FF, worst 0.224 ps
