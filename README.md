# TARWEED-DSS slice

TARWEED-DSS is one slice of a fronthaul test instrument ASIC: an LTE/NR dynamic spectrum sharing analyzer for one 4T4R radio under test. Four antenna-carrier streams of 16-bit IQ at 30.72 Msps arrive from the die-to-die PHY on a forwarded-clock DDR link. The slice tracks the LTE and NR symbol timing of each stream from its cyclic prefixes, transforms every LTE and NR symbol in one shared 2,048/1,024-point FFT, classifies every resource block of every symbol by its energy and its reference-signal correlation, and sends occupancy counts on two DDR transmit lanes. It is one flat level, `dss_slice`, in ASAP7 at 1,105.92 MHz with 19 SRAM macros, on an L-shaped outline around the PHY's notch.

![routed layout](runs/images/routed_run17.png)

**Run17** is the latest layout: run16's, with the flow's new clock ECO stage after the hold ECO's routing (`5_6_clock`). Run16 lays out the RTL frozen at 4d05f83 (a link loss discards every window requested before it for any number of losses, a slot is also decided when the windows of its technology stop, the crossing's write pointer is consistent from any power-up state, and the synchronizers have nothing between their stages, with the path between them bounded in the constraints); its flow holds the net from each synchronizer's first stage from every repair, and its tree stage removes back-to-back core_clk tree buffers. Run16 went from a clean checkout of ba57c3e through `make gds` (runs/signoff_run16.rst). Run17 took run16's build through `5_5_eco` and ran the clock ECO stage, the final stage and the GDS at 975ad7a, then `make signoff SIGNOFF_ARGS=--record` (runs/signoff_run17.rst). The stage resized two core_clk tree buffers, the trunk's and the lower leg's root buffer, to BUFx12f, and routed only their four nets again. The sign-off command's verdict on run17 is **SIGNOFF PASS** (28 checks passed), and the project's own checks of the design and the layout pass: the synchronizer check on the synthesized and the final netlist, the four-state reset check from every power-up order, the scan shift, the view checks, and the clock report (core_clk insertion 340.6 ps at SS, skew 76.3 ps at SS and 78.4 ps at FF). The lock study's one false lock remains in `signoff/pending`. The table gives each target of the specification against the figures of run17.

**Release 1.5** (runs/release_1.5.rst) is signed off on run17: `signoff run --release` on run17's build, from a clone of f05a7c0, ends in **SIGNOFF PASS** (29 passed, record 17 of 17), and every project check of the design and the layout passes on it; `signoff/pending` lists only the lock study.

**Release 1.4** (runs/release_1.4.rst) was signed off on run16: `signoff run --release` on run16's build, from a clone of 1293a16, ends in **SIGNOFF PASS** (29 passed, record 17 of 17). At that release the project's clock report failed on run16 by small margins (core_clk insertion 350.5 ps at SS against 350 ps, skew 81.8 ps at FF against 80 ps), which `signoff/pending` listed; run16 and release 1.4 were made without the clock ECO stage. Run17, released as 1.5, mends both.

**Release 1.3** (commit c3256e1, runs/release_1.3.rst) was signed off on run15 with the same RTL freeze; run15's layout has hold buffers between the stages of both reset synchronizers and 355.0 ps of core_clk insertion at SS. Release 1.3 is a new layout, so no ECO of release 1.2's database was made.

**Release 1.2** (commit 24f00bc, runs/release_1.2.rst) was signed off on run14 with the RTL frozen at be7acbd.

