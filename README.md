# TARWEED-DSS slice

TARWEED-DSS is one slice of a fronthaul test instrument ASIC: an LTE/NR dynamic spectrum sharing analyzer for one 4T4R radio under test. Four antenna-carrier streams of 16-bit IQ at 30.72 Msps arrive from the die-to-die PHY on a forwarded-clock DDR link. The slice tracks the LTE and NR symbol timing of each stream from its cyclic prefixes, transforms every LTE and NR symbol in one shared 2,048/1,024-point FFT, classifies every resource block of every symbol by its energy and its reference-signal correlation, and sends occupancy counts on two DDR transmit lanes. It is one flat level, `dss_slice`, in ASAP7 at 1,105.92 MHz with 19 SRAM macros, on an L-shaped outline around the PHY's notch.

![routed layout](runs/images/routed.png)

The design is **not signed off**. The table gives each target of the specification against the figure of the last full run (run signoff-5, recorded in runs/signoff.csv), unless another run is named. That run was made on the RTL of 56a6dc4, before the freeze at 028a055 below; no full run of the frozen RTL has been made yet (runs/clock_tree_fourth_pass.rst has the figures of its placement, clock tree and global route).

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS and FF, 5% OCV, 30 ps uncertainty | slack >= 0 at 904.2 ps | met in func and shift at SS, TT and FF (+0.4 ps at SS in func) | signoff-5 |
| hold at SS and FF | slack >= 0 | -2.9 ps at FF in func (1 endpoint); -28.0 ps at SS in shift from `scan_in[3]` (2 endpoints) | signoff-5 |
| TX lanes against tx_fclk at the pins | within 50 ps | 40.1 ps at SS, 17.2 ps at FF (tx_fclk later); sign-off output hold -20.5 ps at SS | route-5, signoff-5 |
| RX lanes, data delay to capture minus capture clock | within 50 ps | 20.6 ps at SS, 14.0 ps at FF; sign-off input setup and hold met | route-5, signoff-5 |
| core_clk insertion and skew | 350 ps, 80 ps | 393.5 ps (miss) and 76.6 ps at SS; 260.8 ps and 68.8 ps at FF | route-5 |
| rx_fclk insertion and skew at the capture flip-flops | 350 ps, 80 ps | 69.1 ps and 1.4 ps at SS | route-5 |
| tx_fclk insertion | 420 ps | 303.1 ps at SS, 166.4 ps at FF | route-5 |
| clock-pin slew at TT (sign-off) | 60 ps | 65.3 ps on 23 of 14,778 pins | signoff-5 |
| slew at every pin (sign-off) | 320 ps | 566 ps on 52 pins (scan inputs, clone scan enables) | signoff-5 |
| routing | no overflow, no violation | global route overflow 0; detailed route 0 violations | grt-5, route-5 |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | failed in signoff-5 on 11 M2 patch wires that the ECO session's extraction had dropped; LVS and the routing check pass on the corrected database (decks-6); DRC on it had not finished when this table was written | signoff-5, decks-6 |
| equivalence, RTL match, structure, crossings | pass | pass | signoff-5 |
| gate-level simulation | bench on the synthesized and final netlists | 22 runs pass | signoff-5 |
| static IR drop per rail, 3 mW a macro | 3% | 7.25% on VDD, 15.6% on VSS at the engine row's regfile macro (miss) | signoff-5 |
| timebase input and status output delays | 450 ps, 400 ps | met | signoff-5 |
| latency from a sample's last lane bit to its buffer write | 12 core_clk cycles | presented within 8 cycles on every subframe marker (bench timestamp check), written within 4 more (RTL assertion) | bench, all runs |
| throughput, symbols classified a millisecond, lowest AxC | at least 42 | 42 | signoff-5, bench `workload` |
| SLVT share | at most 25% of cells | 2.8% | route-5 (scripts/check_floorplan.tcl) |
| utilization | 53% at the start | 55.7% over the L after placement, 56.8% final (fill left out) | place-4, route-5 |
| cells | about 50,000 (limit 100,000) | 75,258 synthesized, 94,633 final | signoff-5 |
| bench coverage | 90% of lines and branches | 98.1% lines, 96.5% branches | signoff-5 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 19 of 20 | signoff-5 |
| power on the workload | (reported) | 150.7 mW, of which 122.0 mW in the macros | signoff-5 |

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, units, memories, clocks, resets, floorplan and the derivation of the main sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, lane and frame formats, registers, classification rule, ordering where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
| [doc/tracker_lock.rst](doc/tracker_lock.rst) | lock time, window accuracy and false locks of the prefix trackers from the reference model |
| [doc/verification.rst](doc/verification.rst) | the bench, its cases, what each checks, and the listed misses |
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

Other targets: `make bench` runs every bench case on the RTL with Verilator, `make unit` the unit testbenches, `make cases` regenerates the test cases, `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco` (flavour swaps on the routed database) and `gds` run the flow stages into `build/dss_slice/`, and `make signoff` runs every stage, the sign-off command and the project's own checks: the four-state reset check (`scripts/xcheck.sh`), the scan shift through every chain (`scripts/scan_check.sh`), the clock and per-lane skew report at SS and FF (`scripts/clock_report.tcl`), and the floorplan, flavour-share and utilization check on the final database (`scripts/check_floorplan.tcl`). `make routed-image` draws the routing layers of the final GDS.

## Status

The RTL is frozen at commit 028a055, the last change to `rtl/`. It brings prefix trackers that average before they steer and test each measurement against the signal energy (doc/tracker_lock.rst), a corrected-error status (`status_ecc_corrected`, frame word 3 bit 15), the slot rule settled in the interface, and frames only while the timeline is valid. Synthesis of the RTL at 4da9017 gave 82,683 cells (synth-7); the framer's timeline gate added at 028a055 has not been synthesized. The twelve bench runs pass on it with `make bench` (990 checks, run on 028a055); doc/verification.rst describes them. The last mutant and coverage runs were made one commit before the final cases (28 of 30 mutants caught, 18 of 20 in control logic; 97.98% of lines and 96.30% of branches), and CI runs both from here on. A later change to the RTL needs a reason from a report, a review or a failing test.

The outline is fixed with the freeze. It was derived from 53% utilization of the synthesized area (11,129 um2 of cells and 34,596 um2 of macros):

| outline | value |
|---|---|
| width W | 401.328 um |
| height H | 286.740 um |
| bounding box | 115,077 um2 |
| L (bounding box less the W/2 x H/2 notch) | 86,308 um2 |

The design is one flat level, so the flat timing check across a hierarchy does not apply.

`make signoff` rebuilds the level from a clean checkout to GDS and runs the sign-off command and the project's own checks. The last full run and its misses are in runs/full_signoff.rst. Open, and listed in `signoff/pending` where the sign-off command judges them:

- No full run of the frozen RTL exists. Its chain reached global routing (grt-7: no overflow, core_clk setup -1.1 ps, hold +9.5 ps) and detailed routing was stopped at its fortieth iteration with 423 violations when the session ended. The flow changes since signoff-5 (SLVT regional clock tree, double-width upper clock nets, scan enable released around the later repairs, fixed delay pairs on the scan inputs, TX lanes laid out alike with tx_fclk one flavour slower by construction, hold swaps in the ECO) are therefore judged only up to global routing.
- core_clk insertion is 400.9 ps and skew 130.6 ps at SS with placement parasitics on the fourth tree (cts-7), after 393.5 ps routed on the third (runs/clock_tree_fourth_pass.rst). The TX window is centred (tx_fclk 11.9 ps after the data at SS, 3.7 ps at FF) and no clock pin is over 60 ps at TT on cts-7.
- Hold misses of signoff-5 (up to 28 ps), the 52 pins over the slew limit and the clock-pin slew are addressed in the flow but not measured by a sign-off run since.
- Static IR drop is 7.25% on VDD and 15.6% on VSS at the engine row's macros (signoff-5), against 3%. A grid with equal, interleaved feed points was being worked on and has not landed.
- DRC on the corrected database of signoff-5 was never confirmed.
- The NR tracker still locks falsely on LTE-only traffic in 19 of 120 held-out draws, and a technology more than about 5 dB below the other cannot lock (doc/tracker_lock.rst, doc/design_review.rst "Tracker review").
- The hand-off views, their checks, the integration notes and release 1.0 are not done.
- The slice is 82,683 cells after synthesis against the plan's 50,000, mostly in the FFT multipliers and the trackers.
- The bench runs take about 367 s together, above the 40 s the sign-off command recommends.
- The synchronizer MTBF rests on an assumed resolution time constant, since the kit gives none (doc/specification.rst).
