# Nocera-CDPC

Nocera-CDPC is the chromatic-dispersion pre-compensator for one polarization of a coherent transmitter DSP. It takes four subcarriers at one complex sample per cycle, delays each by its own group delay (0 to 500 samples, one 128x64 SRAM per subcarrier), trims residual phase with a complex FIR of `TAPS` = 4 taps, and combines the four into eight complex DAC samples per cycle with an 8-point IDFT and an 8-branch polyphase filter. The block `cdpc` is hardened flat in ASAP7 at 1.0 GHz.

<img src="runs/layout.png" width="300" alt="cdpc routed: four SRAMs in facing pairs on the west side, DAC pins on the east edge">

**Release 1.1** is commit 4b3c6e1. It changes one function by an ECO on the routed release 1.0 database: every DAC code lies in -127 to +127, so that a later stage can negate any code. The patch for the copy's RTL, model, vectors, bench and specification, and the ECO stage, are in [eco/](eco). `make signoff` on a clean clone of that commit (run R2, see [runs/release.rst](runs/release.rst)) rebuilds both releases and gives **SIGNOFF PASS** for `cdpc` and for `cdpc_eco1`, and the project's own checks pass on both final databases. The ECO is recorded in [runs/eco1.rst](runs/eco1.rst).

**Release 1.0** is commit 381ea4c. `make signoff` on a clean clone of that commit (run R1, see [runs/release.rst](runs/release.rst)) gives **SIGNOFF PASS** for `cdpc`, and the project's own checks pass on its routed database. Its RTL, constraints and flow stages are frozen, so `make` still rebuilds it, and `cdpc` still gives SIGNOFF PASS with its own bench (run S1, in the working checkout at commit c853618). signoff/pending is empty.

## Targets and results

Release 1.1 figures are from run E1, which run R2 reproduced, and release 1.0 figures from run R1 (equal to run F3). Slack is from the sign-off run, with extracted parasitics and 5% OCV.

| target | limit | release 1.1 (E1) | release 1.0 (R1) | from |
| --- | --- | --- | --- | --- |
| DAC code range | | -127 to +127 | -128 to +127 | bench, sign-off gatesim |
| setup at SS (0.63 V, 100 C), `func` at 1.0 GHz | >= 0 | +45.1 ps (clamp into bit 0 of a code register) | +84.8 ps | sign-off slack |
| setup at SS, `shift` at 100 MHz | >= 0 | +105.9 ps | +105.9 ps (a `reg_clk` to `clk` crossing under its 1 ns bound) | sign-off slack |
| setup at FF, `func` / `shift` | >= 0 | +361.4 / +557.1 ps | +361.9 / +557.1 ps | sign-off slack |
| hold at FF, `func` and `shift` | >= 0 | +10.7 ps | +10.7 ps | sign-off slack |
| hold at SS, `func` and `shift` | >= 0 | +46.0 ps | +46.0 ps | sign-off slack |
| `sc_*` input delay 400 ps | met at SS | +153.8 ps (`sc_valid`) | +153.4 ps (`sc_valid`) | sign-off slack, sdc |
| `dac_*` output delay 500 ps | met at SS | +256.9 ps (`dac_i[19]`) | +254.2 ps (`dac_i[27]`) | sign-off slack, sdc |
| `csr_*` input and output delay 2.0 ns | met at SS | +2,545.4 ps in, +2,745.9 ps out | the same | sign-off slack, sdc |
| clock insertion, every corner and mode, idle too | <= 350 ps | 286.7 ps (late arrival at SS) | 286.7 ps | own clock-tree check |
| clock skew, every corner and mode | <= 80 ps | 37.7 ps | 37.7 ps | own clock-tree check |
| clock slew, every tree pin, every corner | <= 60 ps | 59.3 ps at SS, 50.7 at TT | 59.3 ps at SS, 50.7 at TT | own clock-tree check; sign-off clocks 44.9 ps at TT in both |
| outline | 1.4:1, 54% starting utilization, die <= 15,100 um2 | core 101.8 x 142.6 um, die 15,051.5 um2 | the same | floorplan check, sign-off goals, frozen outline |
| utilization after routing | | 59.56% (7,454.3 um2 of cells) | 59.50% (7,445.4 um2) | sign-off placement |
| pin edges | `sc_*` west, `dac_*` east, register port and controls north | as specified, pins unchanged | as specified | floorplan check, sign-off frozen pins and pin order |
| layers | signals M1 to M7, M8 and M9 power only | as specified | as specified | sign-off routing |
| static IR drop per rail, SRAMs at full load | <= 3% | 0.71% VDD, 0.63% VSS (estimate) | 0.81% VDD, 0.72% VSS (estimate) | sign-off ir |
| Vt mix on the routed netlist | SLVT <= 25%, RVT >= 30% | SLVT 2.25%, RVT 93.67% | SLVT 2.25%, RVT 93.66% | own Vt-mix check |
| idle standard-cell power | <= 15% of full load | 3.53% (1.084 of 30.7 mW, TT) | 3.54% (1.084 of 30.6 mW, TT) | own idle-power check |
| throughput | 8 samples per cycle | 8 | 8 | bench `workload` |
| latency, equal on all lanes | <= 20 cycles | 18 on every lane | 18 on every lane | bench `workload` |
| bit-exact against the model | every cycle | passes at `TAPS` 4 on RTL, synthesized and routed netlists, with boundary vectors | passes at `TAPS` 4 on RTL, synthesized and routed netlists | bench `vectors`, sign-off gatesim |
| size | about 50,000 placed cells | 52,324 placed (51,101 synthesized) | 52,276 placed (51,050 synthesized) | sign-off placement, size |
| ECO size | | 48 cells added, none removed, moved or resized, 182 nets rerouted | | sign-off frozen and goals |
| DRC, LVS, antennas | clean | 0 DRC, LVS pass | 0 DRC, LVS pass | sign-off drc, lvs, routing |

