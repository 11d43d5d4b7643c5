.. Written by make integration-notes from flow/integration/draft.rst and the figures that
.. flow/integration/measure.sh reads off a release build; edit the draft, not this file.

Nocera-CDPC integration
=======================

The chip carries two instances of ``cdpc`` on the DSP's clock spine, one for
polarization X and one for Y. Each instance is a hard block with its own
ports, clocks, resets, register port and scan chains, and the two share
nothing inside. The ports and registers are tabled in the Nocera-CDPC
interface notes, and the behaviour behind them is in the Nocera-CDPC
specification.

These notes describe release 3.1.1, the 1.2 GHz grade with release 3.1's
function, clock gates, floorplan and flow, laid out again under constraints
that derate the SRAM's setup and hold checks, and the releases before it
where they differ. Every figure names the run that made it. Release 3.1.1 is
commit bc38f29, whose design inputs are those of commit 00ccffc,
built by run R8 from a clean clone with ``make`` and signed off by the same run.
Release 3.1 is commit 2168c33, whose design inputs are those of commit
2cd2cb9, built and signed off by run R7. Release 3.0 is commit
5b2c093, whose design inputs are those of commit 479568b, built and signed
off by run R6 from a clean clone with ``make``. Release 2.1 (commit 6cfe5df,
tag v2.1) added the clamp status register to release 2.0.1 in metal only,
and release 2.0.1 (commit 0883cf1) has release 2.0's layout. Each is rebuilt
from a clean checkout of its commit with ``make signoff``. Releases 1.0 and
1.1 ran at 1.0 GHz and are rebuilt from their own commits (381ea4c and
4b3c6e1) the same way.

The sections from Outline and pins to Views give release 3.1.1's figures,
each measured on R8's routed database, its views, its sign-off run or
the own checks on it. The changes sections give what each release changed against
the one before.

Changes for integration in release 3.1.1
----------------------------------------

Release 3.1.1 is a new layout of release 3.1's RTL by release 3.1's flow.
Only the constraints changed. They now derate the SRAM's setup and hold
checks by a further 10%, as they already derated its clock-to-output
delays, so every SRAM input is timed against 57.5 ps of setup and of hold
where the typical-only view gives 50 ps. Timing repair and sign-off keep
that margin at the macro pins. No port arc of the Liberty views reaches an
SRAM, so the derate itself changes no figure that the chip reads. The
ports, pin edges, register map, ID (0x4344_0204), latency, throughput and
clock gates are release 3.1's, so software and the chip's traffic see no
change. The netlist, parasitics, timing models and abstract are written
again from the new layout, and the chip takes all of them, and its scan
patterns, from release 3.1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1.1 (R8)
     - release 3.1 (R7)
   * - full-load power, block
     - 56.17 mW
     - 56.05 mW
   * - full-load power, standard cells
     - 34.75 mW (own idle-power check 34.790 mW)
     - 34.63 mW (34.590 mW)
   * - idle power, standard cells
     - 1.054 mW
     - 1.054 mW
   * - standard cells
     - 55,804, 7,286.4 um2
     - 55,553, 7,269.0 um2
   * - cells at an ``xp`` size
     - 22,995
     - 23,059
   * - worst setup and hold slack at sign-off
     - +6.4 ps and +14.4 ps
     - +4.4 ps and +13.4 ps
   * - static IR drop, VDD and VSS
     - 0.58% and 0.51%
     - 0.58% and 0.51%
   * - clock tree, worst insertion, skew and tree-pin slew
     - 313.7, 43.5 and 47.3 ps
     - 314.2, 43.0 and 50.6 ps
   * - views check, worst difference
     - 0.226 ps
     - 0.226 ps

In R8 the die (15,274 um2), the nine scan chains of 5,646 flops, the longest of 696, and the 62 spare-cell groups are as in release 3.1. The pin loads and the port budgets' slacks of
release 3.1.1 are in sections Clocks and Port budgets.

Changes for integration in release 3.1
--------------------------------------

