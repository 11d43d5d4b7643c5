# Nocera-CDPC

Nocera-CDPC is the chromatic-dispersion pre-compensator for one polarization of a coherent transmitter DSP. It takes four subcarriers at one complex sample per cycle, delays each by its own group delay (0 to 500 samples, one 128x64 SRAM per subcarrier), trims residual phase with a complex FIR of `TAPS` = 4 taps, and combines the four into eight complex DAC samples per cycle with an 8-point IDFT and an 8-branch polyphase filter. Every DAC code lies in -127 to +127. The block `cdpc` is hardened flat in ASAP7 at 1.2 GHz, with spare cells for metal-only fixes.

<img src="runs/layout.png" width="300" alt="cdpc routed at 1.2 GHz: four SRAMs in facing pairs on the west side, DAC pins on the east edge">

**Release 2.1** adds the clamp status register CLIP (address 0x02, set when a DAC code has been limited, write 1 to clear) and moves the ID register's version field to 0x02. It is a metal-only ECO on release 2.0.1's routed database: 47 spare cells are wired on M1 to M6 and V1 to V5, and every cell keeps its master and place, fill included, so its base layers are release 2.0's ([runs/eco2.rst](runs/eco2.rst)). Its RTL, model, testbench and design file are the patch `eco/eco2.patch` on a copy of the sources, and `make eco2` builds the copy, its synthesis, the plan and the ECO stage. Release 2.1 is commit 6cfe5df (tag v2.1), whose design inputs are those of commit 481caaf. Run E2 in the working checkout and run R5, `make signoff` on a clean clone beside the locked limits, give **SIGNOFF PASS** for `cdpc_eco2` and for `cdpc` (which keeps its locked testbench), every own check passing on both databases, and `signoff run --release` passes on both levels of R5's build. R5 started from a clean clone of 481caaf and finished at 6cfe5df, which only stops the two levels' sub-makes racing on the flow's stamps; later commits add records and notes ([runs/release.rst](runs/release.rst)).

**Release 2.0.1** is commit 0883cf1 (tag v2.0.1), the 1.2 GHz grade of release 2.0 with a corrected testbench and timing models with early arcs. Later commits add records and notes only. Its layout is release 2.0's: no input of the flow changed, and the database is run F4's. Run F5, the sign-off of that database in the working checkout, gives **SIGNOFF PASS** for `cdpc` at 0.833 ns, lock included, with tb/pending empty and every own check passing. The testbench now runs `reg_clk` at its specified 5.0 ns and checks every ENABLE, DELAY and TAP switch at its due cycle, so sign-off's bench, power and IR-drop checks run in full ([doc/verification.rst](doc/verification.rst), section Testbench release 2.0.1). The views' timing models carry the block's 5% OCV and an early arc beside every clock-to-output arc, checked against the routed database ([runs/views.rst](runs/views.rst)). Run R4, `make signoff` on a clean clone of 0883cf1 beside the locked limits (97 minutes on 8 threads), rebuilt the same database and gave SIGNOFF PASS with the same figures, the own checks passing, and `signoff run --release` on its build passed too ([runs/release.rst](runs/release.rst)).

**Release 2.0** is commit 72ecc65 (tag v2.0), the same layout, which gave SIGNOFF OPEN in runs F4 and R3 on three items that all came from the testbench of that time, which ran `reg_clk` at five `clk` periods (4.14 and 4.18 ns). **Release 1.1** is commit 4b3c6e1 (1.0 GHz, DAC codes -127 to +127 by an ECO on the release 1.0 database) and **release 1.0** is commit 381ea4c (1.0 GHz). Each is rebuilt from a clean checkout of its commit with `make signoff`, which gave **SIGNOFF PASS** for `cdpc` and `cdpc_eco1` in run R2 and for `cdpc` in run R1, with the project's own checks passing ([runs/release.rst](runs/release.rst)). The main line no longer carries the release 1.1 ECO.

## Targets and results

Release 2.1 figures are from run E2, the ECO on release 2.0.1's database in the working checkout, and its own checks ([runs/eco2.rst](runs/eco2.rst)). Release 2.0.1 figures are from run F5 on the database of run F4, which run R4 reproduced ([runs/speed-grade.rst](runs/speed-grade.rst) for the layout, [runs/release.rst](runs/release.rst) for the sign-off). Release 1.1's figures are in [runs/eco1.rst](runs/eco1.rst). Slack is from the sign-off run, with extracted parasitics and 5% OCV, unless the last column says otherwise.

