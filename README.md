# Kelantan-PRACH

Kelantan-PRACH is a short-format PRACH preamble detector for eight cells (four sectors of two carriers) with two receive antennas each. It accumulates the repeated symbols of each occasion in four SRAM banks, correlates the sum against up to four Zadoff-Chu roots per cell at all 139 cyclic delays in three correlator lanes, and reports each detected preamble with its timing advance and power on an AXI4-Stream. It is implemented on IHP SG13G2 at 120 MHz as one flat hard block with seven SRAM macros, and the same SystemVerilog is synthesized on sky130 at 85 MHz as a reference.

![Layout of release 1.2, with the spare cells that its metal-only ECO uses in red](doc/layout.png)

The north row holds banks 0 and 1 from the west and the configuration memory at the east end, the south row banks 2 and 3, the profile buffer and the report queue, with their pins facing the central band of logic. The picture shows release 1.2: the 17 spare cells that its metal-only ECO rewired are marked red, in five clusters beside the AXI4-Lite slave at the east end.

Release 1.2 signs off: the release run of commit 0238d00 ends in SIGNOFF PASS under the release bars, with lock, goals, record and frozen passing (runs/r10_release_1_2.rst), and the project's own checks pass on the same build. The limits it was held to are the specification's, in `signoff/prach.limits.toml`, including the frozen outline as a goal on die area. Nothing is pending. Synthesis gives 36,663 cells at NUM_LANES = 3, 22% over the requirements' estimate of about 30,000, for the reasons given in the specification (section Size).

## Releases

| Release | Commit | Run record | Date | Content |
|---|---|---|---|---|
| 1.0 | 0fded33 | runs/r08_release_1_0.rst | 2026-12-20 | the first hand-off; its release run built commit 58ce83d, and 0fded33 adds only the README's release section and the run record |
| 1.1 | df25eea | runs/r09_release_1_1.rst | 2026-12-20 | saturating event counters and ID version 2, by a functional ECO on release 1.0's routed layout, with 872 spare cells; the commit after it adds only the README's release sections, the run record and its row in the table of runs |
| 1.2 | 0238d00 | runs/r10_release_1_2.rst | 2026-12-20 | STATUS bit SATURATED and ID version 3, by a metal-only ECO from 17 spare cells on release 1.1's routed layout; the two commits after it change only documents: this row, the release run's account in the run record and in the README, one sentence of the specification and more of the run record |

Releases are named by their commit. The repository carries no tags, so `git checkout 0fded33` or `git checkout df25eea` and `make release` rebuild release 1.0 or 1.1 as before, from that commit's own files.

### Release 1.2

Release 1.2 adds bit 1 of STATUS, ``SATURATED``, which reads 1 while any event counter holds 0xFFFF_FFFF, and raises the ID's version to 3, so ID reads 0x5052_4133 (Kelantan-PRACH interface description, section Register map). The change was made on release 1.1's routed database in metal only: 17 of its spare cells, in clusters 17, 18, 30, 31 and 77, were rewired, and no cell was added, removed, resized or moved. Only Metal1 to Metal4 and Via1 to Via3 changed. Every base layer and every mask from Via4 up is release 1.1's (specification, section Metal-only ECO).

`make signoff` on main builds release 1.0's layout, release 1.1's functional ECO on it and release 1.2's metal-only ECO on that, each from its own RTL: release 1.0's and release 1.1's copies of the one changed RTL file stand in `base/r1_0/rtl/` and `base/r1_1/rtl/`, with the script that copied them from their commits. `make metal` runs the last step (`flow/metal_patch.py`, `flow/metal_change.tcl`, `flow/metal_masks.py`, `flow/metal_timing.tcl`). Sign-off reads release 1.2's layout and compares it with release 1.1's under `[frozen]`, base layers and held masks included.

The release run is `make release` from a clean clone of commit 0238d00 with an empty build folder, on 8 threads (runs/r10_release_1_2.rst). It rebuilt the three layouts, the reference and the hand-off views, read each view back, and ran the whole sign-off with `--release`, which ended in SIGNOFF PASS with 31 checks passed and nothing pending, in 39 minutes. Every own check passed. Its DEFs of the three releases are identical, byte for byte, to those of the working build.

### Release 1.1

Release 1.1 changes two rules of the register map (Kelantan-PRACH interface description, section Register map): the six event counters stop at 0xFFFF_FFFF instead of wrapping, and the ID register's version field is 2, so ID reads 0x5052_4123. The change was made as an ECO on the routed database of release 1.0, not by a new layout, and the same ECO adds spare cells for later fixes in metal only (specification, sections Functional ECO and Spare cells).

`make signoff` on main first rebuilds release 1.0's layout with the main flow, whose stages and settings are those of release 1.0. Its synthesis reads release 1.0's copy of the one changed RTL file, now kept in `base/r1_0/rtl/` with the script that copied it, and gives release 1.0's netlist byte for byte, so the flow gives release 1.0's layout. Nothing is fetched from outside the checkout. `make change` then synthesizes release 1.1's RTL with the same script and applies the ECO to that layout (`flow/eco_patch.py`, `flow/change.tcl`), and the post-route timing stage of the main flow runs on the result. Sign-off reads release 1.1's layout and compares it with release 1.0's under `[frozen]`.

The release run is `make release` from a clean clone of commit df25eea with an empty build folder (runs/r09_release_1_1.rst). It rebuilt both layouts, the reference and the hand-off views, read each view back, and ran the whole sign-off with `--release`, which ended in SIGNOFF PASS with 31 checks passed and nothing pending. Every own check passed.

### Release 1.0

Release 1.0's release run is `make release` from a clean clone of commit 58ce83d with an empty build folder (runs/r08_release_1_0.rst). It ended in SIGNOFF PASS with 30 checks passed and nothing pending, and every own check passed. Its figures stand in that record.

## Targets and results

Figures are from the release run of release 1.2 (runs/r10_release_1_2.rst), unless a row names another source. Timing is by the sign-off command with extracted parasitics and 5% OCV, at the slow corner (1.08 V, 125 C) for setup and at every corner for hold.

