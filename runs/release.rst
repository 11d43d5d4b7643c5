Release runs
============

Release 2.0.1
-------------

Release 2.0.1 signs off release 2.0's layout with the corrected testbench.
No input of the flow changed from commit 72ecc65, so the database is run
F4's. Only the testbench, the sign-off configuration's power window and
faults, the views' timing models and the project's own checks are new.

Run F5 is the sign-off of the F4 database in the working checkout, with the
testbench, views and configuration of release 2.0.1 and ``--record``, on 12
threads in 9.6 minutes:

::

    PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv,
          rtl, structure, crossings, placement, macros, grid, routing,
          power, ir, drc, lvs, corners, parasitics, slack, clocks,
          electrical, sdc, constrained, exceptions, goals, faults
    PASS  bench        15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       14 of 14 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=18 bench_sustained_from_ns=1137
      bench_sustained_to_ns=3633 bench_samples_per_cycle=8 bench_cycles=5779
      power_mw=78.925 setup_slack_ns=0.019098 hold_slack_ns=0.010052
    SIGNOFF PASS cdpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The three items that release 2.0 left open now pass. The bench check reads
``reg_clk`` at 4.972 and 5.024 ns, the power check the workload at 5.024 ns,
and the IR check gives 1.09% on VDD and 0.96% on VSS (7.6 mV at the lane 2
SRAM), each SRAM at 3.6 mW on top of its Liberty power. No check that the
three had hidden failed. Every slack, clock and layout figure equals F4's.

The project's own checks on the same database, after F5:

::

    RESULT scan_shift PASS chains 9 flops 5600 longest 691
    RESULT four_state PASS taps 2-4 cycles_after_reset 1431 unknown_outputs 0
    RESULT clock_tree PASS insertion_ps 282.7 skew_ps 33.9 slew_ps 48.2
    RESULT vt_mix PASS slvt_pct 4.20 rvt_pct 91.94 lvt_pct 3.87 cells 55080
    RESULT idle_power PASS ratio_pct 3.48 idle_mw 1.324 idle_limit_mw 4.59 workload_mw 38.100 corner TT
    RESULT ir_drop PASS vdd_pct 1.87 vss_pct 1.62 sram_mw 10.20 corner TT
    RESULT clock_gating PASS taps 2-4 flush_edges 16 drain_edges 16 disables_measured 13 4
    RESULT stale_words PASS proof k-induction depth 6
    RESULT spare_cells PASS groups 62 share_pct 0.99
    RESULT views PASS every port's latest and earliest arrival, setup and hold within 1.0 ps at SS and FF, worst 0.224 ps

Against release 2.0 (run R3) only the idle-power check's full-load figure
moved, from 37.500 to 38.100 mW, with the new testbench's workload run. We
did not trace which change of the testbench moved it. The idle figure is the
same 1.324 mW, now 3.48% of full load against 3.53%.

Run R4 is release 2.0.1: ``make signoff`` once on a clean clone of commit
0883cf1 (tag v2.0.1), with an empty build folder and an empty home folder,
on 8 threads. The clone sat beside the locked limits, so sign-off's lock
check ran too. It rebuilt synthesis, floorplan, power grid, scan,
placement, clock tree, routing, the timing ECO stage, threshold recovery,
fill, GDS and the views, and ran the whole sign-off and the project's own
checks. It took 5,848 s (97 minutes, partly beside other runs) and exited 0.

::

    PASS  lock, size, structure, design, grid, equiv, parasitics,
          electrical, slack, corners, placement, crossings, macros, lvs,
          constrained, clocks, exceptions, sdc, coverage, bench, rtl,
          routing, gatesim, power, drc, mutants, ir, goals, faults
    PASS  lock         3 of 3 items passed
    PASS  faults       15 of 15 items passed
    PASS  record       22 of 22 items passed
    N/A   frozen, antenna, rebuilt, levels
    SIGNOFF PASS cdpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks of R4:

