Power recovery
==============

Release 3.0 brought full-load power from 79.8 to 59.85 mW with the SRAM
port gates, and release 3.1 takes the standard cells from 38.43 to 34.63 mW
(sign-off power) with power sizing. Every figure on this page is sign-off's,
from its power check on the routed block with extracted parasitics at TT on
the bench's sustained window, unless it names the own idle-power check. The
SRAMs have a typical-only Liberty view with no activity of its own, so their
part is an estimate. ``make power-breakdown`` prints the groups, masters and
instances below from sign-off's instance table.

Release 3.1 power sizing
------------------------

Release 3.1 keeps release 3.0's RTL, synthesis, floorplan, grid, scan,
placement, tree and repair, and changes only the size-recovery stage. After
release 3.0's pass, cells of the XNOR2, XOR2 and inverting families step
down to the ``xp`` sizes of their own function, which the platform bars in
every other stage. Run R7, the release build, draws 34.63 mW in the
standard cells by sign-off's power and 34.590 mW by the own idle-power
check, against the target of 37.0 mW, and 56.05 mW in all.

Before and after are read on the same recovered database. Run W4, a clean
clone of commit d5fba87, was stopped after the threshold recovery, and its
database equals R7's at that stage cell for cell (55,553 cells, 5,037
swaps, the same slacks). Run B1 ran release 3.0's size-recovery and fill
stages from commit 5b2c093 on it, then sign-off's power check alone. B1
reads 59.858 mW, 38.434 mW in the standard cells, against R6's 59.851 and
38.43 mW. R6 itself has one cell more, which its setup repair after global
route added (55,554 cells).

By group
~~~~~~~~

The groups are as in release 3.0's tables below, except that the tree's
delay buffers (``delaybuf_*``) now count in the clock network.

.. list-table::
   :header-rows: 1

   * - group
     - before (B1), mW
     - after (R7), mW
     - change, mW
   * - clock network
     - 4.644 (422 cells)
     - 4.642 (422)
     - -0.002
   * - registers
     - 13.045 (5,714 cells)
     - 12.942 (5,714)
     - -0.103
   * - hold buffers
     - 0.947 (2,430 cells)
     - 0.935 (2,430)
     - -0.012
   * - logic
     - 19.798 (46,987 cells)
     - 16.115 (46,987)
     - -3.683
   * - standard cells
     - 38.434
     - 34.634
     - -3.800
   * - SRAMs, Liberty view
     - 7.023
     - 7.021
     - -0.002

The logic fell by 3.68 mW and the registers by 0.10 mW, whose clock pins
see no change but whose data inputs now come from smaller drivers. The
clock network and the hold buffers keep their cells.

By master
~~~~~~~~~

The largest masters before and after, by sign-off's total power.

.. list-table::
   :header-rows: 1

   * - master
     - before: cells, internal, total (mW)
     - after: cells, internal, total (mW)
   * - SDFHx1_R
     - 5,708, 10.410, 13.039
     - 5,708, 10.405, 12.936
   * - XNOR2x2_R
     - 10,431, 3.912, 6.188
     - 623, 0.246, 0.502
   * - BUFx12f_L
     - 202, 1.324, 3.340
     - 202, 1.324, 3.339
   * - MAJx2_R
     - 5,768, 1.720, 3.082
     - 5,768, 1.699, 3.003
   * - BUFx2_R
     - 4,298, 0.860, 2.093
     - 4,298, 0.857, 2.011
   * - XOR2x2_R
     - 3,116, 1.136, 1.755
     - 222, 0.085, 0.169
   * - BUFx16f_L
     - 180, 0.725, 1.229
     - 180, 0.725, 1.227
   * - INVx1_R
     - 5,676, 0.231, 1.196
     - 1,073, 0.040, 0.396
   * - NOR2x1_R
     - 3,820, 0.277, 0.790
     - 349, 0.019, 0.083
   * - XNOR2x2_SL
     - 786, 0.407, 0.618
     - 528, 0.288, 0.460
   * - AO21x1_R
     - 1,977, 0.289, 0.497
     - 1,977, 0.287, 0.479
   * - AND2x2_R
     - 1,341, 0.263, 0.484
     - 1,341, 0.262, 0.476
   * - OA21x2_R
     - 1,395, 0.298, 0.463
     - 1,395, 0.297, 0.452
   * - OR2x2_R
     - 1,211, 0.198, 0.377
     - 1,211, 0.197, 0.367
   * - XNOR2xp5_R
     - none
     - 9,808, 1.463, 3.442
   * - XOR2xp5_R
     - none
     - 2,894, 0.423, 0.946
   * - NOR2xp67_R
     - none
     - 2,306, 0.132, 0.477
   * - INVxp33_R
     - none
     - 3,340, 0.066, 0.392
   * - INVxp67_R
     - none
     - 1,263, 0.043, 0.301
   * - BUFx2_L
     - 400, 0.068, 0.243
     - 400, 0.068, 0.222
   * - OA211x2_R
     - 825, 0.153, 0.228
     - 825, 0.153, 0.219

