# Gokyo-CLIC

Gokyo-CLIC is the uplink cross-link interference canceller of a dynamic-TDD
gNB baseband SoC. It rebuilds a neighbor cell's downlink from its reference
waveform and subtracts it from eight receive antennas before the FFT: a
coarse search over ±512 samples, an early-late tracker steering a cubic
fractional-delay interpolator, a sign-error LMS channel estimate per antenna,
and an overlap-add reconstruction into one 256x64 SRAM per antenna. It is
one flat ASAP7 block at 1.0 GHz (core) and 491.52 MHz (front end), built with
OpenROAD-flow-scripts.

![Final layout, full run 2](runs/full2_final.png)

*Full run 2, the final layout (commit 978b359, runs/full2.rst): 491.6 x 98.3
um, routing on M1 to M7, the SRAM row along the south edge.*

**Status: not signed off.** The first complete run (runs/full2.rst) went from
a clean checkout through synthesis, scan, both clock trees, routing with no
DRC violation, GDS and the complete sign-off run, which ended SIGNOFF FAIL;
the sign-off run was repeated on that layout with amended constraints
(runs/full2b.rst).
Placement, routing, the grid, IR drop (1.60%), DRC, LVS, the
gate-level bench, equivalence, crossings, exceptions and the parasitics'
corners pass. Open are: slew on three 150 um fe_clk trunk wires (484.5 ps
against 320 ps), functional setup at SS (-7.9 ps on one scan input), shift-mode
hold on the core reset synchronizer (-27.2 ps at FF), clock slew at TT at one
group of port registers (62.3 ps against 60), the RTL-to-netlist comparison,
and the global-route capacitance estimate (63.6% of long nets within 15%,
90% needed). A scripted ECO on the routed database (flow/eco.tcl) was written for
the layout misses; its first trial stopped in detailed routing (runs/eco1.rst),
so it stands outside the flow for now.
Repeaters on clock wires over 35 um after the tree took the worst clock slew
there from 509.9 to 79.0 ps on full run 2's placement, but hold repair then
stopped at -105.9 ps on a scan link into a synchronizer (runs/cts_trials.rst),
so the tree stage is still that of full run 2. Every miss stands in
signoff/pending with its figure. The cell count is about
2.5 times the estimate of 50,000 (see the design review, N6), within the
sign-off ceiling of 1.5 times the planned 100,000.

**RTL freeze.** The RTL was frozen at commit 72292f4. The die computed from
its netlist, with every flop as a scan flop, at 52% starting utilization and
5:1 is 491.616 x 98.280 um (48,316 um2). One fix followed, to the pacer's
look-ahead for `ref_ready` (design review N7); it is in full run 3, and the
die is unchanged. A change to the RTL needs a new complete run.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Cleaned-sample rate | at least 983 Msps, no beat dropped | 983.04 Msps, none dropped | bench `test=workload` |
| Bench, bit-exact against the model | every run | 12 of 12 runs pass | `make bench`, CI |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches (4-state reset check passes as well) | `make coverage`, CI |
| Mutants | 85% of 30, 70% of 20 in control | see runs/mutants.rst | `make mutants`, CI |
| Cells | about 50,000 (estimate); at most 150,000 synthesized | 126,219 synthesized at LANES 8; 133,399 placed | full run 2 |
| Outline | 5:1 at 52% start | 491.616 x 98.280 um, 5.002:1, 51.83% start, 54.82% final | full run 2 |
| Scan | full scan, chains by clock, none ending on a synchronizer stage | 19,160 scan flops, 8 chains (730 on fe_clk, 2,629 to 2,642 on core_clk), shift simulation passes on the final netlist | full run 2 |
| SRAM clock lead at FF | at least 30 ps (review item R12) | 42.9 to 67.8 ps after the tree (placement estimate); hold at FF, SRAM pins included, +5.5 ps in sign-off | full runs 1 and 2 |
| fe_clk port registers | uplink and cleaned groups within 30 ps of their mean arrival | within 21 ps at SS and FF after the tree (placement estimate); not yet measured on the routed tree. Sign-off's port-skew check passes: the farthest of 138 fe_clk port registers is 58.5 / 63.6 / 71.4 ps from the mean at SS / TT / FF (its limit 101.7 ps), the last register of scan chain 0 | full runs 1 and 2 |
| Clock slew at the registers | 60 ps at TT | 62.3 ps at 8 of the 69 cleaned port registers | full run 2, sign-off |
| core_clk at SS | no negative slack | -7.9 ps, one scan input (func); TT +67.3, FF +117.4 ps | full run 2, sign-off |
| Hold at FF | no negative slack | func +5.5 ps; shift -27.2 ps, core reset synchronizer | full run 2, sign-off |
| Global route | no overflow | none, 17.0% of the resources | full run 2 |
| Detailed route | no DRC violation | 0 after 7 iterations; sign-off DRC 0 | full run 2 |
| Slew | Liberty and SDC limits | 86 pins over at SS, worst 484.5 ps on fe_clk trunks (limit 320) | full run 2, sign-off |
| SLVT share | at most 35% | 0% (SLVT withheld) | full run 2, final |
| Static IR drop | 2.5% per rail | 1.60% (11.2 mV) at 101.1 mW, workload at TT | full run 2, sign-off |
| Global-route against extracted capacitance | 90% of nets over 20 um within 15% | 63.6% of 7,703 | full run 2, `make check-capacitance` |
| Extracted WNS against each stage's margin | within the margin | met: route 2.9 ps reported against -7.9 ps extracted (loss 10.8, margin 25), global route 20.3 ps (loss 28.2, margin 40) | full run 2, sign-off repeated (runs/full2b.rst) |
| Clock slew | 90 ps in the SDC at every clock pin | 30 pins over at SS, worst 484.5 ps | full run 2, `make check-clock-slew` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; open slack, clocks, electrical, rtl; sdc failed on a 10 ns crossing bound since taken out (runs/full2b.rst) | full run 2 |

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
| `make synth` ... `make finish` | The flow stages (synth, floorplan, place, cts, grt, route, finish), each saved as a database in build/flow/ and redone only when the content of its inputs changes. `make eco` runs the scripted ECO on the routed database (flow/eco.tcl) into 5_4_eco.odb, a trial outside the chain to the final stage (runs/eco1.rst). |

Detailed routing takes about 75 minutes at `ROUTE_CORES=12` and peaks near
45 GB of memory (full run 2); on a 48 GB machine run nothing else beside it,
or give the machine swap.

The project's own checks:

| Command | Measures | Bad input |
|---|---|---|
| `make reset-check` | no control output unknown after reset, four-state (Icarus) | `make reset-check-bad`: a register reset removed |
| `make scan-check` | every scan chain shifts a pattern with its traced length and polarity (Verilator, final netlist) | `make scan-check-bad`: one chain cut |
| `make check-floorplan`, `make check-layout` | outline, utilization, macro row, pins, layers, scan flops and chains, SLVT share (at most 35%), on the placed and final layouts | `make check-floorplan-bad`, `make check-layout-bad`: an SRAM turned, a chain cut, an SLVT-heavy copy |
| `make check-clock-slew` | slew at every clock-tree pin against the SDC's clock-path limit, each corner and mode | `make check-clock-slew-bad`: a 20 ps limit |
| `make check-clock-slew-grt` | the same on the global-route database and its slow-corner parasitics, to judge a tree before detailed routing | as above |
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
