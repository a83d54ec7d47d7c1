# Gokyo-CLIC build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
# Detailed routing peaked at 44.9 GB at twelve threads (full run 3) and 42.3 GB at eight (full
# run 4): its memory follows the routed design more than the threads. Eight leave a little more
# room on a 48 GB machine, for 42 more minutes of routing.
ROUTE_CORES := 8

# Route and ECO with jemalloc (package libjemalloc2)
# The router holds a quarter of the die's workers at a time and frees them together. The C
# library's allocator kept that memory in its per-thread arenas, 37 GB between batches; jemalloc
# gives it back, so batches no longer stack on what the last one left (runs/route_memory.rst).
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV = env LD_PRELOAD=$(JEMALLOC)

# ==============================================================================
# Flow: technology set-up, synthesis, floorplan and placement
# ==============================================================================

FLOW_BUILD ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.sv))
SETUP_DIR = flow/tech/generated
RESULTS = $(FLOW_BUILD)/results/asap7/gokyo_clic/base

-include $(SETUP_DIR)/setup.mk

# The platform overwrites DONT_USE_CELLS and appends to FILL_CELLS, so both go on the command line.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(RTL))" \
  DONT_USE_CELLS="$(GOKYO_DONT_USE)" \
  FILL_CELLS="$(GOKYO_FILL_CELLS)"

export STAGE_SETTINGS = $(FLOW_HOME) $(shell openroad -version 2>/dev/null | tail -1) $(shell yosys -V 2>/dev/null) $(RTL)
STAGE = flow/stage.sh
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

SETUP_FILES = $(SETUP_DIR)/setup.mk $(SETUP_DIR)/layer_rc.tcl
# The margin table keys only the stages that repair to it
MARGIN_TABLE = $(SETUP_DIR)/setup_margins.tsv
SYNTH_INPUTS = $(RTL) flow/config.mk flow/synth.tcl flow/flow.sdc constraints/func.sdc $(SETUP_FILES)
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/pins.tcl flow/place_done.tcl
CTS_INPUTS = flow/layout.mk flow/flow.sdc flow/tree.sdc constraints/func.sdc flow/cts_pre.tcl flow/scan_stitch.tcl flow/scan_order.tcl flow/clock_trunks.tcl flow/clock_leaves.tcl flow/cts_post.tcl flow/cts_clocks.tcl flow/margins.tcl $(MARGIN_TABLE)
GRT_INPUTS = flow/layout.mk flow/grt_post.tcl flow/margins.tcl $(MARGIN_TABLE) flow/grt_estimates.tcl flow/grt_parasitics.py $(SETUP_DIR)/grt_capacitance.tsv
ROUTE_INPUTS = flow/layout.mk
ECO_INPUTS = flow/layout.mk flow/eco.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/eco_check.tcl constraints/func.sdc constraints/shift.sdc flow/margins.tcl $(MARGIN_TABLE)
FINISH_INPUTS = flow/layout.mk flow/final_pre.tcl


.PHONY: report-sram-lead setup synth floorplan place cts grt route eco finish check-place check-floorplan check-floorplan-bad check-layout check-layout-bad check-clock-slew check-clock-slew-grt check-clock-slew-bad check-capacitance check-capacitance-bad cap-breakdown model-breakdown calibrate-rc fit-grt-capacitance check-grt-parasitics-bad check-port-balance check-port-balance-bad check-margins check-margins-bad scan-check scan-check-bad eco-shift-bad hold-count hold-count-bad stage-loss check-targets check-targets-bad cap-split cap-split-bad integration-tables clock-cells

setup:
	@mkdir -p $(FLOW_BUILD)
	SETUP_DIR=$(SETUP_DIR) openroad -exit -no_init -threads 1 flow/tech/make_setup.tcl > $(FLOW_BUILD)/setup.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/setup.log; exit 1; }
	grep '^setup:' $(FLOW_BUILD)/setup.log

synth:
	@$(STAGE) synth $(FLOW_BUILD) - $(RESULTS)/1_synth.odb $(SYNTH_INPUTS) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	@$(STAGE) floorplan $(FLOW_BUILD) synth $(RESULTS)/2_floorplan.odb $(FLOORPLAN_INPUTS) -- \
	  $(ORFS) do-floorplan

place: floorplan
	@$(STAGE) place $(FLOW_BUILD) floorplan $(RESULTS)/3_place.odb $(PLACE_INPUTS) -- \
	  $(ORFS) do-place

cts: place
	@$(STAGE) cts $(FLOW_BUILD) place $(RESULTS)/4_cts.odb $(CTS_INPUTS) -- \
	  $(ORFS) do-cts
	-@$(STAGE) cts_modes $(FLOW_BUILD) cts $(MARGIN_LOGS)/cts_modes.json flow/mode_report.sh flow/mode_report.tcl constraints/func.sdc constraints/shift.sdc -- \
	  flow/mode_report.sh cts $(RESULTS)/4_cts.odb placement placement $(FLOW_BUILD)/cts.log $(MARGIN_LOGS) -- $(ORFS)

grt: cts
	@$(STAGE) grt $(FLOW_BUILD) cts $(RESULTS)/5_1_grt.odb $(GRT_INPUTS) -- \
	  $(ORFS) do-grt SKIP_INCREMENTAL_REPAIR=1
	-@$(STAGE) grt_modes $(FLOW_BUILD) grt $(MARGIN_LOGS)/grt_modes.json flow/mode_report.sh flow/mode_report.tcl constraints/func.sdc constraints/shift.sdc -- \
	  flow/mode_report.sh grt $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_slow.spef $(RESULTS)/5_1_grt_fast.spef $(FLOW_BUILD)/grt.log $(MARGIN_LOGS) -- $(ORFS)

route: grt
	@test -r $(JEMALLOC) || { echo "route: FAIL $(JEMALLOC) is missing, install libjemalloc2"; exit 1; }
	@$(STAGE) route $(FLOW_BUILD) grt $(RESULTS)/5_route.odb $(ROUTE_INPUTS) -- \
	  $(ROUTE_ENV) $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO on the routed database (flow/eco.tcl), between routing and the final stage. It times