By family, every size and flavour together:

.. list-table::
   :header-rows: 1

   * - family
     - cells
     - before (B1), mW
     - after (R7), mW
   * - XNOR2
     - 11,568
     - 7.022
     - 4.658
   * - XOR2
     - 3,306
     - 1.846
     - 1.187
   * - INV
     - 5,745
     - 1.233
     - 1.125
   * - NOR2
     - 3,848
     - 0.798
     - 0.686
   * - NAND2
     - 1,199
     - 0.221
     - 0.165
   * - OAI21
     - 405
     - 0.102
     - 0.079
   * - AOI21
     - 409
     - 0.101
     - 0.078

The seven families give 3.35 mW of the 3.68 mW that the logic lost. The
rest is spread over other logic cells, which we did not split further.

No stage after the size recovery adds a cell, so the hold buffers stay at
2,430 and draw 0.935 mW against 0.947 mW, and nothing is counted against
the gain. The stage put 905 swaps back on hold at FF or SS (table below),
which is the gain that the hold floors cost.

Slew guard and load bound
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/small_size_energy.py`` derives both settings of the small sizes from
the platform's NLDM tables, and ``make check-small-size-settings`` (in
``make ci``) fails when ``flow/settings.tcl`` differs from what it derives.
Its tables are quoted here from a run at commit dc5beca.

The load bound keeps a small size's edge inside the library. Every input pin
of the small masters has a ``max_transition`` of 320 ps. The bound is 0.8 of
the load at which the cell's worst output transition reaches 320 ps at SS
(RVT, 20 ps input slew). The LVT and SLVT sizes reach 320 ps at 1.23 to 1.26
and 1.43 to 1.48 times that load, so the stage applies the RVT bound to every
flavour.

::

       master    RVT  bound  LVT   x RVT  SLVT  x RVT
     XNOR2xp5  11.11    8.9  13.96  1.26  16.47  1.48
      INVxp67  14.96   12.0  18.40  1.23  21.34  1.43
     NOR2xp67  15.13   12.1  18.94  1.25  22.30  1.47
    NAND2xp33   7.33    5.9   9.04  1.23  10.51  1.43
     OAI21xp5  11.29    9.0  14.17  1.25  16.71  1.48

The slew ceiling is a power guard. A swap saves the difference of the two
sizes' internal energy per output edge (at TT, 2 fF, 20 ps input slew), and
its slower edge costs internal energy in each receiver. Past a low point
between 20 and 40 ps (RVT) or 5 and 10 ps (LVT, SLVT), a receiver's energy rises with
its input slew, at up to 0.0017 fJ/ps in RVT, 0.0069 in LVT and 0.018 in
SLVT. For each pair, flavour and n = 1 to 4 receivers of the steepest pin in
that flavour, the script finds the SS slew of the small size at which the
receivers' extra energy reaches half the pair's saving. The ceiling of a
family and flavour is the lowest of these over the family's pairs, rounded
down to 10 ps.

::

        large      small  saving RVT, fJ   SS slew at half the saving, n = 1/2/3/4
      XNOR2x2   XNOR2xp5  0.434            -/227/186/176
      XNOR2x1   XNOR2xp5  0.182            238/162/148/146
        INVx1    INVxp67  0.024            91/78/80/85
       NOR2x1   NOR2xp67  0.058            152/108/89/107
      NAND2x1  NAND2xp67  0.055            148/103/87/113
     OAI21xp5  OAI21xp33  0.040            135/110/132/133
     AOI21xp5  AOI21xp33  0.029            109/112/131/115

.. list-table::
   :header-rows: 1

   * - family
     - RVT (ps)
     - LVT (ps)
     - SLVT (ps)
   * - XNOR2, XOR2
     - 140
     - 60
     - 40
   * - INV
     - 70
     - 30
     - 20
   * - NOR2, NAND2
     - 80
     - 40
     - 30
   * - OAI21
     - 110
     - 50
     - 30
   * - AOI21
     - 100
     - 50
     - 30

