# Gokyo-CLIC

Gokyo-CLIC is the uplink cross-link interference canceller of a dynamic-TDD
gNB baseband SoC. It rebuilds a neighbor cell's downlink from its reference
waveform and subtracts it from eight receive antennas before the FFT: a
coarse search over ±512 samples, an early-late tracker steering a cubic
fractional-delay interpolator, a sign-error LMS channel estimate per antenna,
and an overlap-add reconstruction into one 256x64 SRAM per antenna. It is
one flat ASAP7 block at 1.0 GHz (core) and 491.52 MHz (front end), built with
OpenROAD-flow-scripts.

![Placement density of trial 3](runs/trial3_place.png)

*Trial 3, placed (commit 72292f4): 492 x 98 um, placement density, the SRAM
row along the south edge.*

**Status: not signed off.** The RTL is complete and passes its bench bit for
bit; the flow reaches detailed placement, where `func` timing at SS is within
5% of the period. Clock trees, scan stitching, routing, GDS and the complete
sign-off run are not built yet. The cell count is about 2.5 times the
estimate of 50,000 (see doc/design_review.rst, N6).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Cleaned-sample rate | at least 983 Msps, no beat dropped | 983.04 Msps, none dropped | bench `test=workload`, commit 5b02717 |
| Bench, bit-exact against the model | every run | 12 of 12 runs pass | `make bench`, commit 72292f4 |
| Mutants | 85% of 30, 70% of 20 in control | see runs/mutants.rst | `make mutants` |
| Cells | about 50,000 (estimate) | 126,227 synthesized at LANES 8 (open) | trial 3 |
| Outline | 5:1 at 52% start | 491.616 x 98.280 um, 5.002:1, 51.83% | trial 3 |
| core_clk at SS, placed | WNS at least -50 ps (trial target) | -7.4 ps | trial 3 |
| fe_clk at SS, placed | WNS at least -100 ps (trial target) | no failing endpoint | trial 3 |
| Hold at FF, placed | not negative after hold repair | -15.8 ps before repair | trial 3 |
| Setup uncertainty, derates, port budgets | as the specification | in constraints/, held by `signoff --early` | CI |
| Signal layers | M1 to M7; M8, M9 power only | set in the flow; held by the floorplan check | CI |
| SLVT share | at most 35% | 0% (SLVT withheld) | trial 3 |
| Static IR drop | 2.5% per rail | not run | |
| Global-route against extracted capacitance | 90% of nets over 20 um within 15% | not run | |
| Extracted WNS against each stage's margin | within the margin | not run | |
| Sign-off | SIGNOFF PASS | not run | |

## Using the repository

You need the tools of the build machine: `signoff`, OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3. The project's sign-off
is the installed `signoff` command; only its SIGNOFF PASS counts as signed
off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model check, cases current, bench and mutants, the flow to placement, `signoff --early` on the placed design, and the floorplan checks. `.ci/run` calls it. |
| `make model` | Writes the bench's cases from the reference model and checks the model. |
| `make bench` | Runs the bench through `signoff`. |
| `make setup` | Regenerates the technology set-up in flow/tech/generated/ from the kit. |
| `make synth`, `make floorplan`, `make place` | The flow stages, each saved as a database in build/flow/ and redone only when its inputs change. |
| `make signoff` | The complete sign-off run; fails today, since the layout stops at placement. |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `gokyo_clic` |
| tb/ | the self-checking bench and the bench models of the kit's ICG and SRAM |
| model/ | the bit-exact reference model, its check, and the case generator |
| tests/cases/ | generated bench cases and the floorplan check's bad-input case |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS configuration, hooks, and the technology set-up with its generator |
| scripts/ | the project's own checks and the CI steps |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |
