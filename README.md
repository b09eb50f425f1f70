# TARWEED-DSS slice

TARWEED-DSS is one slice of a fronthaul test instrument ASIC: an LTE/NR dynamic spectrum sharing analyzer for one 4T4R radio under test. Four antenna-carrier streams of 16-bit IQ at 30.72 Msps arrive from the die-to-die PHY on a forwarded-clock DDR link. The slice tracks the LTE and NR symbol timing of each stream from its cyclic prefixes, transforms every LTE and NR symbol in one shared 2,048/1,024-point FFT, classifies every resource block of every symbol by its energy and its reference-signal correlation, and sends occupancy counts on two DDR transmit lanes. It is one flat level, `dss_slice`, in ASAP7 at 1,105.92 MHz with 19 SRAM macros, on an L-shaped outline around the PHY's notch.

![routed layout](runs/images/routed.png)

The design is **not signed off**. The table gives each target of the specification against the figure of the last full run (run signoff-5, recorded in runs/signoff.csv), unless another run is named.

@@TABLE@@

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, units, memories, clocks, resets, floorplan and the derivation of the main sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, lane and frame formats, registers, classification rule, ordering where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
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

The RTL is frozen at commit 56a6dc4, the last change to `rtl/`. At the freeze the eleven bench runs cover 98.1% of the lines and 96.5% of the branches, and CI runs the coverage check from here on. A later change to the RTL needs a reason from a report, a review or a failing test.

The outline is fixed with the freeze. It was derived from 53% utilization of the synthesized area (11,129 um2 of cells and 34,596 um2 of macros):

| outline | value |
|---|---|
| width W | 401.328 um |
| height H | 286.740 um |
| bounding box | 115,077 um2 |
| L (bounding box less the W/2 x H/2 notch) | 86,308 um2 |

The design is one flat level, so the flat timing check across a hierarchy does not apply.

`make signoff` rebuilds the level from a clean checkout to GDS and runs the sign-off command and the project's own checks. The last full run and its misses are in runs/full_signoff.rst. Open, and listed in `signoff/pending` where the sign-off command judges them:

@@OPEN@@
- The prefix trackers, implemented exactly as the specification states, seldom lock on DSS traffic where LTE and NR share a symbol at equal power (doc/design_review.rst, case S5). The test cases draw each symbol's data until the measured peaks fall on the symbol boundary, so the bench does not show this weakness. Cases S6 to S8 list a bench gap, an observability gap and a wording question found by the mutant work.
- The slice is 75,277 cells after synthesis against the plan's 50,000, mostly in the FFT multipliers and the trackers.
- The bench runs take about 114 s of CPU together, above the 40 s the sign-off command recommends.
- The synchronizer MTBF rests on an assumed resolution time constant, since the kit gives none (doc/specification.rst).