Release 3.1 is a new layout of release 3.0's RTL. Synthesis, floorplan,
power grid, scan insertion, placement, clock tree and timing repair are
release 3.0's, and only the size-recovery stage changed. After release 3.0's
pass it steps cells of the XNOR2, XOR2, INV, NOR2, NAND2, OAI21 and AOI21
families down to their ``xp`` sizes where the timing allows, which saves
power. In R7 the stage added or changed 23,758 cells and routed all
55,309 signal nets again, and the R7 netlist holds 23,059 cells
at an ``xp`` size. The ports, pin edges, register map, ID (0x4344_0204),
latency, throughput, scan chain order and clock gates are release 3.0's, so
software, the chip's traffic and its scan patterns see no
change. The scan chains are stitched before placement, so their order is
release 3.0's. The netlist, parasitics, timing models and abstract are
written again from the new layout, and the chip takes all of them from
release 3.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1 (R7)
     - release 3.0 (R6)
   * - full-load power, block
     - 56.05 mW
     - 59.85 mW
   * - full-load power, standard cells
     - 34.63 mW (own idle-power check 34.590 mW)
     - 38.43 mW (38.390 mW)
   * - idle power, standard cells
     - 1.054 mW
     - 1.064 mW
   * - standard cells
     - 55,553, 7,269.0 um2
     - 55,554, 7,748.8 um2
   * - worst setup and hold slack at sign-off
     - +4.4 ps and +13.4 ps
     - +9.2 ps and +13.2 ps
   * - static IR drop, VDD and VSS
     - 0.58% and 0.51%
     - 0.58% and 0.51%
   * - clock tree, worst insertion, skew and tree-pin slew
     - 314.2, 43.0 and 50.6 ps
     - 315.0, 42.8 and 50.5 ps
   * - views check, worst difference
     - 0.226 ps
     - 0.223 ps

In R7 the die (15,274 um2), the nine scan chains of 5,646 flops, the
longest of 696, and the 62 spare-cell groups are as in release 3.0. Release
3.0's pin loads and port budgets' slacks were not measured, so these notes
cannot say how far release 3.1's sizes moved them.

Changes for integration in release 3.0
--------------------------------------

Release 3.0 is a new layout. Its ports, pin edges, register map, ID
(0x4344_0204), latency, throughput and every DAC code and CLIP cycle are
release 2.1's, so software and the chip's traffic see no change. The chip
sees these:

- Full-load power fell from 79.8 to 59.85 mW (section Power), almost all
  of it in the SRAMs, whose ports are now clocked only when they are
  accessed.
- The block is a new layout from a new synthesis: a new abstract, netlist,
  parasitics, timing models and scan chain order (9 chains, 5,646 flops).
  The die is 15,274 um2 by the same outline rule, against 15,333.8 um2 in
  release 2.0.1 and 2.1.
- The flops of the clamp status path carry their RTL names
  (``u_bank.clip_stage[3:0]``, ``u_config.clip``, ``u_csr_port.select[22]``)
  where release 2.1's layout kept spare-cell names.
- The spare cells are placed again, 62 groups of 11 cells, all unused.
- The tree has a gate level more on the SRAM, configuration and tap-copy
  branches. The own clock-tree check of R6 gives an insertion of 315.0 ps,
  a skew of 42.8 ps and a tree-pin slew of 50.5 ps, within 350 ps, 80 ps
  and 60 ps.

The new clock gates are these, 33 at ``TAPS`` = 4. Each passes the edge after
a cycle in which its enable is high, and every test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - enable
     - its registers load
   * - ENABLE, DELAY_k, TAP_k_j (21)
     - free ``clk``
     - the register's write strobe and select, or the synchronized core reset
     - in release 2.1's cycle of the write, and through the core reset
   * - tap copy of lane k (4)
     - lane k's gated clock
     - a TAP_k load in the previous cycle, the lane's first enabled cycle, or
       the core reset
     - one cycle after the TAP register; the products use it a cycle later,
       as in release 2.1
   * - SRAM write port of lane k (4)
     - lane k's gated clock
     - a complete word is written
     - every fourth cycle
   * - SRAM read port of lane k (4)
     - lane k's gated clock
     - the due word differs from the held word, or the held word is not
       valid after a reset or a lane stop
     - once per word at a fixed delay

Changes for integration in release 2.1
--------------------------------------

Release 2.1 is release 2.0.1 with the clamp status register CLIP and ID
version 0x02, made in metal only on release 2.0.1's database (run E2, rebuilt by run R5
from a clean clone of commit 481caaf and finished at 6cfe5df, tag v2.1). Every
cell keeps its master and place, fill included, so a chip built with release
2.0 or 2.0.1 takes release 2.1 as a change of the masks from M1 to M6 and V1
to V5. M7 to M9 and the cuts from V6 up are unchanged.

- CLIP at address 0x02 (read, write 1 to clear) has bit 0 set when a DAC
  code has been limited since software last cleared it. A limited code on
  ``dac_*`` in cycle c is in CLIP from cycle c + 1. The core reset clears
  it, the register reset leaves it. The interface notes give every case in
  which a clear, a set, a read and the resets meet. Software that sets the
  digital back-off ahead of the block reads CLIP, clears it with a write of
  1, and reads it again after the traffic of interest.
