Hand-off views
==============

Integration receives the routed block as a GDS, an abstract, a netlist,
timing models and parasitics at SS and FF, and the constraints of both
modes. For release 2.0, ``make views`` writes them from the final database
of run F4 (``build/flow/final.odb``, flow and RTL of commit e0c13fe). Each
corner's parasitics and timing model come from an OpenROAD session with
that corner alone, and each mode's constraints from a session of their own.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``cdpc.gds``
     - the flow's GDS of the routed block, byte for byte, in which the SRAM
       is an empty cell
   * - ``cdpc.lef``
     - abstract, 104.976 x 146.07 um
   * - ``cdpc.v``
     - netlist without filler and tap cells
   * - ``cdpc_SS.lib``, ``cdpc_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``cdpc_SS.spef``, ``cdpc_FF.spef``
     - extracted parasitics
   * - ``cdpc_func.sdc``, ``cdpc_shift.sdc``
     - constraints of the two modes

Abstract and netlist
--------------------

The outline grew from release 1.x's 104.004 x 144.72 um, so every pin has
moved, although each keeps its edge, layer and order. Each signal pin is a
shape 300 nm deep and one wire wide (24 nm on M4 and M5, 32 nm on M6).
``VDD`` and ``VSS`` are ten M9 straps each, 1.6 um wide at a 10.8 um pitch,
from y = 1.071 to 144.999 um. The obstructions cover M1 to M9 and the
threshold layers from y = 1.057 um to the top edge, and the strip below is
left open as before.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - pin centres (um)
   * - west
     - M6
     - ``sc_valid``, ``sc_i``, ``sc_q`` (65)
     - y 20.752 to 125.264
   * - east
     - M4
     - ``dac_valid``, ``dac_i``, ``dac_q`` (129)
     - y 1.644 to 144.444
   * - north
     - M5
     - clocks, resets, register port and scan (97)
     - x 2.7 to 102.3

The netlist leaves out the 204,330 filler cells (``FILLER`` and
``FILLERxp5`` in each flavour) and the 2,402 ``TAPCELL_ASAP7_75t_R``. The
database holds no decap, antenna or other physical-only cell. The netlist's
55,084 instances are the four SRAMs and 55,080 standard cells, which
include the 682 spare cells of the 62 spare groups and 367 tie cells (62 of
them the spare groups' own).

Parasitics
----------

The extraction is the one that sign-off makes, with the cut resistances set
on the technology and the platform's ``rcx_patterns.rules``. Both SPEF
files hold 54,836 nets and are the same but for the date line, since ASAP7
has one rule set. Each equals sign-off's parasitics of F4 at its corner, the
date line aside.

A session that reads the netlist and a SPEF finds 620 drivers without
parasitics. They are the open outputs of the spare cells (ten in each
group), and no other driver is unannotated.

Timing models
-------------

The models are written from ``func.sdc`` with ``set_driving_cell`` made
void, since the level above drives the ports itself, and
``write_timing_model`` sets the port delays, the loads and the derates
aside. The models therefore hold the block's timing without the 5% OCV
derate of the SDC.

We compared a few arcs of each model with the routed database's own timing
at the same corner, read with that corner's SPEF and ``func.sdc`` without
drivers, one session per corner at two threads. For an input, the report's
figure is the check at the port that leaves the report's slack. For setup,
that is the data delay from the port less the capture clock latency, plus
the library setup time. For hold, it is the latency less the data delay,
plus the hold time. For an output, the figure is the arrival at the port
after the clock edge, with the SDC's load (4 fF on ``dac_*``, 2 fF on
``csr_*``), and the model is read at that load by linear interpolation.
Each row gives the worse of rise and fall.

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - Liberty (ps)
     - report (ps)
     - Liberty - report (ps)
   * - SS
     - ``sc_i[0]`` setup to ``clk``
     - -25.8
     - -4.6
     - -21.2
   * - SS
     - ``sc_i[0]`` hold to ``clk``
     - 76.3
     - 96.7
     - -20.4
   * - SS
     - ``sc_valid`` setup to ``clk``
     - 39.0
     - 61.3
     - -22.3
   * - SS
     - ``sc_valid`` hold to ``clk``
     - 100.1
     - 118.6
     - -18.5
   * - SS
     - ``clk`` to ``dac_i[0]``
     - 386.1
     - 405.8
     - -19.7
   * - SS
     - ``csr_wdata[0]`` setup to ``reg_clk``
     - 121.7
     - 133.7
     - -12.0
   * - SS
     - ``csr_wdata[0]`` hold to ``reg_clk``
     - -49.1
     - -38.2
     - -10.9
   * - SS
     - ``reg_clk`` to ``csr_rdata[0]``
     - 244.7
     - 257.5
     - -12.8
   * - FF
     - ``sc_i[0]`` setup to ``clk``
     - -49.2
     - -37.7
     - -11.5
   * - FF
     - ``sc_i[0]`` hold to ``clk``
     - 78.7
     - 90.6
     - -12.0
   * - FF
     - ``sc_valid`` setup to ``clk``
     - -15.3
     - -3.1
     - -12.3
   * - FF
     - ``sc_valid`` hold to ``clk``
     - 82.3
     - 92.7
     - -10.5
   * - FF
     - ``clk`` to ``dac_i[0]``
     - 216.0
     - 227.1
     - -11.1
   * - FF
     - ``csr_wdata[0]`` setup to ``reg_clk``
     - 41.2
     - 47.4
     - -6.2
   * - FF
     - ``csr_wdata[0]`` hold to ``reg_clk``
     - -10.4
     - -4.5
     - -5.9
   * - FF
     - ``reg_clk`` to ``csr_rdata[0]``
     - 127.2
     - 133.9
     - -6.7

