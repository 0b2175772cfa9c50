# Kiang-LLC

Kiang-LLC is one 128 KB slice of the shared last-level cache of a 128-core server processor, with the coherence directory kept in its tag entries. It is built in ASAP7 for 800 MHz at the SS corner: eight hardened sub-bank partitions (`llc_subbank`, four skew-associative ways of 64 sets, 12 SRAM macros each) placed in two mirrored rows of four around a top spine (`llc_slice`) that carries request intake, the return crossbar, memory and snoop traffic, timestamps, partition-size feedback, the registers and the scan clocking.

![The final slice, 650 x 408 um: eight partitions in two rows around the spine](runs/llc_slice_route.png)

The specification is in [doc/](doc/plan.rst): the ports and registers in `doc/interface.rst`, the partition in `doc/partition.rst` and `doc/subbank.rst`, the spine in `doc/spine.rst`, test clocking in `doc/test.rst`, the floorplans in `doc/floorplan.rst` and `doc/floorplan_subbank.rst`, verification in `doc/verification.rst` and the review of the plan in `doc/design_review.rst`.

## Status

The release of commit 20d712e is signed off (runs/release.rst, Release run of commit 20d712e). It was built by `make signoff SIGNOFF_ARGS=--release` in the build folder that the release run of commit 09aff10 began empty: the stages whose inputs' content is the same at both commits were kept from that run, and the top's hold margin stage, final stage and GDS, both sign-off runs and every own check ran at 20d712e. Under the release bars `signoff run` gives `SIGNOFF PASS` on the partition (29 checks) and on the top (30 checks), and the project's own checks on the final databases pass: flat timing in every mode, scan shift, the scan input and scan enable proofs, the reset crossings, four-state reset simulation, shift IR and the floorplan checks. The design is that of commit 35b9caa, which changed the spine (runs/llc_slice_spine_fixes.rst): `scan_en` reaches every unit and partition only through its AND with `test_mode`, each synchronized reset passes one flop on the other clock before it steers registers that it does not reset, and the constraints and the top's supply sources changed with them. The top's flow gained a hold margin stage at commit 7424de1, after flat timing failed hold at FF by 1.0 ps on the top of the release run of 09aff10.

The commits after 20d712e change documents, and at 609c787 the date that the partition's clock pin ECO gives the database that it copies, which leaves every database the same. The figures below are of that release run unless the run column names another. Earlier release builds found four faults of the flow, all mended since (runs/release.rst).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock at SS, partition | 1.25 ns, setup and hold met in every mode | setup +21.4 ps at SS (`wb_grant` to the enable of `u_dpath.u_wb_gate.u_icg`), hold +11.1 ps at FF, every mode | `signoff run signoff/llc_subbank.toml --release` | 20d712e |
| core clock at SS, top | as above | setup +10.3 ps at SS (`u_wbchain.select_first[0]_reg` to `mem_wb_data[9]_reg`), hold +24.0 ps at SS and +9.6 ps at FF in func and capture; shift setup +612.7 ps, hold +13.2 ps at FF; `SIGNOFF PASS` | `signoff run signoff/llc_slice.toml --release` | 20d712e |
| flat timing across the hierarchy | as above, hold across every phase crossing | passes in all six runs: func and capture setup +5.5 ps at SS (into `u_bank_3`), hold +5.8 ps at FF (out of `u_bank_5`); shift setup +724.3 ps, hold +10.5 ps at FF; every phase crossing holds | `make flat-timing` | 20d712e |
| routing | no marker | partition 0 violations, 0 opens of 43,671 nets; top 0 violations, 0 opens of 62,830 nets | `signoff run --release` on both levels | 20d712e |
| clock tree | clock pin slew at most 60 ps at TT; registers on ports within 5% of the period of their mean arrival | partition 41.1 ps at most, port registers within 34.5 ps of their mean at SS; top 43.2 ps at most, port registers within 35.7 ps of their mean at SS | `signoff run --release` on both levels | 20d712e |
| partition static IR drop | 0.8% of the supply, the partition's share | 0.48% VDD, 0.52% VSS at `u_tag_ram_2` (estimate, macros at the specification's power) | `signoff run signoff/llc_subbank.toml --release` | 20d712e |
| slew | 0.32 ns | partition 0 pins over (worst 0.304 ns at FF); top 0 pins over (worst 0.310 ns at SS, `wire20626/A`) | `signoff run --release` on both levels | 20d712e |
| shift IR per 2 ns window, 1.25 times | 0.8% partition, 1.6% top, 3% both | 0.595% partition, 0.940% top (window 0, on the spine's south edge), 1.534% VDD and 1.522% VSS added (estimates, the SRAMs at the specification's power) | `make shift-ir` | 20d712e |
| top static IR drop | 1.6% of the supply, the top's share; 3% with the partition's | 1.32% VDD, 1.31% VSS from the 520 bump points per rail of `[power]`, the partitions at their own run's 49.87 mW; 1.81% VDD and 1.83% VSS with the partition's 0.48% and 0.52% (estimates) | `signoff run signoff/llc_slice.toml --release` | 20d712e |
| outline | partition at most 21,600 um2, slice at most 265,200 um2 | partition 150 x 144 um (21,600 um2); slice 650 x 408 um (265,200 um2) | `signoff run --release`, `size` | 20d712e |
| hit latency | at most 8 cycles | 7 cycles | slice bench, `+test=latency` (CI, and `bench` in `signoff run --release`) | 20d712e |
| return bandwidth | at least 25.6 GB/s | 25.600 GB/s (no empty flit slot in 6,000 cycles) | slice bench, `+test=workload` (CI, and `bench` in `signoff run --release`) | 20d712e |
| request acceptance | one a clock | 16 requests in 16 cycles | slice bench, `+test=latency` (CI, and `bench` in `signoff run --release`) | 20d712e |
| partition cells | about 28,000 | 31,461 at synthesis, 36,518 routed (21,963 logic, 6,456 flops, 1,000 clock tree, 4,408 repeaters, 2,514 hold buffers) at `CANDIDATES = 16` | `make subbank-synth`, `make cell-kinds` | 20d712e |
| spine cells | about 16,000 at synthesis | 36,154 at synthesis, 56,975 routed (22,790 logic, 10,680 flops and latches, 2,421 clock tree, 12,091 repeaters, 7,849 hold buffers) | `make slice-synth`, `make cell-kinds` | 20d712e |
| SLVT share | at most 32% of cells | partition 6.2%, top 2.0% of logic cells | `make floorplan-final` | 20d712e |
| partition utilization | at least 53% | 56.7% routed, in 150 x 144 um | `make floorplan-final` | 20d712e |
| channels | at most 12 um | 10.03 um | `make floorplan-final` | 20d712e |
| scan chains | four per level, balanced within 5% | partition 0.0% (4 x 1,614), top 3.7% (2,607 to 2,708 flops) | `make floorplan-final` | 20d712e |
| global route overflow | zero | 0 at both levels | `make subbank-groute`, `make slice-global-route` | 20d712e |
| RTL line and branch coverage | at least 90% | 99.5% and 99.2% | `signoff run ... --only coverage` (CI), `signoff run --release` | 20d712e |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 17 of 20 | `signoff run ... --only mutants` (CI), `signoff run --release` | 20d712e |
| no control output unknown after reset | four-state simulation | passed on both final databases | `make xcheck` | 20d712e |
| scan shift through every chain | lengths as the chain maps | passed on both final databases; slice chains of 15,568, 15,620, 15,571 and 15,519 bits | `make scan-sim` | 20d712e |

Figures through the SRAM macros rest on their typical-only timing views and are estimates. The commit column names the commit at which the release run made the figure, or whose RTL and bench CI ran.

## RTL freeze

The RTL is frozen at commit f85aa81, the chain order that removed the scan wrap fault (design review R6). CI holds it to 90% line and branch coverage with `signoff run signoff/llc_slice.toml --only coverage`. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in the commit that makes it. The changes since the freeze:

| commit | change | reason |
|---|---|---|
| a583ed2 | the crossbar keeps the put-ack decode in a flag, and two op bits in the return buffer | the top's worst setup path after routing, a 492 ps round trip from column 3 (runs/llc_slice_route.rst) |
| 236ab56 | the partition's assertions arm once a reset has been seen | the top's gate-level runs from random starts stopped at 1 ns on the partition's assertions (`gatesim`), before any reset |
| 4e76131 | the D of each top link's lockup latch is gated with `scan_en` | `equiv` and `rtl` in the top's sign-off run could not pair four link latches; both pass on the rebuilt top |
| 35b9caa | `scan_en` reaches every unit and partition through `u_scan_enable_gate`, its AND with `test_mode` | with `scan_en` high and `test_mode` low every gated register loaded in every cycle and the slice served wrong lines (the bench's `scan_enable` run fails on the RTL before this commit) |
| 35b9caa | the synchronized reset of each domain passes one flop on the other clock (`ahb_up`, `core_up`) before it steers registers that it does not reset | `make reset-crossings` found the asynchronous assertion of `hresetn` in the write enable of the configuration registers and that of `rst_n` in the AHB slave's next state |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the ORFS ASAP7 platform in `$FLOW_HOME`. `make model` also needs `rumur`, which it installs from Debian's packages when it is missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI set: lock, design, bench, mutants and coverage of the top; the partition through global placement with its early checks and floorplan targets; the top's early checks on its synthesized netlist |
| `make subbank-views`, `make slice-final` | the partition to GDS (with its ECO, `make subbank-eco`, its threshold-voltage stage, `make subbank-vt`, and its clock pin ECO, `make subbank-clock-eco`) and its views for the top; the top to GDS (with its ECO, `make slice-eco`, its threshold-voltage stage, `make slice-vt`, and its hold margin stage, `make slice-hold`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks on the final databases; the partition's run goes on beside the top's build, the top's run starts once the top's GDS is written, the own checks that need little memory go on beside it, and flat timing and the hand-off follow both runs (beside the top's run the machine's 47 GB ran out with flat timing), the output is in `build/logs`, and `SIGNOFF_ARGS=--release` applies the release bars (the command records figures only in a run without them) |
| `make scan-sim`, `make xcheck` | gate-level scan shift through every chain; four-state reset simulation |
| `make scan-in-proof` | the netlist proof behind the false paths into the partitions' scan inputs |
| `make scan-enable-proof` | the netlist proof that every SE pin of the top and every partition's `scan_en` take `u_scan_enable_gate`, the AND of `scan_en` and `test_mode`; the shift-mode false paths to the D pins of the top's scan flops and, with `scan-in-proof`, the false paths into the partitions' scan inputs rest on it |
| `make reset-crossings` | the check that a synchronized reset, whose assertion is asynchronous, steers no register of another clock that it does not reset (sign-off's crossing check does not judge reset assertions) |
| `make flat-timing`, `make shift-ir` | flat timing of both levels in every mode at SS and FF, on Liberty copies whose clock gates pass the rising edge with the test enable held (`make icg-liberty`); static IR drop in shift per 2 ns window at each level, and the sum of both levels' worst drops against the slice's 3% |
| `make view-boundary` | the top's worst boundary slacks on each partition copy as read through a set of partition views (`VIEW_BOUNDARY_VIEWS`), to set against flat timing's boundary table |
| `make handoff` | the views for chip integration (GDS, LEF, Liberty, netlist, SPEF, constraints by mode, pin order, chain and phase maps) in build/handoff |
| `make cell-kinds` | cells and area of each level's final database by kind (logic, flops, clock tree, repeaters, setup, hold and port buffers) |
| `make model` | the Murphi protocol models (outside CI) |

Each own check has a self-test target (`-selftest`) that passes only when the check fails on its bad inputs in tests/cases; `make floorplan-final-selftest` moves two of the top's port pins off the spine in a copy of its final database. `make view-checks-selftest` (in CI) holds the script that writes the partition views' input checks to stop on each bad table.

The test command is `bash .ci/run`.
