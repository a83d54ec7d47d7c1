# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_DB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_SIGNOFF ?= build/signoff/gokyo_clic
HANDOFF_SESSIONS ?= 3

# Corner libraries and LEFs as the flow names them: SS is the platform's WC, TT its TC and FF its BC
HANDOFF_PLATFORM_VARIABLES = WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS TECH_LEF SC_LEF ADDITIONAL_LEFS

.PHONY: handoff handoff-bad

# The output folder is emptied first, so it must be a folder of its own under build/
handoff:
	@case "$(HANDOFF_DIR)" in *..*|build/flow|build/flow/*|build/signoff*) echo "handoff: FAIL HANDOFF_DIR $(HANDOFF_DIR) is not a folder of its own"; exit 1;; build/?*) ;; \
	  *) echo "handoff: FAIL HANDOFF_DIR $(HANDOFF_DIR) must lie under build/"; exit 1;; esac
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/run
	@$(ORFS) -s $(addprefix print-,$(HANDOFF_PLATFORM_VARIABLES)) > $(HANDOFF_DIR)/run/platform.txt
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_GDS=$(HANDOFF_GDS) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) \
	  HANDOFF_SESSIONS=$(HANDOFF_SESSIONS) HANDOFF_PLATFORM=$(HANDOFF_DIR)/run/platform.txt scripts/handoff.sh

# Give the checks of a finished hand-off the bad inputs of tests/cases/handoff, each of which must fail
handoff-bad:
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) scripts/handoff_bad.sh