Power at full load is 53.08 mW at TT in release 1.0, of which 29.79 mW is in the four SRAMs. Release 1.1's sign-off reads 44.99 mW, because its bench's workload run is longer and ends with full-scale traffic, and sign-off averages over the whole run. The own check on the sustained window compares the two releases (table above). The SRAM has a typical-only Liberty view, so power, IR drop and the timing of paths through the SRAMs are estimates in that part. The IR analysis counts each SRAM at its Liberty power plus 3 mW, which is on the safe side of the specification's 3 mW.

## Status

Closed: the specification, interface and integration notes, the reference model, the full RTL, the self-checking bench (eleven runs, passing on RTL and on the synthesized and routed netlists), constraints for `func` and `shift`, the flow from synthesis to GDS, the hand-off views (`make views`: GDS, abstract LEF, netlist, Liberty and SPEF at SS and FF, SDC for both modes, for both releases), the whole sign-off of both releases, and the project's own checks (scan shift through all nine chains, four-state reset, clock insertion, skew and slew, Vt mix, idle power, clock gating, stale SRAM words) on both final databases, each seen to fail on its bad case.

Release 1.1: the ECO, its sign-off and the own checks on its database pass in run E1 and in the release run R2 (`make signoff` on a clean clone of 4b3c6e1, 115 minutes on 8 threads), which gave the same figures.

RTL freeze: release 1.0's RTL, constraints and flow stages are frozen. Release 1.1 changes them only through the patch and the ECO stage in eco/.

Open, and listed in [doc/verification.rst](doc/verification.rst): five mutants that change only power or the SRAM slot survive sign-off's mutant check in both releases (27 of 30, 18 of 20 in control), and are caught by the project's own clock-gating test and stale-word proof instead; a second draw on the patched copy left five more survivors in unchanged control logic; a few bench weaknesses. The bank-clock leaves have 0.7 ps of slew margin at SS in both releases. The Liberty views carry no OCV derate and one clock-to-output per edge, as [runs/views.rst](runs/views.rst) records. `cdpc_eco1` lists no planted faults of its own.

## Use

    make ci          # the test command: model, vectors, bench, coverage, mutants, clock-gating test, the patched copy's model, vectors, bench, coverage and mutants, flow through placement, early sign-off, floorplan check
    make place       # synthesis, floorplan, power grid, scan, placement into build/flow/
    make views       # hand-off views of release 1.0 into build/views/ and of release 1.1 into build/views-eco1/
    make signoff     # from a clean checkout: release 1.0 and the release 1.1 ECO to GDS and views, both sign-off runs and the own checks on both
    make eco1        # the release 1.1 ECO on the routed release 1.0 database, into build/eco1/
    make own-checks  # the project's own checks on the release 1.0 database (eco1-own-checks: on the ECO's)

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, SymbiYosys with z3, KLayout and Python 3. `.ci/run` installs the Debian packages that the scripts use.

## Layout of the repository

| folder | contents |
| --- | --- |
| doc/ | specification (plan.rst), interface notes, integration notes, design review, verification |
| model/ | bit-exact reference model, coefficient design, vector generator |
| rtl/ | Verilog, one module per file |
| tb/ | self-checking testbench, SRAM simulation model |
| constraints/ | SDC for `func`, `shift` and the flow |
| flow/ | ORFS synthesis settings and the project's own Tcl stages, views |
| signoff/ | sign-off configurations (`cdpc`, `cdpc_eco1`) and locked limits |
| eco/ | release 1.1: the patch to a copy of the sources, the ECO stage, the picture of its cells |
| tests/ | the project's own checks and their bad cases |
| runs/ | run table, run records, layout picture |