# both modes on its own extraction, each in a session of its own, repairs the first mode that
# misses to the route stage's targets in the margin table, by threshold-voltage swaps first and then
# by sizing and buffering, routes the new and changed nets with every other net held as it is
# (runs/eco4.rst), and times both modes again after each repair (runs/eco7.rst). It reads the
# router's filled database and leaves its result where the final stage reads it; with nothing to
# fix, the result is a copy of its input.
eco: route
	@$(STAGE) eco $(FLOW_BUILD) route $(RESULTS)/5_4_eco.odb $(ECO_INPUTS) -- \
	  $(ROUTE_ENV) sh -c '$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl && cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb'

# The ECO stage on two copies of the routed database, each with a miss that only the shift mode
# sees: without the hold buffers on the worst hold path from core_rst_n, and with the cells of the
# worst setup path from core_rst_n at regular threshold. The stage must find each miss in the
# shift mode alone and leave neither mode missing.
ECO_CASES = $(FLOW_BUILD)/cases/eco
eco-shift-bad:
	@test -s $(RESULTS)/5_3_fillcell.odb || { echo "eco-shift-bad: FAIL $(RESULTS)/5_3_fillcell.odb is missing, run make route"; exit 1; }
	@test -r $(JEMALLOC) || { echo "eco-shift-bad: FAIL $(JEMALLOC) is missing, install libjemalloc2"; exit 1; }
	@for check in hold setup; do \
	  build=$(ECO_CASES)/$$check; rm -rf $$build; mkdir -p $$build/results/asap7/gokyo_clic/base; \
	  echo "eco-shift-bad: $$check case, making the input"; \
	  $(ROUTE_ENV) $(MAKE) --no-print-directory FLOW_BUILD=$$build NUM_CORES=4 orfs-run \
	    RUN_SCRIPT=$(CURDIR)/tests/cases/eco/shift_$${check}_bad.tcl ECO_BAD_INPUT=$(abspath $(RESULTS))/5_3_fillcell.odb \
	    > $$build/make.log 2>&1 || { tail -n 20 $$build/make.log; echo "eco-shift-bad: FAIL the $$check input was not made"; exit 1; }; \
	  grep '^shift-' $$build/make.log; \
	  echo "eco-shift-bad: $$check case, running the stage"; \
	  $(ROUTE_ENV) $(MAKE) --no-print-directory FLOW_BUILD=$$build NUM_CORES=4 orfs-run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	    > $$build/eco.log 2>&1 || { tail -n 20 $$build/eco.log; echo "eco-shift-bad: FAIL the stage stopped on the $$check input"; exit 1; }; \
	  grep -E '^eco: (func|shift), check [0-9]+, [^ ]+ extracted|^eco: (result|repair|WARNING|nothing)|^eco: 5_4_eco' $$build/eco.log; \
	  grep -q '^eco: func, check 1, nothing to fix' $$build/eco.log \
	    || { echo "eco-shift-bad: FAIL the $$check input misses in the functional mode too"; exit 1; }; \
	  grep -q "^eco: shift, check 1, 5_3_fillcell.odb extracted: .*worst $$check -[0-9]" $$build/eco.log \
	    || { echo "eco-shift-bad: FAIL the stage saw no $$check miss in the shift mode"; exit 1; }; \
	  grep -q '^eco: 5_4_eco.odb written after ' $$build/eco.log \
	    || { echo "eco-shift-bad: FAIL the stage repaired nothing on the $$check input"; exit 1; }; \
	  if grep -q '^eco: WARNING' $$build/eco.log; then echo "eco-shift-bad: FAIL misses left on the $$check input"; exit 1; fi; \
	done
	@echo "eco-shift-bad: both shift-only misses found and repaired"

finish: eco
	@$(STAGE) finish $(FLOW_BUILD) eco $(RESULTS)/6_final.odb $(FINISH_INPUTS) -- \
	  $(ORFS) do-finish PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_pre.tcl
	@$(STAGE) gds $(FLOW_BUILD) finish $(RESULTS)/6_final.gds $(FINISH_INPUTS) -- \
	  $(ORFS) do-gds
	-@$(STAGE) route_modes $(FLOW_BUILD) finish $(MARGIN_LOGS)/route_modes.json flow/mode_report.sh flow/mode_report.tcl constraints/func.sdc constraints/shift.sdc -- \
	  flow/mode_report.sh route $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_final.spef $(FLOW_BUILD)/finish.log $(MARGIN_LOGS) -- $(ORFS)

# The global-route and final-report hooks are set here rather than in flow/layout.mk, which the
# clock tree stage reads, so that adding them left the clock tree stage as it was.

# Any flow target on the current build folder, for work on one stage: make orfs-do-cts
orfs-%:
	$(ORFS) $*

# Hold the placed design to its constraints, macro rules and supplies
PLACED_DB = $(RESULTS)/3_place.odb

check-place:
	@pids=""; \
	for sdc in flow/flow.sdc constraints/func.sdc constraints/shift.sdc; do \
	  log=$(FLOW_BUILD)/check_place.$$(basename $$sdc .sdc).log; \
	  { CHECK_DB=$(PLACED_DB) CHECK_SDC=$$sdc \
	      $(ORFS) -s run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl > $$log 2>&1; echo $$? > $$log.status; } & \
	  pids="$$pids $$!"; \
	done; \
	wait $$pids; \
	failed=0; \
	for sdc in flow/flow.sdc constraints/func.sdc constraints/shift.sdc; do \
	  log=$(FLOW_BUILD)/check_place.$$(basename $$sdc .sdc).log; \
	  [ "$$(cat $$log.status 2>/dev/null)" = 0 ] || failed=1; \
	  grep '^check-place:' $$log || { tail -n 20 $$log; failed=1; }; \
	done; \
	exit $$failed

