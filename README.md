# TARWEED-DSS slice

TARWEED-DSS is one slice of a fronthaul test instrument ASIC: an LTE/NR dynamic spectrum sharing analyzer for one 4T4R radio under test. Four antenna-carrier streams of 16-bit IQ at 30.72 Msps arrive from the die-to-die PHY on a forwarded-clock DDR link. The slice tracks the LTE and NR symbol timing of each stream from its cyclic prefixes, transforms every LTE and NR symbol in one shared 2,048/1,024-point FFT, classifies every resource block of every symbol by its energy and its reference-signal correlation, and sends occupancy counts on two DDR transmit lanes. It is one flat level, `dss_slice`, in ASAP7 at 1,105.92 MHz with 19 SRAM macros, on an L-shaped outline around the PHY's notch.

![routed layout](runs/images/routed.png)

**Release 1.0** (commit 0206ed2, runs/release_1.0.rst): `signoff run signoff/dss_slice.toml --release` on run11 ends in **SIGNOFF PASS** (29 checks passed, 5 not applicable). Run11 is the closure run of the frozen RTL (stages to detailed routing on a clean clone of 0322df4, then `make signoff SIGNOFF_ARGS=--record` at 540470a; runs/signoff_run11.rst). The sign-off command signs the slice off; two of the project's own checks still miss and are listed in `signoff/pending`: the core_clk skew (104.8 ps against 80 ps) and the Liberty view's transmit window (5.60 ps wider than the flat netlist's). Since the release, the flow has a core_clk skew ECO stage and the Liberty models carry the transmit lanes' shared clock point; with them the clock report passes on run12 and the Liberty view check on run11's database, but no full sign-off run has been made with either yet. The table gives each target of the specification against the figure of run11.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, TT and FF, 5% OCV, 30 ps uncertainty | slack >= 0 at 904.2 ps | met in func: +8.6 ps at SS, +12.4 ps at TT, +14.0 ps at FF (the transmit lanes; core_clk registers +9.8 ps in the flow); shift met by more than 1.2 ns | run11 |
| hold at SS, TT and FF | slack >= 0 | met: func +8.0 / +21.9 / +7.5 ps, shift +40.9 / +22.0 / +6.3 ps at SS / TT / FF | run11 |
| TX lanes against tx_fclk at the pins | within 50 ps | tx_fclk 11.4 and 11.9 ps after the lanes at SS, 3.4 and 3.7 ps at FF | run11 (runs/lane_skew.rst) |
| RX lanes, data delay to capture minus capture clock | within 50 ps | 13.1 ps at SS and 11.4 ps at FF, worst lane | run11 (runs/lane_skew.rst) |
| core_clk insertion and skew, SRAM clock pins included | 350 ps, 80 ps | 346.5 ps and 104.8 ps (miss) at SS; 257.3 ps and 92.9 ps (miss) at FF | run11 |
| rx_fclk insertion and skew, whole domain | 350 ps, 80 ps | 277.5 ps and 76.1 ps at SS; 210.4 ps and 66.8 ps at FF | run11 |
| rx_fclk at the capture flip-flops | 350 ps, 80 ps | 61.7 ps and 0.9 ps at SS; 35.8 ps and 0.9 ps at FF | run11 |
| tx_fclk insertion | 420 ps | 255.9 ps at SS, 141.7 ps at FF | run11 |
| clock-pin slew at TT (sign-off) | 60 ps | met (clocks passes) | run11 |
| slew at every pin (sign-off) | 320 ps | no pin over in either mode at any corner (electrical passes) | run11 |
| routing | no overflow, no violation | global route overflow 0; detailed route 0 violations, and 0 after the ECO's incremental routing | run11 |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | DRC: nothing outside the 18 rules that stock blocks break too, on the 238 windows drawn; LVS: every pin and port on its net (no device extraction in the kit) | run11 |
| equivalence, structure, crossings, size | pass | pass | run11 |
| static IR drop per rail, 3 mW a macro | 3% | 2.39% on VDD, 2.62% on VSS (estimate, since the SRAM power is Liberty's only) | run11 |
| latency from a sample's last lane bit to its buffer write | 12 core_clk cycles | presented within 8 cycles on every subframe marker (bench timestamp check), written within 4 more (RTL assertion) | bench, all runs |
| throughput, symbols classified a millisecond, lowest AxC | at least 42 | 42 | run11 (bench `workload`) |
| SLVT share | at most 25% of cells | 4.1% | run11 (scripts/check_floorplan.tcl) |
| utilization | 53% at the start | 56.9% over the L after placement, 58.2% final (fill left out) | run11 |
| cells | about 50,000 (limit 100,000) | 82,742 synthesized (miss against the plan), 104,611 final | run11 |
| bench, gate-level simulation, coverage (sign-off) | every run passes; 90% of lines and branches | pass, pass on both netlists, pass | run11 |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control logic | pass (one survivor in the FFT rotator's constant) | run11 |
| power on the workload | (reported) | 158.3 mW (estimate) | run11 |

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

Other targets: `make bench` runs every bench case on the RTL with Verilator, `make unit` the unit testbenches, `make cases` regenerates the test cases, `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco` (flavour swaps, core_clk skew swaps on the clock tree, delay cells ahead of the remaining hold endpoints with only their nets routed again, and swaps once more) and `gds` run the flow stages into `build/dss_slice/`, `make views` writes the hand-off views (LEF, Liberty at SS and FF, SDC by mode, netlist, SPEF, GDS) into `build/dss_slice/views/` and `make views-check` runs their three checks, and `make signoff` runs every stage, the sign-off command and the project's own checks: the four-state reset check (`scripts/xcheck.sh`), the scan shift through every chain (`scripts/scan_check.sh`), the clock and per-lane skew report at SS and FF (`scripts/clock_report.tcl`), and the floorplan, flavour-share and utilization check on the final database (`scripts/check_floorplan.tcl`). `make routed-image` draws the routing layers of the final GDS.

## Status

The RTL is frozen at commit 028a055, the last change to `rtl/`. It brings prefix trackers that average before they steer and test each measurement against the signal energy (doc/tracker_lock.rst), a corrected-error status (`status_ecc_corrected`, frame word 3 bit 15), the slot rule settled in the interface, and frames only while the timeline is valid. Synthesis of the frozen RTL gave 82,742 cells (synth-9). The twelve bench runs pass on it with `make bench` (990 checks, run on 028a055); doc/verification.rst describes them. The last mutant and coverage runs were made one commit before the final cases (28 of 30 mutants caught, 18 of 20 in control logic; 97.98% of lines and 96.30% of branches), and CI runs both from here on. A later change to the RTL needs a reason from a report, a review or a failing test.

The outline is fixed with the freeze. It was derived from 53% utilization of the synthesized area (11,129 um2 of cells and 34,596 um2 of macros):

| outline | value |
|---|---|
| width W | 401.328 um |
| height H | 286.740 um |
| bounding box | 115,077 um2 |
| L (bounding box less the W/2 x H/2 notch) | 86,308 um2 |

The design is one flat level, so the flat timing check across a hierarchy does not apply.

`make signoff` rebuilds the level from a clean checkout to GDS and then runs the sign-off command side by side with the hand-off views, the view checks and the project's own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv). The closure run and its sign-off are recorded in runs/route_and_hold_eco.rst and runs/signoff_run11.rst; `python3 scripts/lane_skew_report.py RUN COMMIT` writes runs/lane_skew.rst from the clock report of such a run. Open, and listed in `signoff/pending`:

- core_clk skew is 104.8 ps at SS and 92.9 ps at FF against 80 ps (run11), after four different trees (runs/clock_tree_*.rst). Its insertion, 346.5 ps at SS, meets the 350 ps limit. Since release 1.0 the flow has a skew ECO stage on the routed database (`5_2_skew`, runs/clock_skew_eco.rst), which swaps clock cells to slower flavours of the same footprint. With it, run12 reads 78.1 ps at SS and 75.3 ps at FF and the clock report passes. No full `make signoff` has run with the stage yet, so release 1.0 does not contain it.
- The NR tracker still locks falsely on LTE-only traffic in 19 of 120 held-out draws, and a technology more than about 5 dB below the other cannot lock (doc/tracker_lock.rst, doc/design_review.rst "Tracker review").
- The slice is 82,742 cells after synthesis against the plan's 50,000, mostly in the FFT multipliers and the trackers.
- The bench runs take 309 s together in the sign-off command, above the 40 s it recommends.
- The synchronizer MTBF rests on an assumed resolution time constant, since the kit gives none (doc/specification.rst).

Closed since release 1.0: the Liberty models' transmit window was 5.60 ps wider than the flat netlist's, so the Liberty view check failed. The models now carry the clock point that the lanes and tx_fclk share as an internal clock pin, and on run11's database the window agrees within 1.14 ps at SS and 0.26 ps at FF, so the three view checks pass (runs/views.rst).
