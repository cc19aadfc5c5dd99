# Kelantan-PRACH

Kelantan-PRACH is a short-format PRACH preamble detector for eight cells (four sectors of two carriers) with two receive antennas each. It accumulates the repeated symbols of each occasion in four SRAM banks, correlates the sum against up to four Zadoff-Chu roots per cell at all 139 cyclic delays in three correlator lanes, and reports each detected preamble with its timing advance and power on an AXI4-Stream. It is implemented on IHP SG13G2 at 120 MHz as one flat hard block with seven SRAM macros, and the same SystemVerilog is synthesized on sky130 at 85 MHz as a reference.

![Layout of release 2.0, with the 122 clock gates in yellow](doc/layout.png)

The north row holds banks 0 and 1 from the west and the configuration memory at the east end, the south row banks 2 and 3, the profile buffer and the report queue, with their pins facing the central band of logic. The picture shows release 2.0, whose 120 register clock gates, the core gate and the divider's gate are marked yellow, each at the centre of the registers that it clocks.

Release 2.0 signs off: the release run, `make release` from a clean clone of commit 7bb935d with an empty build folder on 9 threads (30 minutes), ends in `SIGNOFF PASS prach: 31 passed` under the release bars, with lock, goals, record and frozen passing (runs/r11_release_2_0.rst), and the project's own checks pass on the same build. The limits it was held to are the specification's, in `signoff/prach.limits.toml`, with the frozen outline as a goal on die area, and the power goal of 42.0 mW stands in the project's own `signoff/prach.toml`. Nothing is pending. Synthesis gives 29,683 cells at NUM_LANES = 3, near the requirements' estimate of about 30,000.

## Releases

| Release | Commit | Run record | Date | Content |
|---|---|---|---|---|
| 1.0 | 0fded33 | runs/r08_release_1_0.rst | 2026-12-20 | the first hand-off; its release run built commit 58ce83d, and 0fded33 adds only the README's release section and the run record |
| 1.1 | df25eea | runs/r09_release_1_1.rst | 2026-12-20 | saturating event counters and ID version 2, by a functional ECO on release 1.0's routed layout, with 872 spare cells; the commit after it adds only the README's release sections, the run record and its row in the table of runs |
| 1.2 | 0238d00 | runs/r10_release_1_2.rst | 2026-12-20 | STATUS bit SATURATED and ID version 3, by a metal-only ECO from 17 spare cells on release 1.1's routed layout; the two commits after it change only documents |
| 2.0 | 7bb935d | runs/r11_release_2_0.rst | 2026-12-20 | release 1.2's function with 120 register clock gates, on a new layout of the same footprint: 39.3 mW against 64.4 mW |

Releases are named by their commit. The repository carries no tags. `git checkout 0238d00` and `make release` rebuild release 1.2 from that commit's own files, and `git checkout 0fded33` or `df25eea` release 1.0 or 1.1 in the same way. For release 2.0, `make release` from a clean clone of 0238d00 ran again with an empty build folder and ended in SIGNOFF PASS under the release bars, with every own check passing (runs/r11_release_2_0.rst); 0fded33 and df25eea were not run again. The testbench of release 1.2 (`tb/` and `model/prach_model.sv`) is now held by the lock, so the sign-off of 0fded33 and df25eea, whose testbench differs from it, now fails the lock check. Nothing else in those commits changed. Main builds release 1.2's power grid DEF from 0238d00 itself (`make footprint`, `flow/release.mk`), because sign-off holds release 2.0's pins, pin order and outline to it, and `make metal-check-bad` builds release 1.2's whole chain from that commit to test its metal scripts.

### Release 2.0