# Hold the placed design and the flow's settings to the floorplan and scan targets
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan:
	CHECK_STAGE=place CHECK_DB=$(PLACED_DB) CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb CHECK_SETTINGS="flow/config.mk flow/layout.mk" \
	  $(CHECK_FLOORPLAN) 2>&1 | grep '^check-floorplan:'

# Show the check refusing a placed design with one SRAM turned
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)/cases
	CASE_INPUT=$(PLACED_DB) CASE_OUTPUT=$(FLOW_BUILD)/cases/macro_turned.odb \
	  $(OPENROAD) tests/cases/floorplan/macro_turned.tcl 2>&1 | grep '^macro_turned:'
	CHECK_DB=$(FLOW_BUILD)/cases/macro_turned.odb CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb CHECK_SETTINGS="flow/config.mk flow/layout.mk" \
	  $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/cases/macro_turned.log 2>&1; status=$$?; \
	  grep '^check-floorplan:' $(FLOW_BUILD)/cases/macro_turned.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the turned SRAM passed"; exit 1; fi; \
	  grep -q 'FAIL macro slice 3 .*turned MY' $(FLOW_BUILD)/cases/macro_turned.log \
	    || { echo "check-floorplan-bad: failed for another reason"; exit 1; }; \
	  echo "check-floorplan-bad: refused as expected"

# Hold the final layout to the floorplan, scan and flavor targets
check-layout:
	@CHECK_STAGE=final CHECK_DB=$(RESULTS)/6_final.odb CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb \
	  CHECK_SETTINGS="flow/config.mk flow/layout.mk" $(CHECK_FLOORPLAN) 2>&1 | grep '^check-floorplan:'
	@CHECK_DB=$(RESULTS)/6_final.odb $(OPENROAD) scripts/check_vt.tcl 2>&1 | grep '^check-vt:'

# Show the layout checks refusing a broken scan chain and an SLVT-heavy netlist
check-layout-bad:
	@mkdir -p $(FLOW_BUILD)/cases
	@CASE_INPUT=$(RESULTS)/6_final.odb CASE_OUTPUT=$(FLOW_BUILD)/cases/chain_broken.odb \
	  $(OPENROAD) tests/cases/floorplan/chain_broken.tcl 2>&1 | grep '^chain_broken:'
	@CHECK_DB=$(FLOW_BUILD)/cases/chain_broken.odb CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb \
	  CHECK_SETTINGS="flow/config.mk flow/layout.mk" $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/cases/chain_broken.log 2>&1; \
	  status=$$?; grep 'FAIL' $(FLOW_BUILD)/cases/chain_broken.log; \
	  if [ $$status -eq 0 ]; then echo "check-layout-bad: the broken chain passed"; exit 1; fi; \
	  grep -q 'FAIL scan chain [0-9]: a link reaches 0 scan inputs' $(FLOW_BUILD)/cases/chain_broken.log \
	    || { echo "check-layout-bad: the broken chain failed for another reason"; exit 1; }
	@CASE_INPUT=$(RESULTS)/6_final.odb CASE_OUTPUT=$(FLOW_BUILD)/cases/slvt_swapped.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) tests/cases/vt/slvt_swapped.tcl 2>&1 | grep '^slvt_swapped:'
	@CHECK_DB=$(FLOW_BUILD)/cases/slvt_swapped.odb $(OPENROAD) scripts/check_vt.tcl > $(FLOW_BUILD)/cases/slvt_swapped.log 2>&1; \
	  status=$$?; grep 'FAIL' $(FLOW_BUILD)/cases/slvt_swapped.log; \
	  if [ $$status -eq 0 ]; then echo "check-layout-bad: the SLVT-heavy netlist passed"; exit 1; fi
	@echo "check-layout-bad: both refused as expected"

# Hold every clock-tree pin of the final layout to the SDC's clock-path slew limit, at each
# corner in each mode
SLEW_CASES = $(foreach corner,slow typical fast,$(foreach mode,func shift,$(corner).$(mode)))

