# Gokyo-CLIC

Gokyo-CLIC is the uplink cross-link interference canceller of a dynamic-TDD
gNB baseband SoC. It rebuilds a neighbor cell's downlink from its reference
waveform and subtracts it from eight receive antennas before the FFT: a
coarse search over ±512 samples, an early-late tracker steering a cubic
fractional-delay interpolator, a sign-error LMS channel estimate per antenna,
and an overlap-add reconstruction into one 256x64 SRAM per antenna. It is
one flat ASAP7 block at 1.0 GHz (core) and 491.52 MHz (front end), built with
OpenROAD-flow-scripts.

![Placement density after the clock tree, full run 1](runs/full1_cts.png)

*Full run 1 after the clock tree (commit 9002826, runs/full1.rst): 491.6 x
98.3 um, placement density, the SRAM row along the south edge.*

**Status: not signed off.** The RTL is frozen and passes its bench bit for
bit, with 100% line and 99.3% branch coverage. The first full run (runs/full1.rst)
has stitched the scan chains, built both clock trees with the SRAM clocks
leading their registers, and repaired setup and hold after the tree and after
global routing, which has no overflow; setup and hold meet the flow's margins
on global-route parasitics. Detailed routing, GDS and the complete sign-off
run have not been reached; every check that needs them stands in
signoff/pending. The cell count is about 2.5 times the estimate of 50,000
(see the design review, N6), within the sign-off ceiling of 1.5 times the
planned 100,000.

**RTL freeze.** The RTL is frozen as of commit 72292f4, the last change to
`rtl/`. The die computed from its netlist, with every flop as a scan flop, at
52% starting utilization and 5:1 is 491.616 x 98.280 um (48,316 um2). A change
to the RTL after the freeze needs a new complete run.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Cleaned-sample rate | at least 983 Msps, no beat dropped | 983.04 Msps, none dropped | bench `test=workload` |
| Bench, bit-exact against the model | every run | 12 of 12 runs pass | `make bench`, CI |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches (4-state reset check passes as well) | `make coverage`, CI |
| Mutants | 85% of 30, 70% of 20 in control | see runs/mutants.rst | `make mutants`, CI |
| Cells | about 50,000 (estimate); at most 150,000 synthesized | 126,220 synthesized at LANES 8 | full run 1, `signoff --only size` |
| Outline | 5:1 at 52% start | 491.616 x 98.280 um, 5.002:1, 51.83% | full run 1 |
| Scan | full scan, chains by clock, none ending on a synchronizer stage | 19,160 scan flops, 8 chains (730 on fe_clk, 2,629 to 2,642 on core_clk), shift simulation passes | full run 1, after the tree |
| SRAM clock lead at FF | at least 30 ps (review item R12) | 42.9 to 67.8 ps, placement estimate | full run 1, after the tree |
| fe_clk port registers | within 30 ps of the mean arrival | within 21 ps at SS and FF, placement estimate | full run 1, after the tree |
| core_clk at SS | no negative slack | +20.3 ps after global-route repair (flow margin 20 ps met) | full run 1, commit 3c68a99 |
| Hold at FF | no negative slack | +14.5 ps after global-route repair (flow margin 15 ps) | full run 1, commit 3c68a99 |
| Global route | no overflow | none, 17.0% of the resources | full run 1, commit 3c68a99 |
| SLVT share | at most 35% | 0% (SLVT withheld) | full run 1, placed |
| Static IR drop | 2.5% per rail | not run | |
| Global-route against extracted capacitance | 90% of nets over 20 um within 15% | not run (needs the final layout) | |
| Extracted WNS against each stage's margin | within the margin | not run (needs the sign-off run) | |
| Sign-off | SIGNOFF PASS | not run; the layout stops after global route | |

## Using the repository

You need the tools of the build machine: `signoff`, OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3. The project's sign-off
is the installed `signoff` command; only its SIGNOFF PASS counts as signed
off. What it does not measure, the project's own checks below measure, each
with a bad-input case that must fail.

| Command | What it does |
|---|---|
| `make ci` | The test command: model check, cases current, bench, mutants and coverage through `signoff`, the four-state reset check, the flow to placement with its checks, `signoff --early` on the placed design, and the floorplan checks. `.ci/run` calls it. |
| `make signoff` | The complete run: the layout to GDS, `signoff run` on both modes at every corner, and the project's own checks on the final layout (scripts/signoff.sh). Misses stand in signoff/pending. |
| `make model` | Writes the bench's cases from the reference model and checks the model. |
| `make bench`, `make mutants`, `make coverage` | The bench, its mutants and its line and branch coverage, through `signoff`. |
| `make setup` | Regenerates the technology set-up in flow/tech/generated/ from the kit. |
| `make synth` ... `make finish` | The flow stages (synth, floorplan, place, cts, grt, route, finish), each saved as a database in build/flow/ and redone only when the content of its inputs changes. |

The project's own checks:

| Command | Measures | Bad input |
|---|---|---|
| `make reset-check` | no control output unknown after reset, four-state (Icarus) | `make reset-check-bad`: a register reset removed |
| `make scan-check` | every scan chain shifts a pattern with its traced length and polarity (Verilator, final netlist) | `make scan-check-bad`: one chain cut |
| `make check-floorplan`, `make check-layout` | outline, utilization, macro row, pins, layers, scan flops and chains, SLVT share (at most 35%), on the placed and final layouts | `make check-floorplan-bad`, `make check-layout-bad`: an SRAM turned, a chain cut, an SLVT-heavy copy |
| `make check-clock-slew` | slew at every clock-tree pin against the SDC's clock-path limit, each corner and mode | `make check-clock-slew-bad`: a 20 ps limit |
| `make check-capacitance` | global-route against extracted capacitance, nets over 20 um, 90% within 15% | `make check-capacitance-bad`: global-route parasitics 25% high |
| `make check-margins` | each stage's reported WNS against the sign-off run's extracted WNS, within the stage's margin | `make check-margins-bad`: a stage 100 ps better than the layout |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `gokyo_clic` |
| tb/ | the self-checking bench, the reset-check and scan-shift benches, and the bench models of the kit's ICG and SRAM |
| model/ | the bit-exact reference model, its check, and the case generator |
| tests/cases/ | generated bench cases and the bad-input cases of the own checks |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS configuration, hooks, flow-only constraints, and the technology set-up with its generator |
| scripts/ | the project's own checks, the CI steps and the sign-off run |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |
