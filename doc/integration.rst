Nocera-CDPC integration
=======================

The chip carries two instances of ``cdpc`` on the DSP's clock spine, one for
polarization X and one for Y. Each instance is a hard block with its own
ports, clocks, resets, register port and scan chains, and the two share
nothing inside. The ports and registers are tabled in the Nocera-CDPC
interface notes, and the behaviour behind them is in the Nocera-CDPC
specification.

Every figure below names the run that made it. Run F3 is the final routed
run. Its sign-off run gives SIGNOFF PASS in ``func`` and ``shift`` mode, with
29 checks passing and five not applicable. Release run R1, ``make signoff`` from a clean
checkout of the same scripts, gave the same figures, as the Release run
record shows.

Release 1.1
-----------

Release 1.1 changes one function: every code on ``dac_i`` and ``dac_q`` lies
in -127 to +127, so the code 8'h80 never reaches the serializer interface.
It is an ECO on the routed release 1.0 database, and for integration it
changes the following:

- A stage after the block may negate any code without overflow. Nothing
  else at the ports changes: pins, outline, clocks, resets, budgets, the
  register port, scan and the latency of 18 cycles are those of release 1.0,
  and so are the ID register's contents.
- The block holds 48 more cells, two NOR3 and one AO31 at each of the
  sixteen DAC code registers, placed in free sites beside them. No cell of
  release 1.0 moved, and the scan chains and the clock tree are the same.
- The views are rebuilt from the ECO database (``make views`` writes both
  releases). The abstract is the same as release 1.0's. The timing models
  change by at most 7.2 ps at SS and 3.0 ps at FF, largest on ``dac_i[27]``,
  whose register output net the router moved beside a clamp. The standalone
  SDC takes its reference registers from the routed clock arrivals, which
  moved by under 0.1 ps, and so names another register for ``sc_*``.
- The block's worst setup slack at SS falls from +84.8 to +45.1 ps in
  ``func``, on the clamp's path into bit 0 of a code register. No port arc
  changes by more than the figures above.

The figures below are release 1.0's (run F3) unless a row says otherwise. The
ECO record gives release 1.1's beside them.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - die
     - 104.004 x 144.72 um (15,051.5 um2)
     - F3 database and abstract
   * - core
     - 101.844 x 142.56 um, 1.08 um inside the die on every side
     - F3 database
   * - sizing rule
     - scan netlist cell area at 54% utilization, core height 1.4 times its
       width
     - floorplan script
   * - placed cells
     - 52,276 cells, 7,445.4 um2, 59.5% utilization after routing as
       sign-off counts it
     - F3 sign-off
   * - macros
     - four ``fakeregfile_128x64`` in two facing pairs on the west side,
       lanes 0 and 1 in the north half, 2 and 3 in the south half
     - floorplan script

Pins sit on the die edge and are 0.3 um deep. The south edge has none.
Positions are from the die's south-west corner in the F3 abstract.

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
     - y 20.4 to 124.3, ``sc_valid`` at y 72.3
   * - east
     - M4
     - ``dac_valid`` at the north end, then ``dac_i`` and ``dac_q`` sample
       by sample, sample 0 at the north
     - y 1.6 to 143.1
   * - north
     - M5
     - chains 0 to 3 in the west quarter and 4 to 7 in the east quarter;
       between them the register port, chain 8, ``clk``, ``rst_n``,
       ``reg_clk``, ``reg_rst_n``, ``scan_en`` and ``test_mode``
     - x 2.6 to 101.3, ``clk`` at x 54.5, ``reg_clk`` at x 27.5

That makes 65 pins on the west edge, 129 on the east and 97 on the north.

Supplies. ``VDD`` and ``VSS`` are the block's M9 straps, ten for each net,
1.6 um wide at a 10.8 um pitch and running from y 1.07 to 143.65 um. ``VSS``
straps start at x 2.28 um and ``VDD`` straps at x 4.28 um. Inside, the grid
runs from the M1 and M2 rails through straps on M5 to M9.