- The ID register reads 0x4344_0204, version 0x02, so software can tell
  release 2.1 from 2.0 and 2.0.1 (0x4344_0104).
- The ports, pins, abstract, latency, throughput and every DAC code are
  unchanged. The timing models differ from release 2.0.1's only by the
  parasitics of the rerouted nets (``make views`` at commit 6cfe5df writes
  them into ``build/views-eco2``).
- The flops of the edit keep their spare names in the netlist, and the
  integration's scan patterns must take the new chain order from the
  release 2.1 netlist: six flops joined the chains, which now hold 5,606
  flops.

Spare cells left. The edit used 47 of the 682 spare cells: 14 buffers, 2
inverters, 11 OA21, 7 NAND2, 4 NOR2, 3 AO21 and 6 scan flops. Every group
keeps its XOR2, AO22 and tie cell, and 635 cells remain, with a scan flop in
56 of the 62 groups. The used cells lie in the two east columns of the
grid (groups 32 to 47), in groups 56, 57 and 59 among the branches, and in
groups 13, 20, 21 and 50 near the register port.
At commit 6cfe5df, ``build/eco2/final_spares.txt`` lists the used cells
with their functions, and the own spare-cell check lists the rest.

Changes for integration in release 2.0.1
----------------------------------------

- The timing models carry the block's 5% OCV and an early arc beside every
  clock-to-output arc, and are read with propagated clocks and no further
  derate on the ``cdpc`` cell (sections Port budgets and Views). The chip no
  longer keeps hold margin of its own at the receivers of the block's
  outputs.
- The reset pins' setup arcs are checks at the clock pin, and the chip
  states their 833 ps bound itself.
- Nothing else changes at the pins. The abstract, netlist, parasitics and
  constraints are equal to release 2.0's.
- Sign-off's power and IR-drop figures now exist (section Power).
- The ID register still reads version 0x01, as in every release so far,
  since changing it changes the layout. Software cannot tell the releases
  apart by it.

Changes for integration in release 2.0
--------------------------------------

- ``clk`` runs at 1.2 GHz (833 ps). ``reg_clk`` stays at 200 MHz. The port
  budgets keep their absolute values, so the block's share of each ``clk``
  period is smaller, and the bound on the crossings and reset inputs is now
  833 ps instead of 1.0 ns.
- The outline is 104.976 x 146.07 um (15,333.8 um2), against 104.004 x
  144.72 um in release 1.x. Every pin keeps its edge, layer and order, but
  all 291 signal pins moved: the north edge lies 1.35 um higher, the east
  edge 0.972 um further east, and each pin moved by up to 1.34 um along its
  edge. The M9 supply straps keep their x positions and run 1.35 um longer.
  Release 3.0's outline moved the pins again, and section Outline and pins
  gives release 3.1.1's positions.
- The RTL carries the symmetric DAC code range of release 1.1, -127 to
  +127, so the code 8'h80 never reaches the serializer interface.
- A TAP write on a running lane reaches the lane outputs one cycle later
  than in release 1.x, at s + 4 instead of s + 3 (specification, section
  Configuration changes while a lane runs). ENABLE and DELAY writes, the
  latency of 18 cycles and the ID register are unchanged.
- ``sc_valid`` now drives one flop per lane, and its load at SS falls from
  8.39 fF to 0.61 fF. ``csr_addr[1]`` presents 8.94 fF at SS in release
  2.0's and 2.0.1's views, since its input buffer sits about 49 um inside
  the north edge.
- The floorplan holds 62 spare-cell groups for later metal-only changes,
  described below.
- The drop analysis takes each SRAM at 3.6 mW at full load, 3 mW at 1.0 GHz
  scaled to the access rate at 1.2 GHz, and idle power is held to a fixed
  4.59 mW as well as to 15% of full load (section Power).

Spare cells. Each group holds a tie-low cell, NAND2, NOR2, two inverters,
AO21, OA21, AO22, XOR2, a buffer and a scan flop, all RVT, so 11 cells.
Every input is tied low through the group's own tie cell, the flop's clock
included, every output is open, and the flops are on no scan chain and no
clock net. The F4 database holds 682 spare cells in 62 groups, named
``spare_N_role`` and fixed. The own spare-cell check passes on F4, with
76.8 um2 of spare cells (0.99% of the standard-cell area) and a group in
every cell of both grids and in both channels.

.. list-table::
   :header-rows: 1

   * - grid
     - area, in fractions of the core
     - groups
   * - whole core
     - 6 columns by 8 rows
     - 48
   * - FIRs and bank
     - x 0.4 to 0.9, y 0.1 to 0.9, 3 columns by 4 rows
     - 12
   * - SRAM pair channels
     - one group in the middle of each channel
     - 2

Each group's place in release 2.0's layout, as the centre of its NAND2 in um
from the die's south-west corner, as the own spare-cell check lists it on F4
(release 3.0 placed the groups again):

.. csv-table::
   :header: group, x, y, group, x, y, group, x, y

   0, 7.67, 10.12, 1, 10.42, 28.21, 2, 10.42, 46.30
   3, 7.67, 64.12, 4, 7.67, 82.22, 5, 10.42, 100.03
   6, 10.42, 118.12, 7, 7.67, 136.22, 8, 24.84, 10.12
   9, 33.80, 28.21, 10, 33.80, 46.30, 11, 24.84, 64.12
   12, 26.46, 82.22, 13, 33.80, 100.03, 14, 33.80, 118.12
   15, 26.46, 136.22, 16, 41.96, 10.12, 17, 41.96, 28.21
   18, 41.96, 46.30, 19, 41.96, 64.12, 20, 41.96, 82.22
   21, 41.96, 100.03, 22, 41.96, 118.12, 23, 41.96, 136.22
   24, 59.08, 10.12, 25, 59.08, 28.21, 26, 59.08, 46.30
   27, 59.08, 64.12, 28, 59.08, 82.22, 29, 59.08, 100.03
   30, 59.08, 118.12, 31, 59.08, 136.22, 32, 76.25, 10.12
   33, 76.25, 28.21, 34, 76.25, 46.30, 35, 76.25, 64.12
   36, 76.36, 82.22, 37, 76.25, 100.03, 38, 76.25, 118.12
   39, 76.36, 136.22, 40, 93.37, 10.12, 41, 93.37, 28.21
   42, 93.37, 46.30, 43, 93.37, 64.12, 44, 93.37, 82.22
   45, 93.37, 100.03, 46, 93.37, 118.12, 47, 93.37, 136.22
   48, 48.82, 30.11, 49, 51.41, 58.73, 50, 48.82, 87.61
   51, 48.82, 116.23, 52, 65.93, 30.11, 53, 65.93, 58.73
   54, 65.93, 87.61, 55, 65.93, 116.23, 56, 83.70, 30.11
   57, 83.05, 58.73, 58, 83.05, 87.61, 59, 83.05, 116.23
   60, 14.96, 109.22, 61, 14.96, 37.12, , , 

The own spare-cell check writes the same list with each group's cells to
``build/checks/spare_cells.txt``. Static timing on the views lists the 62
spare flops' clock pins as unclocked in ``check_setup``, and a parasitic
annotation report lists the spare cells' 620 open outputs as unannotated
drivers. Both are expected.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - die
     - 104.76 x 145.8 um (15,274 um2)
     - R8 database and abstract
   * - core
     - 102.6 x 143.64 um, 1.08 um inside the die on every side
     - R8 database
   * - sizing rule
     - scan netlist cell area, spare cells included, at 54% utilization,
       core height 1.4 times its width
     - floorplan script
   * - placed cells
     - 55,804 cells, 7,286.4 um2, 57.54% utilization after
       routing as sign-off counts it
     - R8 sign-off
   * - macros
     - four ``fakeregfile_128x64`` in two facing pairs on the west side,
       lanes 0 and 1 at y 92.88 to 126.48 um, lanes 2 and 3 at y
       19.44 to 53.04 um
     - R8 database

Pins sit on the die edge and are 0.3 um deep. The south edge has none.
Positions are pin centres from the die's south-west corner in the R8
abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
   * - west
     - M6
     - ``sc_i`` and ``sc_q`` of lanes 0 and 1 in a north group and of lanes
       2 and 3 in a south group, each group across its SRAM pair;
       ``sc_valid`` between them
     - north group y 92.6 to 125.1, south group y 20.7 to 53.3,
       ``sc_valid`` at y 72.9
   * - east
     - M4
     - ``dac_valid`` at the north end, then ``dac_i`` and ``dac_q`` sample
       by sample, sample 0 at the north
     - y 1.6 to 144.2
   * - north
     - M5
     - chains 0 to 3 in the west quarter and 4 to 7 in the east quarter;
       between them the register port, chain 8, ``clk``, ``rst_n``,
       ``reg_clk``, ``reg_rst_n``, ``scan_en`` and ``test_mode``
     - x 2.7 to 102.1, ``clk`` at x 54.9, ``reg_clk`` at x 27.7