::

    RESULT scan_shift PASS chains 9 flops 5600 longest 691
    RESULT four_state PASS taps 2-4 cycles_after_reset 1431 unknown_outputs 0
    RESULT clock_tree PASS insertion_ps 282.7 skew_ps 33.9 slew_ps 48.2
    RESULT vt_mix PASS slvt_pct 4.20 rvt_pct 91.94 lvt_pct 3.87 cells 55080
    RESULT idle_power PASS ratio_pct 3.48 idle_mw 1.324 idle_limit_mw 4.59 workload_mw 38.100 corner TT
    RESULT ir_drop PASS vdd_pct 1.87 vss_pct 1.62 sram_mw 10.20 corner TT
    RESULT clock_gating PASS taps 2-4 flush_edges 16 drain_edges 16 disables_measured 13 4
    RESULT stale_words PASS proof k-induction depth 6
    RESULT spare_cells PASS groups 62 share_pct 0.99
    RESULT views PASS every port's latest and earliest arrival, setup and hold within 1.0 ps at SS and FF, worst 0.224 ps

``signoff run signoff/cdpc.toml --release`` on R4's build, in a folder of
its own, on 5 threads:

::

    PASS  (every check of the list above)
    PASS  mutants      2 of 2 items passed
          90 % (at least 85), 27 of 30 caught; 80 % (at least 70), 16 of 20 caught
    PASS  faults       15 of 15 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS cdpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At a release only ``cdpc_tb`` counts for mutants and coverage, and it
catches the same 27 of 30 and 16 of 20 and reaches the same 100% of lines and
98.8% of branches. The mutant 106 proof (``make check-reset-mutant``) runs in
CI's gating step, not in ``make signoff``.

The same layout. No input of the flow changed from release 2.0, and the
stage stamps, which hold the hash of every input of a stage including the
database before it, are equal to F4's for synthesis, floorplan, power grid,
scan, placement, clock tree, global route, routing, the ECO stage and
threshold recovery. Every database up to ``eco.odb`` is therefore the same
file as F4's. ``recover.odb`` differs from F4's in 67 bytes of 79 MB, as it
also differed between F4 and R3, while that stage's report, the final DEF,
the routed netlist ``final.v``, the SPEF (its date line aside) and every
stage report from placement to the final stage equal F4's. The final stage's
stamp differs only through that hash. Sign-off's figures equal run F5's, and
the record check passed against them.

Release 2.0
-----------

Run R3 is release 2.0: ``make signoff`` once on a clean clone of commit
72ecc65 (tag v2.0), with an empty build folder, on 8 threads. It rebuilt
synthesis, the floorplan with the spare cells, power grid, scan, placement,
clock tree, routing, the timing ECO stage, threshold recovery, fill, GDS and
the hand-off views, and ran the whole sign-off and the project's own checks.
It took 4,524 s (75 minutes) and exited 0.

::

    OPEN  bench        14 of 15 items passed
    OPEN  ir           0 of 1 items passed
    OPEN  power        3 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF OPEN cdpc (not signed off): 26 passed; open: bench, power, ir;
      not applicable: lock, frozen, antenna, rebuilt, levels

    RESULT scan_shift PASS chains 9 flops 5600 longest 691
    RESULT four_state PASS taps 2-4 cycles_after_reset 1431 unknown_outputs 0
    RESULT clock_tree PASS insertion_ps 282.7 skew_ps 33.9 slew_ps 48.2
    RESULT vt_mix PASS slvt_pct 4.20 rvt_pct 91.94 lvt_pct 3.87 cells 55080
    RESULT idle_power PASS ratio_pct 3.53 idle_mw 1.324 idle_limit_mw 4.59 workload_mw 37.500 corner TT
    RESULT ir_drop PASS vdd_pct 1.87 vss_pct 1.62 sram_mw 10.20 corner TT
    RESULT clock_gating PASS taps 2-4 flush_edges 16 drain_edges 16 disables_measured 13 4
    RESULT stale_words PASS proof k-induction depth 6
    RESULT spare_cells PASS groups 62 share_pct 0.99

The three open items are those of run F4, listed in tb/pending with their
cause, the testbench's ``reg_clk`` at five ``clk`` periods. Every stage
report from placement to the final stage and the routed netlist equal F4's,
and so do the sign-off figures but the bench's simulation time (0.53 s
against 0.61 s). The figures of the README and of the speed-grade record
therefore stand for R3. The lock check is not applicable in a clone
elsewhere. Run F4, in the working checkout, passed it.

