# Nocera-CDPC

Nocera-CDPC is the chromatic-dispersion pre-compensator for one polarization of a coherent transmitter DSP. It takes four subcarriers at one complex sample per cycle, delays each by its own group delay (0 to 500 samples, one 128x64 SRAM per subcarrier), trims residual phase with a complex FIR of `TAPS` = 4 taps, and combines the four into eight complex DAC samples per cycle with an 8-point IDFT and an 8-branch polyphase filter. Every DAC code lies in -127 to +127, and the clamp status register CLIP records a limited code. The block `cdpc` is hardened flat in ASAP7 at 1.2 GHz, with spare cells for metal-only fixes.

<img src="runs/layout.png" width="300" alt="cdpc release 3.0 routed at 1.2 GHz: four SRAMs in facing pairs on the west side, DAC pins on the east edge">

**Release 3.0** is commit 5b2c093 (tag v3.0), whose design inputs are those of commit 479568b, a new layout of the 1.2 GHz grade with release 2.1's function in its RTL and clock gates that cut full-load power from 79.8 to 59.85 mW. Each SRAM port is clocked only when it is accessed (once in four cycles at full rate), the macro output holds the word in use between reads, and the ENABLE, DELAY and TAP registers and each FIR's tap copy sit behind gates that open only when they load or in reset ([doc/plan.rst](doc/plan.rst), sections SRAM ports and Configuration registers and tap copies). A size-recovery stage after the threshold recovery downsizes cells with slack to spare. Run R6, a clean clone of 479568b built with `make` beside the locked limits and then brought to 5b2c093 (its own recorded figures and a fix of the own-checks target, no design input), gives **SIGNOFF PASS** for `cdpc` with the lock in `make signoff`, every own check passes on its database, and `signoff run --release` passes ([runs/release.rst](runs/release.rst), [runs/power.rst](runs/power.rst)). The standard cells' own target of 37.0 mW is missed at 38.43 mW and stays open in `tb/pending` with its cause.

**Release 2.1** is commit 6cfe5df (tag v2.1): release 2.0.1 with CLIP (address 0x02) and ID version 0x02, made as a metal-only ECO on release 2.0.1's routed database (level `cdpc_eco2`, its patch and ECO stage). Run R5, `make signoff` on a clean clone, gave SIGNOFF PASS for `cdpc_eco2` and `cdpc`. The main line no longer carries the ECO: release 2.1 is rebuilt from a clean checkout of 6cfe5df with `make signoff`, which builds release 2.0.1's layout, the patched copy and the ECO ([runs/eco2.rst](runs/eco2.rst)).

**Release 2.0.1** is commit 0883cf1 (tag v2.0.1), the 1.2 GHz grade of release 2.0 with a corrected testbench and timing models with early arcs, signed off in runs F5 and R4. **Release 2.0** is commit 72ecc65 (tag v2.0), the same layout, which gave SIGNOFF OPEN in runs F4 and R3 on its testbench of that time. **Release 1.1** is commit 4b3c6e1 (1.0 GHz, DAC codes -127 to +127 by an ECO) and **release 1.0** is commit 381ea4c (1.0 GHz). Each is rebuilt from a clean checkout of its commit with `make signoff` ([runs/release.rst](runs/release.rst)).

## Targets and results

Release 3.0 figures are from run R6, sign-off and the own checks on the database that a clean clone of 479568b built ([runs/release.rst](runs/release.rst), [runs/power.rst](runs/power.rst)). Release 2.1 figures are from run E2, the ECO on release 2.0.1's database ([runs/eco2.rst](runs/eco2.rst)). Slack is from the sign-off run, with extracted parasitics and 5% OCV.