That makes 65 pins on the west edge, 129 on the east and 97 on the north.

Supplies. ``VDD`` and ``VSS`` are the block's M9 straps, ten for each net,
1.6 um wide at a 10.8 um pitch and running from y 1.071 to 144.729 um.
``VSS`` straps start at x 2.28 um and ``VDD`` straps at x 4.28 um. Inside,
the grid runs from the M1 rails, doubled on M2, through straps on M5
(2.7 um pitch), M6 and M7 (5.4 um) and M8 and M9 (10.8 um).

Routing. Signals inside the block use M2 to M7, and M8 and M9 carry power
only. The abstract obstructs every layer from M1 to M9 over the outline but
for an empty strip 1.057 um high at the south edge. Chip signals route
around the block, never across it, and the chip's power reaches it only
through the M9 pins. The abstract sets no halo. The chip chooses its own
spacing to the outline and leaves routing room at the three pin edges.

Placing the pair. The ``sc_*`` pins face the shaper, which is adjacent, and
the ``dac_*`` pins face the route to the serializer, which is far. The
register port, the clocks and the test pins are on the north edge, so that
edge faces the clock spine and the register bus. Both instances should have
the same orientation, so that each ``clk`` pin sits at the same place on its
own tree.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - notes
   * - ``clk``
     - 1.2 GHz (833 ps)
     - 30 ps setup and 10 ps hold uncertainty in the block's constraints,
       pin load 1.37 fF at SS and 1.60 fF at FF (R8 Liberty views)
   * - ``reg_clk``
     - 200 MHz
     - asynchronous to ``clk``, with no phase relation assumed, pin load
       1.28 fF at SS and 1.51 fF at FF (R8 Liberty views)
   * - both, ``shift`` mode
     - 100 MHz
     - see Scan

Both clock pins enter through a buffer at the pin. The project's own
clock-tree check gives insertion as the late arrival at the latest register,
SRAM or clock-gate clock pin, skew as the spread of the mean of early and
late arrival over the register and SRAM clock pins, and the worst slew at
the input pins of the running tree (6,082 pins in ``func`` and ``shift``,
238 in idle). On run R8 ``func`` and ``shift`` give the same figures at every corner. Idle is ``func`` with every lane disabled, where only the
free-clock registers are clocked and their skew is judged alone. The
figures below are the own check's on run R8 with sign-off's parasitics. The
Liberty views give the path from the ``clk`` pin to the registers that
chip-level timing uses.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, skew (ps)
     - idle insertion, skew (ps)
     - ``reg_clk`` insertion, skew (ps)
     - worst tree pin slew (ps)
     - Liberty ``clk`` tree path (ps)
   * - SS
     - 313.7, 43.5
     - 304.7, 4.6
     - 105.1, 5.0
     - 47.3
     - 231.9 to 320.5
   * - TT
     - 236.1, 33.7
     - 229.4, 4.5
     - 80.1, 4.7
     - 40.9
     - no TT view
   * - FF
     - 192.8, 28.1
     - 187.4, 4.6
     - 66.5, 4.9
     - 39.4
     - 143.5 to 184.4

The worst slew is at ``clkbuf_leaf_1_u_lane1.clock_regs/A`` at every corner, 12.7 ps inside the kit's 60 ps at SS, where release 1.x left 0.7 ps. In idle the worst is 35.2 ps at
SS. Sign-off reads only register clock pins, at TT, and finds at most
34.1 ps. The R8 sign-off also reports a clock skew of 43.5 ps and a spread of 17.8 ps over the 212 port registers on ``clk`` at SS in ``func`` (25.4 ps over 5,568 in ``shift``). Static timing of R8 with sign-off's parasitics gives mean arrivals over the registers of 266.2, 200.8, 164.3 ps on ``clk`` and 93.9, 71.5, 59.1 ps on ``reg_clk`` (SS, TT, FF). The Liberty ``reg_clk`` tree path is
80.9 to 98.0 ps at SS and 51.5 to 61.3 ps at FF.

Matching X and Y. The two instances have the same tree, so at one corner
their insertion from the ``clk`` pin is the same but for on-chip variation. If
the chip holds both instances together to the block's limits, 350 ps of
insertion and 80 ps of skew, then:

- The spine's arrivals at the two ``clk`` pins may differ by at most 80 ps
  less the block's own skew. With the own check's R8 figures that is
  36.5 ps at SS, 46.3 ps at TT and 51.9 ps at FF.
- Counted from a spine point shared by both instances, the spine may add at
  most 350 ps less the block's insertion, which is 36.3 ps at SS in R8.

We therefore feed both ``clk`` pins from one spine node through matched
branches, with the same buffer, wire length and layer for each. ``reg_clk``
is timed only between each instance and the requester that drives its
``csr_*`` pins, and its 2.0 ns budgets leave wide margins, so the two
instances need no match on it.

Resets
------

Both resets are active low and asynchronous to every clock. Each passes
through a two-flop synchronizer, for assertion as well as release, in every
domain that uses it. The chip may assert and release them at any time and
from any source. The rules are those of release 1.x.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone
     - first access after it
   * - ``rst_n``
     - 32 ``clk`` cycles
     - clears the core. The configuration returns to its reset values, every
       lane is disabled and ``dac_*`` is zero. The register port keeps
       working.
     - may start at any time; one that reaches the core during the reset
       completes 3 to 5 ``reg_clk`` cycles after it ends, on the reset
       configuration
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - clears the register port and abandons an access in progress. The
       core keeps its configuration and keeps running. A write that had
       reached the core took effect whole or not at all.
     - accepted from the third ``reg_clk`` edge after ``reg_rst_n`` rises

With both asserted, everything above is cleared. Released in either order,
the block is ready when both have ended. Software then writes the delays,
the taps and last the enables. The exact cycles are in the specification
(section Resets), and what happens to each kind of access is in the interface
notes (section Outcomes where requests meet).

If one chip reset drives both instances, their synchronizers may resolve its
release one ``clk`` cycle apart, and their register writes land in different
cycles in any case. The latency of each instance is fixed at 18 cycles plus
the programmed delay, so X and Y stay aligned in steady state. Only the first
cycles of ``dac_valid`` after the reset, and the samples just after each
enable or live change, can differ between them.

In ``test_mode`` the synchronizers are bypassed and the reset pins act
directly on the synchronous resets.

Port budgets
------------

The block was built and signed off with these budgets, drivers and loads.
Delays count from the mean clock arrival at the block's registers, and every
minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - driver or load
   * - ``sc_valid``, ``sc_i``, ``sc_q``
     - ``clk``
     - 400 ps input delay
     - ``BUFx2_ASAP7_75t_R``
   * - ``dac_valid``, ``dac_i``, ``dac_q``
     - ``clk``
     - 500 ps output delay
     - 4 fF
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - ``reg_clk``
     - 2.0 ns input delay
     - ``BUFx2_ASAP7_75t_R``
   * - ``csr_ack``, ``csr_rdata``
     - ``reg_clk``
     - 2.0 ns output delay
     - 2 fF
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 400 ps input delay
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_out[7:0]``
     - ``clk``
     - 500 ps output delay
     - 2 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 2.0 ns input and output delay
     - ``BUFx2_ASAP7_75t_R``, 2 fF
   * - ``rst_n``, ``reg_rst_n``
     - none
     - at most 833 ps to the synchronizers, no hold relation
     - ``BUFx2_ASAP7_75t_R``

In ``func`` mode ``scan_en`` and ``test_mode`` are held low. Within these
budgets the block leaves, at SS on R8, +67.0 ps on ``sc_*`` (``sc_valid`` into the capture flop of lane 3), +87.2 ps on ``dac_*`` (``dac_valid``),
+2,553.6 ps on the ``csr_*`` inputs and +2,730.4 ps on its outputs. The
crossing from ``reg_clk`` to ``clk`` leaves +187.7 ps under its 833 ps
bound. Input loads in the R8 Liberty view at SS are 0.58 to 3.20 fF.

The Liberty views refer every port arc to the ``clk`` or ``reg_clk`` pin and
include the block's own clock tree and its 5% OCV derate. Every
clock-to-output arc has a late arc for setup and an early one for hold. Their
figures in release 3.1.1, at the loads above, are as follows, with the worse
of rise and fall and the worst port of each group (own views check on the
R8 views):

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - SS (ps)
     - FF (ps)
   * - ``sc_i``, ``sc_q``
     - setup, hold
     - -6.4, 145.3
     - -39.7, 113.4
   * - ``sc_valid``
     - setup, hold
     - 48.5, 138.3
     - -16.9, 108.6
   * - ``dac_*``
     - clock to output, late
     - 419.9 to 494.0
     - 236.0 to 279.8
   * - ``dac_*``
     - clock to output, early
     - 354.1 to 424.6
     - 202.2 to 243.9
   * - ``csr_*`` inputs
     - setup, hold
     - 315.7, 0.5
     - 136.9, 20.3
   * - ``csr_ack``, ``csr_rdata``
     - clock to output, late
     - 250.5 to 331.9
     - 133.3 to 170.6
   * - ``csr_ack``, ``csr_rdata``
     - clock to output, early
     - 210.5 to 280.4
     - 114.4 to 146.1

The hold figures on ``sc_*`` come from the block's clock insertion, which
puts its capture well after the edge at its ``clk`` pin. The shaper's
registers therefore need a clock about as late as the block's own registers,
or the chip adds hold delay on these inputs.

Hold at the chip is checked with ``cdpc_FF.lib``, at the FF corner together
with the chip's own FF cells. FF is where hold binds: the fast cells give
the shortest data paths, and the block's own hold slack is +14.4 ps at FF
against +56.2 ps at SS (R8, ``func``). A view is only ever used with the chip's cells at
its own corner. The SS view has the larger hold figures on the inputs, since
the block's insertion is longer at SS, so a chip that also checks hold at SS
uses ``cdpc_SS.lib`` there. There is no TT view.

A hold check at a receiver of ``dac_*``, ``csr_*`` or ``scan_out`` reads
the early arcs, which follow the block's earliest change within 0.20 ps in R8. The
chip therefore keeps no hold margin of its own for the block's outputs, as
it had to with release 2.0's views, whose single late arc put the earliest
change up to 21.8 ps late on ``dac_*`` at FF and 42.0 ps at SS.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1.1 (R8)
     - release 3.1 (R7)
     - from
   * - full load, standard cells
     - 34.75 mW, 4.64 mW of it in the clock network;
       own idle-power check 34.790 mW
     - 34.63 mW, 4.64 mW of it in the clock network; own idle-power check
       34.590 mW
     - sign-off power
   * - full load, SRAMs
     - 21.42 mW: 7.02 mW as their Liberty view gives it, each port
       clocked once in four cycles, and 3.6 mW each on top (an estimate)
     - 21.42 mW: 7.02 mW and 3.6 mW each
     - sign-off power
   * - full load, block
     - 56.17 mW, against 63.8 mW at most
     - 56.05 mW
     - sign-off power
   * - idle, standard cells
     - 1.054 mW, 3.03% of full load, within 15% of full load and
       within 4.59 mW
     - 1.054 mW, 3.05%
     - own idle-power check
   * - static IR drop
     - 0.58% on VDD and 0.51% on VSS, each SRAM at its Liberty power
       plus 3.6 mW (an estimate); own drop check 0.80% and 0.69%
     - 0.58% and 0.51%; own drop check 0.80% and 0.69%
     - sign-off ir

R8's 4.64 mW in the clock network counts the tree's delay buffers (``delaybuf_*``), as R7's 4.64 mW did, and without them R8's clock network draws 4.27 mW.

Sign-off reads power at TT on the bench's sustained window, all four lanes at
full rate with ``reg_clk`` at 5.024 ns, with the routed netlist and its
parasitics. The SRAMs' Liberty view charges its energy on each clock edge, so
their share follows the port gates; the 3.6 mW on top of it is the
specification's full-load figure and is kept although reads fell to one in
four. The own idle-power check reads the same window and the idle
window of the same run, and its full-load figure lies within 0.04 mW of sign-off's standard-cell part.

Sign-off's IR check takes that power, with each SRAM at its Liberty power
plus 3.6 mW, its full-load figure at 1.2 GHz, and feeds each net over its ten
M9 pin shapes. In R8 the worst drop on both nets is at the SRAM of lane 2 (``u_lane2.u_delay_line.u_sram.u_macro``). The own drop check,
kept as an own test, takes the same SRAM power in OpenROAD's grid analysis
with that tool's default voltage sources and reads the higher figure. The
chip's limit of 3% per rail covers the whole path from the chip supply to
every cell, so the drop of the chip grid at the block's M9 pins and the
block's own drop add, with both instances at full load.

Scan
----

Every flop is on a chain except the six flops of the reset synchronizers and
the 62 spare flops. No chain crosses a clock domain, and the SRAMs are on no
chain. The ASAP7 scan flop has only an inverted output, so a chain with an
odd number of flops inverts.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - at ``scan_out``
   * - 0, 1, 2, 3, 4, 5, 6, 7
     - ``clk``
     - 696 each
     - upright
   * - 8
     - ``reg_clk``
     - 78
     - upright

