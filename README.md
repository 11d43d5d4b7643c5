# Nocera-CDPC

Nocera-CDPC is the chromatic-dispersion pre-compensator for one polarization of a coherent transmitter DSP. It takes four subcarriers at one complex sample per cycle, delays each by its own group delay (0 to 500 samples, one 128x64 SRAM per subcarrier), trims residual phase with a complex FIR of `TAPS` = 4 taps, and combines the four into eight complex DAC samples per cycle with an 8-point IDFT and an 8-branch polyphase filter. Every DAC code lies in -127 to +127, and the clamp status register CLIP records a limited code. The block `cdpc` is hardened flat in ASAP7 at 1.2 GHz, with spare cells for metal-only fixes.

<img src="runs/layout.png" width="300" alt="cdpc release 3.1 routed at 1.2 GHz: four SRAMs in facing pairs on the west side, DAC pins on the east edge">

**Release 3.1** is commit 2168c33 (tag v3.1), whose design inputs are those of commit 2cd2cb9: release 3.0's RTL, synthesis, floorplan, grid, scan, placement, clock tree and timing repair, with power sizing in the size-recovery stage. After release 3.0's pass, cells of the XNOR2, XOR2 and inverting families step down to the `xp` sizes of their own function under a slew ceiling per family and flavour, a load bound per master and margins above the setup and hold floors, derived from the Liberty tables ([runs/power.rst](runs/power.rst), section Release 3.1 power sizing). The standard cells draw 34.590 mW at full load by the own idle-power check, against their target of 37.0 mW (release 3.0: 38.390), and the block 56.05 mW by sign-off's power. Run R7, a clean clone of dc5beca beside the locked limits, built the layout with `make gds views`, with the size recovery run again at e5837a0 and 2cd2cb9 after the router stopped on a stale pin (DRT-1231), recorded its figures and was brought to 2168c33 (the record, the pending list and a fault's name, no design input). There `make signoff` gives **SIGNOFF PASS** for `cdpc` with the lock and every own check passes on its database (39.7 minutes), and `signoff run --release` passes ([runs/release.rst](runs/release.rst)). The records, the integration notes and this README came in later commits, with no design input changed.

**Release 3.0** is commit 5b2c093 (tag v3.0), whose design inputs are those of commit 479568b, a new layout of the 1.2 GHz grade with release 2.1's function in its RTL and clock gates that cut full-load power from 79.8 to 59.85 mW (run R6). It is rebuilt from a clean checkout of 5b2c093 with `make signoff`, which builds the layout and views and runs the sign-off and the own checks; at that commit the standard-cell target stands open in `tb/pending`.

**Release 2.1** is commit 6cfe5df (tag v2.1): release 2.0.1 with CLIP (address 0x02) and ID version 0x02, made as a metal-only ECO on release 2.0.1's routed database (level `cdpc_eco2`, its patch and ECO stage). Run R5, `make signoff` on a clean clone, gave SIGNOFF PASS for `cdpc_eco2` and `cdpc`. The main line no longer carries the ECO: release 2.1 is rebuilt from a clean checkout of 6cfe5df with `make signoff`, which builds release 2.0.1's layout, the patched copy and the ECO ([runs/eco2.rst](runs/eco2.rst)).

**Release 2.0.1** is commit 0883cf1 (tag v2.0.1), the 1.2 GHz grade of release 2.0 with a corrected testbench and timing models with early arcs, signed off in runs F5 and R4. **Release 2.0** is commit 72ecc65 (tag v2.0), the same layout, which gave SIGNOFF OPEN in runs F4 and R3 on its testbench of that time. **Release 1.1** is commit 4b3c6e1 (1.0 GHz, DAC codes -127 to +127 by an ECO) and **release 1.0** is commit 381ea4c (1.0 GHz). Each is rebuilt from a clean checkout of its commit with `make signoff` ([runs/release.rst](runs/release.rst)).

## Targets and results

Release 3.1 figures are from run R7, sign-off and the own checks on its routed database ([runs/release.rst](runs/release.rst), [runs/power.rst](runs/power.rst)). Release 3.0 figures are from run R6. Slack is from the sign-off run, with extracted parasitics and 5% OCV.