| target | limit | release 3.0 (R6) | release 2.1 (E2) | from |
| --- | --- | --- | --- | --- |
| core clock |  | 1.2 GHz (0.833 ns) | 1.2 GHz (0.833 ns) |  |
| full-load power at TT, sign-off power on the sustained window | <= 63.8 mW (locked goal) | **59.85 mW**: 38.43 standard cells, 7.02 SRAM Liberty, 14.4 SRAMs on top (estimate) | 79.83 mW: 39.01, 26.42, 14.4 | sign-off power, goals |
| standard cells at full load | <= 37.0 mW | **not met**: 38.43 mW sign-off, 38.390 mW own check (open in `tb/pending`) | 39.0 mW | sign-off power; own idle-power check |
| SRAM Liberty share | about 7.0 mW, each SRAM clock pin at a quarter of `clk` | 7.02 mW; each port passes 100 edges in 400 cycles at full rate | 26.42 mW | sign-off power; own clock-gating check |
| idle standard-cell power | <= 15% of full load and <= 4.59 mW | 2.77%, 1.064 mW | 3.39%, 1.324 mW | own idle-power check |
| clamp status CLIP and ID 0x4344_0204 | specification, equation 7 | in the RTL; set cycle, clear, reset rules and ID checked exactly; 4 planted faults caught | as an ECO | bench `clip` and every run |
| setup at SS (0.63 V, 100 C), `func` | >= 0 | +9.2 ps (FIR history into a product row, lane 3) | +11.9 ps | sign-off slack |
| setup at SS, `shift` at 100 MHz | >= 0 | +176.7 ps | +136.4 ps | sign-off slack |
| setup at FF, `func` / `shift` | >= 0 | +241.3 / +500.1 ps | +195.4 / +459.3 ps | sign-off slack |
| hold at FF, `func` and `shift` | >= 0 | +13.2 ps | +10.0 ps | sign-off slack |
| hold at SS, `func` and `shift` | >= 0 | +54.2 ps | +54.9 ps | sign-off slack |
| `dac_*` output delay 500 ps, `sc_*` input delay 400 ps, `csr_*` 2.0 ns | met at SS | met; `dac_valid` +88.4 ps, the worst output at SS | met | sign-off slack and sdc |
| crossings, one `clk` period | met | met | met | sign-off crossings and slack |
| port skew at the port registers | per specification | 20.3 ps of 41.7 (`clk`), 3.0 ps of 250 (`reg_clk`) at SS |  | sign-off clocks |
| clock insertion, every corner and mode, idle too | <= 350 ps | 315.0 ps (late arrival at SS) | 283.1 ps | own clock-tree check |
| clock skew, every corner and mode | <= 80 ps | 42.8 ps | 34.2 ps | own clock-tree check |
| tree-pin slew at every corner and mode | <= 60 ps, 5 ps margin at SS | 50.5 ps at SS; 33.2 ps at TT | 48.2 ps at SS | own clock-tree check; sign-off clocks |
| outline | 1.4:1, 54% starting utilization, die <= 16,600 um2 | die 15,274 um2 from the release 3.0 scan netlist | 15,333.8 um2 | floorplan check, sign-off goals |
| spare cells | about 1% of cell area, spread, off the chains | 62 groups of 11 cells, none used | 47 of 682 wired | floorplan check, own spare-cell check |
| layers, pin edges | signals M1 to M7; `sc_*` west, `dac_*` east, register port north | as specified | as specified | sign-off routing, floorplan check |
| static IR drop per rail, SRAMs at Liberty power plus 3.6 mW | <= 3% | 0.58% VDD, 0.51% VSS (estimate) | 1.09%, 0.96% | sign-off ir; own drop check 0.80% / 0.69% |
| Vt mix on the routed netlist | SLVT <= 25%, RVT >= 30% | SLVT 3.08%, RVT 93.44% | SLVT 4.20%, RVT 91.94% | own Vt-mix check |
| throughput, latency | 8 samples per cycle, <= 20 cycles equal on all lanes | 8, 18 on every lane | 8, 18 | bench `workload` |
| bit-exact against the model and release 2.1's vectors | every cycle | passes on RTL, synthesized and routed netlists | passes | bench, sign-off gatesim |
| mutants, default draw, `cdpc_tb` alone | >= 85% and >= 70% | 28 of 30, 16 of 20 | 27 of 30, 16 of 20 | sign-off mutants |
| coverage | release bars | 100% lines, 98.8% branches | 100%, 98.8% | sign-off coverage |
| size | about 50,000 placed cells | 55,554 placed (50,892 synthesized), 7,748.8 um2 | 55,080, 7,729.5 um2 | flow reports, sign-off size |
| scan | full scan, every chain shifts | 9 chains, 5,646 flops | 9 chains, 5,606 flops | own scan-shift check |
| timing models against the routed block |  | every port's latest and earliest arrival and every input check within 0.223 ps | within 0.22 ps | own views check |
| DRC, LVS, antennas | clean | 0 DRC, LVS pass | 0 DRC, LVS pass | sign-off drc, lvs, routing |

