Release 2.0 at 0.833 ns
=======================

Release 2.0 runs ``clk`` at 1.2 GHz on a new base layout. These runs took
release 1.1's function to the 0.833 ns period, found the stages that do not
fit it, and closed them before the first full pass. Slack is at SS in ``func``
mode, with 5% OCV and 30 ps of setup uncertainty, and with ideal clocks before
the tree.

Only the period changed (T0)
----------------------------

T0 was a scratch copy of 3df7bc9 with release 1.1's branch RTL, model and
vectors, ``clk`` at 833 ps in the flow's constraints and the crossing bound at
833 ps. It is not repeatable from one commit. It ran through placement.

::

    wns_ps -60.2
    tns_ps -329.2
    hold_wns_ps 9.4
    cells 51906
    cell_area_um2 7396.4
    utilization_pct 55.22

The worst setup slack of each endpoint class after placement:

.. list-table::
   :header-rows: 1

   * - class
     - T0 (ps)
     - T1 (ps)
   * - FIR products (tap register into the first carry-save rows)
     - -27.8
     - +21.7
   * - FIR tap sum and rounding
     - -60.2
     - +40.9
   * - IDFT
     - -1.0
     - +37.3
   * - clamp into the code registers
     - +1.0
     - -20.3
   * - polyphase branches
     - +7.5
     - +76.7
   * - delay line
     - +19.2
     - +88.6
   * - lane capture (``sc_valid`` and samples)
     - +44.2
     - +251.2
   * - configuration registers (crossing bound)
     - +131.1
     - +225.1
   * - register port
     - +149.0
     - +261.3
   * - output ports
     - +105.3
     - +87.9

The budget in the specification, taken from the 1.0 GHz sign-off, expected
the tap register into the FIR products, the crossing, ``sc_valid`` and the
clamp to fail. After placement the products failed as expected, but the worst
class was one that the budget did not list: the FIR's last stage. The
placement report shows why::

    Startpoint: u_lane2.u_fir.component[0].carry[4]$_DFF_P_
    Endpoint: u_lane2.u_fir.component[0].lane[2]$_SDFF_PP0_
    ...
    -60.2   slack (VIOLATED)

The path adds the 19-bit sum and carry, rounds by an 11-bit increment and
saturates, 18 cells in all, while the carry-save stage before it had
+166 ps. The crossing and ``sc_valid`` still met with placement's ideal
clocks and estimated wires. We made their planned fixes all the same, since
the budget comes from routed sign-off timing: at 1.0 GHz the crossing kept
+105.9 ps of its 1 ns bound and ``sc_valid`` +153.8 ps, less than the 167 ps
that the shorter period takes away.

Fixes (T1)
----------

Every fix moves logic between existing registers, so the latency stays 18
cycles.

- The FIR's tap-sum stage also adds the fraction byte of the sum and passes on
  only its carry and two bits for the rounding. The last stage adds the
  11 upper bits once with each rounding and lets the sign pick one
  (``cdpc_fir``). The stage count and every output are unchanged.
- Each FIR reads a registered copy of its taps beside the lane, so the wire
  from the configuration registers ends in a flop. A TAP write reaches the
  products one cycle later, which the specification states.
- The register port decodes the address in ``reg_clk`` when it accepts a
  request and passes one flop per register to the core, so the crossing
  path is a single AND into the write enable and the read multiplexer.
- Each lane captures ``sc_valid`` in its own flop beside the samples and
  applies it after the capture flops, so the pin drives five flops.

T1 is e0c13fe through placement, with the spare cells in place:

::

    wns_ps -20.3
    tns_ps -20.3
    hold_wns_ps 8.5
    cells 52123
    cell_area_um2 7462.9
    utilization_pct 54.58

One endpoint failed, a clamp into a code register at -20.3 ps. The same
class was +1.0 ps in T0, and the tree and repair stage took it to +6.7 ps,
so we left the clamp as synthesis builds it.

Tree-pin slew
-------------

Release 1.x left 0.7 ps of tree-pin slew margin at SS at a bank-clock leaf
buffer. On the 1.0 GHz tree, with placement parasitics, the net above that
leaf had a BUFx16f driving 16 leaf buffers over 25 by 24 um, 52 fF, with
63.3 ps at the far inputs (59.3 ps once routed and extracted). The driver is
the largest buffer in the tree's list, so the CTS stage now splits every
clock net whose slew exceeds 50 ps with placement parasitics: the driver is
cloned, and the clone takes the loads on the far side of the net's middle.
Both stay at the same level, so skew is kept. On T1's tree six nets were
split, all upper-level nets of a lane or the bank::

    clock slew: round 1, clknet_3_0__leaf_bank_clock at 66.1 ps
    ...
    clock slew: clknet_3_0__leaf_bank_clock split, now 35.1 ps

Splitting several nets before the timer was asked again left stale slews in
the timer, so each split is now estimated and read before the next.

After the tree and at global route
----------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold FF (ps)
     - insertion SS (ps)
     - skew SS (ps)
     - SLVT
     - RVT
     - cells
   * - tree and repair
     - +6.7
     - 0
     - +15.7
     - 292.3
     - 23.4
     - 9.2%
     - 86.0%
     - 54,924
   * - global route
     - +5.4
     - 0
     - +20.0
     - 302.9
     - 26.9
     - 9.2%
     - 85.9%
     - 55,080

Global route had no overflow. The classes nearest the limit at global route
were the FIR products (+5.4 ps), the clamp (+5.6 ps), the IDFT (+7.3 ps) and
the FIR's last stage (+7.4 ps).

First full pass (F4)
--------------------

F4 took T1's database through detailed routing, the flow's own timing ECO
stage (nothing left to mend), threshold recovery and the final stage, in the
working checkout of v2.0. Detailed routing took 26 minutes on 8 threads and
ended with 0 violations and 0 antenna nets. Recovery swapped 6,082 cells to a
higher threshold with no loss of setup or hold.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold FF (ps)
     - SLVT
     - RVT
   * - detailed route
     - +19.1
     - +10.1
     - 9.2%
     - 85.9%
   * - threshold recovery
     - +19.1
     - +10.1
     - 4.2%
     - 91.9%

Sign-off on the final database::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  bench        14 of 15 items passed
            fail clock/reg_clk: period_ns is 5.0; the runs applied 4.14, 4.184 ns
    OPEN  power        3 of 4 items passed
            fail period/reg_clk: the workload test=workload,seed=1 runs reg_clk at 4.184 ns,
            and the mode func signs it off at 5 ns; pass the bench that period in power.workload
    OPEN  ir           0 of 1 items passed
    SIGNOFF OPEN cdpc (not signed off): 26 passed; open: bench, power, ir

The three open items have one cause. The fixed testbench runs ``reg_clk`` at
five ``clk`` periods and has no setting for it, so at 0.833 ns it applies
4.14 or 4.18 ns where ``func`` signs ``reg_clk`` off at 5.0 ns. The power
check does not accept a workload whose clock runs faster than the
constraints, and the IR check needs the power check's result. They stand in
tb/pending with their cause. The own idle-power check measures full-load
power on the same workload run, and a new own drop check
(``tests/ir_drop``), on that run's activity with each SRAM at its Liberty
power plus 3.6 mW, reads 1.87% on VDD and 1.62% on VSS. The first sign-off
run on F4 also failed its record check against release 1.x's figures, and
passed once ``--record`` had written F4's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (E1, 1.0 GHz)
     - release 2.0 (F4, 1.2 GHz)
   * - setup SS ``func``
     - +45.1 ps
     - +19.1 ps
   * - hold FF / SS
     - +10.7 / +46.0 ps
     - +10.1 / +55.0 ps
   * - insertion / skew at SS
     - 286.7 / 37.7 ps
     - 282.7 / 33.9 ps
   * - worst tree-pin slew at SS
     - 59.3 ps
     - 48.2 ps
   * - die
     - 15,051.5 um2
     - 15,333.8 um2
   * - placed cells / cell area
     - 52,324 / 7,454.3 um2
     - 55,080 / 7,729.5 um2
   * - SLVT / RVT
     - 2.25% / 93.67%
     - 4.20% / 91.94%
   * - standard-cell power, full load / idle (TT)
     - 30.7 / 1.084 mW
     - 37.5 / 1.324 mW
   * - IR drop VDD / VSS
     - 0.71% / 0.63% (sign-off, 3 mW SRAMs)
     - 1.87% / 1.62% (own check, 3.6 mW on top of Liberty)

The die grew 282.3 um2, 1.9%. The outline follows the scan netlist, whose cell
area rose from 7,230.8 um2 (release 1.0) to 7,443.5 um2. Of that, 76.8 um2 are
spare cells. The rest follows the flop count: 256 tap-copy flops, four
``sc_valid`` flops and 16 more register-port flops, less 104 flops that the
FIR's narrower last stage saves, and the logic of the faster clock's
synthesis. Placed cells rose by 2,756 over release 1.1. The tree and timing
repair stage added 2,801 to T1's 52,123. In release 1.0 the whole way from
placement to the final database added 1,279 (P2 to F1). The two IR
figures are not comparable: release 1.1's comes from sign-off's analysis, and
release 2.0's from the own check, which reads the drop as OpenROAD's static
analysis gives it with the SRAMs loaded more heavily.

Run R3, ``make signoff`` on a clean clone of the same commit, gave the same
database and figures (release.rst).
``make own-checks-cases`` on F4's database saw each of the 17 bad cases of
the own checks fail on its own item.
