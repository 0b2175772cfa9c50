# Kiang-LLC

Kiang-LLC is one 128 KB slice of the shared last-level cache of a 128-core server processor, with the coherence directory kept in its tag entries. It is built in ASAP7 for 800 MHz at the SS corner: eight hardened sub-bank partitions (`llc_subbank`, four skew-associative ways of 64 sets, 12 SRAM macros each) placed in two mirrored rows of four around a top spine (`llc_slice`) that carries request intake, the return crossbar, memory and snoop traffic, timestamps, partition-size feedback, the registers and the scan clocking.

![The slice top after detailed placement: eight partitions around the spine, the keep-out in red](runs/llc_slice_place.png)

The specification is in [doc/](doc/plan.rst): the ports and registers in `doc/interface.rst`, the partition in `doc/partition.rst` and `doc/subbank.rst`, the spine in `doc/spine.rst`, test clocking in `doc/test.rst`, the floorplans in `doc/floorplan.rst` and `doc/floorplan_subbank.rst`, verification in `doc/verification.rst` and the review of the plan in `doc/design_review.rst`.

## Status

The partition is rebuilt at the specification's outline of 150 x 144 um, with calibrated wire estimates, repair margins for routing, 0.6 um supply straps over its macros and bounded clock leaves. Its whole sign-off run gives `SIGNOFF PASS` at commit 85623c2, so the partition is signed off (runs/llc_subbank_route.rst, Rebuild at 150 x 144 um). The top is not signed off. It is built again at 650 x 408 um on the signed-off partition's final views, with the clock distribution planned in `doc/floorplan.rst` and worked through in `doc/design_review.rst` (C1 to C10), and routed with no marker (runs/llc_slice_route.rst, Rebuild at 650 x 408 um on the partition's final views). Its ECO left setup -26.4 ps at SS and 286 scan enable pins over the slew limit on its extracted parasitics, and a second scripted ECO (`make slice-eco-slew`) repairs both. Its incremental route stopped twice on one scan input without an access point (DRT-1231) and was still routing when this status was written, so no final database exists and no sign-off run has read the rebuilt top. The table's top figures are still those of the earlier top, built on views of the first 150 x 130 um partition, whose whole run gave `SIGNOFF OPEN` (runs/llc_slice_signoff.rst). No release has been made: a clean `make signoff` needs both levels built in turn (the partition took 3 h 41 min and the top so far 5 h 30 min on this machine) and the top's whole sign-off run (about 2 h) after them. Every open item stands in `signoff/pending` with its figure.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, partition | 1.25 ns, setup and hold met in every mode | setup +13.5 ps at SS (`wb_grant` to the enable of `u_dpath.u_wb_gate.u_icg`), hold +9.5 ps at FF, every mode | `signoff run signoff/llc_subbank.toml` on the rebuild at 150 x 144 um, runs/llc_subbank_route.rst |
| core clock at SS, top | as above | setup +3.4 ps at SS, hold +6.8 ps (worst at FF), every mode, on views of the first 150 x 130 um partition taken at its global route (estimate) | `signoff run signoff/llc_slice.toml -D partition=build/llc_subbank/early_views`, runs/llc_slice_signoff.rst (fourth run) |
| flat timing across the hierarchy | as above, hold across every phase crossing | on the current top (built on the first partition's early views) with the rebuilt partition: func setup -52.5 ps at SS (TNS -0.38 ns, into `u_bank_0`), hold -11.6 ps at FF (out of `u_bank_7`); shift passes (setup +696.5 ps, hold +31.0 ps at SS and +6.8 ps at FF, the registers behind clock gates clocked) and every phase crossing holds | `make flat-timing`, runs/llc_slice_signoff.rst |
| routing | no marker | partition passes (0 markers, 0 opens); top routed clean (0 markers after its ECO) | `signoff run`, `make slice-eco` |
| clock tree | clock pin slew at most 60 ps at TT; registers on ports within 5% of the period of their mean arrival | partition 45.9 ps at most, port registers within 34.9 ps of their mean at SS; top slew passes (43.7 ps), port registers of `clk` up to 117.1 ps from the mean at SS (227 of 1,251) | `signoff run` on both levels |
| partition static IR drop | 0.8% of the supply, the partition's share | 0.48% VDD, 0.52% VSS at `u_tag_ram_2` (estimate, macros at the specification's power) | `signoff run signoff/llc_subbank.toml` on the rebuild at 150 x 144 um |
| slew | 0.32 ns | partition 0 pins over (worst 0.289 ns at FF); top 1 (`scan_out_port_0/A`, 0.371 ns) | `signoff run` on both levels |
| shift IR per 2 ns window, 1.25 times | 0.8% partition, 1.6% top | 0.612% partition (rebuild at 150 x 144 um), 0.879% top (estimates, the SRAMs at the specification's power) | `make shift-ir` |
| top static IR drop | 1.6% of the supply, the top's share | 1.43% VDD, 1.48% VSS from the bumps of `[power]` (estimate, the partitions at their own run's power) | `signoff run signoff/llc_slice.toml` on the rebuilt top, runs/llc_slice_signoff.rst |
| outline | partition at most 21,600 um2, slice at most 265,200 um2 | partition 150 x 144 um (21,600 um2); the top rebuilt and routed at 650 x 408 um (265,200 um2), not yet read by sign-off | `signoff run` goals |
| hit latency | at most 8 cycles | 7 cycles | slice bench, `+test=latency` |
| return bandwidth | at least 25.6 GB/s | 25.600 GB/s (no empty flit slot in 6,000 cycles) | slice bench, `+test=workload` |
| request acceptance | one a clock | 16 requests in 16 cycles | slice bench, `+test=latency` |
| partition cells | about 28,000 | 31,460 at synthesis, 36,542 routed (21,963 logic, 6,456 flops, 1,000 clock tree, 4,396 repeaters, 2,559 hold buffers) at `CANDIDATES = 16` | `make subbank-synth`, `make cell-kinds` |
| spine cells | about 16,000 at synthesis | 36,179 at synthesis, 66,444 routed (33,470 without buffers) | `make slice-synth`, `make slice-final` |
| SLVT share | at most 32% of cells | partition 6.4%, top 1.4% of logic cells | `make floorplan-final` |
| partition utilization | at least 53% | 56.8% routed, in 150 x 144 um | `make floorplan-final` |
| channels | at most 12 um | 10.03 um | `make floorplan-final` |
| scan chains | four per level, balanced within 5% | partition 0.0% (4 x 1,614), top 3.7% | `make floorplan-final` |
| global route overflow | zero | 0 at both levels | `make subbank-groute`, `make slice-final` |
| RTL line and branch coverage | at least 90% | 99.6% and 99.3% | `signoff run ... --only coverage` (CI) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | passed | `signoff run ... --only mutants` (CI) |
| no control output unknown after reset | four-state simulation | passed on the rebuilt partition and on the current top | `make xcheck` |
| scan shift through every chain | lengths as the chain maps | passed on the rebuilt partition (4 x 1,614 bits) and on the current top, slice chains of 15,566, 15,620, 15,571 and 15,519 bits | `make scan-sim` |

Figures through the SRAM macros rest on their typical-only timing views and are estimates. The top's current layout was built on views of the first partition taken at its global route with placement parasitics, so its own timing figures are estimates too, and its flat timing and top figures are from the first partition.

## RTL freeze

The RTL is frozen at commit f85aa81, the chain order that removed the scan wrap fault (design review R6). CI holds it to 90% line and branch coverage with `signoff run signoff/llc_slice.toml --only coverage`. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in the commit that makes it. The changes since the freeze:

| commit | change | reason |
|---|---|---|
| a583ed2 | the crossbar keeps the put-ack decode in a flag, and two op bits in the return buffer | the top's worst setup path after routing, a 492 ps round trip from column 3 (runs/llc_slice_route.rst) |
| 236ab56 | the partition's assertions arm once a reset has been seen | the top's gate-level runs from random starts stopped at 1 ns on the partition's assertions (`gatesim`), before any reset |
| 4e76131 | the D of each top link's lockup latch is gated with `scan_en` | `equiv` and `rtl` in the top's sign-off run could not pair four link latches; both pass on the rebuilt top |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the ORFS ASAP7 platform in `$FLOW_HOME`. `make model` also needs `rumur`, which it installs from Debian's packages when it is missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI set: lock, design, bench, mutants and coverage of the top; the partition through global placement with its early checks and floorplan targets; the top's early checks on its synthesized netlist |
| `make subbank-views`, `make slice-final` | the partition to GDS (with its ECO, `make subbank-eco`, its threshold-voltage stage, `make subbank-vt`, and its clock pin ECO, `make subbank-clock-eco`) and its views for the top; the top to GDS (with its ECO, `make slice-eco`, and its threshold-voltage stage, `make slice-vt`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks on the final databases; the partition's run goes on beside the top's build, the own checks follow the top's run (beside it the machine's 47 GB ran out), the output is in `build/logs`, and `SIGNOFF_ARGS=--release` applies the release bars (the command records figures only in a run without them) |
| `make scan-sim`, `make xcheck` | gate-level scan shift through every chain; four-state reset simulation |
| `make scan-in-proof` | the netlist proof behind the false paths into the partitions' scan inputs |
| `make scan-enable-proof` | the netlist proof behind the shift-mode false paths to the D pins of the top's scan flops |
| `make flat-timing`, `make shift-ir` | flat timing of both levels in every mode at SS and FF, on Liberty copies whose clock gates pass the rising edge with the test enable held (`make icg-liberty`); static IR drop in shift per 2 ns window at each level, and the sum of both levels' worst drops against the slice's 3% |
| `make handoff` | the views for chip integration (GDS, LEF, Liberty, netlist, SPEF, constraints by mode, pin order, chain and phase maps) in build/handoff |
| `make cell-kinds` | cells and area of each level's final database by kind (logic, flops, clock tree, repeaters, setup, hold and port buffers) |
| `make model` | the Murphi protocol models (outside CI) |

Each own check has a self-test target (`-selftest`) that passes only when the check fails on its bad inputs in tests/cases; `make floorplan-final-selftest` moves two of the top's port pins off the spine in a copy of its final database.

The test command is `bash .ci/run`.