| target | limit | release 3.1 (R7) | release 3.0 (R6) | from |
| --- | --- | --- | --- | --- |
| core clock |  | 1.2 GHz (0.833 ns) | 1.2 GHz (0.833 ns) |  |
| full-load power at TT, sign-off power on the sustained window | <= 63.8 mW (locked goal) | **56.05 mW**: 34.63 standard cells, 7.02 SRAM Liberty, 14.4 SRAMs on top (estimate) | 59.85 mW: 38.43 standard cells, 7.02 SRAM Liberty, 14.4 SRAMs on top (estimate) | sign-off power, goals |
| standard cells at full load | <= 37.0 mW | **met**: 34.590 mW own check, 34.63 mW sign-off | not met: 38.43 mW sign-off, 38.390 mW own check (open in `tb/pending`) | sign-off power; own idle-power check |
| SRAM Liberty share | about 7.0 mW, each SRAM clock pin at a quarter of `clk` | 7.02 mW; each port passes 100 edges in 400 cycles at full rate | 7.02 mW; each port passes 100 edges in 400 cycles at full rate | sign-off power; own clock-gating check |
| idle standard-cell power | <= 15% of full load and <= 4.59 mW | 3.05%, 1.054 mW | 2.77%, 1.064 mW | own idle-power check |
| clamp status CLIP and ID 0x4344_0204 | specification, equation 7 | as in release 3.0, same RTL; the bench passes | in the RTL; set cycle, clear, reset rules and ID checked exactly; 4 planted faults caught | bench `clip` and every run |
| setup at SS (0.63 V, 100 C), `func` | >= 0 | +4.4 ps (FIR history into a carry row, lane 3); 2.7 ps below the threshold recovery's floor of +7.1 ps, **not met** | +9.2 ps (FIR history into a product row, lane 3) | sign-off slack |
| setup at SS, `shift` at 100 MHz | >= 0 | +180.9 ps | +176.7 ps | sign-off slack |
| setup at FF, `func` / `shift` | >= 0 | +196.6 / +514.4 ps | +241.3 / +500.1 ps | sign-off slack |
| hold at FF, `func` and `shift` | >= 0 | +13.4 ps | +13.2 ps | sign-off slack |
| hold at SS, `func` and `shift` | >= 0 | +54.5 ps | +54.2 ps | sign-off slack |
| `dac_*` output delay 500 ps, `sc_*` input delay 400 ps, `csr_*` 2.0 ns | met at SS | met; `dac_valid` +88.0 ps, the worst output at SS | met; `dac_valid` +88.4 ps, the worst output at SS | sign-off slack and sdc |
| crossings, one `clk` period | met | met | met | sign-off crossings and slack |
| port skew at the port registers | per specification | 20.6 ps of 41.7 (`clk`), 3.2 ps of 250 (`reg_clk`) at SS | 20.3 ps of 41.7 (`clk`), 3.0 ps of 250 (`reg_clk`) at SS | sign-off clocks |
| clock insertion, every corner and mode, idle too | <= 350 ps | 314.2 ps (late arrival at SS) | 315.0 ps (late arrival at SS) | own clock-tree check |
| clock skew, every corner and mode | <= 80 ps | 43.0 ps | 42.8 ps | own clock-tree check |
| tree-pin slew at every corner and mode | <= 60 ps, 5 ps margin at SS | 50.6 ps at SS; 33.1 ps at TT | 50.5 ps at SS; 33.2 ps at TT | own clock-tree check; sign-off clocks |
| outline | 1.4:1, 54% starting utilization, die <= 16,600 um2 | die 15,274 um2, as release 3.0 | die 15,274 um2 from the release 3.0 scan netlist | floorplan check, sign-off goals |
| spare cells | about 1% of cell area, spread, off the chains | 62 groups of 11 cells, none used | 62 groups of 11 cells, none used | floorplan check, own spare-cell check |
| layers, pin edges | signals M1 to M7; `sc_*` west, `dac_*` east, register port north | as specified | as specified | sign-off routing, floorplan check |
| static IR drop per rail, SRAMs at Liberty power plus 3.6 mW | <= 3% | 0.58% VDD, 0.51% VSS (estimate) | 0.58% VDD, 0.51% VSS (estimate) | sign-off ir; own drop check 0.80% / 0.69% |
| Vt mix on the routed netlist | SLVT <= 25%, RVT >= 30% | SLVT 3.09%, RVT 93.48% | SLVT 3.08%, RVT 93.44% | own Vt-mix check |
| throughput, latency | 8 samples per cycle, <= 20 cycles equal on all lanes | 8, 18 on every lane | 8, 18 on every lane | bench `workload` |
| bit-exact against the model and release 2.1's vectors | every cycle | passes on RTL, synthesized and routed netlists | passes on RTL, synthesized and routed netlists | bench, sign-off gatesim |
| mutants, default draw, `cdpc_tb` alone | >= 85% and >= 70% | 28 of 30, 16 of 20; mutant 6 proved equivalent by an own check | 28 of 30, 16 of 20 | sign-off mutants |
| coverage | release bars | 100% lines, 98.8% branches | 100% lines, 98.8% branches | sign-off coverage |
| size | about 50,000 placed cells | 55,553 placed (50,892 synthesized), 7,269.0 um2 | 55,554 placed (50,892 synthesized), 7,748.8 um2 | flow reports, sign-off size |
| scan | full scan, every chain shifts | 9 chains, 5,646 flops | 9 chains, 5,646 flops | own scan-shift check |
| timing models against the routed block |  | every port's latest and earliest arrival and every input check within 0.226 ps | every port's latest and earliest arrival and every input check within 0.223 ps | own views check |
| DRC, LVS, antennas | clean | 0 DRC, LVS pass | 0 DRC, LVS pass | sign-off drc, lvs, routing |