| target | limit | release 2.1 (E2) | release 2.0.1 (F5) | from |
| --- | --- | --- | --- | --- |
| core clock |  | 1.2 GHz (0.833 ns) | 1.2 GHz (0.833 ns) |  |
| metal-only change | every cell keeps master and place, fill included | 0 cells added, removed, resized or moved; 114 nets rerouted | | sign-off frozen, goals |
| clamp status CLIP and ID 0x02 | specification, equation 7 | set cycle, clear, reset rules and ID checked exactly; 4 planted faults caught | none | bench `clip` and every run |
| DAC code range | -127 to +127 | -127 to +127 | -127 to +127 | bench, sign-off gatesim |
| setup at SS (0.63 V, 100 C), `func` | >= 0 | +11.9 ps (clamp select into stage flop `u_bank.clip_stage[2]`) | +19.1 ps (FIR history into a product row) | sign-off slack |
| setup at SS, `shift` at 100 MHz | >= 0 | +136.4 ps | +137.0 ps | sign-off slack |
| setup at FF, `func` / `shift` | >= 0 | +195.4 / +459.3 ps | +195.9 / +455.6 ps | sign-off slack |
| hold at FF, `func` and `shift` | >= 0 | +10.0 ps | +10.1 ps | sign-off slack |
| hold at SS, `func` and `shift` | >= 0 | +54.9 ps | +55.0 ps | sign-off slack |
| `sc_*` input delay 400 ps | met at SS | +87.0 ps (`sc_valid`) | +87.1 ps (`sc_valid`) | own STA on sign-off's SS parasitics of F4; sign-off sdc |
| `dac_*` output delay 500 ps | met at SS | +89.8 ps (`dac_valid`) | +89.7 ps (`dac_valid`) | own STA on sign-off's SS parasitics of F4; sign-off sdc |
| `csr_*` input and output delay 2.0 ns | met at SS | +2,473.2 ps in, +2,716.9 ps out | +2,473.0 ps in, +2,716.9 ps out | own STA on sign-off's SS parasitics of F4; sign-off sdc |
| crossings, one `clk` period | met | +222.0 ps (`reg_clk` to `clk`, 833 ps bound) | +222.2 ps (`reg_clk` to `clk`, 833 ps bound) | own STA of F4; sign-off slack and crossings |
| clock insertion, every corner and mode, idle too | <= 350 ps | 283.1 ps (late arrival at SS) | 282.7 ps (late arrival at SS) | own clock-tree check |
| clock skew, every corner and mode | <= 80 ps | 34.2 ps | 33.9 ps | own clock-tree check |
| tree-pin slew at every corner and mode | <= 60 ps, 5 ps margin at SS | 48.2 ps at SS (11.8 ps margin); new flops' clock pins 11.3 to 35.4 ps | 48.2 ps at SS (11.8 ps margin), 41.1 at TT | own clock-tree check; sign-off clocks 35.3 ps at TT |
| outline | 1.4:1, 54% starting utilization, die <= 16,600 um2 | release 2.0.1's, unchanged | core 102.8 x 143.9 um, die 15,333.8 um2 (1.9% over release 1.0's 15,051.5) | floorplan check, sign-off goals |
| utilization after routing |  | 60.31%, unchanged | 60.31% (7,729.5 um2 of cells) | sign-off placement |
| spare cells | about 1% of cell area, spread, off the chains | 47 of 682 wired, 635 left, a scan flop in 56 of 62 groups | 62 groups of 11 cells, 76.8 um2 (1.03% at the floorplan), every grid cell and both channels | floorplan check, own spare-cell check |
| pin edges | `sc_*` west, `dac_*` east, register port and controls north | unchanged | as specified | floorplan check |
| layers | signals M1 to M7, M8 and M9 power only | as specified; the ECO changes M1 to M6 and V1 to V5 only | as specified | sign-off routing |
| static IR drop per rail, SRAMs at full load | <= 3% | 1.09% VDD, 0.96% VSS at 3.6 mW per SRAM (estimate) | 1.09% VDD, 0.96% VSS at 3.6 mW per SRAM (estimate) | sign-off ir; own drop check 1.87% / 1.62% |
| full-load power at TT |  | 79.8 mW: 39.0 mW standard cells, 40.8 mW SRAMs with 3.6 mW each (estimate) | 78.9 mW: 38.1 mW standard cells, 40.8 mW SRAMs with 3.6 mW each (estimate) | sign-off power on the sustained window |
| Vt mix on the routed netlist | SLVT <= 25%, RVT >= 30% | SLVT 4.20%, RVT 91.94% | SLVT 4.20%, RVT 91.94% | own Vt-mix check |
| idle standard-cell power | <= 15% of full load and <= 4.59 mW | 3.39%, 1.324 mW of 39.0 mW (TT) | 3.48%, 1.324 mW of 38.1 mW (TT) | own idle-power check |
| throughput | 8 samples per cycle | 8 | 8 | bench `workload` |
| latency, equal on all lanes | <= 20 cycles | 18 on every lane | 18 on every lane | bench `workload` |
| bit-exact against the model | every cycle | passes on RTL, synthesized and routed netlists | passes on RTL, synthesized and routed netlists | bench, sign-off gatesim |
| mutants, default draw, `cdpc_tb` alone | >= 85% and >= 70% | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | sign-off mutants |
| size | about 50,000 placed cells | 55,080 placed, no cell added (51,958 synthesized) | 55,080 placed (51,596 synthesized) | sign-off placement, size |
| timing models against the routed block |  | every port's latest and earliest arrival and every input check within 0.22 ps | every port's latest and earliest arrival and every input check within 0.22 ps | own views check |
| DRC, LVS, antennas | clean | 0 DRC, LVS pass | 0 DRC, LVS pass | sign-off drc, lvs, routing |

