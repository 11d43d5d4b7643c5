Release 3.0 power recovery
==========================

Release 2.1 drew 79.8 mW at full load, TT, on the bench's sustained window.
Release 3.0 keeps its function and targets and draws 59.85 mW on the same
bench and workload (run R6, sign-off power), 19.98 mW (25.0%) below it and within the
63.8 mW goal. The SRAM port gates give almost all of it. The standard cells
came down from 39.0 to 38.43 mW and miss their own target of 37.0 mW, which
stays open in ``tb/pending`` (last section).

Every figure on this page is sign-off's, from its power check on the routed
block with extracted parasitics, unless it names the own idle-power check.
The SRAMs have a typical-only Liberty view with no activity of its own, so
their part is an estimate. ``make power-breakdown`` prints the groups below
from sign-off's instance table.

Where the power went
--------------------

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
-------------------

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
----------------------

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
------------------------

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
--------------------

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
