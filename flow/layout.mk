# Gokyo-CLIC layout settings after placement

# Scan chains: chain 0 on fe_clk, chains 1 to 7 on core_clk, stitched by location ahead of the
# clock tree and again in its leaf order after it (flow/scan_order.tcl)
export SCAN_CHAINS = 8
export SCAN_STITCHED = 1

# The project's root and flow constraints, for hooks that run after the flow has dropped SDC_FILE
export GOKYO_ROOT
export GOKYO_FLOW_SDC = $(GOKYO_ROOT)/flow/flow.sdc

# Clock tree: scan stitching and the SRAM clock pins ahead of it; the constraints read again,
# the SRAMs hung back and the timing repaired after it
export PRE_CTS_TCL = $(GOKYO_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(GOKYO_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair margins in ps. The tree and global-route stages repair setup and hold to their own targets
# from the set-up's margin table (flow/margins.tcl); this setup margin guards setup during hold
# repair.
export SETUP_SLACK_MARGIN = 20

# Finishing: the kit has no layout for the SRAM abstract
export GDS_ALLOW_EMPTY = fakeram_256x64

# Global route: keep its parasitics for the capacitance check
export POST_GLOBAL_ROUTE_TCL = $(GOKYO_ROOT)/flow/grt_post.tcl