Sign-off's power is read on the bench's sustained window, all four lanes at full rate, and its standard-cell part equals the own idle-power check's full load (39.0 mW for release 2.1 with the patched testbench's workload, 38.1 mW for release 2.0.1). Sign-off's IR-drop check feeds each net over its ten M9 pin shapes with the kit's resistances. The own drop check, which stays as an own test, runs OpenROAD's grid analysis with that tool's default voltage sources and M8 and M9 at 0.016 ohm per um, and reads the higher drop. Both take each SRAM at 10.2 mW, its Liberty power plus 3.6 mW, on the same window. We did not separate the two causes of the difference. The SRAM has a typical-only Liberty view, so power, IR drop and the timing of paths through the SRAMs are estimates in that part. Port and crossing slacks marked as own STA come from an OpenROAD session on the final database with sign-off's SS parasitics and the `func` constraints; sign-off's own slack and sdc checks pass on the same database.

## Status

Closed for release 2.1: the specification, interface table and model of CLIP and ID 0x02; the RTL, model, vector and testbench changes as one patch on a copy of the sources; the scripted metal-only ECO on release 2.0.1's routed database (47 spare cells, no cell added, removed, resized or moved, M7 to M9 untouched); the six new flops clocked from leaves of their own clocks and stitched into chains of their own domains; SIGNOFF PASS for `cdpc_eco2` in runs E2 and R5, with the frozen table, equivalence against the patched synthesis, mutants 27 of 30 and 16 of 20, coverage 100% and 98.8%, and four planted CLIP faults; every own check on the ECO database (scan shift through all nine chains, now 5,606 flops). Closed for release 2.0.1 and unchanged: SIGNOFF PASS in runs F5 and R4 and the release bars; mutant 106 proved equivalent at its lane's output; timing models with derated late and early arcs and the own views check; the project's own checks, each seen to fail on its bad case.

Closed too: the release run R5 of release 2.1 and `signoff run --release` on both levels. Open: the flops of the edit keep their spare names in the layout, because sign-off's frozen check counts a renamed cell as removed and added; equivalence pairs them with their RTL registers by function ([runs/eco2.rst](runs/eco2.rst)). Listed in [doc/verification.rst](doc/verification.rst): mutant survivors that change only power or the SRAM slot; switches that the outputs cannot tell from one a cycle early or late are counted, not failed, outside the `live` run.

## Use

    make ci            # the test command: model, vectors, bench, coverage, mutants, clock-gating, register-port and mutant 106 tests, release 2.1's model, vectors and bench, flow through placement, early sign-off, floorplan check
    make place         # synthesis, floorplan with spare cells, power grid, scan, placement into build/flow/
    make gds           # the rest of the flow to build/flow/final.gds
    make eco2          # release 2.1: patched copy of the sources, its synthesis and the ECO stage into build/eco2/final.gds
    make views         # hand-off views into build/views/ and build/views-eco2/
    make signoff       # from a clean checkout: both levels' layouts and views, then the sign-off runs and own checks of cdpc and cdpc_eco2 side by side
    make own-checks    # the project's own checks on build/flow/final.odb and the views in build/views
    make eco2-signoff  # release 2.1 alone: sign-off of signoff/cdpc_eco2.toml and the own checks in the copy
    make pictures      # the run records' layout pictures into runs/
    make eco2-picture  # the ECO's wired spares into runs/eco2-spares.png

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