check-clock-slew:
	@mkdir -p $(FLOW_BUILD)/clock_slew
	@failed=0; \
	for case in $(SLEW_CASES); do \
	  corner=$${case%.*}; mode=$${case#*.}; log=$(FLOW_BUILD)/clock_slew/$$case.log; \
	  CHECK_CORNER=$$corner CHECK_SDC=constraints/$$mode.sdc CHECK_DB=$(abspath $(RESULTS))/6_final.odb \
	    CHECK_SPEF=$(abspath $(RESULTS))/6_final.spef $(ORFS) -s run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_slew.tcl \
	    > $$log 2>&1 & \
	done; \
	wait; \
	for case in $(SLEW_CASES); do \
	  log=$(FLOW_BUILD)/clock_slew/$$case.log; \
	  grep -E '^check-clock-slew: (ok|FAIL)' $$log || { echo "check-clock-slew: FAIL $$case did not finish"; tail -n 5 $$log; failed=1; }; \
	  grep -q '^check-clock-slew: passed' $$log || failed=1; \
	done; \
	exit $$failed

# Show the slew check refusing a limit that no tree meets
# The same on the global-route database and its slow-corner parasitics, to judge the tree before
# detailed routing (full run 2: 471.3 ps there against 484.5 ps extracted, at the same pin)
check-clock-slew-grt:
	@mkdir -p $(FLOW_BUILD)/clock_slew
	@CHECK_CORNER=slow CHECK_SDC=constraints/func.sdc CHECK_DB=$(abspath $(RESULTS))/5_1_grt.odb \
	  CHECK_SPEF=$(abspath $(RESULTS))/5_1_grt_slow.spef $(ORFS) -s run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_slew.tcl \
	  > $(FLOW_BUILD)/clock_slew/grt.log 2>&1; status=$$?; \
	  grep -E '^check-clock-slew: (ok|FAIL)' $(FLOW_BUILD)/clock_slew/grt.log || tail -n 5 $(FLOW_BUILD)/clock_slew/grt.log; \
	  exit $$status

check-clock-slew-bad:
	@mkdir -p $(FLOW_BUILD)/clock_slew
	@sed 's/^set_max_transition -clock_path .*/set_max_transition -clock_path 20 [all_clocks]/' constraints/func.sdc \
	  > $(FLOW_BUILD)/clock_slew/tight.sdc
	@CHECK_CORNER=slow CHECK_SDC=$(abspath $(FLOW_BUILD))/clock_slew/tight.sdc CHECK_DB=$(abspath $(RESULTS))/6_final.odb \
	  CHECK_SPEF=$(abspath $(RESULTS))/6_final.spef $(ORFS) -s run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_slew.tcl \
	  > $(FLOW_BUILD)/clock_slew/tight.log 2>&1; status=$$?; \
	  grep '^check-clock-slew: FAIL' $(FLOW_BUILD)/clock_slew/tight.log; \
	  if [ $$status -eq 0 ]; then echo "check-clock-slew-bad: the 20 ps limit passed"; exit 1; fi; \
	  grep -q 'over the limit of 20 ps' $(FLOW_BUILD)/clock_slew/tight.log \
	    || { echo "check-clock-slew-bad: failed for another reason"; exit 1; }; \
	  echo "check-clock-slew-bad: refused as expected"

# Hold the uplink and cleaned port registers within 30 ps of each group's mean clock arrival on
# the final layout, at the slow and the fast corner
check-port-balance:
	@mkdir -p $(FLOW_BUILD)/port_balance
	@failed=0; \
	for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(abspath $(RESULTS))/6_final.odb CHECK_SPEF=$(abspath $(RESULTS))/6_final.spef \
	    $(ORFS) -s run RUN_SCRIPT=$(CURDIR)/scripts/check_port_balance.tcl > $(FLOW_BUILD)/port_balance/$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in slow fast; do \
	  log=$(FLOW_BUILD)/port_balance/$$corner.log; \
	  grep -E '^check-port-balance: (ok|FAIL)' $$log || { echo "check-port-balance: FAIL $$corner did not finish"; tail -n 5 $$log; failed=1; }; \
	  grep -q '^check-port-balance: passed' $$log || failed=1; \
	done; \
	exit $$failed

# Show it refusing a 1 ps limit
check-port-balance-bad:
	@mkdir -p $(FLOW_BUILD)/port_balance
	@CHECK_CORNER=slow CHECK_LIMIT=1 CHECK_DB=$(abspath $(RESULTS))/6_final.odb CHECK_SPEF=$(abspath $(RESULTS))/6_final.spef \
	  $(ORFS) -s run RUN_SCRIPT=$(CURDIR)/scripts/check_port_balance.tcl > $(FLOW_BUILD)/port_balance/tight.log 2>&1; status=$$?; \
	  grep '^check-port-balance: FAIL' $(FLOW_BUILD)/port_balance/tight.log; \
	  if [ $$status -eq 0 ]; then echo "check-port-balance-bad: the 1 ps limit passed"; exit 1; fi; \
	  grep -q 'limit 1 ps' $(FLOW_BUILD)/port_balance/tight.log \
	    || { echo "check-port-balance-bad: failed for another reason"; exit 1; }; \
	  echo "check-port-balance-bad: refused as expected"

# Shift a pattern through every scan chain of the final netlist
scan-check:
	NUM_CORES=$(NUM_CORES) scripts/scan_shift.sh --netlist $(RESULTS)/6_final.v

# Show it refusing a netlist with one chain cut
scan-check-bad:
	NUM_CORES=$(NUM_CORES) scripts/scan_shift.sh --netlist $(RESULTS)/6_final.v --bad si

# Compare the global-route capacitance with the extracted one on nets over 20 um
check-capacitance:
	@CHECK_DB=$(RESULTS)/6_final.odb CHECK_OUTPUT=$(FLOW_BUILD)/net_lengths.tsv openroad -python -exit -no_init scripts/net_lengths.py \
	  2>&1 | grep '^net-lengths:'
	@python3 scripts/check_capacitance.py --grt $(RESULTS)/5_1_grt_slow.spef --extracted $(RESULTS)/6_final.spef \
	  --lengths $(FLOW_BUILD)/net_lengths.tsv

# Fit the layer table's near-neighbour weight: the global-route estimate on the routed run's own
# global-route database with tables at weights 0 and 1, against its extraction
CALIBRATE = $(FLOW_BUILD)/calibrate
CALIBRATE_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
calibrate-rc:
	@mkdir -p $(CALIBRATE)
	@for weight in 0 1; do \
	  mkdir -p $(CALIBRATE)/table_$$weight; \
	  SETUP_DIR=$(CALIBRATE)/table_$$weight NEAR_WEIGHT=$$weight openroad -exit -no_init -threads 1 flow/tech/make_setup.tcl \
	    > $(CALIBRATE)/table_$$weight.log 2>&1 || { tail -n 20 $(CALIBRATE)/table_$$weight.log; exit 1; }; \
	  CALIBRATE_LIBS="$(CALIBRATE_LIBS)" CALIBRATE_DB=$(RESULTS)/5_1_grt.odb CALIBRATE_TABLE=$(CALIBRATE)/table_$$weight/layer_rc.tcl \
	    CALIBRATE_SPEF=$(CALIBRATE)/grt_$$weight.spef openroad -exit -no_init -threads 1 flow/tech/estimate_grt.tcl \
	    > $(CALIBRATE)/grt_$$weight.log 2>&1 || { tail -n 20 $(CALIBRATE)/grt_$$weight.log; exit 1; }; \
	  grep '^calibrate:' $(CALIBRATE)/grt_$$weight.log; \
	done
	@CHECK_DB=$(RESULTS)/6_final.odb CHECK_OUTPUT=$(CALIBRATE)/net_lengths.tsv openroad -python -exit -no_init scripts/net_lengths.py \
	  2>&1 | grep '^net-lengths:'
	@python3 scripts/calibrate_rc_weight.py --sparse $(CALIBRATE)/grt_0.spef --dense $(CALIBRATE)/grt_1.spef \
	  --extracted $(RESULTS)/6_final.spef --lengths $(CALIBRATE)/net_lengths.tsv

# Fit the global-route capacitance model (flow/grt_parasitics.py) on a routed run: its own
# global-route database and estimates against its extraction, on the nets over 20 um. The result
# replaces flow/tech/generated/grt_capacitance.tsv; FIT_RUN names the run in its header.
FIT ?= $(FLOW_BUILD)/fit_grt_capacitance
FIT_RUN ?= $(error give FIT_RUN, the routed run's name for the coefficient file's header)
fit-grt-capacitance:
	@mkdir -p $(FIT)
	@GOKYO_ROOT=$(CURDIR) ESTIMATE_LIBS="$(CALIBRATE_LIBS)" ESTIMATE_DB=$(RESULTS)/5_1_grt.odb ESTIMATE_DIR=$(FIT) \
	  openroad -exit -no_init -threads 2 scripts/grt_estimates.tcl > $(FIT)/estimates.log 2>&1 \
	  || { tail -n 20 $(FIT)/estimates.log; exit 1; }
	@grep '^grt-estimates:' $(FIT)/estimates.log
	@CHECK_DB=$(RESULTS)/6_final.odb CHECK_OUTPUT=$(FIT)/net_lengths.tsv openroad -python -exit -no_init scripts/net_lengths.py \
	  2>&1 | grep '^net-lengths:'
	@openroad -python -exit -no_init -threads 2 scripts/fit_grt_capacitance.py --db $(RESULTS)/5_1_grt.odb --estimates $(FIT) \
	  --extracted $(RESULTS)/6_final.spef --lengths $(FIT)/net_lengths.tsv --run "$(FIT_RUN)" \
	  --output $(SETUP_DIR)/grt_capacitance.tsv 2>&1 | grep '^fit-grt-capacitance:'
	@openroad -python -exit -no_init -threads 1 flow/grt_parasitics.py --db $(RESULTS)/5_1_grt.odb --estimates $(FIT) \
	  --coefficients $(SETUP_DIR)/grt_capacitance.tsv --output $(FIT)/model.spef 2>&1 | grep '^grt-parasitics:'
	@python3 scripts/check_capacitance.py --grt $(FIT)/model.spef --extracted $(RESULTS)/6_final.spef --lengths $(FIT)/net_lengths.tsv \
	  > $(FIT)/check.log 2>&1; cat $(FIT)/check.log; grep -Eq '^check-capacitance: (ok +|FAIL )[0-9]+ of ' $(FIT)/check.log

# Show it refusing global-route parasitics a quarter too high
check-capacitance-bad:
	@mkdir -p $(FLOW_BUILD)/cases
	@python3 tests/cases/capacitance/scale_spef.py $(RESULTS)/5_1_grt_slow.spef $(FLOW_BUILD)/cases/grt_scaled.spef
	@python3 scripts/check_capacitance.py --grt $(FLOW_BUILD)/cases/grt_scaled.spef --extracted $(RESULTS)/6_final.spef \
	  --lengths $(FLOW_BUILD)/net_lengths.tsv > $(FLOW_BUILD)/cases/grt_scaled.log 2>&1; status=$$?; \
	  cat $(FLOW_BUILD)/cases/grt_scaled.log; \
	  if [ $$status -eq 0 ]; then echo "check-capacitance-bad: the scaled parasitics passed"; exit 1; fi; \
	  grep -Eq '^check-capacitance: FAIL [0-9]+ of [1-9][0-9]* \(.*within 15%' $(FLOW_BUILD)/cases/grt_scaled.log \
	    || { echo "check-capacitance-bad: failed for another reason"; exit 1; }; \
	  echo "check-capacitance-bad: refused as expected"

# Show the global-route parasitics refusing an estimate with one resistor off its layer code, and
# the stage's annotation check refusing the model without one loaded net
GRT_ESTIMATES = $(RESULTS)/5_1_grt_estimates
GRT_CASES = $(FLOW_BUILD)/cases/grt_parasitics
check-grt-parasitics-bad:
	@mkdir -p $(GRT_CASES)
	@for code in table unit via; do ln -sf $(abspath $(GRT_ESTIMATES))/$$code.spef $(GRT_CASES)/$$code.spef; done
	@python3 tests/cases/grt_parasitics/break_layer.py $(GRT_ESTIMATES)/index.spef $(GRT_CASES)/index.spef
	@openroad -python -exit -no_init -threads 1 flow/grt_parasitics.py --db $(RESULTS)/5_1_grt.odb --estimates $(GRT_CASES) \
	  --coefficients $(SETUP_DIR)/grt_capacitance.tsv --output $(GRT_CASES)/model.spef > $(GRT_CASES)/decode.log 2>&1; status=$$?; \
	  grep '^grt-parasitics:' $(GRT_CASES)/decode.log; \
	  if [ $$status -eq 0 ]; then echo "check-grt-parasitics-bad: the broken estimate passed"; exit 1; fi; \
	  grep -q '^grt-parasitics: FAIL 1 resistors undecoded' $(GRT_CASES)/decode.log \
	    || { echo "check-grt-parasitics-bad: the broken estimate failed for another reason"; exit 1; }
	@python3 tests/cases/grt_parasitics/drop_net.py $(RESULTS)/5_1_grt_slow.spef $(GRT_CASES)/cut.spef
	@GOKYO_ROOT=$(CURDIR) CASE_LIBS="$(CALIBRATE_LIBS)" CASE_DB=$(RESULTS)/5_1_grt.odb CASE_SDC=$(RESULTS)/5_1_grt.sdc \
	  CASE_SPEF=$(GRT_CASES)/cut.spef openroad -exit -no_init -threads 2 tests/cases/grt_parasitics/annotation.tcl \
	  > $(GRT_CASES)/annotation.log 2>&1; status=$$?; \
	  grep '^grt-annotation:' $(GRT_CASES)/annotation.log || tail -n 5 $(GRT_CASES)/annotation.log; \
	  [ $$status -eq 0 ] && grep -q '^grt-annotation: refused: 1 loaded drivers without parasitics' $(GRT_CASES)/annotation.log \
	    || { echo "check-grt-parasitics-bad: the cut parasitics were not refused"; exit 1; }
	@echo "check-grt-parasitics-bad: refused as expected"

# The SRAM clock lead of review item R12 on the final layout at the fast corner: for each SRAM, the
# launch register's early clock arrival less the SRAM clock's late arrival, reconvergence credited,
# over the hold paths into its pins. A report; it exits non-zero while any path leads by less than
# 30 ps (scripts/sram_lead.py).
report-sram-lead:
	@mkdir -p $(FLOW_BUILD)/sram_lead
	@LEAD_DB=$(abspath $(RESULTS))/6_final.odb LEAD_SPEF=$(abspath $(RESULTS))/6_final.spef LEAD_SDC=$(CURDIR)/constraints/func.sdc \
	  LEAD_REPORT=$(abspath $(FLOW_BUILD))/sram_lead/hold_paths.rpt $(ORFS) -s run RUN_SCRIPT=$(CURDIR)/scripts/sram_lead.tcl \
	  > $(FLOW_BUILD)/sram_lead/sram_lead.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/sram_lead/sram_lead.log; exit 1; }
	@scripts/sram_lead.py $(FLOW_BUILD)/sram_lead/hold_paths.rpt

# Split each long net's capacitance error into its causes on the routed run (runs/cap_breakdown.rst)
CAP_BREAKDOWN ?= $(FLOW_BUILD)/cap_breakdown
# The breakdown splits the layer table's estimate, which a run with the global-route model keeps
# beside the model as 5_1_grt_estimates/table.spef
CAP_BREAKDOWN_GRT = $(firstword $(wildcard $(RESULTS)/5_1_grt_estimates/table.spef) $(RESULTS)/5_1_grt_slow.spef)
cap-breakdown:
	@mkdir -p $(CAP_BREAKDOWN)
	@for weight in 0 1; do \
	  mkdir -p $(CAP_BREAKDOWN)/table_$$weight; \
	  SETUP_DIR=$(CAP_BREAKDOWN)/table_$$weight NEAR_WEIGHT=$$weight openroad -exit -no_init -threads 1 flow/tech/make_setup.tcl \
	    > $(CAP_BREAKDOWN)/table_$$weight.log 2>&1 || { tail -n 20 $(CAP_BREAKDOWN)/table_$$weight.log; exit 1; }; \
	done
	@BREAKDOWN_LIBS="$(CALIBRATE_LIBS)" BREAKDOWN_DB=$(RESULTS)/5_1_grt.odb BREAKDOWN_TABLE=$(SETUP_DIR)/layer_rc.tcl \
	  BREAKDOWN_UNIT_SPEF=$(CAP_BREAKDOWN)/grt_unit.spef BREAKDOWN_INDEX_SPEF=$(CAP_BREAKDOWN)/grt_index.spef \
	  BREAKDOWN_VIA_SPEF=$(CAP_BREAKDOWN)/grt_via.spef openroad -exit -no_init -threads 2 scripts/cap_breakdown.tcl \
	  > $(CAP_BREAKDOWN)/estimate.log 2>&1 || { tail -n 20 $(CAP_BREAKDOWN)/estimate.log; exit 1; }
	@grep '^cap-breakdown:' $(CAP_BREAKDOWN)/estimate.log
	@openroad -python -exit -no_init -threads 2 scripts/cap_breakdown.py routes --db $(RESULTS)/6_final.odb \
	  --output $(CAP_BREAKDOWN) 2>&1 | grep '^cap-breakdown:'
	@openroad -python -exit -no_init -threads 2 scripts/cap_breakdown.py guides --db $(RESULTS)/5_1_grt.odb \
	  --lengths $(CAP_BREAKDOWN)/routed_nets.tsv --output $(CAP_BREAKDOWN) 2>&1 | grep '^cap-breakdown:'
	@python3 scripts/cap_breakdown.py analyse --work $(CAP_BREAKDOWN) --table $(SETUP_DIR)/layer_rc.tcl \
	  --sparse-table $(CAP_BREAKDOWN)/table_0/layer_rc.tcl --dense-table $(CAP_BREAKDOWN)/table_1/layer_rc.tcl \
	  --flow-grt $(CAP_BREAKDOWN_GRT) --extracted $(RESULTS)/6_final.spef | tee $(CAP_BREAKDOWN)/analyse.log