Release 2.0 keeps release 1.2's function, ports, pins, outline, power straps and feed points, and takes back power by gating the clocks of registers that hold most of the time (specification, section Power; run record r11). Release 1.2 drew 64.4 mW on the sign-off workload at the typical corner, and 5,890 of its 7,760 registers take a new value in fewer than 1% of the cycles. Release 2.0 has 120 register clock gates besides the core gate and the divider's gate, each the only load enable of the 8 to 192 register bits behind it, 3,922 bits in all. Every gate's test enable is scan_en, so all gates are open in scan shift. The plan had a design review of its own (design review, R27 to R34), and `make gate-equiv` proves the RTL equal to release 1.2's at every register and output port with each gate taken as its registers' load enable.

The layout is new, from the main flow: the same die, macros where they stood, every signal pin from a table of release 1.2's pins (`flow/pins.txt`), and the spare cells of release 1.1's rules placed by the flow. Each gate stands at the centre of its registers with a subtree of its own. Sign-off holds the pins, their order and the outline to release 1.2's power grid DEF, built from its commit, under `[frozen]`.

## Targets and results

Figures are from the release run of release 2.0 (runs/r11_release_2_0.rst), unless a row names another source. Timing is by the sign-off command with extracted parasitics and 5% OCV, at the slow corner (1.08 V, 125 C) for setup and at every corner for hold.