Release 1.1
-----------

Run R2 is release 1.1: ``make signoff`` once on a clean clone of commit
4b3c6e1, with an empty build folder, on 8 threads. It rebuilt release 1.0
from synthesis to GDS and its views, then the patched copy, its synthesis,
the ECO stage, the ECO's GDS and views, and ran both sign-off runs and the
project's own checks on both final databases. It took 6,871 s (115 minutes) and exited 0.

::

    cdpc       PASS  design, bench, coverage, mutants, gatesim, size, equiv,
                     rtl, structure, crossings, placement, macros, grid,
                     routing, power, ir, drc, lvs, corners, parasitics,
                     slack, clocks, electrical, sdc, constrained, exceptions,
                     goals, faults, record
               N/A   lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS cdpc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

    cdpc_eco1  PASS  design, bench, coverage, mutants, gatesim, size, equiv,
                     rtl, structure, crossings, frozen, placement, macros,
                     grid, routing, power, ir, drc, lvs, corners, parasitics,
                     slack, clocks, electrical, sdc, constrained, exceptions,
                     goals, record
               N/A   lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cdpc_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Own checks on the ECO database:

::

    RESULT scan_shift PASS chains 9 flops 5412 longest 669
    RESULT four_state PASS taps 2-4 cycles_after_reset 1431 unknown_outputs 0
    RESULT clock_tree PASS insertion_ps 286.7 skew_ps 37.7 slew_ps 59.3
    RESULT vt_mix PASS slvt_pct 2.25 rvt_pct 93.67 lvt_pct 4.08 cells 52324
    RESULT idle_power PASS ratio_pct 3.53 idle_mw 1.084 workload_mw 30.700 corner TT
    RESULT clock_gating PASS taps 2-4 flush_edges 16 drain_edges 16 disables_measured 13 4
    RESULT stale_words PASS proof k-induction depth 6

The own checks on release 1.0's database gave the lines of run R1 below.

Every stage report of release 1.0 and its routed netlist equal run F3's. The
ECO stage's report, its clamp paths and its netlist equal run E1's, and so do
the figures of both sign-off runs but the bench's simulation time (0.85 s
against 0.82 s and 0.74 s). The figures of
the README and of the ECO record therefore stand for R2. The lock check is
not applicable in a clone elsewhere, which has no ../shared/lock. Runs S1 and
E1, in the working checkout, passed it.

Release 1.0
-----------

Run R1 is release 1.0: ``make signoff`` once on a clean clone of commit
381ea4c, with an empty build folder, on 8 threads. It rebuilt synthesis, the
floorplan, power grid, scan, placement, clock tree, routing, ECO, threshold
recovery, fill, GDS and the hand-off views, and ran the whole sign-off and the
project's own checks. It took 5,363 s (89 minutes) and exited 0.

Sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  placement, size, structure, grid, design, equiv, crossings,
          parasitics, electrical, slack, corners, bench, macros, lvs, rtl,
          constrained, clocks, exceptions, sdc, coverage, routing, power,
          gatesim, ir, drc, mutants, goals, faults, record
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS cdpc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check needs the locked limits beside the checkout, which a clean
clone elsewhere does not have. Run F3, made in the working checkout with the
same commit's scripts, passed it.

Own checks of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

::

    RESULT scan_shift PASS chains 9 flops 5412 longest 669
    RESULT four_state PASS taps 2-4 cycles_after_reset 1431 unknown_outputs 0
    RESULT clock_tree PASS insertion_ps 286.7 skew_ps 37.7 slew_ps 59.3
    RESULT vt_mix PASS slvt_pct 2.25 rvt_pct 93.66 lvt_pct 4.09 cells 52276
    RESULT idle_power PASS ratio_pct 3.54 idle_mw 1.084 workload_mw 30.600 corner TT
    RESULT clock_gating PASS taps 2-4 flush_edges 16 drain_edges 16 disables_measured 13 4
    RESULT stale_words PASS proof k-induction depth 6

Against the README and run F3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage report of R1 (placement, clock tree, global route, detailed route,
ECO, recovery, final) and the routed netlist are identical to those of F3, and
every figure of the sign-off report equals F3's but the bench's simulation
time (0.81 s against 0.88 s). The figures in the README therefore stand for
both runs. The layout picture is R1's.