# Split each long net's error of the global-route model into its causes, on a routed run with the
# model, after make cap-breakdown (runs/grt_capacitance.rst)
model-breakdown:
	@test -s $(CAP_BREAKDOWN)/routed_shapes.npz || { echo "model-breakdown: FAIL run make cap-breakdown first"; exit 1; }
	@openroad -python -exit -no_init -threads 2 scripts/model_breakdown.py --db $(RESULTS)/5_1_grt.odb \
	  --estimates $(RESULTS)/5_1_grt_estimates --coefficients $(SETUP_DIR)/grt_capacitance.tsv --work $(CAP_BREAKDOWN) \
	  --extracted $(RESULTS)/6_final.spef 2>&1 | grep '^model-breakdown:' | tee $(CAP_BREAKDOWN)/model.log
	@grep -q '^model-breakdown: other ' $(CAP_BREAKDOWN)/model.log

# Hold buffers by stage: the stage logs' RSZ-0032 counts against the hold buffers in each database.
# The final layout may hold at most half of full run 8's 8,178 (runs/hold_census.rst).
HOLD_LIMIT = 4089

hold-count:
	@HOLD_COUNT_RESULTS=$(RESULTS) HOLD_COUNT_LOGS=$(FLOW_BUILD) HOLD_COUNT_LIMIT=$(HOLD_LIMIT) \
	  openroad -exit -no_init -threads 1 scripts/hold_count.tcl 2>&1 | grep '^hold-count:'

# Show it refusing a tree database cut short
hold-count-bad:
	@rm -rf $(FLOW_BUILD)/cases/hold_count && mkdir -p $(FLOW_BUILD)/cases/hold_count
	@head -c 1000000 $(RESULTS)/4_cts.odb > $(FLOW_BUILD)/cases/hold_count/4_cts.odb
	@for stage in 5_1_grt 5_4_eco 6_final; do ln -s $(abspath $(RESULTS))/$$stage.odb $(FLOW_BUILD)/cases/hold_count/; done
	@HOLD_COUNT_RESULTS=$(FLOW_BUILD)/cases/hold_count HOLD_COUNT_LOGS=$(FLOW_BUILD) HOLD_COUNT_LIMIT=$(HOLD_LIMIT) \
	  openroad -exit -no_init -threads 1 scripts/hold_count.tcl > $(FLOW_BUILD)/cases/hold_count.log 2>&1; status=$$?; \
	  grep '^hold-count: FAIL' $(FLOW_BUILD)/cases/hold_count.log \
	    || { echo "hold-count-bad: the cut database gave no refusal"; exit 1; }; \
	  if [ $$status -eq 0 ]; then echo "hold-count-bad: the cut database passed"; exit 1; fi; \
	  echo "hold-count-bad: refused as expected"

# Hold the sign-off run to release 1.2's recovery targets: standard-cell area and power at TT with
# each SRAM once at the specification's 3 mW, each at least 1% under full run 8's (19,151 um2 and
# 80.8 mW)
MAX_CELL_AREA = 18960
MAX_POWER = 80.0
SIGNOFF_DIR = build/signoff/gokyo_clic
CHECK_TARGETS = python3 scripts/check_targets.py --instances $(SIGNOFF_DIR)/power/instances.tsv \
  --limits signoff/gokyo_clic.limits.toml --max-area $(MAX_CELL_AREA) --max-power $(MAX_POWER)

check-targets:
	@$(CHECK_TARGETS) --report $(SIGNOFF_DIR)/report.json

# Show it refusing an area 1% over its limit
check-targets-bad:
	@mkdir -p $(FLOW_BUILD)/cases
	@python3 tests/cases/targets/raise_area.py $(SIGNOFF_DIR)/report.json $(MAX_CELL_AREA) $(FLOW_BUILD)/cases/targets_report.json
	@$(CHECK_TARGETS) --report $(FLOW_BUILD)/cases/targets_report.json > $(FLOW_BUILD)/cases/targets.log 2>&1; status=$$?; \
	  grep 'FAIL' $(FLOW_BUILD)/cases/targets.log; \
	  if [ $$status -eq 0 ]; then echo "check-targets-bad: the raised area passed"; exit 1; fi; \
	  grep -q '^check-targets: FAIL standard-cell area ' $(FLOW_BUILD)/cases/targets.log \
	    || { echo "check-targets-bad: failed for another reason"; exit 1; }; \
	  echo "check-targets-bad: refused as expected"

# Split the capacitance check into nets common with a reference run and the others (REFERENCE=<build folder>)
cap-split:
	@test -f "$(REFERENCE)/flow/results/asap7/gokyo_clic/base/6_final.v" || { echo "cap-split: FAIL give REFERENCE=<build folder with a 6_final.v>"; exit 1; }
	@CHECK_DB=$(RESULTS)/6_final.odb CHECK_OUTPUT=$(FLOW_BUILD)/net_lengths.tsv openroad -python -exit -no_init scripts/net_lengths.py \
	  2>&1 | grep '^net-lengths:'
	@python3 scripts/cap_split.py --reference $(REFERENCE)/flow/results/asap7/gokyo_clic/base/6_final.v \
	  --grt $(RESULTS)/5_1_grt_slow.spef --extracted $(RESULTS)/6_final.spef --lengths $(FLOW_BUILD)/net_lengths.tsv \
	  --report $(FLOW_BUILD)/cap_split.txt

# Show it refusing a reference netlist with a statement that it does not read
cap-split-bad:
	@mkdir -p $(FLOW_BUILD)/cases
	@sed '0,/^ wire /s// assign _0001_ = _0000_;\n&/' $(RESULTS)/6_final.v > $(FLOW_BUILD)/cases/assign.v
	@python3 scripts/cap_split.py --reference $(FLOW_BUILD)/cases/assign.v --grt $(RESULTS)/5_1_grt_slow.spef \
	  --extracted $(RESULTS)/6_final.spef --lengths $(FLOW_BUILD)/net_lengths.tsv > $(FLOW_BUILD)/cases/cap_split.log 2>&1; \
	  status=$$?; cat $(FLOW_BUILD)/cases/cap_split.log; \
	  if [ $$status -eq 0 ]; then echo "cap-split-bad: the netlist with an assign passed"; exit 1; fi; \
	  grep -q "^cap-split: FAIL .*'assign' is not read" $(FLOW_BUILD)/cases/cap_split.log \
	    || { echo "cap-split-bad: failed for another reason"; exit 1; }; \
	  echo "cap-split-bad: refused as expected"

# Print the integration notes' run tables and quoted figures from the build folder's sign-off run
INTEGRATION_RUN ?= $(error give INTEGRATION_RUN, the run for the tables' titles, e.g. "full run 9, sign-off run of commit ea4f30f")
integration-tables:
	@python3 scripts/integration_tables.py --build build --run "$(INTEGRATION_RUN)"

# Count the clock tree's buffers and inverters in the final layout
clock-cells:
	@CLOCK_CELLS_DB=$(RESULTS)/6_final.odb openroad -exit -no_init -threads 1 scripts/clock_cells.tcl 2>&1 | grep -E '^clock-cells:|ERROR|Error'

# Per-endpoint setup and hold lost from the tree and global-route stages to sign-off
stage-loss:
	@python3 scripts/stage_loss.py --results $(RESULTS) --logs $(MARGIN_LOGS) --signoff build/signoff/gokyo_clic \
	  --work $(FLOW_BUILD)/stage_loss --jobs 2 --threads 1

# Compare each stage's reported WNS with the sign-off run's extracted WNS, and hold the extracted
# hold at FF to the block's floor
MARGIN_LOGS = $(FLOW_BUILD)/logs/asap7/gokyo_clic/base
SIGNOFF_REPORT = build/signoff/gokyo_clic/report.json

check-margins:
	@python3 scripts/check_margins.py --logs $(MARGIN_LOGS) --margins $(SETUP_DIR)/setup_margins.tsv \
	  --report $(SIGNOFF_REPORT)

# Show it refusing a placement report better than the layout by more than its margin, a tree
# report without its shift figures, and a shift-mode hold under the floor
check-margins-bad:
	@rm -rf $(FLOW_BUILD)/cases/margin_logs && mkdir -p $(FLOW_BUILD)/cases && cp -rL $(MARGIN_LOGS) $(FLOW_BUILD)/cases/margin_logs
	@python3 tests/cases/margins/raise_place.py $(FLOW_BUILD)/cases/margin_logs/3_5_place_dp.json $(SIGNOFF_REPORT)
	@python3 tests/cases/margins/drop_mode.py $(FLOW_BUILD)/cases/margin_logs/cts_modes.json shift
	@python3 tests/cases/margins/lower_hold.py $(SIGNOFF_REPORT) $(SETUP_DIR)/setup_margins.tsv $(FLOW_BUILD)/cases/margin_report.json
	@python3 scripts/check_margins.py --logs $(FLOW_BUILD)/cases/margin_logs --margins $(SETUP_DIR)/setup_margins.tsv \
	  --report $(FLOW_BUILD)/cases/margin_report.json > $(FLOW_BUILD)/cases/margins.log 2>&1; status=$$?; \
	  grep 'FAIL' $(FLOW_BUILD)/cases/margins.log; \
	  if [ $$status -eq 0 ]; then echo "check-margins-bad: the raised stage passed"; exit 1; fi; \
	  grep -q '^check-margins: FAIL place ' $(FLOW_BUILD)/cases/margins.log \
	    || { echo "check-margins-bad: the raised placement passed"; exit 1; }; \
	  grep -q "^check-margins: FAIL cts: .*KeyError('shift')" $(FLOW_BUILD)/cases/margins.log \
	    || { echo "check-margins-bad: the tree report without its shift figures passed"; exit 1; }; \
	  grep -q '^check-margins: FAIL hold floor shift: ' $(FLOW_BUILD)/cases/margins.log \
	    || { echo "check-margins-bad: the shift hold under the floor passed"; exit 1; }; \
	  echo "check-margins-bad: refused as expected"

# Hand-off views of the signed-off layout
include flow/handoff.mk

# ==============================================================================
# Model, bench, sign-off and CI
# ==============================================================================

.PHONY: model cases bench lanes32 mutants coverage reset-check reset-check-bad loop-latency ci ci-place signoff

# Check the reference model and write the bench's cases from it
model: cases
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

# Show that no control output is unknown after reset, in a four-state simulation
reset-check:
	scripts/reset_check.sh build/reset_check

reset-check-bad:
	scripts/reset_check.sh --bad build/reset_check

# Measure the tracking loop on traced bench runs against the requirements' bound of 8 cycles
loop-latency:
	python3 scripts/loop_latency.py --build build/loop_latency

# Run the bench and its mutants through the sign-off command
bench:
	signoff run signoff/gokyo_clic.toml --only lock,design,bench --out build/signoff_bench -j $(NUM_CORES)

mutants:
	signoff run signoff/gokyo_clic.toml --only mutants --out build/signoff_mutants -j $(NUM_CORES)

coverage:
	signoff run signoff/gokyo_clic.toml --only coverage --out build/signoff_coverage -j $(NUM_CORES)

# Repeat the bench's search run on a copy of the RTL at LANES 32
LANES32_JOBS ?= 4
lanes32:
	JOBS=$(LANES32_JOBS) scripts/lanes32.sh build/lanes32

# CI's flow: global placement, then a plain legalization of it, since check-place's placement,
# macro halo and rail checks need cells on rows. The legalization skips the timing repair of the
# full run's placement stage, and reads the global placement under that stage's file name. Both
# run in a variant folder of their own, so that the full run's placement files and logs stay as
# they are.
CI_RESULTS = $(FLOW_BUILD)/results/asap7/gokyo_clic/ci
CI_ORFS = $(ORFS) FLOW_VARIANT=ci

ci-place: floorplan
	@mkdir -p $(CI_RESULTS)
	@cp $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(CI_RESULTS)/
	@$(STAGE) ci_place_gp $(FLOW_BUILD) floorplan $(CI_RESULTS)/3_3_place_gp.odb $(PLACE_INPUTS) -- \
	  $(CI_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@cp $(CI_RESULTS)/3_3_place_gp.odb $(CI_RESULTS)/3_4_place_resized.odb
	@$(STAGE) ci_legalize $(FLOW_BUILD) ci_place_gp $(CI_RESULTS)/3_place.odb $(PLACE_INPUTS) -- \
	  $(CI_ORFS) ENABLE_DPO=0 SKIP_REPORT_METRICS=1 do-3_5_place_dp do-3_place

# The landing checks: model, cases, bench, mutants and coverage, the search run at LANES 32, the
# flow to global placement, early sign-off, placement and floorplan targets. Six threads in all.
ci:
	JOBS=6 scripts/ci.sh

# The complete sign-off: the layout to GDS, the sign-off command and the project's own checks
signoff: finish
	JOBS=$(NUM_CORES) scripts/signoff.sh