The XNOR2x2 has the same input capacitance as the XNOR2xp5 (0.97 fF), so its
saving is the largest and nothing is saved upstream. The inverters save
least (0.024 fJ for INVx1 to INVxp67) and have the lowest ceilings. The
receivers are taken in the swapped cell's own flavour, which is the
cautious reading for LVT and SLVT cells, since most of their receivers are
RVT. An earlier single ceiling of 160 ps, used in trials W2 and W3 and set at
commit d5fba87, is not supported by these tables and was replaced before
the size recovery of the release build ran.

Families let in
~~~~~~~~~~~~~~~

The stage lets in seven families, largest share first, and for each runs
passes at 100, 40 and 15 ps of setup slack. A swap goes back when its edge
at SS passes its family's ceiling or its net's load passes the bound, and
the pass then puts back every swapped cell on or beside a path that fell
below a floor plus the margin (10 ps for setup, 5 ps for hold, at SS and
FF). The counts are from the stage's log in run R7.

.. list-table::
   :header-rows: 1

   * - family
     - steps kept
     - refused on slew / load
     - put back on setup / hold
     - masters after the stage (RVT unless marked)
   * - XNOR2
     - 10,273
     - 1,303 / 4
     - 351 / 182
     - XNOR2xp5 9,808, SLVT 259, LVT 206
   * - XOR2
     - 2,965
     - 237 / 2
     - 157 / 69
     - XOR2xp5 2,894, SLVT 45, LVT 26
   * - INV
     - 7,945
     - 3,722 / 5
     - 275 / 579
     - INVxp33 3,340, INVxp67 1,263, LVT 1, SLVT 1
   * - NOR2
     - 4,640
     - 3,041 / 0
     - 270 / 58
     - NOR2xp67 2,306, NOR2xp33 1,165, SLVT 3
   * - NAND2
     - 2,443
     - 438 / 0
     - 36 / 3
     - NAND2xp5 486, NAND2xp33 470, NAND2xp67 59, LVT 1
   * - OAI21
     - 695
     - 88 / 0
     - 16 / 5
     - OAI21xp33 318, OAI21xp5 59
   * - AOI21
     - 595
     - 159 / 0
     - 38 / 9
     - AOI21xp33 246, AOI21xp5 103

Release 3.0's pass runs first and is unchanged (2,377 cells, 5 put back on
setup), and its counts are not in the table. A cell can step twice, from
INVx1 through INVxp67 to INVxp33 for example, so steps exceed cells.

Pin access and routing
~~~~~~~~~~~~~~~~~~~~~~

The platform bars the small sizes for pin access, so the stage was routed
in detail on a recovered database before the release run. Trial W1 ran the
stage on R6's recovered database with one 90 ps ceiling for every family
and provisional bounds, and with the same seven families. The router's pin
access found no pin without an access point (``#stdCellPinNoAp`` 0 of
183,468 pins, 541 unique instance patterns) and the route ended with 0
violations after 6 iterations, so every family was let in. W1 read 55.915
mW, 34.494 mW in the standard cells. Its worst setup path moved 5.3 ps below
the floor after routing (an XNOR2xp5_SL on a 4.0 fF net into a D pin, 91 ps
at SS), which gave the stage its margins (the settings' comment calls the
trial S1). W1's logs were not kept, so its
lines are given as figures here. Two trials with the single 160 ps ceiling
(W2, W3) stopped before their routes ended and left no figures.

The release build R7 ran the stage three times:

- At commit dc5beca the stage routed again only the nets of the 23,758
  changed cells (40,201 nets). Pin access was clean, but the second
  optimization iteration stopped:

  ::

      #stdCellPinNoAp        = 0
      #stdCellPinCnt         = 183466
      [INFO DRT-0199]   Number of violations = 11902.
      [INFO DRT-0199]   Number of violations = 1149.
      [ERROR DRT-1231] Pin u_valid_pipe.stage\[5\]$_SDFF_PP0_/SI does not have access point

  The scan flop was not changed, and its SI net kept its wires, but a
  swapped neighbour had taken the access point that the old wire ended on.
- At commit e5837a0 the stage caught DRT-1231, removed that net's wires
  and ran ``detailed_route`` again in the same session. The second route
  stayed at 1,149 violations from its fourth iteration on, and it was
  stopped.