Routing. Signals inside the block use M1 to M7, and M8 and M9 carry power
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
     - 1.0 GHz
     - 30 ps setup and 10 ps hold uncertainty in the block's constraints,
       pin load 1.35 fF (F3 Liberty view, SS)
   * - ``reg_clk``
     - 200 MHz
     - asynchronous to ``clk``, with no phase relation assumed, pin load
       1.32 fF (F3 Liberty view, SS)
   * - both, ``shift`` mode
     - 100 MHz
     - see Scan

Both clock pins enter through a buffer at the pin. The project's own
clock-tree check gives insertion as the late arrival at the latest register,
SRAM or clock-gate clock pin, skew as the spread of the mean of early and
late arrival, and the worst slew of the 5,671 input pins of the running
tree. On run F3, ``func`` and ``shift`` give the same figures, and idle is
``func`` with every lane disabled. The Liberty views give the path from the
``clk`` pin to the registers that chip-level timing uses.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, skew (ps)
     - idle insertion, skew (ps)
     - ``reg_clk`` insertion, skew (ps)
     - worst tree pin slew (ps)
     - Liberty ``clk`` tree path (ps)
   * - SS
     - 286.7, 37.7
     - 269.5, 14.7
     - 105.1, 6.2
     - 59.3
     - 213.8 to 277.8
   * - TT
     - 214.1, 27.9
     - 204.3, 12.3
     - 80.1, 5.7
     - 50.7
     - no TT view
   * - FF
     - 174.1, 22.6
     - 168.4, 11.5
     - 66.5, 5.8
     - 48.8
     - 132.4 to 165.3

The worst slew is at a bank-clock leaf buffer input
(``clkbuf_leaf_97_bank_clock/A``) at every corner, 0.7 ps inside the kit's
60 ps at SS. Sign-off reads only register clock pins, at TT, and finds at
most 44.9 ps. The F3 sign-off also reports a clock skew of 25.0 ps,
a spread of 13.4 ps over the 207 port registers on ``clk`` at SS, and mean
arrivals over the registers of 240.9, 181.2 and 148.3 ps on ``clk`` and
94.4, 71.9 and 59.6 ps on ``reg_clk`` (SS, TT, FF).

Matching X and Y. The two instances have the same tree, so at one corner
their insertion from the ``clk`` pin is the same but for on-chip variation. If
the chip holds both instances together to the block's limits, 350 ps of
insertion and 80 ps of skew, then:

- The spine's arrivals at the two ``clk`` pins may differ by at most 80 ps
  less the block's own skew. With the own check's F3 figures that is
  42.3 ps at SS, 52.1 ps at TT and 57.4 ps at FF.
- Counted from a spine point shared by both instances, the spine may add at
  most 350 ps less the block's insertion, which is 63.3 ps at SS in F3.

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
from any source.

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
     - at most 1.0 ns to the synchronizers, no hold relation
     - ``BUFx2_ASAP7_75t_R``

In ``func`` mode ``scan_en`` and ``test_mode`` are held low. Input loads in
the F3 Liberty view at SS are 0.6 to 2.5 fF, except ``sc_valid`` at 8.39 fF,
since it feeds all four lanes.

The Liberty views refer every port arc to the ``clk`` or ``reg_clk`` pin and
include the block's own clock tree. Their arcs in run F3, at the loads above,
are (see Views for their limits):

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - SS (ps)
     - FF (ps)
   * - ``sc_i``, ``sc_q``
     - setup, hold
     - -32.5, 132.8
     - -50.5, 100.7
   * - ``sc_valid``
     - setup, hold
     - 87.4, 154.5
     - 3.0, 103.0
   * - ``dac_*``
     - clock to output
     - 369.0 to 444.2
     - 208.2 to 240.5
   * - ``csr_*`` inputs
     - setup, hold
     - 302.7, 11.0
     - 128.2, 20.8
   * - ``csr_ack``, ``csr_rdata``
     - clock to output
     - 232.5 to 301.4
     - 125.6 to 157.6

