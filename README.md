# Gokyo-CLIC

Gokyo-CLIC is the uplink cross-link interference canceller of a dynamic-TDD
gNB baseband SoC. It rebuilds a neighbor cell's downlink from its reference
waveform and subtracts it from eight receive antennas before the FFT: a
coarse search over ±512 samples, an early-late tracker steering a cubic
fractional-delay interpolator, a sign-error LMS channel estimate per antenna,
and an overlap-add reconstruction into one 256x64 SRAM per antenna. It is
one flat ASAP7 block at 1.0 GHz (core) and 491.52 MHz (front end), built with
OpenROAD-flow-scripts.

![Final layout, full run 4](runs/full4_final.png)

*Full run 4, the final layout (commit 5583eb3, runs/full4.rst): 491.6 x 98.3
um, routing on M1 to M7, the SRAM row along the south edge.*

**Status: not signed off.** The latest complete run (runs/full4.rst) went from
a clean clone with an empty build folder through synthesis, scan, both clock
trees, routing with no DRC violation, GDS, the sign-off run and the project's
own checks. Sign-off gave SIGNOFF FAIL on one item: a single register clock
pin of 19,132 (``g_slice[2].u_slice/u_fir/update_word[5]``) at 69.9 ps of
clock slew at TT, against 60 ps. It is now listed in signoff/pending. Every
other check passes, among them slack in both modes at every corner (functional
setup +22.9 ps at SS, the shift-mode reset crossing +75.1 ps, hold +6.0 ps),
the port register skew (core_clk 20.6 ps against 50), the RTL comparison,
DRC, LVS and IR drop (1.60%). Of the own checks, only the global-route
capacitance estimate fails (67.9% of long nets within 15%, 90% needed), with
its causes in runs/cap_breakdown.rst. The cell count is about 2.5 times the
estimate of 50,000 (see the design review, N6), within the sign-off ceiling of
1.5 times the planned 100,000.