These lengths are from the own scan shift check on run R8 (5,646 flops in
all).

In ``shift`` mode both clocks run at 100 MHz and ``test_mode`` is held high
for shift and capture. ``scan_en`` is high to shift and low to capture, and
while high it opens every clock gate. The tester switches ``scan_en`` on
``clk``. The ``shift`` constraints leave it free, so that its tree to every
scan flop and clock gate is timed at the shift period, and keep the port
delays of the table above. Its paths to the ``reg_clk`` chain are bounded by
one shift period, with hold off as on every ``clk`` to ``reg_clk`` path. In
capture cycles the reset pins act directly on the synchronous resets and
stay high unless a pattern means to reset. Sign-off accepts these bypass
paths (819 crossings in R8) on the reason given in a crossing entry
of their own, without verifying them.

The figures below are from static timing of the R8 database in
``shift`` mode with sign-off's parasitics, over the 5,684 SE pins of the
scan flops and clock gates.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` in ``shift``
     - SS (ps)
     - FF (ps)
   * - setup to ``clk`` flops
     - +6,712.6
     - +8,133.0
   * - setup to ``reg_clk`` flops
     - +8,129.9
     - +8,815.0
   * - hold
     - +100.2
     - +35.7
   * - worst slew at an SE pin
     - 97.4
     - 78.3

The tree takes about 2.75 ns from the pin's buffer at SS and 1.38 ns at FF,
since the flow bounds it only by 5 ns. That suits a 100 MHz shift but not
an at-speed capture.

Views
-----

``make views`` builds the views from the final database, which is run R8's.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner or mode
     - contents
   * - layout
     - ``cdpc.gds``
     - 
     - the flow's GDS, every layer of the block, with the SRAM as an empty
       cell, since the kit has no layout for it
   * - abstract
     - ``cdpc.lef``
     - 
     - outline, signal pins, M9 supply pins, obstruction of M1 to M9 over
       the outline
   * - timing
     - ``cdpc_SS.lib``, ``cdpc_FF.lib``
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C)
     - port arcs from the ``func`` constraints with no input drive and the
       5% derate, a late and an early arc from each clock to each output, so
       ``scan_en`` and ``test_mode`` carry no arcs. There is no TT view.
   * - netlist
     - ``cdpc.v``
     - 
     - routed netlist with the scan chains, hold buffers and spare cells,
       without fill and tap cells
   * - parasitics
     - ``cdpc_SS.spef``, ``cdpc_FF.spef``
     - SS, FF
     - extracted as sign-off extracts, with the same values at both corners
       since the kit has one set of RC rules
   * - constraints
     - ``cdpc_func.sdc``, ``cdpc_shift.sdc``
     - ``func``, ``shift``
     - written from the routed block, so that each stands alone. Port delays
       refer to internal register clock pins, which suits the netlist with
       its parasitics.

The timing models are read with propagated clocks, and the chip does not
derate the ``cdpc`` cell again, since the models hold the block's own 5%
OCV (Hand-off views, section Timing models).

- Each clock-to-output arc has an early twin marked ``min_delay_flag :
  true``. OpenSTA keeps both only because the twin also carries ``sdf_cond :
  "early"``, and takes the larger arc for setup and the smaller for hold. A
  tool that honours the flag uses the twin for hold alone. No SDF is written
  from the models.
- The setup arcs of ``rst_n`` and ``reg_rst_n`` are checks at the clock pin
  like any input's. The block's own constraint on them, at most 833 ps from
  the pin to the synchronizers with the clock latency ignored, is not in the
  models, and the chip states it again.
- The ``clk`` and ``reg_clk`` tree paths are the nominal insertion, without
  derate, for the chip's tree builder.
- The own views check compares every port's latest and earliest arrival
  and every input check with the routed database at SS and FF, within
  1.0 ps, and on R8's views the worst difference is 0.226 ps.

What is an estimate. The SRAM has a typical-only Liberty view. The
constraints derate its clock-to-output delays and its setup and hold checks
by a further 10%, so every SRAM input is timed against 57.5 ps of setup and
of hold where the view gives 50 ps. Every figure that rests on the view is
an estimate:

- setup, hold and minimum period on the paths into and out of the SRAMs,
  which lie inside the block (no port arc of the Liberty views reaches an
  SRAM)
- the SRAM power, and any total that includes it
- the IR drop, which takes that power

The block's own DRC and LVS stop at the SRAM pins, since the SRAM cells are
empty in the GDS and were taken as their LEF pins.
