# Gokyo-CLIC

Gokyo-CLIC is the uplink cross-link interference canceller of a dynamic-TDD
gNB baseband SoC. It rebuilds a neighbor cell's downlink from its reference
waveform and subtracts it from eight receive antennas before the FFT: a
coarse search over ±512 samples, an early-late tracker steering a cubic
fractional-delay interpolator, a sign-error LMS channel estimate per antenna,
and an overlap-add reconstruction into one 256x64 SRAM per antenna. It is
one flat ASAP7 block at 1.0 GHz (core) and 491.52 MHz (front end), built with
OpenROAD-flow-scripts.

![Final layout, full run 7](runs/full7_final.png)

*Full run 7, the final layout (commit 67e099b, runs/full7.rst): 491.6 x 98.3
um, routing on M1 to M7, the SRAM row along the south edge.*

**Release 1.0, not signed off.** Release 1.0 is commit 1b0b911, built by full
run 5 (runs/full5.rst). Full run 7 is the closing run of the flow work: a fresh
clone of commit 67e099b built from an empty build folder by `make signoff`
(runs/full7.rst). It repeated full run 6 (commit cb7a184) and full run 5: the
final DEF and netlist are byte for byte the same, and every figure below comes
from it. The sign-off command gave SIGNOFF PASS, with all 28 of its checks
passing in both modes at SS, TT and FF, and the same run wrote the hand-off
views (runs/handoff_views.rst, made on full run 7). One of the project's own
checks fails, so the block is not signed off: the global-route capacitance
estimate is within 15% of the extracted capacitance on 67.6% of the nets over
20 um, and 90% is needed. Neighbour density and the estimate's pin stubs put
most nets outside the band (runs/cap_breakdown.rst). Three table attempts
moved the figure by under 6 points. The global-route stage now writes its
parasitics from the project's own model, with the stubs cut and a capacitance
per um from the density along each net (runs/grt_capacitance.rst,
runs/cap_density.rst). Fitted on full run 7 it puts 87.5% of the nets in the
band. The global-route stage rerun with it from full run 7's tree database,
then routed and signed off, gave 87.0% on its own extraction, which the model
was not fitted on, with functional setup +33.3 ps at SS. No complete run has
used it yet. The item stays in signoff/pending. `signoff run --release` on
full run 5's build gave SIGNOFF PASS, with 29 checks, the record of
runs/signoff.csv among them; full runs 6 and 7 wrote the same
runs/signoff.csv. Commits after 67e099b change the ECO stage's path with new
wires, which a database with nothing to fix, as in full run 7, never takes,
the global-route stage's parasitics, the hand-off views and the documents.

Closed on these runs: slack in both modes at every corner (functional setup
+24.1 ps at SS, the shift-mode reset crossing +79.9 ps, hold +9.9 ps), the
register clock slew at TT (29.7 ps against 60), the port register skew
(core_clk 15.5 ps against 50), the stage margins, RTL against the final
netlist, DRC, LVS and IR drop (1.60%). Detailed routing peaks at 37.5 GB
(42.2 GB before jemalloc). The ECO stage repairs with threshold-voltage swaps,
sizing and buffering, and routes the changed nets with every other net held
as special wiring, in rounds that free a held net the router cannot route
around and block the spot of any violation that a check in a fresh session
finds (runs/eco5.rst). On full run 5's routed database with its test
settings, a hold repair (16 buffers, 32 nets) came out clean in two rounds
and a setup repair (35 swaps and 7 cells sized up beside the north ports) in
four, and sign-off's routing, DRC, LVS and slack checks passed on both layouts.
Two runs of each case from the same input gave byte-equal databases, equal to
the layouts that were signed off (runs/eco6.rst). Open besides the
capacitance: the review items T1, T3, T7 and T9
(doc/design_review.rst). The cell count is about 2.5 times the estimate of
50,000 (design review N6), within the sign-off ceiling of 1.5 times the
planned 100,000.

