Release 1.1 ECO
===============

Run E1 makes release 1.1, symmetric DAC codes, as an ECO on the routed
release 1.0 database (``build/flow/final.odb`` of run F3, which run R1
rebuilt identically). The patch in ``eco/`` changes the copy's RTL, model,
vectors, bench and specification. The copy is synthesized for sign-off's
reference netlist, and ``eco/eco1.tcl`` changes the routed database. Both run
under ``make eco1`` and ``make signoff``, each on a content stamp of its own.

The change
----------

The patched branch clamps its code when the rounded sum overflows or equals
-128, with 8'h81 as the negative limit. In the routed block the clamp is
written by hand at the D pins of each of the sixteen code registers. Bit 0 is
set when bit 7 is high and bits 6 to 1 are low:

::

    high = NOR3(D6, D5, D4)           NOR3x1_ASAP7_75t_R
    low  = NOR3(D3, D2, D1)           NOR3x1_ASAP7_75t_R
    D0'  = D7 & high & low | D0       AO31x2_ASAP7_75t_R

The D nets already carry the synchronous reset, which gives zero and so never
sets the clamp. The patched synthesis would rebuild the rounding and overflow
cone of every branch with new cells and names. Copying it in would have
replaced the placed and resized cells of sixteen such cones (not counted),
against three new cells a register here. Sign-off's ``equiv`` proves the routed netlist equal to the
patched synthesis, register by register, in ``func``.

The stage
---------

The stage reads the routed database and removes the fill. It locks every
placed cell, adds and connects the clamp, and legalizes the 48 new cells into
free sites. It then routes the touched nets incrementally, refills, and writes
the database, DEF, netlist and parasitics. Its own lines, from the final
run:

::

    start: 52276 standard cells, 54662 instances besides fill
    ECO: 48 cells added, 176 nets touched
    max displacement            1.6 u
    ECO: new cells placed within 1.6 um of their code registers
    ECO: 23 root nets of the tree held through the detailed route
    [INFO DRT-0199]   Number of violations = 203.     (0th iteration)
    [INFO DRT-0199]   Number of violations = 0.       (3rd iteration)
    [INFO ANT-0002] Found 0 net violations.
    wns_ps 45.1
    hold_wns_ps 10.7
    insertion_SS_ps 274.5
    skew_SS_ps 26.4
    cells_added 48
    drc 0
    817.06 s, 18199256 KB

Each code gets 11 nets: its eight data nets, which gain a load, and the
clamp's three new nets. That makes 176 nets. The detailed router also moved
six signal nets beside the clamps to make room: a code register's output,
two branches of the reset fan-out, two scan-enable nets of the bank's
registers and one net in a neighbouring register's input logic. Sign-off's ``frozen`` check counts
182 rerouted nets, 48 cells added, and none removed, moved or resized. The
configuration's goals hold these figures (``cells_added`` at most 48,
``cells_removed`` and ``cells_moved`` at most 0, ``nets_rerouted`` at most
182). The 176 nets follow from the change, and the six neighbours are this
run's.

What failed on the way
----------------------

- The first run named each new net after the cell that drives it. The SPEF
  reader then took the net's internal nodes (``clamp_q_high:18``) for pins
  of that cell and dropped their parasitics (STA-1652, 1,000 warnings), and
  sign-off's Yosys refused the netlist (a cell and a net of one name). Nets
  and cells now have different names.
- In the second run the detailed router routed all 23 nets with a
  non-default rule again, which are the root nets of the tree, because it
  starts from a routed database. Their shapes moved and ``nets_rerouted``
  read 219. With the rules taken off for the route, it kept their shapes but
  rewrote their wires with the default rule, and sign-off still counted them
  (205). The stage now holds each such wire aside, routes a copy, checks that
  the router kept every coordinate and via of the copy, and puts the
  original back with its rule. The first version of that check compared the
  rule codes too and stopped a run, although no shape had moved.

Before and after
----------------

Release 1.0 is run F3. Release 1.1 is run E1. Slack is sign-off's, with
extracted parasitics and 5% OCV. The clock figures are the own clock-tree
check's, over every corner and mode. Power at full load and idle is the own
idle-power check at TT on the bench's sustained and idle windows.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (F3)
     - release 1.1 (E1)
   * - setup, SS, ``func`` / ``shift``
     - +84.8 / +105.9 ps
     - +45.1 / +105.9 ps
   * - setup, FF, ``func`` / ``shift``
     - +361.9 / +557.1 ps
     - +361.4 / +557.1 ps
   * - hold, FF, ``func`` / ``shift``
     - +10.7 / +10.7 ps
     - +10.7 / +10.7 ps
   * - hold, SS, ``func`` / ``shift``
     - +46.0 / +46.0 ps
     - +46.0 / +46.0 ps
   * - tree-pin slew, worst (SS, bank-clock leaf input)
     - 59.3 ps
     - 59.3 ps
   * - clock insertion / skew
     - 286.7 / 37.7 ps
     - 286.7 / 37.7 ps
   * - sign-off clock-pin slew, TT
     - 44.9 ps
     - 44.9 ps
   * - static IR drop, ``VDD``
     - 0.81%
     - 0.71%
   * - standard-cell power, full load / idle (TT)
     - 30.600 / 1.084 mW (3.54%)
     - 30.700 / 1.084 mW (3.53%)
   * - Vt mix, SLVT / RVT
     - 2.25% / 93.66%
     - 2.25% / 93.67%
   * - placed cells, cell area, utilization
     - 52,276, 7,445.4 um2, 59.50%
     - 52,324, 7,454.3 um2, 59.56%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The hazards that the release 1.0 records named:

- Setup at the code registers. The clamp sets the block's worst path at SS
  in ``func``: ``u_bank.u_branch5.sum_q`` through the rounding adder, the
  overflow compare and the clamp into ``u_bank.u_branch5.code_q[0]``, with
  +45.1 ps. The sixteen bit-0 paths have +45.2 to +149.5 ps at SS in the
  stage's report (``final_clamp_paths.rpt``), against +101.7 ps and more for
  the same registers before. Of the other endpoints, none moved by more than
  8.1 ps at SS (``u_bank.u_branch2.transport_q[6]``, whose input wire runs
  beside a rerouted net) and 3.8 ps at FF. The ``dac_i[27]`` output moved by
  7.3 ps for hold at SS, with its register's output net.
- Hold at FF stays at +10.7 ps, on the same path as before. The clamp only
  adds delay to bit 0, whose hold slack is +58.5 ps or more at FF.
- Tree-pin slew. The root nets keep their wires and no clock net was routed
  again. The worst pin is the same, ``clkbuf_leaf_97_bank_clock/A`` at
  59.3 ps at SS in ``func`` and ``shift``, still 0.7 ps under the limit, and
  the worst slew of every corner and mode equals release 1.0's to 0.1 ps.

Sign-off's sum is 29 checks passed, with antenna, rebuilt, levels and faults
not applicable, and ``record`` written in this run. Its power figure, 44.99
against 53.08 mW, is lower because the patched bench's workload run is
longer. It ends with 200 cycles of full-scale traffic after the sustained
window, and sign-off averages over the whole run, so that figure does not
compare the two releases. The IR drop follows it.

Views
-----

``make views`` writes release 1.1's views into ``build/views-eco1`` beside
release 1.0's in ``build/views``. Against release 1.0:

- The abstract LEF is identical.
- The netlist has the 48 clamp cells more, and the SPEF their nets.
- The timing models keep every arc and pin. 145 of the 293 pins change, 41
  by more than 0.5 ps at SS. The largest change is 7.2 ps at SS and 3.0 ps at
  FF on ``dac_i[27]``, whose register output net the router moved. Others up
  to 3.6 ps at SS are ``dac_*`` outputs beside the new wires.
- The standalone SDC of each mode names another reference register for the
  ``sc_*`` budgets (``u_bank.u_branch5.sum_i[13]`` in place of
  ``u_bank.u_branch7.sum_i[7]``), since the sign-off helper takes the
  register at the mean clock arrival, and the arrivals moved by under 0.1 ps.
  The values are the same.

Own checks
----------

On the ECO database, with the patched copy's RTL and bench:

::

    RESULT scan_shift PASS chains 9 flops 5412 longest 669
    RESULT four_state PASS taps 2-4 cycles_after_reset 1431 unknown_outputs 0
    RESULT clock_tree PASS insertion_ps 286.7 skew_ps 37.7 slew_ps 59.3
    RESULT vt_mix PASS slvt_pct 2.25 rvt_pct 93.67 lvt_pct 4.08 cells 52324
    RESULT idle_power PASS ratio_pct 3.53 idle_mw 1.084 workload_mw 30.700 corner TT
    RESULT clock_gating PASS taps 2-4 flush_edges 16 drain_edges 16 disables_measured 13 4
    RESULT stale_words PASS proof k-induction depth 6

Not checked here: ``cdpc_eco1`` lists no planted faults of its own, so the own
checks' bad cases run against release 1.0 only.
