# Gokyo-CLIC

Gokyo-CLIC is the uplink cross-link interference canceller of a dynamic-TDD
gNB baseband SoC. It rebuilds a neighbor cell's downlink from its reference
waveform and subtracts it from eight receive antennas before the FFT: a
coarse search over ±512 samples, an early-late tracker steering a cubic
fractional-delay interpolator, a sign-error LMS channel estimate per antenna,
and an overlap-add reconstruction into one 256x64 SRAM per antenna. It is
one flat ASAP7 block at 1.0 GHz (core) and 491.52 MHz (front end), built with
OpenROAD-flow-scripts.

![Final layout, full run 11](runs/full11_final.png)

*Full run 11, the final layout (commit 732992e, runs/full11.rst): 491.6 x 98.3
um, routing on M1 to M7, the SRAM row along the south edge.*

**Full run 11 is the complete run of this tree.** The commits after release 1.2 repair
seven faults of its RTL, found by verification against the specification,
and raise the technology set-up's per-layer RC table and placement estimates
to at least the platform's figures. Full run 11 built this RTL and set-up by
`make signoff` from a fresh clone with an empty build folder, from synthesis
to GDS in the die of the RTL freeze (runs/full11.rst). The sign-off command
gave SIGNOFF PASS with all 28 of its checks passing in both modes at SS, TT
and FF. Of the project's own checks, two fail, each a listed miss (below and
in signoff/pending), so the block as a whole is not signed off. Every layout,
timing, power and sign-off figure below comes from full run 11 unless a row
names another run. Full run 10, the first run of this RTL, solved a new die
from the grown netlist and failed the sign-off goal on die area and the hold
floor (runs/full10.rst). The floorplan now keeps the frozen die, and the ECO
stage buffers hold endpoints that its repair leaves under the target.

The repairs, each with a bench scenario that fails on the RTL of 9c808ac and
passes now (tb/runs.txt):

| Fault in release 1.2 | Repair | Scenario |
|---|---|---|
| An enable whose round 0 came within a few cycles of a register write kept the previous epoch's D and MU | the enable loads the offsets from the operating values it takes; a register write holds the pacer only before an enable | `track_wrap`, timed enables |
| Every accepted block header dropped the previous block's samples from the sample history | the gap to a new block is taken from the newest entry's index at the accepted header | `search`, history_search |
| A released word could reach the slices later than the 20 cycles that they accept (long search-step windows at LANES 32, skipped transfers after a pause, a tick among register writes and a header) | windows open at their tick and close by the ninth cycle after it (48th during a search); rounds without a tap update no longer wait for the FIR | `search` skip_search (LANES 32), `gap` skip_burst, `packets` header_at_tick |
| At LANES 32 with ANT_SEL 7 the search result missed the tracker's deadline | the peak search sweeps two lanes a cycle | `search` far_antenna_search (LANES 32) |
| Skipped samples ahead of a timed-out window counted as late | the late range has a lower end at t - 2 of its window | `deadline`, skipped_after_timeout |
| After a late sample, `ref_ready` took the next sample before its window | the late flags ignore a new range until its distances follow it | `deadline`, late_second_sample |
| A core reset alone after an uplink overflow set `st_timing_lost` | the overflow pulse synchronizer emits no pulse across a reset of either side | `timing_lost`, core_reset_after_overflow |

The LANES 32 scenarios run in `make lanes32` (CI), on a copy of the RTL with
`LANES` = 32, because the bench builds the default of 8.

Two requirements are listed as misses in signoff/pending. The tracking loop,
from the discriminator to the interpolator's new phase, is bounded at 8
cycles, and a result takes 33 to 126 core cycles from the discriminator
register to the window that first takes its phase (`make loop-latency` in
full run 11's own checks, 200 results in the twelve bench runs; 33 to 49 at
the full uplink load on the RTL of 99169c7), because it waits for the word E'
at which the specification makes it take effect (design review S4). The
global-route capacitance estimate is within 15% of the extracted capacitance
on 86.9% of the 7,863 nets over 20 um, and 90% is needed. Three attempts have
been made (the layer table, the stubs and gcell usage in the estimate, and
further density features, fitted on full run 7), and what limits the figure
is how the detailed router fills the tracks inside a gcell, which the global
route does not decide (runs/cap_density.rst).

Closed on full run 11: slack in both modes at every corner (functional setup
+45.7 ps at SS, the shift-mode reset crossing +150.2 ps, hold +8.1 ps at FF),
the sign-off goals (the die of the RTL freeze, 48,316 um2), the register
clock slew at TT (52.6 ps against 60), the port register skew (core_clk 27.1
ps against 50), the stage margins and the hold floor, the release 1.2 targets
on hold buffers, cell area and power, RTL against the final netlist, DRC, LVS
and IR drop (1.60%). The ECO stage found nothing to fix. Open besides the two
misses: the review items T1 and T9, and R12's lead, which is not met in the
tree (6.9 ps at least) and whose hazard is timed instead (doc/design_review.rst). The
cell count is about 2.5 times the estimate of 50,000 (design review N6),
within the sign-off ceiling of 1.5 times the planned 100,000.

**Earlier releases.** Release 1.2 is commit 9c808ac (full run 9,
runs/full9.rst), release 1.1 commit fac35d4 (full run 8, runs/full8.rst), and
release 1.0 commit 1b0b911 (full run 5, runs/full5.rst). Release 1.2 recovered area and
power at the same RTL and floorplan: the tree and global-route stages repair
hold to 12 ps (runs/stage_loss.rst), the tree stage stitches the scan chains
in the tree's leaf order and sizes each leaf buffer to its load
(runs/tree_power.rst), and the ECO stage times and repairs the shift mode as
well (runs/eco7.rst, runs/eco8.rst). Against full run 8 it held 2,553 hold
buffers instead of 8,178, 17,959 um2 of cells instead of 19,151, and drew
71.94 mW at TT with each SRAM once instead of 80.77. Those three figures are
the release 1.2 targets in the table below.

**RTL freeze.** The RTL was frozen at commit 72292f4. The die computed from
its netlist, with every flop as a scan flop, at 52% starting utilization and
5:1 is 491.616 x 98.280 um (48,316 um2). One fix followed, to the pacer's
look-ahead for `ref_ready` (design review N7); it is in full runs 3 to 11. The
seven repairs above followed release 1.2 (commits 8674dd3, b7f9c22 and
0f84957) and are in full runs 10 and 11. The flow keeps the frozen die
(`FROZEN_DIE` in flow/config.mk), which the repaired netlist fills to 52.52% at
the start. A change to the RTL needs a new complete run.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Cleaned-sample rate | at least 983 Msps, no beat dropped | 983.04 Msps, none dropped | bench `test=workload` |
| Bench, bit-exact against the model | every run | 12 of 12 runs pass (16 of 16 items), and the LANES 32 search run | `make bench`, `make lanes32`, CI, this tree |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches (4-state reset check passes as well) | `make coverage`, CI, this tree |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 (29 of 30, 15 of 20 on release 1.2; runs/mutants.rst) | full run 11, sign-off |
| Tracking loop, discriminator to the interpolator's new phase | at most 8 core cycles | missed: 33 to 126, 200 results (33 to 49 at the full uplink load on the RTL of 99169c7) | full run 11, `make loop-latency` |
| Cells | about 50,000 (estimate); at most 150,000 synthesized | 128,694 synthesized at LANES 8; 126,349 in the final layout (122,496 in full run 9) | full run 11 |
| Outline | 5:1 at 52% start, fixed at RTL freeze | 491.616 x 98.280 um, 5.002:1, 51.79% start at RTL freeze (full run 3); the repaired netlist 52.52% at the start, 52.91% final | full run 11 |
| Scan | full scan, chains by clock, none ending on a synchronizer stage | 19,403 scan flops, 8 chains (730 on fe_clk, 2,667 to 2,668 on core_clk), ordered by clock leaf after the tree, shift simulation passes on the final netlist | full run 11 |
| SRAM clock lead at FF | at least 30 ps (review item R12) | not met in the tree: 6.9 ps at least on the final layout (`make report-sram-lead`), under 30 ps on seven SRAMs; the hazard is timed instead, and hold into every SRAM pin at FF keeps 19.8 ps or more (doc/design_review.rst, R12) | full run 11 |
| fe_clk port registers | uplink and cleaned groups within 30 ps of their mean arrival | within 9.5 ps at SS and FF on the final layout | full run 11, `make check-port-balance` |
| Clock slew at the registers | 60 ps at TT | 52.6 ps (42.2 ps in full run 9) | full run 11, sign-off |
| core_clk at SS | no negative slack | +45.7 ps (func), +150.2 ps (shift); TT +191.4, FF +229.4 ps | full run 11, sign-off |
| Hold at FF | no negative slack | +8.1 ps in both modes | full run 11, sign-off |
| Port register skew | sign-off limits | core_clk 27.1 ps at SS against 50 (18.4 TT, 15.1 FF); fe_clk 21.0 ps against 101.7 | full run 11, sign-off |
| Global route | no overflow | none, 16.64% of the resources | full run 11 |
| Detailed route | no DRC violation | 0 after 7 iterations; sign-off DRC 0; 7,424 s for the stage at 8 threads (2 h 0 min in the router), 38.1 GB peak | full run 11 |
| Slew | Liberty and SDC limits | none over (worst 249 ps against 320 at SS) | full run 11, sign-off |
| Clock slew | 90 ps in the SDC at every clock pin | 85.5 ps at SS, 71.2 at TT, 74.8 at FF | full run 11, `make check-clock-slew` |
| SLVT share | at most 35% | 0% (SLVT withheld) | full run 11, final |
| Static IR drop | 2.5% per rail | 1.60% (11.2 mV) on VSS, 1.41% on VDD, at 96.2 mW (the drop analysis's figure, each SRAM counted twice), workload at TT | full run 11, sign-off |
| Global-route against extracted capacitance | 90% of nets over 20 um within 15% | missed: 86.9% of 7,863 with the project's model fitted on full run 7 (full run 9: 86.9% of 7,448) | full run 11, `make check-capacitance` |
| Extracted WNS against each stage's margin | within the margin | met: largest loss 18.1 ps (global route, func) against 75 ps | full run 11, `make check-margins` |
| RTL against the final netlist | proved equal | 19,495 of 19,498 registers proved, 3 by random cycles | full run 11, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; with `--release` on the same build, 29 (the record of runs/signoff.csv among them) | full run 11 |
| Hold buffers in the final layout (release 1.2) | at most 4,089, half of full run 8's 8,178 | 3,357 | full run 11, `make hold-count` |
| Standard-cell area (release 1.2) | at most 18,960 um2, 1% under full run 8's 19,151 | 18,440 um2 | full run 11, `make check-targets` |
| Power at TT, each SRAM once at 3 mW (release 1.2) | at most 80.0 mW, 1% under full run 8's 80.8 | 73.5 mW (96.2 mW given to the IR-drop analysis) | full run 11, `make check-targets` |
| Hold floor at FF (release 1.2) | at least +6 ps in both modes | +8.1 ps | full run 11, `make check-margins` |

| Power on the workload at TT (full run 11; full run 9 in brackets) | mW |
|---|---|
| Clock network, registers, other logic | 11.9, 16.3, 21.3 (10.9, 16.0, 21.1) |
| Eight SRAMs at the specification's 3 mW each | 24.0 |
| Block total, each SRAM counted once | 73.5 (71.9) |
| Given to the IR-drop analysis (sign-off `power_mw`: each SRAM at its view's pin power plus 3 mW) | 96.2 (94.7) |

The hand-off views of full run 11 (`make handoff`, runs/handoff_views.rst)
hold a late and an early Liberty model at SS, TT and FF whose arcs carry the
block's derates (within 0.09 ps of the flat timing; the target fails beyond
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
| `make ci` | The test command: model check, cases current, bench, mutants and coverage through `signoff`, the four-state reset check, the flow to global placement with a plain legalization (`make ci-place`, in build/flow/results/asap7/gokyo_clic/ci/) and its checks, `signoff --early` on that design, and the floorplan checks. `.ci/run` calls it; a clean clone took 16 to 23 minutes (runs/ci_time.rst). |
| `make signoff` | The complete run: the layout to GDS, `signoff run` on both modes at every corner, the hand-off views (`make handoff`: GDS, LEF, Liberty at SS, TT and FF for late and early analysis, netlists, SPEF, stand-alone SDC per mode and corner, power table, in build/handoff), and the project's own checks on the final layout (scripts/signoff.sh). Misses stand in signoff/pending. |
| `make handoff-bad` | Gives the hand-off checks four bad inputs (tests/cases/handoff), each of which must fail. |
| `make model` | Writes the bench's cases from the reference model and checks the model. |
| `make lanes32` | Copies the RTL with `LANES` = 32 into build/lanes32, writes the search cases for that width and runs the bench's search run on it (part of `make ci`). The bench itself builds the RTL's default of 8. |
| `make loop-latency` | Builds the bench with the tracker traced, runs the twelve bench runs, and counts for every tracker result the core cycles from the discriminator register to the acceptance window that first takes its phase, against the requirements' 8 cycles. It fails now (a listed miss) and runs with the own checks of `make signoff`. |
| `make bench`, `make mutants`, `make coverage` | The bench, its mutants and its line and branch coverage, through `signoff`. |
| `make setup` | Regenerates the technology set-up in flow/tech/generated/ from the kit. `make calibrate-rc` fits the layer table's near-neighbour weight (0.56 in the generator) on a routed run's global-route database against its extraction. |
| `make fit-grt-capacitance FIT_RUN=...` | Fits the global-route capacitance model (flow/grt_parasitics.py) on a routed run's global-route database against its extraction, and writes flow/tech/generated/grt_capacitance.tsv. `make cap-breakdown` and then `make model-breakdown` split each long net's error into its causes. |
| `make report-sram-lead` | The SRAM clock lead of review item R12 on the final layout at FF, per SRAM over the hold paths into its pins; exits non-zero while a path leads by less than 30 ps. A report, not one of the checks below. |
| `make synth` ... `make finish` | The flow stages (synth, floorplan, place, cts, grt, route, finish), each saved as a database in build/flow/ and redone only when the content of its inputs changes. `make eco` runs the scripted ECO on the routed database (flow/eco.tcl) between routing and the final stage: it times both modes, repairs what is missed against the route stage's targets in the margin table by threshold-voltage swaps, sizing and buffering, and routes the changed nets with every other net held as it is, in rounds (runs/eco5.rst, runs/eco7.rst). `GOKYO_ECO_HOLD_MARGIN` and `GOKYO_ECO_SETUP_MARGIN` (ps) replace the targets, to test it on a clean database. `make eco-shift-bad` runs it on two routed copies with a miss that only the shift mode sees, which it must repair (about 34 minutes; not part of `make signoff`). It passed on full run 8's database (release 1.1) with the target's recipe as committed in 7ea4f0c (runs/eco7.rst), which is where it is to be run, and fails on full run 9's, whose functional mode has one slew violation before the case is made, so the case is not a shift-only miss there (runs/eco8.rst, a listed miss). |
| `make stage-loss` | Each endpoint's setup and hold lost from the tree and global-route stages to the sign-off run (runs/stage_loss.rst). A report. |
| `make cap-split REFERENCE=<build folder>` | The capacitance check split into nets with the same pins as in another run's final netlist and the rest (`make cap-split-bad`: a netlist it cannot read). A report. |
| `make clock-cells` | The clock tree's buffers, inverters and dummy loads in the final layout, by master, with their area. A report. |
| `make integration-tables INTEGRATION_RUN="..."` | The integration notes' run tables (clock arrivals, layers, IR drop, scan chains) and the figures their text quotes, from the build's sign-off run; fails on any source it cannot read. |

The route step took 97 to 134 minutes at the default of 8 threads on the
15-core build machine (5,838 to 8,056 s in full runs 5 to 11), and peaked at
37.4 to 38.4 GB with jemalloc (full runs 7 to 11) and 42.2 GB without it (full
run 5). A complete `make signoff` took 5 hours 22 minutes there (full run 11): 4
hours 11 minutes to the final layout, the rest in the sign-off run, the
hand-off views and the own checks. The global-route stage took 2,221 s in
full run 11 and 1,544 s in full run 9, against 1,647 s with the layer table
alone in full run 7, because it writes and reads the model's parasitics twice
and repairs hold on them. A slower machine takes longer. Keep other large jobs off a 48 GB machine while the route step runs.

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
| `make check-margins` | each stage's reported WNS against the sign-off run's extracted WNS, within the stage's check margin, and the extracted hold at FF in both modes at least the 6 ps floor | `make check-margins-bad`: a stage 100 ps better than the layout, a stage report without its shift figures, a shift hold of 5 ps |
| `make hold-count` | the hold buffers of each stage's database against the stage logs, and at most 4,089 in the final layout, half of full run 8's 8,178 | `make hold-count-bad`: a tree database cut short |
| `make check-targets` | standard-cell area at most 18,960 um2, and power at TT with each SRAM once at 3 mW at most 80.0 mW, from the sign-off run | `make check-targets-bad`: an area 1% over the limit |
| `make loop-latency` | the tracking loop, discriminator register to the window of the new phase, at most 8 cycles, on traced bench runs | fails on a missing or truncated trace and on a trace without the tracker's signals |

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