.. list-table::
   :header-rows: 1

   * - figure
     - R1
   * - setup, SS, ``func`` / ``shift``
     - +84.8 / +105.9 ps
   * - hold, FF / SS
     - +10.7 / +46.0 ps
   * - clock-pin slew at TT (sign-off)
     - 44.9 ps
   * - placed cells, cell area, utilization
     - 52,276, 7,445.4 um2, 59.5%
   * - die
     - 104.0 x 144.7 um, 15,051.5 um2
   * - power at TT (SRAMs an estimate)
     - 53.08 mW, 29.79 mW in the SRAMs
   * - static IR drop, VDD / VSS
     - 0.81% / 0.72%
   * - DRC, routing violations
     - 0, 0

Not covered by this run: a TT timing view (the specification asks for SS and
FF), and flat timing of two instances at the chip level, which belongs to
integration.

Release 2.1
-----------

Run R5 is release 2.1: ``make signoff`` on a clean clone of commit 481caaf,
beside the locked limits, with an empty build folder and an empty home
folder, on 8 threads. It rebuilt release 2.0.1's layout from synthesis to
GDS, the patched copy and its synthesis, the plan and the ECO stage. The plan
and the ECO's DEF are byte-identical to run E2's, and the ECO stage reports
the same figures (+11.9 ps setup, +10.0 ps hold, 114 nets touched).

The first attempt did not finish. ``make signoff`` of 481caaf ran the two
levels' sub-makes side by side while both still walked the flow's shared
stamps, and the base level stopped at once on a stamp file that the other
had moved:

::

    rm: cannot remove 'build/flow/stamps/synth.new': No such file or directory
    make[1]: *** [Makefile:43: build/flow/stamps/synth] Error 1

It was stopped after 90 minutes, while the ECO level's sign-off ran. Commit
6cfe5df builds both levels' inputs in one make and then runs only the two
sign-off runs and own checks side by side, and changes nothing else that the
run reads. ``make signoff`` was then run again in the same clone at 6cfe5df.
The stamps hash their inputs, so no layout was built again. It wrote the
base level's views, which the first attempt had not reached, and ran both
sign-offs and both levels' own checks:

::

    PASS  lock         3 of 3 items passed
    PASS  faults       15 of 15 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS cdpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  lock         2 of 2 items passed
    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS cdpc_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The second ``make signoff`` took 2,495 s (42 minutes, beside a CI run) and
exited 0, and the first had taken 90 minutes up to its stop. The project's
own checks of both levels passed, with the figures of runs F5 (release 2.0.1)
and E2 (release 2.1):

::

    database build/flow/final.odb
    RESULT scan_shift PASS chains 9 flops 5600 longest 691
    RESULT clock_tree PASS insertion_ps 282.7 skew_ps 33.9 slew_ps 48.2
    RESULT idle_power PASS ratio_pct 3.48 idle_mw 1.324 idle_limit_mw 4.59 workload_mw 38.100 corner TT
    database /work/rel21/build/eco2/final.odb
    RESULT scan_shift PASS chains 9 flops 5606 longest 693
    RESULT clock_tree PASS insertion_ps 283.1 skew_ps 34.2 slew_ps 48.2
    RESULT idle_power PASS ratio_pct 3.39 idle_mw 1.324 idle_limit_mw 4.59 workload_mw 39.000 corner TT

The other checks (four-state, Vt mix, IR drop, clock gating, stale words,
spare cells, views) gave the same lines as in E2 and F5 on both levels.

``signoff run --release`` on R5's build then passed on both levels, with
nothing open: ``SIGNOFF PASS cdpc: 30 passed`` and ``SIGNOFF PASS
cdpc_eco2: 31 passed``.

Release 3.0
-----------

Run R6 is release 3.0: a clean clone of commit 479568b beside the locked
limits, with an empty build folder and an empty home folder, on 8 threads.
``make gds views`` built the layout from synthesis to GDS and the views in
5,477 s (91 minutes, beside a CI run and, for its first half, another flow
run). The layout's own report after the size recovery:

::

    wns_ps 9.2
    hold_wns_ps 13.2
    cells 55554
    cell_area_um2 7748.8
    insertion_SS_ps 315.0
    resized 701

The run's figures differ from release 2.1's, so the clone's first sign-off
run was ``signoff run --record``, which wrote them into ``runs/signoff.csv``
and passed every other check (795 s):

::

    figures: ... die_area_um2=15274 cell_area_um2=7748.8 power_mw=59.851
      setup_slack_ns=0.009214 hold_slack_ns=0.013171 ...
    SIGNOFF PASS cdpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

That file is commit 566484c. The clone was brought to it, with no design
input changed, and ``make signoff`` found the layout and views up to date
and ran the sign-off and the own checks. ``signoff run --release`` ran beside
it on the same build:

::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       30 of 30 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS cdpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run --release:
    SIGNOFF PASS cdpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The make target still failed (exit 2), because its own-checks step called
the held-word and lane-gate tests in a sub-make that did not read their make
file:

::

    make[3]: *** No rule to make target 'check-held-word'.  Stop.
    make[3]: *** No rule to make target 'check-lane-gates'.  Stop.
    own checks failed: check-held-word check-lane-gates

Commit 5b2c093 passes that file to the sub-make and changes nothing else.
``make own-checks`` was then run again in the same clone at 5b2c093:

::

    RESULT scan_shift PASS chains 9 flops 5646 longest 696
    RESULT four_state PASS taps 2-4 cycles_after_reset 1431 unknown_outputs 0 unknown_state 0
    RESULT clock_tree PASS insertion_ps 315.0 skew_ps 42.8 slew_ps 50.5
    RESULT vt_mix PASS slvt_pct 3.08 rvt_pct 93.44 lvt_pct 3.48 cells 55554
    RESULT idle_power PASS ratio_pct 2.77 idle_mw 1.064 idle_limit_mw 4.59 workload_mw 38.390 corner TT
    RESULT ir_drop PASS vdd_pct 0.80 vss_pct 0.69 sram_mw 5.35 corner TT
    RESULT clock_gating PASS taps 2-4 flush_edges 16 drain_edges 16 disables_measured 17 5 sram_port_edges 100 400
    RESULT stale_words PASS proof k-induction depth 6
    RESULT held_word PASS seeds 2 of 2 delay 137 lane_edges 4096 read_edges 1024 write_edges 1024
    RESULT lane_gates PASS taps 4,3,2 port_resets 18 landed 14 next_cycle 4 abandoned 4
    RESULT spare_cells PASS groups 62 share_pct 0.99
    RESULT views PASS every port's latest and earliest arrival, setup and hold within 1.0 ps at SS and FF, worst 0.223 ps
    RESULT scan_shift PASS chains 9 flops 5646 longest 696
    RESULT four_state PASS taps 2-4 cycles_after_reset 1431 unknown_outputs 0 unknown_state 0
    RESULT clock_tree PASS insertion_ps 315.0 skew_ps 42.8 slew_ps 50.5
    RESULT vt_mix PASS slvt_pct 3.08 rvt_pct 93.44 lvt_pct 3.48 cells 55554
    RESULT idle_power PASS ratio_pct 2.77 idle_mw 1.064 idle_limit_mw 4.59 workload_mw 38.390 corner TT
    RESULT ir_drop PASS vdd_pct 0.80 vss_pct 0.69 sram_mw 5.35 corner TT
    RESULT clock_gating PASS taps 2-4 flush_edges 16 drain_edges 16 disables_measured 17 5 sram_port_edges 100 400
    RESULT stale_words PASS proof k-induction depth 6
    RESULT held_word PASS seeds 2 of 2 delay 137 lane_edges 4096 read_edges 1024 write_edges 1024
    RESULT lane_gates PASS taps 4,3,2 port_resets 18 landed 14 next_cycle 4 abandoned 4
    RESULT spare_cells PASS groups 62 share_pct 0.99
    RESULT views PASS every port's latest and earliest arrival, setup and hold within 1.0 ps at SS and FF, worst 0.223 ps

Every own check passed and the target exited 0. Commit 5bdc7d0 then added
the standard-cell row to ``tb/pending`` and the documents, and a last
``signoff run`` on the same build with that row gave SIGNOFF PASS cdpc, 30
passed, so the project's own row changes no verdict.