The difference is the derate. With the derates unset in the same sessions,
the report gives the Liberty figures to 0.01 ps on every input arc of the
table, and the latest arrival at every output port to within 0.7 ps of the
model, which interpolates linearly between its load points. With the derate,
the latest arrival exceeds the model by up to 23.2 ps at SS and 12.8 ps at
FF (``scan_out``), and by up to 22.2 ps and 12.4 ps on ``dac_*``. A top that
times the block by its models should therefore derate the models' delay and
check arcs, or keep these differences as margin.

The models carry one clock-to-output figure for each edge, the latest, and
no early arc. We read the earliest derated arrival at every output port
against the model's figure for that port:

.. list-table::
   :header-rows: 1

   * - ports
     - earliest arrival ahead of the model, SS (ps)
     - FF (ps)
   * - ``dac_i[0]``
     - 42.6 (343.4 against 386.1)
     - 21.2 (194.8 against 216.0)
   * - ``dac_valid``, ``dac_i``, ``dac_q``, worst port
     - 54.7 (``dac_i[30]``)
     - 22.5 (``dac_i[63]``)
   * - ``csr_ack``, ``csr_rdata``, worst port
     - 34.5 (``csr_rdata[18]``)
     - 16.2 (``csr_rdata[30]``)
   * - ``scan_out``, worst port
     - 46.6 (``scan_out[5]``)
     - 24.9 (``scan_out[5]``)

A hold check at the top against the models is optimistic by that much. This
stays open until the models carry early arcs. Eleven bits of ``csr_rdata``
are constant, so the models give them no arc.

No arc in the tables passes through an SRAM. In ``func`` at SS, no path
runs from an input port to an SRAM pin or from an SRAM to an output port,
so the models' port arcs do not rest on the SRAM's typical-only view. The
block's internal slack does, and stays an estimate.

Constraints
-----------

Each mode's SDC is read on the database with both corners' parasitics, so
that the port budgets' reference registers follow the routed clock
arrivals, and written back. The written files source nothing and keep the
BUFx2 drivers. Sign-off chooses the reference register at each corner,
while the views choose one register for both.

We read each written SDC back in a fresh session with only the kit's LEF
and Liberty and the views' netlist and SPEF. Neither mode gave a warning at
either corner, and every driver but the spare outputs above was annotated.
``check_setup`` listed only the clock pins of the 62 spare flops, which are
tied low.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, read back (ps)
     - setup WNS, source SDC (ps)
     - hold WNS, read back (ps)
     - hold WNS, source SDC (ps)
   * - func, SS
     - +19.10
     - +19.10
     - +55.00
     - +55.00
   * - func, FF
     - +195.42
     - +195.89
     - +10.05
     - +10.05
   * - shift, SS
     - +137.01
     - +137.01
     - +55.00
     - +55.00
   * - shift, FF
     - +455.61
     - +455.61
     - +10.05
     - +10.05

The 0.47 ps at func FF is on ``scan_out[2]``, whose reference register the
views share between the corners. The source SDC's figures are those of
sign-off on F4.