**RTL freeze.** The RTL was frozen at commit 72292f4. The die computed from
its netlist, with every flop as a scan flop, at 52% starting utilization and
5:1 is 491.616 x 98.280 um (48,316 um2). One fix followed, to the pacer's
look-ahead for `ref_ready` (design review N7); it is in full runs 3 to 5, and the
die is unchanged. A change to the RTL needs a new complete run.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Cleaned-sample rate | at least 983 Msps, no beat dropped | 983.04 Msps, none dropped | bench `test=workload` |
| Bench, bit-exact against the model | every run | 12 of 12 runs pass (16 of 16 items) | `make bench`, CI |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches (4-state reset check passes as well) | `make coverage`, CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 15 of 20 (runs/mutants.rst) | full run 7, CI |
| Cells | about 50,000 (estimate); at most 150,000 synthesized | 126,285 synthesized at LANES 8; 129,647 placed | full run 7 |
| Outline | 5:1 at 52% start | 491.616 x 98.280 um, 5.002:1, 51.79% start, 54.42% final | full run 7 |
| Scan | full scan, chains by clock, none ending on a synchronizer stage | 19,132 scan flops, 8 chains (730 on fe_clk, 2,625 to 2,638 on core_clk), shift simulation passes on the final netlist | full run 7 |
| SRAM clock lead at FF | at least 30 ps (review item R12) | not met in the tree: 22.2 ps at least on the final layout (`make report-sram-lead`), under 30 ps on six SRAMs; the hazard is timed instead, and hold into every SRAM pin at FF keeps 30.5 ps or more (doc/design_review.rst, R12) | full run 7 |
| fe_clk port registers | uplink and cleaned groups within 30 ps of their mean arrival | within 3.9 ps at SS and FF on the final layout | full run 7, `make check-port-balance` |
| Clock slew at the registers | 60 ps at TT | 29.7 ps | full run 7, sign-off |
| core_clk at SS | no negative slack | +24.1 ps (func), +79.9 ps (shift); TT +161.1, FF +207.4 ps | full run 7, sign-off |
| Hold at FF | no negative slack | +9.9 ps in both modes | full run 7, sign-off |
| Port register skew | sign-off limits | core_clk 15.5 ps at SS against 50 (15.2 TT, 14.8 FF); fe_clk 18.1 ps against 101.7 | full run 7, sign-off |
| Global route | no overflow | none, 17.06% of the resources | full run 7 |
| Detailed route | no DRC violation | 0 after 7 iterations; sign-off DRC 0; 6,568 s at 8 threads, 37.5 GB peak | full run 7 |
| Slew | Liberty and SDC limits | none over (worst 281.0 ps against 320 at SS) | full run 7, sign-off |
| Clock slew | 90 ps in the SDC at every clock pin | 86.3 ps at SS, 74.3 at TT, 77.8 at FF | full run 7, `make check-clock-slew` |
| SLVT share | at most 35% | 0% (SLVT withheld) | full run 7, final |
| Static IR drop | 2.5% per rail | 1.60% (11.2 mV) on VSS, 1.42% on VDD, at 103.5 mW (the drop analysis's figure, each SRAM counted twice; 80.8 mW with each SRAM once), workload at TT | full run 7, sign-off |
| Global-route against extracted capacitance | 90% of nets over 20 um within 15% | missed: 67.6% of 7,589 with the layer table; with the model now in the flow, 87.0% of 7,598 on the global-route stage rerun from full run 7's tree, routed (runs/grt_capacitance.rst) | full run 7, `make check-capacitance` |
| Extracted WNS against each stage's margin | within the margin | met: largest loss 1.8 ps (global route, func) against 75 ps | full run 7, `make check-margins` |
| RTL against the final netlist | proved equal | 19,222 of 19,224 registers proved, 2 by random cycles | full run 7, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (runs/full7.rst) | full run 7 |

| Power on the workload at TT (full run 7) | mW |
|---|---|
| Clock network, registers, other logic | 19.3, 15.9, 21.5 |
| Eight SRAMs at the specification's 3 mW each | 24.0 |
| Block total, each SRAM counted once | 80.8 |
| Given to the IR-drop analysis (sign-off `power_mw`: each SRAM at its view's pin power plus 3 mW) | 103.5 |

The hand-off views of full run 7 (`make handoff`, runs/handoff_views.rst) hold
a late and an early Liberty model at SS, TT and FF whose arcs carry the
block's derates (within 0.15 ps of the flat timing; the target fails beyond
0.5 ps), and stand-alone SDC for each mode and corner that give sign-off's
port slack within 0.01 ps.

## Using the repository

You need the tools of the build machine: `signoff`, OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3. The route and ECO stages
also need jemalloc (Debian package libjemalloc2). The project's sign-off
is the installed `signoff` command; only its SIGNOFF PASS counts as signed
off. What it does not measure, the project's own checks below measure, each
with a bad-input case that must fail.

| Command | What it does |
|---|---|
| `make ci` | The test command: model check, cases current, bench, mutants and coverage through `signoff`, the four-state reset check, the flow to global placement with a plain legalization (`make ci-place`, in build/flow/results/asap7/gokyo_clic/ci/) and its checks, `signoff --early` on that design, and the floorplan checks. `.ci/run` calls it; a clean clone takes 16 to 18 minutes (runs/ci_time.rst). |
| `make signoff` | The complete run: the layout to GDS, `signoff run` on both modes at every corner, the hand-off views (`make handoff`: GDS, LEF, Liberty at SS, TT and FF for late and early analysis, netlists, SPEF, stand-alone SDC per mode and corner, power table, in build/handoff), and the project's own checks on the final layout (scripts/signoff.sh). Misses stand in signoff/pending. |
| `make handoff-bad` | Gives the hand-off checks four bad inputs (tests/cases/handoff), each of which must fail. |
| `make model` | Writes the bench's cases from the reference model and checks the model. |
| `make bench`, `make mutants`, `make coverage` | The bench, its mutants and its line and branch coverage, through `signoff`. |
| `make setup` | Regenerates the technology set-up in flow/tech/generated/ from the kit. `make calibrate-rc` fits the layer table's near-neighbour weight (0.56 in the generator) on a routed run's global-route database against its extraction. |
| `make fit-grt-capacitance FIT_RUN=...` | Fits the global-route capacitance model (flow/grt_parasitics.py) on a routed run's global-route database against its extraction, and writes flow/tech/generated/grt_capacitance.tsv. `make cap-breakdown` and then `make model-breakdown` split each long net's error into its causes. |
| `make report-sram-lead` | The SRAM clock lead of review item R12 on the final layout at FF, per SRAM over the hold paths into its pins; exits non-zero while a path leads by less than 30 ps. A report, not one of the checks below. |
| `make synth` ... `make finish` | The flow stages (synth, floorplan, place, cts, grt, route, finish), each saved as a database in build/flow/ and redone only when the content of its inputs changes. `make eco` runs the scripted ECO on the routed database (flow/eco.tcl) between routing and the final stage: it repairs what is still missed by threshold-voltage swaps, sizing and buffering, and routes the changed nets with every other net held as it is, in rounds (runs/eco5.rst). `GOKYO_ECO_HOLD_MARGIN` and `GOKYO_ECO_SETUP_MARGIN` (ps) ask it for more slack than sign-off does, to test it on a clean database. |

The route step took 108 to 115 minutes at the default of 8 threads on the
15-core build machine (6,495 to 6,894 s in full runs 5 to 7), and peaked at
37.5 GB with jemalloc (full run 7) and 42.2 GB without it (full run 5). It is
most of a complete run, which took about four hours there, and a slower
machine takes longer. Keep other large jobs off a 48 GB machine while it runs.

The project's own checks:

| Command | Measures | Bad input |
|---|---|---|
| `make reset-check` | no control output unknown after reset, four-state (Icarus) | `make reset-check-bad`: a register reset removed |
| `make scan-check` | every scan chain shifts a pattern with its traced length and polarity (Verilator, final netlist) | `make scan-check-bad`: one chain cut |
| `make check-floorplan`, `make check-layout` | outline, utilization, macro row, pins, layers, scan flops and chains, SLVT share (at most 35%), on the placed and final layouts | `make check-floorplan-bad`, `make check-layout-bad`: an SRAM turned, a chain cut, an SLVT-heavy copy |
| `make check-clock-slew` | slew at every clock-tree pin against the SDC's clock-path limit, each corner and mode | `make check-clock-slew-bad`: a 20 ps limit |
| `make check-clock-slew-grt` | the same on the global-route database and its slow-corner parasitics, to judge a tree before detailed routing | as above |
| `make check-port-balance` | each front-end port register group's clock arrivals within 30 ps of the group's mean, slow and fast corners | `make check-port-balance-bad`: a 1 ps limit |
| `make check-capacitance` | global-route against extracted capacitance, nets over 20 um, 90% within 15% | `make check-capacitance-bad`: global-route parasitics 25% high; `make check-grt-parasitics-bad`: an estimate with a resistor off its layer code, and the model without one loaded net |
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