- At commit 2cd2cb9 the stage routes every net again on the guides of its
  incremental global route:

  ::

      23758 cells added or changed, 55309 nets routed again
      #scanned instances     = 57955
      #unique  instances     = 532
      #stdCellPinNoAp        = 0
      #stdCellPinCnt         = 183466
      [INFO DRT-0199]   Number of violations = 10023.
      [INFO DRT-0199]   Number of violations = 1202.
      [INFO DRT-0199]   Number of violations = 748.
      [INFO DRT-0199]   Number of violations = 21.
      [INFO DRT-0199]   Number of violations = 3.
      [INFO DRT-0199]   Number of violations = 3.
      [INFO DRT-0199]   Number of violations = 0.

  The stage took 2,384 s and 19.6 GB on 8 threads.

Every family let in keeps its place in the release. No family was barred:
the router found an access point for every pin of every small size, and the
route of R7 has no violation.

Logic growth from release 2.1 to 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's logic group drew 0.60 mW more than release 2.1's (19.58 to
20.18 mW), with 526 more cells. We compared the cell counts of each stage in
run R5 (release 2.1's layout, rebuilt from its commit) and run R6, and
sign-off's instance tables of E2 and R6 by cell name and master.

.. list-table::
   :header-rows: 1

   * - stage, cells after it
     - release 2.1 (R5)
     - release 3.0 (R6)
   * - placement, with timing-driven buffering
     - 52,123
     - 52,585
   * - clock tree and hold repair
     - 54,924
     - 55,269
   * - global route and setup repair
     - 55,080
     - 55,554
   * - threshold recovery, swaps
     - 6,082
     - 5,015

The 0.60 mW split into four parts:

- The clock tree's delay buffers (``delaybuf_*``) were counted as logic.
  Release 3.0's new gates gave the tree 37 clock nets where release 2.1 had
  8, and 35 delay buffers against 10, which made 0.271 mW of the growth.
  ``make power-breakdown`` now counts them in the clock network, and the
  logic of release 3.0 reads 19.80 mW against 19.47 mW in release 2.1.
- Global placement kept about 800 more of its timing-driven buffers
  (``place*`` cells), 0.352 mW. The placer reported 1.97% of added area
  (GPL-1013) against 0.75% in release 2.1, and 602 of the 800 end at the
  FIRs' product registers. Synthesis had mapped the same RTL function a
  little differently (the die came out 0.4% smaller). We did not trace why
  the placer buffered these paths more.
- Setup repair after global route added 124 more rebuffer cells, 0.062 mW,
  most of them on the delay line's read-ready path, which the SRAM read gate
  changed.
- The synthesized logic itself had 423 cells fewer and drew 0.084 mW less.

No cause calls for a flow change. The grouping of the delay buffers was a
fault of the breakdown, not of the layout, and the placement buffers follow
from a placer setting that release 2.1 and 3.0 share.

Targets of release 3.0 and 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 3.0 (R6)
     - release 3.1 (R7)
   * - core clock
     -  
     - 1.2 GHz (0.833 ns)
     - 1.2 GHz (0.833 ns)
   * - full-load power at TT, sign-off power on the sustained window
     - <= 63.8 mW (locked goal)
     - 59.85 mW: 38.43 standard cells, 7.02 SRAM Liberty, 14.4 SRAMs on top (estimate)
     - 56.05 mW: 34.63 standard cells, 7.02 SRAM Liberty, 14.4 SRAMs on top (estimate)
   * - standard cells at full load
     - <= 37.0 mW
     - not met: 38.43 mW sign-off, 38.390 mW own check (open in ``tb/pending``)
     - met: 34.590 mW own check, 34.63 mW sign-off
   * - SRAM Liberty share
     - about 7.0 mW, each SRAM clock pin at a quarter of ``clk``
     - 7.02 mW; each port passes 100 edges in 400 cycles at full rate
     - 7.02 mW; each port passes 100 edges in 400 cycles at full rate
   * - idle standard-cell power
     - <= 15% of full load and <= 4.59 mW
     - 2.77%, 1.064 mW
     - 3.05%, 1.054 mW
   * - clamp status CLIP and ID 0x4344_0204
     - specification, equation 7
     - in the RTL; set cycle, clear, reset rules and ID checked exactly; 4 planted faults caught
     - as in release 3.0, same RTL; the bench passes
   * - setup at SS (0.63 V, 100 C), ``func``
     - >= 0
     - +9.2 ps (FIR history into a product row, lane 3)
     - +4.4 ps (FIR history into a carry row, lane 3); 2.7 ps below the threshold recovery's floor of +7.1 ps, not met
   * - setup at SS, ``shift`` at 100 MHz
     - >= 0
     - +176.7 ps
     - +180.9 ps
   * - setup at FF, ``func`` / ``shift``
     - >= 0
     - +241.3 / +500.1 ps
     - +196.6 / +514.4 ps
   * - hold at FF, ``func`` and ``shift``
     - >= 0
     - +13.2 ps
     - +13.4 ps
   * - hold at SS, ``func`` and ``shift``
     - >= 0
     - +54.2 ps
     - +54.5 ps
   * - ``dac_*`` output delay 500 ps, ``sc_*`` input delay 400 ps, ``csr_*`` 2.0 ns
     - met at SS
     - met; ``dac_valid`` +88.4 ps, the worst output at SS
     - met; ``dac_valid`` +88.0 ps, the worst output at SS
   * - crossings, one ``clk`` period
     - met
     - met
     - met
   * - port skew at the port registers
     - per specification
     - 20.3 ps of 41.7 (``clk``), 3.0 ps of 250 (``reg_clk``) at SS
     - 20.6 ps of 41.7 (``clk``), 3.2 ps of 250 (``reg_clk``) at SS
   * - clock insertion, every corner and mode, idle too
     - <= 350 ps
     - 315.0 ps (late arrival at SS)
     - 314.2 ps (late arrival at SS)
   * - clock skew, every corner and mode
     - <= 80 ps
     - 42.8 ps
     - 43.0 ps
   * - tree-pin slew at every corner and mode
     - <= 60 ps, 5 ps margin at SS
     - 50.5 ps at SS; 33.2 ps at TT
     - 50.6 ps at SS; 33.1 ps at TT
   * - outline
     - 1.4:1, 54% starting utilization, die <= 16,600 um2
     - die 15,274 um2 from the release 3.0 scan netlist
     - die 15,274 um2, as release 3.0
   * - spare cells
     - about 1% of cell area, spread, off the chains
     - 62 groups of 11 cells, none used
     - 62 groups of 11 cells, none used
   * - layers, pin edges
     - signals M1 to M7; ``sc_*`` west, ``dac_*`` east, register port north
     - as specified
     - as specified
   * - static IR drop per rail, SRAMs at Liberty power plus 3.6 mW
     - <= 3%
     - 0.58% VDD, 0.51% VSS (estimate)
     - 0.58% VDD, 0.51% VSS (estimate)
   * - Vt mix on the routed netlist
     - SLVT <= 25%, RVT >= 30%
     - SLVT 3.08%, RVT 93.44%
     - SLVT 3.09%, RVT 93.48%
   * - throughput, latency
     - 8 samples per cycle, <= 20 cycles equal on all lanes
     - 8, 18 on every lane
     - 8, 18 on every lane
   * - bit-exact against the model and release 2.1's vectors
     - every cycle
     - passes on RTL, synthesized and routed netlists
     - passes on RTL, synthesized and routed netlists
   * - mutants, default draw, ``cdpc_tb`` alone
     - >= 85% and >= 70%
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20; mutant 6 proved equivalent by an own check
   * - coverage
     - release bars
     - 100% lines, 98.8% branches
     - 100% lines, 98.8% branches
   * - size
     - about 50,000 placed cells
     - 55,554 placed (50,892 synthesized), 7,748.8 um2
     - 55,553 placed (50,892 synthesized), 7,269.0 um2
   * - scan
     - full scan, every chain shifts
     - 9 chains, 5,646 flops
     - 9 chains, 5,646 flops
   * - timing models against the routed block
     -  
     - every port's latest and earliest arrival and every input check within 0.223 ps
     - every port's latest and earliest arrival and every input check within 0.226 ps
   * - DRC, LVS, antennas
     - clean
     - 0 DRC, LVS pass
     - 0 DRC, LVS pass

Standard-cell target
~~~~~~~~~~~~~~~~~~~~

The own idle-power check reads 34.590 mW for the standard cells at full
load in run R7, against the bar of 37.0 mW and release 3.0's 38.390 mW, and
``make check-standard-cell-power`` passes. The row
``standard_cells_full_load_mw`` has left ``tb/pending``, which is now
empty. Sign-off's figure for the same cells is 34.63 mW. Three attempts
led here: the register gates with release 3.0's size recovery (R6), a
hold-buffer recovery that broke the setup floor and was left out (H1), and
the small sizes of this release.

Setup floor
~~~~~~~~~~~

The stage held setup at SS 10 ps above the threshold recovery's floor of
+7.1 ps, and hold 5 ps above its floors, until it routed. Routing every net
again, the clock nets too, moved the worst path at SS to +4.4 ps, 2.7 ps
below the floor, and hold at FF to +13.4 ps, 0.05 ps below its floor. The
worst setup path (lane 3 FIR, ``history[46]`` into ``tap[3].part[1].carry[16]``)
holds no small size, so its loss is the new wires of its nets and of the
tree. Its last net (AND4x1, 4.6 fF, 81 ps at SS) sets a 44.2 ps setup
time. Sign-off
passes both, but the target of no loss below the floors is missed by
2.7 ps in setup. Release 3.0's stage had moved its own worst path 1.2 ps
below the floor in the same way (+9.2 ps against 10.4 ps). A setup ECO on
the routed block that restores those paths was not made in this release.



Release 3.0 power recovery
--------------------------

Release 2.1 drew 79.8 mW at full load, TT, on the bench's sustained window.
Release 3.0 keeps its function and targets and draws 59.85 mW on the same
bench and workload (run R6, sign-off power), 19.98 mW (25.0%) below it and within the
63.8 mW goal. The SRAM port gates give almost all of it. The standard cells
came down from 39.0 to 38.43 mW and missed their own target of 37.0 mW in
release 3.0. The groups of this section count the tree's delay buffers as
logic, as the breakdown did at the time.

Where the power went
~~~~~~~~~~~~~~~~~~~~

The groups are the SRAM macros, the clock network (tree buffers, clock pin
buffers and every clock gate), registers, the buffers that hold repair
inserted, and all other logic. Release 2.1 is run E2 on release 2.0.1's
database, release 3.0 is run R6.

.. list-table::
   :header-rows: 1

   * - group
     - release 2.1 (E2), mW
     - release 3.0 (R6), mW
     - change, mW
   * - SRAMs, Liberty view
     - 26.42
     - 7.02
     - -19.40
   * - SRAMs, 3.6 mW each on top
     - 14.40
     - 14.40
     - 0
   * - clock network
     - 4.43 (244 cells)
     - 4.26 (387 cells)
     - -0.17
   * - registers
     - 13.90 (5,668)
     - 13.04 (5,714)
     - -0.86
   * - hold buffers
     - 1.10 (2,671)
     - 0.95 (2,430)
     - -0.16
   * - logic
     - 19.58 (46,497)
     - 20.18 (47,023)
     - +0.60
   * - standard cells
     - 39.01
     - 38.43
     - -0.58
   * - block
     - 79.83
     - 59.85
     - -19.98

Largest instances in release 2.1 were the four macros at 6.61 mW each,
followed by their clock buffers (36.8 uW each) and the upper tree's
BUFx16f buffers. In release 3.0 the macros are still the largest, at
1.76 mW each:

.. code-block:: text

    largest instances, mW
      u_lane3.u_delay_line.u_sram.u_macro              fakeregfile_128x64         1.7560
      u_lane2.u_delay_line.u_sram.u_macro              fakeregfile_128x64         1.7558
      u_lane1.u_delay_line.u_sram.u_macro              fakeregfile_128x64         1.7558
      u_lane0.u_delay_line.u_sram.u_macro              fakeregfile_128x64         1.7557
      clkbuf_3_4__f_bank_clock                         BUFx16f_ASAP7_75t_L        0.0314
      clkbuf_1_0__f_u_lane1.clock_regs                 BUFx16f_ASAP7_75t_L        0.0289
      clkbuf_1_1__f_u_lane2.clock_regs                 BUFx16f_ASAP7_75t_L        0.0282
      clkbuf_1_0__f_u_lane3.clock_regs                 BUFx16f_ASAP7_75t_L        0.0281

Among the registers, the groups whose power sits at the clock pin's own
floor, about 1.46 uW a flop at 1.2 GHz, were the configuration registers
(292 flops of DELAY and TAP, 0.43 mW in release 2.1) and the FIRs' tap
copies. The data registers of the FIRs, the IDFT and the branches take 2.3
to 3.3 uW a flop because their data toggles. Only ``delay_copy`` (36 flops)
and the saturated ``fill`` counters (36) are left near the floor, 0.11 mW
together.

Gain of each change
~~~~~~~~~~~~~~~~~~~

- SRAM port gates. Each port is clocked once in four cycles at full rate,
  and the Liberty share fell from 26.42 to 7.02 mW, as the plan's
  estimate of about 7.0 mW said. The clock pins' buffers moved behind the
  gates and toggle at the same rate.
- Gated registers. ENABLE, DELAY, TAP and the tap copies (552 flops) no
  longer toggle their clock pins at full load. Registers fell by 0.86 mW
  and the clock network by 0.17 mW, although the new gates added a tree
  level and 143 clock cells.
- Size recovery. In run R6, 701 cells off the clock network stepped down
  one size or more within the threshold recovery's floors, and cell area
  fell from 7,823.3 to 7,748.8 um2. In run F6a (698 cells), the own
  idle-power check on the flow's own parasitics read 38.690 mW before the
  stage and 38.590 mW after it, 0.10 mW less. Most cells of this design are already the smallest size that
  the flow allows, since the platform bars the ``xp`` sizes, and the largest
  logic share (XNOR2x2 in the carry-save trees, 7.0 mW) has no smaller size.
- Logic grew by 0.60 mW. The read gate's compare and the copy gates'
  enables are a few dozen cells. The rest follows from a new placement and
  route, whose timing repair inserted more buffers than release 2.0's
  layout had (47,023 logic cells against 46,497). We did not trace it
  further.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

- Run F6a hung each SRAM port gate on the lane tree in place of the macro's
  leaf buffer, with the gate driving the macro pin itself. The own
  clock-tree check failed it on the tree-pin slew::

      FAIL slew: 63.3 ps at u_lane2.u_delay_line.u_sram.u_macro/wclk in func at SS, over 60

  An ICGx4 drives the macro's clock pin more weakly than the BUFx12f leaf
  buffer of release 2.1 did (48.2 ps). In run R6 each gate is fed one level
  higher in the lane tree and drives its pin through a BUFx12f, so gate and
  buffer stand where a leaf buffer stood and the macro keeps its lane's
  clock arrival.
- The same check reported 296 configuration flops without a clock in
  ``shift``. The check held every scan flop's SE pin at 1 and left the gates'
  test pins free, but a configuration gate's SE shares its ``scan_en``
  buffer with scan flops, and OpenSTA carried the case value onto it, which
  passes no rising edge through an ICG. The check now holds the gates' test
  pins low in ``shift``; the clock arc through a gate is the same either
  way. It was a fault of the check, not of the tree.
- Hold-buffer recovery (trial H1, on F6a's threshold-recovered database,
  not carried into the release). Hold buffers drew 1.18 mW, 1,115 of them on
  scan inputs, which toggle with their flop in ``func``. Taken per corner,
  the worst hold path through a buffer less the buffer's delay left 1,030 of
  the 2,916 above the floor. The resizer's ``remove_buffers`` refused every
  one (RSZ-0097, "constrained"), and it resets the parasitics to estimates,
  after which the SS setup floor no longer held. A bypass by database edits
  removed 336 buffers in two rounds and also broke the SS setup floor
  (11.9 ps) before routing. The stage was left out of the release.
- The first run of the record check failed, as expected, on the figures
  that changed with the design (``power_mw`` 60.067 against 78.925, the
  bench's windows, the excepted endpoints), and ``--record`` wrote release
  3.0's.

Targets before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.1 (E2)
     - release 3.0 (R6)
   * - core clock
     -  
     - 1.2 GHz (0.833 ns)
     - 1.2 GHz (0.833 ns)
   * - full-load power at TT, sign-off power on the sustained window
     - <= 63.8 mW (locked goal)
     - 79.83 mW: 39.01, 26.42, 14.4
     - 59.85 mW: 38.43 standard cells, 7.02 SRAM Liberty, 14.4 SRAMs on top (estimate)
   * - standard cells at full load
     - <= 37.0 mW
     - 39.0 mW
     - not met: 38.43 mW sign-off, 38.390 mW own check (open in ``tb/pending``)
   * - SRAM Liberty share
     - about 7.0 mW, each SRAM clock pin at a quarter of ``clk``
     - 26.42 mW
     - 7.02 mW; each port passes 100 edges in 400 cycles at full rate
   * - idle standard-cell power
     - <= 15% of full load and <= 4.59 mW
     - 3.39%, 1.324 mW
     - 2.77%, 1.064 mW
   * - clamp status CLIP and ID 0x4344_0204
     - specification, equation 7
     - as an ECO
     - in the RTL; set cycle, clear, reset rules and ID checked exactly; 4 planted faults caught
   * - setup at SS (0.63 V, 100 C), ``func``
     - >= 0
     - +11.9 ps
     - +9.2 ps (FIR history into a product row, lane 3)
   * - setup at SS, ``shift`` at 100 MHz
     - >= 0
     - +136.4 ps
     - +176.7 ps
   * - setup at FF, ``func`` / ``shift``
     - >= 0
     - +195.4 / +459.3 ps
     - +241.3 / +500.1 ps
   * - hold at FF, ``func`` and ``shift``
     - >= 0
     - +10.0 ps
     - +13.2 ps
   * - hold at SS, ``func`` and ``shift``
     - >= 0
     - +54.9 ps
     - +54.2 ps
   * - ``dac_*`` output delay 500 ps, ``sc_*`` input delay 400 ps, ``csr_*`` 2.0 ns
     - met at SS
     - met
     - met; ``dac_valid`` +88.4 ps, the worst output at SS
   * - crossings, one ``clk`` period
     - met
     - met
     - met
   * - port skew at the port registers
     - per specification
     - 
     - 20.3 ps of 41.7 (``clk``), 3.0 ps of 250 (``reg_clk``) at SS
   * - clock insertion, every corner and mode, idle too
     - <= 350 ps
     - 283.1 ps
     - 315.0 ps (late arrival at SS)
   * - clock skew, every corner and mode
     - <= 80 ps
     - 34.2 ps
     - 42.8 ps
   * - tree-pin slew at every corner and mode
     - <= 60 ps, 5 ps margin at SS
     - 48.2 ps at SS
     - 50.5 ps at SS; 33.2 ps at TT
   * - outline
     - 1.4:1, 54% starting utilization, die <= 16,600 um2
     - 15,333.8 um2
     - die 15,274 um2 from the release 3.0 scan netlist
   * - spare cells
     - about 1% of cell area, spread, off the chains
     - 47 of 682 wired
     - 62 groups of 11 cells, none used
   * - layers, pin edges
     - signals M1 to M7; ``sc_*`` west, ``dac_*`` east, register port north
     - as specified
     - as specified
   * - static IR drop per rail, SRAMs at Liberty power plus 3.6 mW
     - <= 3%
     - 1.09%, 0.96%
     - 0.58% VDD, 0.51% VSS (estimate)
   * - Vt mix on the routed netlist
     - SLVT <= 25%, RVT >= 30%
     - SLVT 4.20%, RVT 91.94%
     - SLVT 3.08%, RVT 93.44%
   * - throughput, latency
     - 8 samples per cycle, <= 20 cycles equal on all lanes
     - 8, 18
     - 8, 18 on every lane
   * - bit-exact against the model and release 2.1's vectors
     - every cycle
     - passes
     - passes on RTL, synthesized and routed netlists
   * - mutants, default draw, ``cdpc_tb`` alone
     - >= 85% and >= 70%
     - 27 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - coverage
     - release bars
     - 100%, 98.8%
     - 100% lines, 98.8% branches
   * - size
     - about 50,000 placed cells
     - 55,080, 7,729.5 um2
     - 55,554 placed (50,892 synthesized), 7,748.8 um2
   * - scan
     - full scan, every chain shifts
     - 9 chains, 5,606 flops
     - 9 chains, 5,646 flops
   * - timing models against the routed block
     -  
     - within 0.22 ps
     - every port's latest and earliest arrival and every input check within 0.223 ps
   * - DRC, LVS, antennas
     - clean
     - 0 DRC, LVS pass
     - 0 DRC, LVS pass

Standard-cell target
~~~~~~~~~~~~~~~~~~~~

The standard cells draw 38.43 mW at full load against the target of 37.0
mW, so the target stays open under ``standard_cells_full_load_mw`` with its
figure and cause. The row stands in ``tb/pending``, since sign-off takes
one list of open items and the locked list is that one. The gating of
release 3.0 took 0.8 mW from the registers and the size recovery 0.1 mW,
while the new layout's logic took back 0.60 mW. What
remains is data activity (registers at 2.3 to 3.3 uW a flop, XNOR and MAJ
cells of the carry-save trees), the clock tree to the data registers, and
hold buffers. The hold-buffer trial above is the second attempt. A third,
well-founded attempt was not made in this release: the candidates are
fewer hold buffers on the scan inputs (stitching order, or repair with a
margin that follows routed hold), and smaller leaf buffers at the registers
within the tree-pin slew limit.