**RTL freeze.** The RTL was frozen at commit 72292f4. The die computed from
its netlist, with every flop as a scan flop, at 52% starting utilization and
5:1 is 491.616 x 98.280 um (48,316 um2). One fix followed, to the pacer's
look-ahead for `ref_ready` (design review N7); it is in full runs 3 and 4, and the
die is unchanged. A change to the RTL needs a new complete run.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Cleaned-sample rate | at least 983 Msps, no beat dropped | 983.04 Msps, none dropped | bench `test=workload` |
| Bench, bit-exact against the model | every run | 12 of 12 runs pass (16 of 16 items) | `make bench`, CI |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches (4-state reset check passes as well) | `make coverage`, CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 15 of 20 (runs/mutants.rst) | full run 4, CI |
| Cells | about 50,000 (estimate); at most 150,000 synthesized | 126,285 synthesized at LANES 8; 129,698 placed | full run 4 |
| Outline | 5:1 at 52% start | 491.616 x 98.280 um, 5.002:1, 51.79% start, 54.43% final | full run 4 |
| Scan | full scan, chains by clock, none ending on a synchronizer stage | 19,132 scan flops, 8 chains (730 on fe_clk, 2,625 to 2,638 on core_clk), shift simulation passes on the final netlist | full run 4 |
| SRAM clock lead at FF | at least 30 ps (review item R12) | 40.0 to 60.5 ps after the tree (placement estimate, against the slice's register mean); hold at FF, SRAM pins included, passes in sign-off | full run 4 |
| fe_clk port registers | uplink and cleaned groups within 30 ps of their mean arrival | within 6.9 ps at SS and FF on the final layout | full run 4, `make check-port-balance` |
| Clock slew at the registers | 60 ps at TT | missed: 69.9 ps at one register pin, all others within | full run 4, sign-off |
| core_clk at SS | no negative slack | +22.9 ps (func), +75.1 ps (shift); TT +159.5, FF +213.0 ps | full run 4, sign-off |
| Hold at FF | no negative slack | +6.0 ps in both modes | full run 4, sign-off |
| Port register skew | sign-off limits | core_clk 20.6 ps at SS against 50 (20.2 TT, 19.7 FF); fe_clk 18.1 ps against 101.7 | full run 4, sign-off |
| Global route | no overflow | none, 17.03% of the resources | full run 4 |
| Detailed route | no DRC violation | 0 after 7 iterations; sign-off DRC 0; 6,719 s at 8 threads, 42.3 GB peak | full run 4 |
| Slew | Liberty and SDC limits | none over (worst 295.8 ps against 320 at SS) | full run 4, sign-off |
| Clock slew | 90 ps in the SDC at every clock pin | 85.5 ps at SS, 74.5 at TT, 78.0 at FF | full run 4, `make check-clock-slew` |
| SLVT share | at most 35% | 0% (SLVT withheld) | full run 4, final |
| Static IR drop | 2.5% per rail | 1.60% (11.2 mV) on VSS, 1.42% on VDD, at 103.5 mW, workload at TT | full run 4, sign-off |
| Global-route against extracted capacitance | 90% of nets over 20 um within 15% | missed: 67.9% of 7,623 | full run 4, `make check-capacitance` |
| Extracted WNS against each stage's margin | within the margin | met: largest loss 3.0 ps (global route, func) against 75 ps | full run 4, `make check-margins` |
| RTL against the final netlist | proved equal | 19,222 of 19,224 registers proved, 2 by random cycles | full run 4, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on one item, the TT clock slew at one pin, now listed (runs/full4.rst) | full run 4 |

## Using the repository

You need the tools of the build machine: `signoff`, OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3. The project's sign-off
is the installed `signoff` command; only its SIGNOFF PASS counts as signed
off. What it does not measure, the project's own checks below measure, each
with a bad-input case that must fail.

| Command | What it does |
|---|---|
| `make ci` | The test command: model check, cases current, bench, mutants and coverage through `signoff`, the four-state reset check, the flow to global placement with a plain legalization (`make ci-place`, in build/flow/results/asap7/gokyo_clic/ci/) and its checks, `signoff --early` on that design, and the floorplan checks. `.ci/run` calls it; a clean clone takes about 18 minutes (runs/ci_time.rst). |
| `make signoff` | The complete run: the layout to GDS, `signoff run` on both modes at every corner, the hand-off views (`make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, in build/handoff), and the project's own checks on the final layout (scripts/signoff.sh). Misses stand in signoff/pending. |
| `make model` | Writes the bench's cases from the reference model and checks the model. |
| `make bench`, `make mutants`, `make coverage` | The bench, its mutants and its line and branch coverage, through `signoff`. |
| `make setup` | Regenerates the technology set-up in flow/tech/generated/ from the kit. `make calibrate-rc` fits the layer table's near-neighbour weight (0.56 in the generator) on a routed run's global-route database against its extraction. |
| `make synth` ... `make finish` | The flow stages (synth, floorplan, place, cts, grt, route, finish), each saved as a database in build/flow/ and redone only when the content of its inputs changes. `make eco` runs the scripted ECO on the routed database (flow/eco.tcl) into 5_4_eco.odb, outside the chain to the final stage (runs/eco2.rst): Vt swaps on its own extraction work, and its incremental detailed route of new wires does not yet come out clean. |

Detailed routing took 112 minutes at the default of 8 threads and peaked at
42.3 GB (full run 4); 12 threads took 70 minutes and 44.9 GB (full run 3). On a
48 GB machine run nothing else beside it, or give the machine swap.

The project's own checks:

| Command | Measures | Bad input |
|---|---|---|
| `make reset-check` | no control output unknown after reset, four-state (Icarus) | `make reset-check-bad`: a register reset removed |
| `make scan-check` | every scan chain shifts a pattern with its traced length and polarity (Verilator, final netlist) | `make scan-check-bad`: one chain cut |
| `make check-floorplan`, `make check-layout` | outline, utilization, macro row, pins, layers, scan flops and chains, SLVT share (at most 35%), on the placed and final layouts | `make check-floorplan-bad`, `make check-layout-bad`: an SRAM turned, a chain cut, an SLVT-heavy copy |
| `make check-clock-slew` | slew at every clock-tree pin against the SDC's clock-path limit, each corner and mode | `make check-clock-slew-bad`: a 20 ps limit |
| `make check-clock-slew-grt` | the same on the global-route database and its slow-corner parasitics, to judge a tree before detailed routing | as above |
| `make check-port-balance` | each front-end port register group's clock arrivals within 30 ps of the group's mean, slow and fast corners | `make check-port-balance-bad`: a 1 ps limit |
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
| doc/ | specification, interface, design review, integration notes, flow guide |
| runs/ | run table and run records |