| Target | Limit | Result |
|---|---|---|
| Core clock, setup | 120 MHz (8.333 ns), at least +0.42 ns kept | +0.889 ns worst slack, slow corner |
| Ingress clock 122.88 MHz, AXI4-Lite clock 60 MHz (divided) | met | included in the worst slack above |
| Hold, every mode and corner | 0.05 ns uncertainty | +0.123 ns worst slack (fast corner, func), +0.132 ns in shift |
| Scan shift mode | 25 MHz | +4.223 ns setup, +0.132 ns hold |
| Port budgets, drivers, loads, derates | specification's limits | sdc and clocks checks pass, port skew 0.099 ns |
| Power, sign-off workload, typical corner | at most 42.0 mW (project goal, 35% below release 1.2) | 39.3 mW (clock 9.75, registers 23.05), 138,661 nJ over the workload |
| Outline and pins | 4:1, release 1.2's pins and order | 3,598.56 by 899.64 um (goals check); pins, pin order and outline equal to release 1.2's (frozen check) |
| Utilization at first placement | 52% | 50.4% (flow/check_floorplan.tcl), 51.8% after routing |
| Layers | Metal1 to TopMetal1 | nothing on TopMetal2 (routing check) |
| Static IR drop per rail | 3% (1% for the block) | 0.19% (2.34 mV, VSS), fed at the crossings of TopMetal2 straps taken every 200 um per net |
| Update latency, FIFO output to bank write | 7 cycles | written in cycle 6 (`make target-check`) |
| Forwarding loop | one 8.333 ns cycle | +3.23 ns worst slack of the loop (`make target-check`) |
| One root on both antennas | 13,066 cycles | 13,066 (bench workload run) |
| Eight cells, four roots, in 5 ms | 600,000 cycles | 422,774 (bench workload run) |
| Size | about 30,000 cells (lock: at most 60,000) | 29,683 cells after synthesis (7,760 registers, 122 clock gates), 28,601 logic cells (sign-off's count), NUM_LANES = 3 |
| Function of release 1.2 | equal at every register and output port | `make gate-equiv` passes: 7,761 register bits paired and proved, 120 gates as load enables |
| Saturating counters, SATURATED, ID version 3 | interface description, section Register map | saturation case passes on the RTL and the routed netlist (`make saturate-check`), ID reads 0x5052_4133 in the bench |
| Spare cells | release 1.1's rules, within about 150 um of every cell | 881 cells in 83 clusters, 51 of them with a flip-flop, farthest standard cell 138.0 um from a cluster (`make spare-check`) |
| Port: bit-identical reports on the two-cell workload | IHP and sky130 netlists | same 12 report words from both RTLs and both netlists (`make port-check`) |
| Port: no kit cell outside the wrappers | | passes on the RTL and on both netlists, 122 clock gates in each netlist, all inside the wrappers |
| DRC, LVS | no violation | 0 DRC markers (main rules), LVS clean |
| Clock slew | 150 ps at typical | 61 ps at the typical corner |
| Bench | | 12 runs pass, 99.9% of lines and 99.5% of branches, 30 of 30 mutants caught (control 20 of 20) |

The sky130 reference (`make ref`) synthesizes the same RTL, with its clock gates through the sky130 wrapper (sky130_fd_sc_hd__sdlclkp_1), to 24,018 cells and 290,210 um2 of cells with 3,132,984 um2 of macros. Static timing without wires gives +1.420 ns of setup slack on clk at 85 MHz and +1.567 ns on ing_clk. The sky130 SRAMs have typical views only, so these figures are estimates.

RTL freeze: the RTL is frozen at commit 2ea4115, with the die of 3,598.56 by 899.64 um (3,237,409 um2) that 52% utilization gives at that netlist. From then on an RTL change needs a reason from a report, a review row or a failing test. The changes up to release 1.0 came from rows R15 to R19 of the design review and from the RTL check's reading of unpacked one-bit arrays. Release 1.1's change of the register map came as a specification change and reached the layout by the functional ECO, and release 1.2's by the metal-only ECO. Release 2.0's gating comes from the power analysis of release 1.2 (run r11) and was reviewed (R27 to R34). The outline stays.

Open items and limits: the starting utilization is 50.4%, below the requirements' 52%, because the outline sized for 52% at the RTL freeze is now the chip's footprint and release 2.0's netlist is smaller, so the floorplan check holds only its upper bound. The bank ports' in-flight table and sums (about 3.3 mW) stay on their clock, because they load every cycle and a load condition would change their content against release 1.2 (design review, R29). The sign-off testbench is held as at release 1.2. One draw of mutants during the work left a survivor, the configuration memory's read enable stuck at 1, which no port of the block can show, and the control unit testbench now catches it (`make control-unit-bad`); the release run's draw caught 30 of 30. The saturation and the SATURATED bit are tested only by the project's saturation case, which deposits counter values from the testbench, and by the control unit testbench. The enables of three report queue gates take a term that falls without a clock edge when a core reset request closes the stream (design review, R31). The chip's TopMetal2 feed points are assumed, the kit's extra DRC rules are not run, the SPEF views scale one extraction per corner, and the Liberty clock-to-output arcs carry no derate. The spare flip-flops are not in a scan chain, and some clusters have none (specification, section Spare cells).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the kit wrappers, the only files that name kit cells or macros |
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
| `make synth`, `make place` | synthesis and the IHP flow through placement (`build/prach/`) |
| `make route`, `make eco`, `make gds` | scan stitching, clock tree, routing, the post-route timing ECO (hold repair on extracted wires) and the GDS |
| `make footprint` | release 1.2's power grid DEF, built from its own commit in `build/release_1_2/`, which sign-off holds the pins and outline to |
| `make ref` | the sky130 reference synthesis at 85 MHz |
| `make model` | the Murphi model of the update pipeline (needs the Debian package rumur) |
| `make own-checks` | the project's own checks: floorplan, scan, port, unknown outputs, scan shift, latency and loop, saturation, spare cells, gate equivalence with release 1.2, the power report and the control unit testbench; `make checks-bad` shows each failing on its bad input |
| `make gate-equiv` | the current RTL against release 1.2's at every register and output port, each clock gate taken as its registers' load enable |
| `make power-report` | power by unit and by kind, and the load rate of every register group, from the sign-off run |
| `make ci` | the test command: what CI runs through `.ci/run` |
| `make size`, `make report-layout` | cells, registers and area by unit; the worst endpoints and layer usage of a routed database |
| `make handoff` | the hand-off views, each read back and checked: GDS, LEF abstract, netlist, SDC per mode, SPEF and Liberty per corner (`build/handoff/`) |
| `make signoff` | the layout to the GDS, release 1.2's footprint, the reference, the views, the whole sign-off and the project's own checks |
| `make release` | `make signoff` under the release bars, with nothing pending |

`build/` is a scratch folder. Every result is rebuilt from the committed files.