**Release 1.1** (commit d09b7a5, runs/release_1.1.rst) was signed off on run13 with the RTL frozen at 028a055, and **release 1.0** (commit 0206ed2, runs/release_1.0.rst) on run11.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, TT and FF, 5% OCV, 30 ps uncertainty | slack >= 0 at 904.2 ps | met in func: +4.9 ps at SS (the transmit framer's time strobe), +12.4 ps at TT, +14.0 ps at FF (the transmit lanes' output paths; +72.3 and +96.4 ps inside the block); shift met by more than 1.2 ns | run17 |
| hold at SS, TT and FF | slack >= 0 | met: func and shift +7.6 / +9.7 / +6.1 ps at SS / TT / FF | run17 |
| TX lanes against tx_fclk at the pins | within 50 ps | tx_fclk 11.3 ps after the later lane at SS, 3.4 ps at FF | run17 (clock report) |
| RX lanes, data delay to capture minus capture clock | within 50 ps | 14.7 ps at SS and 12.2 ps at FF, worst lane | run17 (clock report) |
| core_clk insertion and skew, SRAM clock pins included | 350 ps, 80 ps | 340.6 ps and 76.3 ps at SS; 260.2 ps and 78.4 ps at FF (run16, release 1.4: 350.5 ps at SS and 81.8 ps at FF, both over) | run17 |
| rx_fclk insertion and skew, whole domain | 350 ps, 80 ps | 262.0 ps and 55.4 ps at SS; 187.4 ps and 41.9 ps at FF | run17 |
| rx_fclk at the capture flip-flops | 350 ps, 80 ps | 63.0 ps and 1.1 ps at SS; 36.5 ps and 1.1 ps at FF | run17 |
| tx_fclk insertion | 420 ps | 262.4 ps at SS, 147.1 ps at FF | run17 |
| clock-pin slew at TT (sign-off) | 60 ps | 38.0 ps (clocks passes) | run17 |
| slew at every pin (sign-off) | 320 ps | no pin over in either mode at any corner (electrical passes; worst 316.4 ps at a capture flip-flop's scan input at SS) | run17 |
| routing | no overflow, no violation | global route overflow 0; detailed route 0 violations, and 0 after each ECO's incremental routing | run17 |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | DRC and LVS pass (no device extraction in the kit) | run17 |
| equivalence, structure, crossings, size | pass | pass, `rtl` included | run17 |
| static IR drop per rail, 3 mW a macro | 3% | 2.38% on VDD, 2.61% on VSS (estimate, since the SRAM power is Liberty's only) | run17 |
| latency from a sample's last lane bit to its buffer write | 12 core_clk cycles | presented within 8 cycles on every subframe marker (bench timestamp check), written within 4 more (RTL assertion) | bench, all runs |
| tracker of an absent technology never locks (lock study) | 0 draws | 0 of 120 on the tuning and second held-out sets at 55.6 and 9.6 dB; 1 of 120 NR on LTE-only in the first held-out set at 9.6 dB (miss, in `signoff/pending`) | `python3 -m model.lock_study` at eb6aa51 |
| throughput, symbols classified a millisecond, lowest AxC | at least 42 | 42 | run17 (bench `workload`) |
| SLVT share | at most 25% of cells | 4.4% | run17 (scripts/check_floorplan.tcl) |
| utilization | 53% at the start | 58.3% over the L final (fill left out) | run17 |
| cells | about 50,000 (limit 100,000) | 83,401 synthesized by the sign-off command's count (83,420 by Yosys's; miss against the plan), 104,750 final | run17 |
| bench, gate-level simulation, coverage (sign-off) | every run passes; 90% of lines and branches | pass (17 runs), pass on both netlists, 98.2% of lines and 96.7% of branches | run17 |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 (survivors that no allowed input shows: the FFT rotator's constant, the LTE engine's `last_slot` bit 3, the flush synchronizer's inverter to the pointer clear) | run17 |
| power on the workload | (reported) | 158.1 mW (estimate) | run17 |
| synchronizer resolution time at SS, no cell between stages | (specification: bound 200 ps, 704 ps guaranteed) | 729.8 ps least at core_clk (state bit 0), 740.1 ps on the write pointer; no cell between the stages of any synchronizer (synchronizer check) | run17 (clock report) |

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, units, memories, clocks, resets, floorplan and the derivation of the main sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, lane and frame formats, registers, classification rule, ordering where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
| [doc/tracker_lock.rst](doc/tracker_lock.rst) | lock time, window accuracy and false locks of the prefix trackers from the reference model |
| [doc/verification.rst](doc/verification.rst) | the bench, its cases, what each checks, and the listed misses |
| [doc/integration.rst](doc/integration.rst) | integration of the slice at the chip level: placement, pins, clocks, budgets, resets, scan, power and the hand-off views |
| [runs/lane_skew.rst](runs/lane_skew.rst) | per-lane skew report of the final database at SS and FF |
| [runs/README.rst](runs/README.rst) | table of flow and sign-off runs, with a record of each run that decided something |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/mem/` SRAM wrappers, `rtl/lib/` clock mux, reset synchronizer and two-flop synchronizer |
| `tb/` | top-level self-checking testbench `dss_slice_tb`; `tb/models/` behavioural models of the six SRAM macros |
| `model/` | reference model (Python and NumPy); `model/make_cases.py` writes `tests/cases/` |
| `tests/cases/` | generated stimulus and expected frames, one folder a bench run |
| `tests/unit/` | unit testbenches of the RTL units |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | Tcl flow: `flow/lib/` stage scripts, `flow/dss_slice/` the block's setup, floorplan, grid, placement, TX lane and clock files, `flow/flow.mk` make targets |
| `signoff/` | sign-off configuration; `dss_slice.limits.toml` holds the specification's limits |
| `scripts/` | the project's own checks (floorplan and scan targets, unit test runner) |

## Tools

The project needs OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the ASAP7 kit as installed with OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the installed `signoff` command, which is the project's sign-off. Only a SIGNOFF PASS of `signoff run signoff/dss_slice.toml` signs the design off.

## Test

```
make test
```

runs the lint, the reference model's self-test, the sign-off command's function checks (`lock`, `design`, `bench`, `coverage`, `mutants`) and, beside them, the flow from synthesis through placement with the floorplan and scan check (`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed database. CI runs `bash .ci/run`, which calls `make test`.

Other targets: `make bench` runs every bench case on the RTL with Verilator, `make unit` the unit testbenches, `make cases` regenerates the test cases, `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco` (flavour swaps, core_clk skew swaps on the clock tree, delay cells ahead of the remaining hold endpoints with only their nets routed again, swaps once more, and the clock ECO on the parasitics of that routing: tree buffers resized on the latest register's clock path at SS and at FF, the skew swaps again, checks in both modes at both corners, and only the resized cells' nets routed again) and `gds` run the flow stages into `build/dss_slice/`, `make views` writes the hand-off views (LEF, Liberty at SS and FF, SDC by mode, netlist, SPEF, GDS) into `build/dss_slice/views/` and `make views-check` runs their three checks, and `make signoff` runs every stage, the sign-off command and the project's own checks: the four-state reset check (`scripts/xcheck.sh`), the scan shift through every chain (`scripts/scan_check.sh`), the synchronizer check on the synthesized and final netlists (`make sync-check`, `scripts/check_synchronizers.tcl`), the clock and per-lane skew report at SS and FF (`scripts/clock_report.tcl`), and the floorplan, flavour-share and utilization check on the final database (`scripts/check_floorplan.tcl`). `make routed-image` draws the routing layers of the final GDS.

## Status

The RTL is frozen at commit 4d05f83, the last change to `rtl/`. Against the freeze of release 1.2 (be7acbd) it mends four faults and one timing premise. A link loss now marks every window inside the scheduler and the transform and empties the request queue, where a two-bit count of losses had let a window through after four losses, and a request presented in the cycle after the loss is dropped, since its sample was written before it. A technology's collected slot is also decided when its windows stop (RUN or every AXC_ENABLE bit cleared, or a link loss), so that its counts no longer wait for analysis to restart. The crossing keeps its write pointer in one Gray register and the rx side stays in reset for eight rx_fclk edges, so the pointer is consistent from any power-up state and cleared even when `rx_fclk` starts after the resets. The synchronizers have no reset and their second stage holds the complement, so nothing sits between the two flip-flops, and the constraints bound the path between them (doc/interface.rst, doc/specification.rst). Synthesis gives 83,420 cells against 83,814 for be7acbd (Yosys's count). The seventeen bench cases pass on it in the sign-off command's bench check and every unit test with `make unit`; doc/verification.rst describes them. A later change to the RTL needs a reason from a report, a review or a failing test.

The outline is fixed with the freeze. It was derived from 53% utilization of the synthesized area (11,129 um2 of cells and 34,596 um2 of macros):

| outline | value |
|---|---|
| width W | 401.328 um |
| height H | 286.740 um |
| bounding box | 115,077 um2 |
| L (bounding box less the W/2 x H/2 notch) | 86,308 um2 |

The design is one flat level, so the flat timing check across a hierarchy does not apply.

`make signoff` rebuilds the level from a clean checkout to GDS and then runs the sign-off command side by side with the hand-off views, the view checks and the project's own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv). `python3 scripts/lane_skew_report.py RUN COMMIT` writes runs/lane_skew.rst from the clock report of such a run. A build repeats exactly at a given thread count: the tree stage runs `optimize_mirroring` in a session of its own, since in the repair's session it took nets of equal wire length in the order of their heap addresses (runs/flow_repeat.rst).

Open, outside the sign-off command and the project's own checks:

- The NR tracker locks on LTE-only traffic in 1 of 120 draws of the first held-out set at 9.6 dB, and `python3 -m model.lock_study` fails on it (0 of 120 on the tuning and second held-out sets at both SNRs; `signoff/pending` lists it). The tail test lengthens the worst lock time on equal-power traffic (70 NR symbols against 18 on the second held-out set) and a technology 3 dB below the other no longer locks in every draw (doc/tracker_lock.rst).
- A timing step of about 25 to 30 samples can leave a locked tracker following the step for many measurements, with up to 14 windows outside their symbol, as the Interface now states. The rule of the locked tracker is unchanged.
- The slice is 83,420 cells after synthesis against the plan's 50,000, mostly in the FFT multipliers and the trackers.
- The seventeen bench runs take about 265 s together in the sign-off command and about 9 minutes one after another with `make bench`, above the 40 s that the sign-off command recommends. No case was shortened, since each is a stream from the reference model whose frames are all checked word by word (doc/verification.rst).
- The synchronizer MTBF is not shown to reach 1,000 years. The constraints give the write pointer synchronizer a resolution time of at least 704 ps, and run17 measured 740.1 ps, as run16 did, which at the cited chapter's τ of 100 ps gives an MTBF of 0.84 ms (1.2 ms at the measured time). 1,000 years needs τ of at most 18.4 ps at SS (19.3 ps at the measured time), which the kit does not state (doc/specification.rst).
- The setup slack at SS, +4.9 ps, is on the path from the `time_strobe` port's register to the transmit framer's `stamp_strobes`, whose input delay counts from the mean clock arrival. Those registers sit on the lower leg, the tree's latest branch, and the clock ECO refused a smaller driver for that leg, which would have narrowed the FF skew to 75.8 ps, because it took this path to 0.4 ps. The FF skew of run17, 78.4 ps against 80 ps, thus has 1.6 ps of margin, and the final routing of the resized cells' nets, which the ECO did not time, gave 1.6 ps of it.
- The clock ECO stage runs the skew ECO's passes before its checks, from every change of its two searches; in run17 they began at -0.3 ps of setup, so their setup floor was -0.3 ps. They made no swap, and the checks that follow hold every change to the stage's floors, but the passes should follow the checks (runs/signoff_run17.rst).
- In run15's whole sign-off run the `rtl` check failed with 2,212 registers unmatched and passed alone on the same build. In run16's whole run, at the command's patience of 8 instead of 4, it passed; what made the difference was not tested.
- Three mutants survive that no input allowed by the Interface shows (doc/design_review.rst, "Mutants that no port shows"): the FFT rotator's constant, bit 3 of the LTE engine's `last_slot`, which the decision when windows stop made redundant, and the flush synchronizer's inverter where synthesis kept it only for the pointer clear.
- `request_loss` aims at the tracker's request cycle for the clock phases that were swept when it was made, not for every phase, and checks word 4 only. `stop_enable` has no window queued when the enables fall. The unit check of a request in the `link_drop` cycle passes even without the scheduler's `~link_drop` term, since the queue clear of the same cycle drops it too.
- The placement stage also runs `optimize_mirroring` after its repair in one session; two clean builds gave the same placed database, but it was not moved to a session of its own.

Closed in release 1.5, since release 1.4: core_clk's insertion at SS (350.5 ps in run16) and skew at FF (81.8 ps), by the clock ECO stage after the hold ECO's routing, and the Interface's delay of the lock flags, which now counts from the sample after the one at e + 64 + L (checked against the RTL, which is unchanged).

Closed in release 1.4, since release 1.3: the cells that the flow's hold repair had put between the stages of both reset synchronizers and on two other first-stage nets (the flow now holds those nets from repair, and the synchronizer check passes on run16's final netlist), and the `windows_stopped` register of `dss_slice` without a unit test (`dss_slice_stop_tb`, which fails on five edited copies of the register).

Closed since release 1.2: windows let through after four link losses in a row and by a loss in the cycle of a tracker's request (bench `link_losses` and `request_loss`, which fail on be7acbd); a slot left undecided when analysis stops (`stop_slot`, `stop_enable` and the regenerated `open_slot`); stale FIFO words when rx_fclk starts after the resets (the unit test `dss_slice_power_up_tb`, which fails 15 of 32 start states on be7acbd, and the four-state reset check's order `stopped`, which failed on be7acbd); a gate between the stages of every synchronizer in the synthesized netlist (the synchronizer check, which fails on be7acbd's netlist); the four-state check now judges every status output from each power-up order; and the rx_fclk scan chain now ends on a named register, so the crossing list no longer follows placement.

Closed since release 1.1: the NR tracker's false locks on LTE-only traffic, 19 and 15 of 120 draws of the two held-out sets at 55.6 dB before the tail test and none after (one draw of the seen set at 9.6 dB remains, above); builds that did not repeat after the clock tree (runs/flow_repeat.rst); the bench's core-reset tail, which a constant stream no longer served; and a surviving mutant of the LTE engine's slot sweep, which the bench case `unlocked` catches again.

Closed since release 1.0: the core_clk skew, by the skew ECO stage on the routed database (runs/clock_skew_eco.rst, 72.5 ps at SS in run13). The hold ECO now repairs output ports, and the ECO stages stop with the name of any instance they cannot find. The flow times the transmit lanes one corner a session, so every stage report gives the block's true worst slack (runs/tx_lane_timing.rst). The bench's core-reset run catches a timeline kept through the core reset (doc/verification.rst). The Liberty models' transmit window was 5.60 ps wider than the flat netlist's, so the Liberty view check failed. The models now carry the clock point that the lanes and tx_fclk share as an internal clock pin, and on run11's database the window agrees within 1.14 ps at SS and 0.26 ps at FF, so the three view checks pass (runs/views.rst).