The hold figures on ``sc_*`` come from the block's clock insertion, which
puts its capture well after the edge at its ``clk`` pin. The shaper's
registers therefore need a clock about as late as the block's own registers,
or the chip adds hold delay on these inputs.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - full load, workload at TT
     - 53.08 mW, of which 29.79 mW in the SRAMs (an estimate) and
       23.30 mW in standard cells, 3.04 mW of it in the clock network.
       Leakage is 0.54 mW, 0.52 mW of it in the SRAMs.
     - F3 sign-off
   * - idle, standard cells
     - 1.084 mW, 3.54% of the 30.600 mW that the same check finds at full
       load
     - own check, F3
   * - idle, SRAMs
     - 0.516 mW (an estimate)
     - own check, F3
   * - two instances at full load
     - 106.2 mW
     - twice F3
   * - static IR drop
     - 0.81% (5.65 mV) on ``VDD``, 0.72% (5.03 mV) on ``VSS``, worst at the
       SRAM of lane 0 in the north-west
     - F3 sign-off

The own check runs its own power analysis on the bench's idle and sustained
windows, so its full-load figure differs from the sign-off's.

The IR analysis takes ideal supplies at the ten M9 pins of each net, 0.7 V and
the workload power, with each SRAM at 7.45 mW (its typical Liberty figure
plus the 3.0 mW full-load figure of the sign-off configuration). The chip's
limit of 3% per rail covers the whole path from the chip supply to every
cell, so the drop of the chip grid at the block's pins and the block's own
drop add. The block's own drop takes 0.81 of the 3 points on ``VDD`` (27% of
the limit) and 0.72 on ``VSS`` (24%). The chip grid may then drop at most
2.19% on ``VDD`` and 2.28% on ``VSS`` at the M9 pins of each instance, with
both instances at full load.

Scan
----

Every flop is on a chain except the six flops of the reset synchronizers. No
chain crosses a clock domain, and the SRAMs are on no chain. The ASAP7 scan
flop has only an inverted output, so each chain inverts once per flop.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - at ``scan_out``
   * - 0
     - ``clk``
     - 668
     - upright
   * - 1 to 7
     - ``clk``
     - 669 each
     - inverted
   * - 8
     - ``reg_clk``
     - 61
     - inverted

These lengths are from the own scan shift check on run F3 (5,412 flops in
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
paths (1,051 crossings in F3) on the reason in a crossing entry of their
own, without verifying them.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` in ``shift``
     - SS (ps)
     - FF (ps)
     - from
   * - setup to ``clk`` flops
     - +7,933.9
     - +8,655.0
     - F3 sign-off
   * - setup to ``reg_clk`` flops
     - +8,627.1
     - +9,040.5
     - F2 reading, not measured on F3
   * - hold
     - +135.3
     - +63.1
     - F2, as above
   * - worst slew at an SE pin
     - 83.2
     - 75.2
     - F2, as above

The tree takes about 1.54 ns from the pin at SS in F3, since the flow bounds
it only by 5 ns. That suits a 100 MHz shift but not an at-speed capture.

Views
-----

``make views`` builds the views from the final database, which is run F3's.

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
     - port arcs from the ``func`` constraints with no input drive, so
       ``scan_en`` and ``test_mode`` carry no arcs. There is no TT view.
   * - netlist
     - ``cdpc.v``
     - 
     - routed netlist with the scan chains and hold buffers, without fill
       and tap cells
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

The timing models have two limits, both measured on the views of run F2
(Hand-off views, section Timing models) and not on F3.

- They carry no OCV derate, and their arcs were 4.6 to 20.9 ps optimistic
  against the block's own timing. A top should derate them or keep that
  margin.
- They give one clock-to-output figure per edge, the latest. The earliest
  arrival at ``dac_i[0]`` was 42 ps ahead of the model at SS and 22 ps at
  FF, and a top should keep that margin for hold.

What is an estimate. The SRAM has a typical-only Liberty view, which the
constraints derate by a further 10%. Every figure that rests on it is an
estimate:

- setup, hold and minimum period on the paths into and out of the SRAMs,
  which lie inside the block (no port arc of the Liberty views reaches an
  SRAM)
- the SRAM power (29.79 of 53.08 mW at full load), and so the full-load and
  idle totals
- the IR drop, which takes that power

The block's own DRC and LVS stop at the SRAM pins, since the SRAM cells are
empty in the GDS and were taken as their LEF pins.