Sign-off's power is read at TT on the bench's sustained window, all four lanes at full rate, with each SRAM at its Liberty power plus 3.6 mW, the specification's full-load figure, although its accesses fell to one in four. The own idle-power check reads the same window for the standard cells. Sign-off's IR-drop check feeds each net over its ten M9 pin shapes and takes each SRAM at its Liberty power plus 3.6 mW. The own drop check, which stays as an own test, runs OpenROAD's grid analysis with that tool's default voltage sources and reads the higher drop. The SRAM has a typical-only Liberty view, so power, IR drop and the timing of paths through the SRAMs are estimates in that part.

## Status

Closed for release 3.1: power sizing with the small sizes in the size-recovery stage alone, the platform's bar kept in every other stage; the slew ceilings and load bounds derived by `flow/small_size_energy.py` and checked in CI (`make check-small-size-settings`); hold at FF and SS and setup at SS checked after each swap against the threshold recovery's floors with margins; the router's pin-access and DRC lines for the families let in; the cause of release 3.0's logic growth (runs/power.rst); the own standard-cell check (`make check-standard-cell-power`, bar 37.0 mW) passes at 34.590 mW, and `tb/pending` is empty; mutant 6 proved equivalent at the delay-line outputs (`make check-position-mutant`, smtbmc with z3, k-induction); one reroute script for the ECO and size-recovery stages; the integration notes' sections from Outline and pins to Views with R7's figures measured on its routed database and views, and the views built again with the own views check passing (0.226 ps).

Open: setup at SS after the size recovery's route is +4.4 ps, 2.7 ps below the threshold recovery's floor of +7.1 ps, so the target of no setup loss below the floors is missed; the worst path holds no small size and moved with the new wires, and a setup ECO on the routed block was not made ([runs/power.rst](runs/power.rst), section Setup floor). Release 3.1 was not built a second time from a clean clone of its own commit with an empty build folder; R7 reran its size recovery twice in its clone. Listed in [doc/verification.rst](doc/verification.rst): mutant survivors 11, 92, 103, 106 and 107 (mutant 6 is proved equivalent); the held-word flag changes no output, so only the own gating checks see it; switches that the outputs cannot tell from one a cycle early or late are counted, not failed, outside the `live` run. Also open: both SRAM ports are clocked in every cycle of a core reset and of a lane's flush (power only).

## Use

    make ci              # the test command: model, vectors, bench, coverage, mutants, the RTL's own tests, the small sizes' settings, flow through placement, early sign-off, floorplan check
    make place           # synthesis, floorplan with spare cells, power grid, scan, placement into build/flow/
    make gds             # the rest of the flow to build/flow/final.gds: tree, routing, repair, threshold and size recovery, fill
    make views           # hand-off views into build/views/
    make signoff         # from a clean checkout: layout and views, then the sign-off run and the own checks
    make own-checks      # the project's own checks on build/flow/final.odb and the views in build/views
    make power-breakdown # sign-off's power by group, unit, master and instance (POWER_TABLE names another table)
    make pictures        # the run records' layout pictures into runs/
    make integration-notes # doc/integration.rst from a signed-off tree, by flow/integration/ (RELEASE_COMMIT names the release)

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