Release 3.0 is commit 5b2c093 (tag v3.0). The figures of the README, the
integration notes and ``power.rst`` are this run's.

Release 3.1
-----------

Run R7 is release 3.1. A clean clone of commit dc5beca beside the locked
limits, with an empty build folder and an empty home folder, ran ``make gds
views`` on 8 threads. Every stage up to the threshold recovery gave run
W4's database, and the size-recovery stage stopped in its detailed route on
DRT-1231 (``power.rst``, section Pin access and routing). The clone was
brought to commit e5837a0, whose retry in the same session did not
converge, and then to commit 2cd2cb9, which routes every net again after
the stage. Each time ``make`` reran the ECO stage, whose script had changed
and whose database came out the same, so the threshold recovery did not
run again, and then the size recovery. At 2cd2cb9 the size recovery took
2,384 s and fill, GDS and views another 5 minutes. The layout's own report
after the size recovery:

::

    wns_ps 4.4
    hold_wns_ps 13.4
    hold_wns_SS_ps 54.5
    cells 55553
    cell_area_um2 7269.0
    insertion_SS_ps 314.2
    resized 23758
    steps 31933

The figures differ from release 3.0's, so the clone's first sign-off run
was ``signoff run --record`` (692 s), which wrote them into
``runs/signoff.csv``. It failed on one check of the configuration:

::

    ERROR faults       0 of 1 items passed, 0 s
    figures: ... cell_area_um2=7269 wire_length_um=2.0092e+05 power_mw=56.055
      setup_slack_ns=0.004357 hold_slack_ns=0.013375 ...
    SIGNOFF FAIL cdpc (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The faults check reads ``each [[fault]] needs a name, or a patch, of its
own``: the fill-reset patch stood in two faults, one for the delay-line
check and one for the mutant 6 proof. The second got a name. The own
idle-power check on that run's parasitics read 34.590 mW, so the
standard-cell row left ``tb/pending``. Those three files and the layout
pictures are commit 2168c33. The clone was brought to it, with no design
input changed, and ``make signoff`` found the layout and views up to date
and ran the sign-off and the own checks:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  power        4 of 4 items passed, 390 s
    PASS  bench        16 of 16 items passed, 403 s
    PASS  ir           2 of 2 items passed, 504 s
    PASS  mutants      2 of 2 items passed, 618 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       31 of 31 items passed, 410 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cdpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks, in the same run (``make signoff`` took 2,379 s and exited
0):

::

    RESULT scan_shift PASS chains 9 flops 5646 longest 696
    RESULT four_state PASS taps 2-4 cycles_after_reset 1431 unknown_outputs 0 unknown_state 0
    RESULT clock_tree PASS insertion_ps 314.2 skew_ps 43.0 slew_ps 50.6
    RESULT vt_mix PASS slvt_pct 3.09 rvt_pct 93.48 lvt_pct 3.43 cells 55553
    RESULT idle_power PASS ratio_pct 3.05 idle_mw 1.054 idle_limit_mw 4.59 workload_mw 34.590 corner TT
    RESULT standard_cell_power PASS workload_mw 34.590 limit_mw 37.0 corner TT
    RESULT ir_drop PASS vdd_pct 0.80 vss_pct 0.69 sram_mw 5.35 corner TT
    RESULT clock_gating PASS taps 2-4 flush_edges 16 drain_edges 16 disables_measured 17 5 sram_port_edges 100 400
    RESULT stale_words PASS proof k-induction depth 6
    RESULT held_word PASS seeds 2 of 2 delay 137 lane_edges 4096 read_edges 1024 write_edges 1024
    RESULT lane_gates PASS taps 4,3,2 port_resets 18 landed 14 next_cycle 4 abandoned 4
    RESULT spare_cells PASS groups 62 share_pct 1.06
    RESULT views PASS every port's latest and earliest arrival, setup and hold within 1.0 ps at SS and FF, worst 0.226 ps

``signoff run --release`` ran beside it on the same build, with its own
output folder (1,255 s):

::

    PASS  faults       31 of 31 items passed, 400 s
    SIGNOFF PASS cdpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``.ci/run`` on a clean clone of 2168c33 with an empty home folder passed
its 7 steps in 18.6 minutes.

Release 3.1 is commit 2168c33 (tag v3.1), whose design inputs are those
of 2cd2cb9. The figures of the README, the integration notes and
``power.rst`` are this run's. We did not build release 3.1 a second time
from a clean clone of 2168c33 with an empty build folder: a second clean
clone of e5837a0 was started beside R7 and stopped in its routing stage to
give R7 the machine.

Release 3.1.1
-------------

Release 3.1.1 is release 3.1's RTL and flow under constraints that derate
the SRAM's setup and hold checks. Release 3.1's constraints derated the
macro with ``-cell_delay`` only, which reaches its clock-to-output arcs and
leaves its timing checks at the typical view's 50 ps. ``constraints/cdpc.sdc``
now also carries ``set_timing_derate -cell_check`` at 1.15, early and late,
since OpenSTA applies the early factor to a hold check, and every SRAM input
is timed against 57.5 ps of setup and of hold. The change reaches every
stage that reads the constraints, so the layout is built again.

Run R8 is that build: a clean clone of commit 00ccffc beside the locked
limits, with an empty build folder and an empty home folder, on 8 threads.
``make gds views`` took 6,565 s (109 minutes, 25 of them beside a CI
run). The stages' own reports against R7's:

.. list-table::
   :header-rows: 1

   * - stage
     - R8
     - R7
   * - global route: setup SS, hold FF, cells
     - -2.5, +19.8 ps, 55,804
     - cells 55,553, slack not recorded
   * - route: setup SS, hold FF, hold SS
     - +11.7, +14.2, +55.4 ps, 0 DRC
     - not recorded
   * - threshold recovery: swaps, setup SS (the floor), hold FF
     - 5,042, +11.7, +14.2 ps
     - +7.2, +13.5 ps (W4)
   * - size recovery: cells changed, steps
     - 23,705, 31,857
     - 23,758, 31,933
   * - size recovery: setup SS, hold FF, hold SS
     - +6.4, +14.4, +56.2 ps
     - +4.4, +13.4, +54.5 ps
   * - cells, cell area
     - 55,804, 7,286.4 um2
     - 55,553, 7,269.0 um2

The 251 cells more than R7 came in the global-route stage's timing repair,
whose only changed input is the SRAM's check derate. With sign-off's
parasitics on R8's final database, the worst SRAM inputs are
``waddr_in[1]`` of lane 1's SRAM at +18.6 ps of hold at FF and its
``wdata_in[51]`` at +365.4 ps of setup at SS, each against 57.5 ps.
The ECO stage found routed timing met and changed nothing.

The figures differ from release 3.1's, so the clone's first sign-off run was
``signoff run --record`` (20 minutes, 8 jobs), which wrote them into
``runs/signoff.csv``:

::

    figures: ... die_area_um2=15274 core_area_um2=14737 cell_area_um2=7286.4
      wire_length_um=2.0187e+05 power_mw=56.173 period_ns=0.833
      setup_slack_ns=0.006441 hold_slack_ns=0.014383 ...
    SIGNOFF PASS cdpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup floor. The size recovery held setup at SS 10 ps above the threshold
recovery's floor (+11.65 ps) until it routed every net again, and came out at
+6.4 ps, 5.2 ps under it. Hold kept its floors (+14.4 ps at FF against
+14.15, +56.2 at SS against +55.35). The worst path (lane 1 FIR,
``tap_copy[36]`` into ``tap[2].part[0].sum[9]``, a chain of XNOR2x2) holds no
small size. The stage judges its margins on the parasitics that it read at
its start, so the swapped cells' new pins and wires are only seen after the
route; R7 lost 12.7 ps in the same way and R8 15.3 ps. The miss stands in
``tb/pending``, and ``make check-recovery-floors`` reads it from the two
stages' reports. A setup ECO was tried on a copy of R8's size-recovered
database, outside the flow: ``repair_timing -setup`` to 3 ps above the
floor resized 13 cells (11 to a faster flavour, 2 up) and reached +15.4 ps
before routing, but the router, rerouting the 32 nets of those cells, left
297, 213 and 211 violations after three passes, and the trial was stopped.
It is not part of the flow or of release 3.1.1.

The record, the pending row, the own checks of this release and the
integration notes' generator are commit bc38f29. The clone was brought to
it, with no design input changed, and ``make signoff`` found the layout and
views up to date and ran the sign-off and the own checks (52.6 minutes,
exit 0):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 230 s
    PASS  clocks       16 of 16 items passed, 650 s
    PASS  sdc          21 of 21 items passed, 651 s
    PASS  power        4 of 4 items passed, 509 s
    PASS  ir           2 of 2 items passed, 748 s
    PASS  mutants      2 of 2 items passed, 810 s
    PASS  faults       31 of 31 items passed, 454 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cdpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    RESULT scan_shift PASS chains 9 flops 5646 longest 696
    RESULT four_state PASS taps 2-4 cycles_after_reset 1431 unknown_outputs 0 unknown_state 0
    RESULT clock_tree PASS insertion_ps 313.7 skew_ps 43.5 slew_ps 47.3
    RESULT vt_mix PASS slvt_pct 3.12 rvt_pct 93.41 lvt_pct 3.46 cells 55804
    RESULT idle_power PASS ratio_pct 3.03 idle_mw 1.054 idle_limit_mw 4.59 workload_mw 34.790 corner TT
    RESULT standard_cell_power PASS workload_mw 34.790 limit_mw 37.0 corner TT
    RESULT ir_drop PASS vdd_pct 0.80 vss_pct 0.69 sram_mw 5.35 corner TT
    RESULT clock_gating PASS taps 2-4 flush_edges 16 drain_edges 16 disables_measured 17 5 sram_port_edges 100 400
    RESULT stale_words PASS proof k-induction depth 6
    RESULT held_word PASS seeds 2 of 2 delay 137 lane_edges 4096 read_edges 1024 write_edges 1024
    RESULT lane_gates PASS taps 4,3,2 port_resets 18 landed 14 next_cycle 4 abandoned 4
    RESULT spare_cells PASS groups 62 share_pct 1.05
    RESULT views PASS every port's latest and earliest arrival, setup and hold within 1.0 ps at SS and FF, worst 0.226 ps
    RESULT recovery_floors FAIL setup_SS_ps 6.4 setup_SS_floor_ps 11.65 hold_FF_ps 14.4 hold_FF_floor_ps 14.15 hold_SS_ps 56.2 hold_SS_floor_ps 55.35
    RESULT sram_derates PASS macros 4 mode func setup_pins 316 setup_factor 1.1500 hold_pins 316 hold_factor 1.1500 late_pins 256 late_factor 1.1500 early_pins 256 early_factor 0.8500
    RESULT sram_derates PASS macros 4 mode shift setup_pins 316 setup_factor 1.1500 hold_pins 316 hold_factor 1.1500 late_pins 256 late_factor 1.1500 early_pins 256 early_factor 0.8500
    OPEN check-recovery-floors: recovery_floor_setup_SS_ps setup at SS is +6.4 ps after the size recovery (run R8), ...

The worst paths at sign-off: setup at SS in ``func`` +6.4 ps (lane 1 FIR,
``tap_copy[36]`` into ``tap[2].part[0].sum[9]``), in ``shift`` +187.7 ps,
hold at FF +14.4 ps and at SS +56.2 ps, ``dac_valid`` +87.2 ps, port skew
17.8 ps of 41.7 on ``clk`` at SS. The standard cells draw 34.75 mW by
sign-off's power (56.17 mW in all) and 34.790 mW by the own check, within
the 37.0 mW target.

``signoff run --release`` ran beside it on the same build, with its own
output folder and 6 jobs (27 minutes):

::

    PASS  faults       31 of 31 items passed, 548 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cdpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own row under ``recovery_floor_setup_SS_ps`` has a key
without a colon, so neither verdict judges it. ``make pictures`` and ``make
integration-notes RELEASE_COMMIT=bc38f29 RUN=R8`` then wrote the layout
pictures and the integration notes from the same build.

Release 3.1.1 is commit bc38f29 (tag v3.1.1), whose design inputs are those
of 00ccffc. The figures of the README and the integration notes are this
run's.
