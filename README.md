# Nocera-CDPC

Nocera-CDPC is the chromatic-dispersion pre-compensator for one polarization of a coherent transmitter DSP. It takes four subcarriers at one complex sample per cycle, delays each by its own group delay (0 to 500 samples, one 128x64 SRAM per subcarrier), trims residual phase with a complex FIR of `TAPS` = 4 taps, and combines the four into eight complex DAC samples per cycle with an 8-point IDFT and an 8-branch polyphase filter. Every DAC code lies in -127 to +127, and the clamp status register CLIP records a limited code. The block `cdpc` is hardened flat in ASAP7 at 1.2 GHz, with spare cells for metal-only fixes.

<img src="runs/layout.png" width="300" alt="cdpc release 3.1.1 routed at 1.2 GHz: four SRAMs in facing pairs on the west side, DAC pins on the east edge">

**Release 3.1.1** is commit bc38f29 (tag v3.1.1), whose design inputs are those of commit 00ccffc: release 3.1's RTL, flow and settings, with constraints that derate the SRAM's setup and hold checks as well as its delay arcs, so that every SRAM input is timed against 57.5 ps of setup and of hold where the typical-only view gives 50 ps. The change reaches every stage that reads the constraints, so the layout is new. Run R8, a clean clone of 00ccffc beside the locked limits with an empty build folder, built it with `make gds views` in 109 minutes, recorded its figures and was brought to bc38f29 (the record, the pending row and the own checks, no design input). There `make signoff` gives **SIGNOFF PASS** for `cdpc` with the lock, and every own check passes except the recovery-floor check, which its row in `tb/pending` holds open; `signoff run --release` also gives SIGNOFF PASS ([runs/release.rst](runs/release.rst)). The records, the integration notes, the pictures and this README came in later commits, with no design input changed.

**Release 3.1** is commit 2168c33 (tag v3.1), whose design inputs are those of commit 2cd2cb9: release 3.0's RTL and flow with power sizing to the `xp` sizes in the size-recovery stage, derived from the Liberty tables ([runs/power.rst](runs/power.rst), section Release 3.1 power sizing). Run R7 built and signed it off (SIGNOFF PASS), with the standard cells at 34.590 mW by the own check against 37.0 mW. Its constraints left the SRAM's setup and hold checks at the typical view's 50 ps. It is rebuilt from a clean checkout of 2168c33 with `make signoff`.

**Release 3.0** is commit 5b2c093 (tag v3.0), whose design inputs are those of commit 479568b, a new layout of the 1.2 GHz grade with release 2.1's function in its RTL and clock gates that cut full-load power from 79.8 to 59.85 mW (run R6). It is rebuilt from a clean checkout of 5b2c093 with `make signoff`, which builds the layout and views and runs the sign-off and the own checks; at that commit the standard-cell target stands open in `tb/pending`.

**Release 2.1** is commit 6cfe5df (tag v2.1): release 2.0.1 with CLIP (address 0x02) and ID version 0x02, made as a metal-only ECO on release 2.0.1's routed database (level `cdpc_eco2`, its patch and ECO stage). Run R5, `make signoff` on a clean clone, gave SIGNOFF PASS for `cdpc_eco2` and `cdpc`. The main line no longer carries the ECO: release 2.1 is rebuilt from a clean checkout of 6cfe5df with `make signoff`, which builds release 2.0.1's layout, the patched copy and the ECO ([runs/eco2.rst](runs/eco2.rst)).

**Release 2.0.1** is commit 0883cf1 (tag v2.0.1), the 1.2 GHz grade of release 2.0 with a corrected testbench and timing models with early arcs, signed off in runs F5 and R4. **Release 2.0** is commit 72ecc65 (tag v2.0), the same layout, which gave SIGNOFF OPEN in runs F4 and R3 on its testbench of that time. **Release 1.1** is commit 4b3c6e1 (1.0 GHz, DAC codes -127 to +127 by an ECO) and **release 1.0** is commit 381ea4c (1.0 GHz). Each is rebuilt from a clean checkout of its commit with `make signoff` ([runs/release.rst](runs/release.rst)).

## Targets and results

Release 3.1.1 figures are from run R8, sign-off and the own checks on its routed database ([runs/release.rst](runs/release.rst)). Release 3.1 figures are from run R7. Slack is from the sign-off run, with extracted parasitics and 5% OCV.