Sign-off's power is read at TT on the bench's sustained window, all four lanes at full rate, with each SRAM at its Liberty power plus 3.6 mW, the specification's full-load figure, although its accesses fell to one in four. The own idle-power check reads the same window for the standard cells. Sign-off's IR-drop check feeds each net over its ten M9 pin shapes and takes each SRAM at its Liberty power plus 3.6 mW. The own drop check, which stays as an own test, runs OpenROAD's grid analysis with that tool's default voltage sources and reads the higher drop. The SRAM has a typical-only Liberty view, so power, IR drop and the timing of paths through the SRAMs are estimates in that part.

## Status

Closed for release 3.0: release 2.1's function in the main line's RTL, model, vectors and specification, with the CLIP path's flops under their RTL names; the SRAM port gates with the held word and its invariant, and the gated configuration registers and tap copies, with the specification's table of every gate; the delay-line and lane-level testbenches and their planted faults, the four-state reset simulation with every configuration register, tap copy and held-word flag known, and the own clock-gating check over every new gate with its test enable; the size-recovery stage; SIGNOFF PASS in run R6 with the 63.8 mW goal met at 59.85 mW; every own check; mutants 28 of 30 and 16 of 20 and coverage 100% of lines and 98.8% of branches. Level `cdpc_eco2` left the main line.

Open: the standard cells draw 38.43 mW at full load against their own target of 37.0 mW (`tb/pending`, the one list of open items that sign-off accepts; [runs/power.rst](runs/power.rst)); the SRAM gating, register gating and size recovery were one attempt, a hold-buffer recovery a second that was not carried into the release, and a third was not made. Listed in [doc/verification.rst](doc/verification.rst): mutant survivors 6, 11, 92, 103, 106 and 107; the held-word flag changes no output, so only the own gating checks see it; switches that the outputs cannot tell from one a cycle early or late are counted, not failed, outside the `live` run. Also open: both SRAM ports are clocked in every cycle of a core reset and of a lane's flush (power only); the integration notes' sections from Outline and pins to Views keep release 2.0.1's figures where release 3.0's were not measured again; the size-recovery stage repeats the ECO stage's reroute steps instead of sharing them.

## Use

    make ci              # the test command: model, vectors, bench, coverage, mutants, the RTL's own tests, flow through placement, early sign-off, floorplan check
    make place           # synthesis, floorplan with spare cells, power grid, scan, placement into build/flow/
    make gds             # the rest of the flow to build/flow/final.gds: tree, routing, repair, threshold and size recovery, fill
    make views           # hand-off views into build/views/
    make signoff         # from a clean checkout: layout and views, then the sign-off run and the own checks
    make own-checks      # the project's own checks on build/flow/final.odb and the views in build/views
    make power-breakdown # sign-off's power by group and for the largest instances
    make pictures        # the run records' layout pictures into runs/

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, SymbiYosys with z3, KLayout, ImageMagick's `convert` (pictures only) and Python 3. `.ci/run` installs the Debian packages that the scripts use.

## Layout of the repository

| folder | contents |
| --- | --- |
| doc/ | specification (plan.rst), interface notes, integration notes, design review, verification |
| model/ | bit-exact reference model, coefficient design, vector generator |
| rtl/ | Verilog, one module per file |
| tb/ | self-checking testbench, SRAM simulation model, the list of open sign-off items |
| constraints/ | SDC for `func`, `shift` and the flow |
| flow/ | ORFS synthesis settings, the project's own Tcl stages, views, pictures |
| signoff/ | sign-off configuration and locked limits |
| tests/ | the project's own checks, the register-port testbench and their bad cases |
| runs/ | run table, run records, layout pictures |