| Target | Limit | Result |
|---|---|---|
| Core clock, setup | 120 MHz (8.333 ns) | +0.848 ns worst slack, slow corner |
| Ingress clock 122.88 MHz, AXI4-Lite clock 60 MHz (divided) | met | included in the worst slack above |
| Hold, every mode and corner | 0.05 ns uncertainty | +0.111 ns worst slack (fast corner, shift mode, input port), +0.127 ns in func |
| Scan shift mode | 25 MHz | +3.471 ns setup, +0.111 ns hold |
| Port budgets, drivers, loads, derates | specification's limits | sdc and clocks checks pass, port skew 0.072 ns (clk, slow) |
| Outline | 4:1 | 3,598.56 by 899.64 um (4.000:1), the frozen outline (goals check), unchanged from release 1.0 (frozen check) |
| Utilization at first placement | 52% | 51.6% (flow/check_floorplan.tcl, the base), 53.3% after routing, release 1.1's ECO and the spare cells |
| Layers | Metal1 to TopMetal1 | nothing on TopMetal2 (routing check) |
| Static IR drop per rail | 3% (1% for the block) | 0.17% (1.99 mV, VDD), fed at the crossings of TopMetal2 straps taken every 200 um per net |
| Update latency, FIFO output to bank write | 7 cycles | written in cycle 6 (`make target-check`) |
| Forwarding loop | one 8.333 ns cycle | +2.90 ns worst slack of the loop (`make target-check`) |
| One root on both antennas | 13,066 cycles | 13,066 (bench workload run) |
| Eight cells, four roots, in 5 ms | 600,000 cycles | 422,774 (bench workload run) |
| Size | about 30,000 cells (lock: at most 60,000) | 36,663 cells after synthesis (7,760 registers), 34,801 logic cells (sign-off's count), NUM_LANES = 3 |
| Saturating counters, SATURATED, ID version 3 | interface description, section Register map | saturation case passes on the RTL and the routed netlist of release 1.2 (`make saturate-check`), ID reads 0x5052_4133 in the bench |
| Metal-only ECO on release 1.1 | no cell changed; base layers, Metal5, TopMetal1, Via4 and TopVia1 of release 1.1 kept | frozen check passes: 0 cells added, removed, resized or moved, 50 nets rerouted; equiv with the new synthesis passes; 17 spare cells used in 5 clusters |
| Functional ECO on release 1.0 | pins, pin order, outline, placement and clock tree of release 1.0 kept | frozen check passed in release 1.1's run (runs/r09_release_1_1.rst): 1,819 cells added, 812 removed, 0 resized, 0 moved, 2,575 nets rerouted |
| Spare cells | about 1% of the cells, within about 150 um of every cell | 872 cells (2.4%) in 81 clusters, 17 used by release 1.2, farthest standard cell 141.9 um from a cluster (`make eco-check`) |
| Port: bit-identical reports on the two-cell workload | IHP and sky130 netlists | same 12 report words from both RTLs and both netlists (`make port-check`) |
| Port: no kit cell outside the wrappers | | passes on the RTL and on both netlists |
| DRC, LVS | no violation | 0 DRC markers (main rules), LVS clean |
| Clock slew, port skew | 150 ps, 0.5 ns | 71 ps (a spare flip-flop), 0.072 ns on clk at the slow corner |
| Power, sustained workload | | 64.4 mW (typical corner) |
| Bench | | 12 runs pass, 99.9% of lines and 99.7% of branches, 30 of 30 mutants caught |

The sky130 reference (`make ref`, release 1.2 run) synthesizes to 24,833 cells and 323,475 um2 of cells with 3,132,984 um2 of macros. Static timing without wires gives +1.715 ns of setup slack on clk at 85 MHz and +1.222 ns on ing_clk. The sky130 SRAMs have typical views only, so these figures are estimates.

RTL freeze: the RTL is frozen at commit 2ea4115, with the die of 3,598.56 by 899.64 um (3,237,409 um2) that 52% utilization gives at that netlist. From then on an RTL change needs a reason from a report, a review row or a failing test. The changes up to release 1.0 came from rows R15 to R19 of the design review and from the RTL check's reading of unpacked one-bit arrays. Release 1.1's change of the register map came as a specification change, and reached the layout by the functional ECO, and release 1.2's by the metal-only ECO. The outline stays.

Open items: the saturation and the SATURATED bit are tested only by the project's saturation case, which deposits counter values from the testbench, and by the control unit testbench, because the sign-off runs may not reach inside the design and cannot reach 2^32 events. The sign-off's mutants drew none in that logic. The metal-only ECO's router moved two nets outside the change, although no mask above Metal4 changed. The chip's TopMetal2 feed points are assumed, the kit's extra DRC rules are not run, and the SPEF views carry the nominal extraction scaled per corner. The spare flip-flops are not in a scan chain, and 19 clusters have no flip-flop (specification, section Spare cells).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the kit wrappers, the only files that name kit cells or macros |
| `base/` | each earlier release's copy of the RTL that a later release changed (`r1_0/`, `r1_1/`), from which the chain of releases is built |
| `tb/`, `model/` | the top-level testbench, the bit-exact reference model, the Murphi model of the update pipeline |
| `tests/` | the project's own checks (port checks, unknown outputs, scan shift, latency and loop targets) and unit testbenches |
| `constraints/` | the SDC by mode (`func`, `shift`) and the sky130 reference constraints |
| `flow/` | one Tcl script per layout stage, with the settings by stage |
| `signoff/` | the sign-off configuration, the specification's limits and the IR feed points, with their generator |
| `doc/` | specification, interface, integration notes, design review, port record |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool include, the synthesis script and the notes on each tool and its version |

## Use

The tools are named only in `tools/` (see `tools/README.rst` for versions and which tool runs each step). The sign-off command `signoff` is a tool the project needs; it is installed on the machine and is not part of the repository.

| Command | What it does |
|---|---|
| `make synth`, `make place` | synthesis and the IHP flow through placement of the ECO base, release 1.0 (`build/prach/`) |
| `make route`, `make eco`, `make gds` | scan stitching, clock tree, routing, the post-route timing ECO (hold repair on extracted wires) and the GDS of the base |
| `make change` | release 1.1: the synthesis of release 1.1's RTL, the functional ECO and the spare cells on the base, the timing ECO on the result and the GDS (`build/prach/r1_1/`) |
| `make metal` | release 1.2: the current RTL's synthesis, the metal-only ECO on release 1.1, the held-mask comparison, the timing report and the GDS (`build/prach/r1_2/`) |
| `make ref` | the sky130 reference synthesis at 85 MHz |
| `make model` | the Murphi model of the update pipeline (needs the Debian package rumur) |
| `make port-check x-check scan-check target-check saturate-check eco-check` | the project's own checks; `make checks-bad` shows each failing on its bad input |
| `make gate-equiv` | the current RTL against release 1.2's at every register and output port, each clock gate taken as its registers' load enable |
| `make ci` | the test command: what CI runs through `.ci/run` |
| `make size`, `make report-layout` | cells, registers and area by unit; the worst endpoints and layer usage of a routed database |
| `make handoff` | the hand-off views, each read back and checked: GDS, LEF abstract, netlist, SDC per mode, SPEF and Liberty per corner (`build/handoff/`) |
| `make signoff` | the three releases' layouts to the GDS, the reference, the views, the whole sign-off and the project's own checks |
| `make release` | `make signoff` under the release bars, with nothing pending |

`build/` is a scratch folder. Every result is rebuilt from the committed files.