| target | limit | release 3.1.1 (R8) | release 3.1 (R7) | from |
| --- | --- | --- | --- | --- |
| core clock |  | 1.2 GHz (0.833 ns) | 1.2 GHz (0.833 ns) |  |
| full-load power at TT, sign-off power on the sustained window | <= 63.8 mW (locked goal) | **56.17 mW**: 34.75 standard cells, 7.02 SRAM Liberty, 14.4 SRAMs on top (estimate) | 56.05 mW: 34.63 standard cells, 7.02 SRAM Liberty, 14.4 SRAMs on top (estimate) | sign-off power, goals |
| standard cells at full load | <= 37.0 mW | **met**: 34.790 mW own check, 34.75 mW sign-off | met: 34.590 mW own check, 34.63 mW sign-off | sign-off power; own idle-power check |
| SRAM Liberty share | about 7.0 mW, each SRAM clock pin at a quarter of `clk` | 7.02 mW; each port passes 100 edges in 400 cycles at full rate | 7.02 mW; each port passes 100 edges in 400 cycles at full rate | sign-off power; own clock-gating check |
| idle standard-cell power | <= 15% of full load and <= 4.59 mW | 3.03%, 1.054 mW | 3.05%, 1.054 mW | own idle-power check |
| clamp status CLIP and ID 0x4344_0204 | specification, equation 7 | as in release 3.1, same RTL; the bench passes | as in release 3.0, same RTL; the bench passes | bench `clip` and every run |
| SRAM setup and hold checks | typical-only view derated by 10% on top of the 5% OCV | every check at 57.5 ps (1.15 times the view's 50 ps), delays 1.15 late and 0.85 early; worst SRAM input +18.6 ps of hold at FF and +365.4 ps of setup at SS | checks at the view's 50 ps, not derated; delays 1.15 and 0.85 | own SRAM-derate check, constraints |
| setup at SS (0.63 V, 100 C), `func` | >= 0 | +6.4 ps (FIR tap copy into a sum row, lane 1); 5.2 ps below the threshold recovery's floor of +11.65 ps, **not met**, open in `tb/pending` | +4.4 ps; 2.7 ps below its floor of +7.1 ps, not met | sign-off slack; own recovery-floor check |
| setup at SS, `shift` at 100 MHz | >= 0 | +187.7 ps | +180.9 ps | sign-off slack |
| setup at FF, `func` / `shift` | >= 0 | +196.0 / +515.4 ps | +196.6 / +514.4 ps | sign-off slack |
| hold at FF, `func` and `shift` | >= 0 | +14.4 ps | +13.4 ps | sign-off slack |
| hold at SS, `func` and `shift` | >= 0 | +56.2 ps | +54.5 ps | sign-off slack |
| `dac_*` output delay 500 ps, `sc_*` input delay 400 ps, `csr_*` 2.0 ns | met at SS | met; `dac_valid` +87.2 ps, the worst output at SS | met; `dac_valid` +88.0 ps | sign-off slack and sdc |
| crossings, one `clk` period | met | met | met | sign-off crossings and slack |
| port skew at the port registers | per specification | 17.8 ps of 41.7 (`clk`), 2.6 ps of 250 (`reg_clk`) at SS | 20.6 ps of 41.7 (`clk`), 3.2 ps of 250 (`reg_clk`) at SS | sign-off clocks |
| clock insertion, every corner and mode, idle too | <= 350 ps | 313.7 ps (late arrival at SS) | 314.2 ps | own clock-tree check |
| clock skew, every corner and mode | <= 80 ps | 43.5 ps | 43.0 ps | own clock-tree check |
| tree-pin slew at every corner and mode | <= 60 ps, 5 ps margin at SS | 47.3 ps at SS; 34.1 ps at TT | 50.6 ps at SS; 33.1 ps at TT | own clock-tree check; sign-off clocks |
| outline | 1.4:1, 54% starting utilization, die <= 16,600 um2 | core 102.6 x 143.64 um (1.400:1), die 104.76 x 145.8 um (15,274 um2, 1.392:1), 53.98% at the floorplan | die 15,274 um2 | floorplan check, sign-off goals |
| spare cells | about 1% of cell area, spread, off the chains | 62 groups of 11 cells, none used, 1.05% of the cell area | 62 groups of 11 cells, none used | floorplan check, own spare-cell check |
| layers, pin edges | signals M1 to M7; `sc_*` west, `dac_*` east, register port north | as specified | as specified | sign-off routing, floorplan check |
| static IR drop per rail, SRAMs at Liberty power plus 3.6 mW | <= 3% | 0.58% VDD, 0.51% VSS (estimate) | 0.58% VDD, 0.51% VSS (estimate) | sign-off ir; own drop check 0.80% / 0.69% |
| Vt mix on the routed netlist | SLVT <= 25%, RVT >= 30% | SLVT 3.12%, RVT 93.41% | SLVT 3.09%, RVT 93.48% | own Vt-mix check |
| throughput, latency | 8 samples per cycle, <= 20 cycles equal on all lanes | 8, 18 on every lane | 8, 18 on every lane | bench `workload` |
| bit-exact against the model and release 2.1's vectors | every cycle | passes on RTL, synthesized and routed netlists | passes on RTL, synthesized and routed netlists | bench, sign-off gatesim |
| mutants, default draw, `cdpc_tb` alone | >= 85% and >= 70% | 28 of 30, 16 of 20; mutant 6 proved equivalent by an own check | 28 of 30, 16 of 20 | sign-off mutants |
| coverage | release bars | 100% lines, 98.8% branches | 100% lines, 98.8% branches | sign-off coverage |
| size | about 50,000 placed cells | 55,804 placed (50,892 synthesized), 7,286.4 um2 | 55,553 placed, 7,269.0 um2 | flow reports, sign-off size |
| scan | full scan, every chain shifts | 9 chains, 5,646 flops | 9 chains, 5,646 flops | own scan-shift check |
| timing models against the routed block |  | every port's latest and earliest arrival and every input check within 0.226 ps | within 0.226 ps | own views check |
| DRC, LVS, antennas | clean | 0 DRC, LVS pass | 0 DRC, LVS pass | sign-off drc, lvs, routing |


Sign-off's power is read at TT on the bench's sustained window, all four lanes at full rate, with each SRAM at its Liberty power plus 3.6 mW, the specification's full-load figure, although its accesses fell to one in four. The own idle-power check reads the same window for the standard cells. Sign-off's IR-drop check feeds each net over its ten M9 pin shapes and takes each SRAM at its Liberty power plus 3.6 mW. The own drop check, which stays as an own test, runs OpenROAD's grid analysis with that tool's default voltage sources and reads the higher drop. The SRAM has a typical-only Liberty view, so power, IR drop and the timing of paths through the SRAMs are estimates in that part.

## Status

Closed for release 3.1.1: the constraints derate the SRAM's setup and hold checks by 10% on top of the 5% OCV, as they derate its delay arcs, and `make check-sram-derates` times every macro check and arc with and without the derates in `func` and `shift`, in CI on the placed block and among the own checks on the routed one, with two bad constraint files (no check derate, a hold check eased by the early delay factor); the floorplan check holds the flow's settings and the placed block to the specification's targets written into it (utilization, the core at 1.4:1 within 0.005 and the die within 0.01, SRAM places, orientations, halos and channel, pin edges, chains and layers), with bad cases that edit the settings or the placed block; the layout built again from a clean clone (run R8) and signed off, SIGNOFF PASS; `make check-recovery-floors` judges the recovery stages against the routed slack and holds the setup-floor miss open through its row; the interface notes give the clock limits, the requester's freedom during a register reset and both resets at power-up and after scan.

Open: setup at SS after the size recovery's route is +6.4 ps, 5.2 ps below the threshold recovery's floor of +11.65 ps (row `recovery_floor_setup_SS_ps` in `tb/pending`); the stage judges its margins on the parasitics it read at its start, and a setup ECO tried on a copy of R8's database (13 cells) did not route clean in three passes, so it is not in the flow ([runs/release.rst](runs/release.rst), section Release 3.1.1). Release 3.1 was not built a second time from a clean clone of its own commit. Listed in [doc/verification.rst](doc/verification.rst): mutant survivors 11, 92, 103, 106 and 107 (mutant 6 is proved equivalent); the held-word flag changes no output, so only the own gating checks see it; switches that the outputs cannot tell from one a cycle early or late are counted, not failed, outside the `live` run. Also open: both SRAM ports are clocked in every cycle of a core reset and of a lane's flush (power only).

## Use

    make ci              # the test command: model, vectors, bench, coverage, mutants, the RTL's own tests, the small sizes' settings, flow through placement, early sign-off, floorplan and SRAM-derate checks
    make place           # synthesis, floorplan with spare cells, power grid, scan, placement into build/flow/
    make gds             # the rest of the flow to build/flow/final.gds: tree, routing, repair, threshold and size recovery, fill
    make views           # hand-off views into build/views/
    make signoff         # from a clean checkout: layout and views, then the sign-off run and the own checks
    make own-checks      # the project's own checks on build/flow/final.odb and the views in build/views
    make power-breakdown # sign-off's power by group, unit, master and instance (POWER_TABLE names another table)
    make pictures        # the run records' layout pictures into runs/
    make integration-notes # doc/integration.rst from a signed-off tree, by flow/integration/ (RELEASE_COMMIT names the release, RUN the run)

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, SymbiYosys with z3, KLayout, ImageMagick's `convert` (pictures only) and Python 3. `.ci/run` installs the Debian packages that the scripts use.

## Layout of the repository

| folder | contents |
| --- | --- |
| doc/ | specification (plan.rst), interface notes, integration notes, design review, verification |
| model/ | bit-exact reference model, coefficient design, vector generator |
| rtl/ | Verilog, one module per file |
| tb/ | self-checking testbench, SRAM simulation model, the list of open sign-off items |
| constraints/ | SDC for `func`, `shift` and the flow |
| flow/ | ORFS synthesis settings, the project's own Tcl stages, views, pictures, the small sizes' derivation, the integration notes' generator |
| signoff/ | sign-off configuration and locked limits |
| tests/ | the project's own checks, the register-port testbench and their bad cases |
| runs/ | run table, run records, layout pictures |
