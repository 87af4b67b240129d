ITREE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# DESIGN
export DESIGN_NAME     = itree_bank
export DESIGN_NICKNAME = itree_bank
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(ITREE_ROOT)/build/itree_bank/synth/itree_bank.v
export SDC_FILE            = $(ITREE_ROOT)/constraints/itree_bank_flow.sdc
export ITREE_FLOW_SDC      = $(SDC_FILE)

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ITREE_MACROS     = fakeram_256x64 fakeram7_64x28
export ADDITIONAL_LEFS  = $(foreach macro,$(ITREE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(ITREE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fakeram.*

# FLOORPLAN
# The core is on the row and site grid, 1.08 um inside the die, and sized for 53% utilization
# in the routed layout, clock tree and hold buffers included (55.7% in a core 5% smaller). The
# width keeps 16 um between the bank row and the top's core edges, which the top's logic between
# its bands needs, so the core grew in height.
export DIE_AREA  = 0 0 128.52 194.94
export CORE_AREA = 1.08 1.08 127.44 193.86

export POST_FLOORPLAN_TCL  = $(ITREE_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ITREE_ROOT)/flow/scripts/bank_macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(ITREE_ROOT)/flow/scripts/partition_pdn.tcl
export IO_CONSTRAINTS      = $(ITREE_ROOT)/flow/scripts/bank_pins.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M3 M5
export PLACE_PINS_ARGS     = -min_distance 2 -min_distance_in_tracks

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ITREE_ROOT)/flow/scripts/scan_stitch.tcl
export ITREE_SCAN_CHAINS = clk 2
export PLACE_DENSITY     = 0.62
export TNS_END_PERCENT   = 100
# Hold repair keeps 10 ps in hand: 5 ps for the revision after the ECO, whose hold uncertainty
# is 10 ps, and 5 ps for a register inside a partition that reads worse in flat timing than in
# the partition alone. Slew repair keeps room for that revision's 80 ps limit.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN       = 20

# CLOCK TREE
# Skew is bounded at 30 ps, half of the 58.8 ps by which a port register may stand from the mean
# arrival, and the tree aims at 70 ps of slew so that it meets the revision's 80 ps limit as
# built, since that revision may only resize clock buffers.
export CTS_ARGS = -max_skew 30 -max_slew 70
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ITREE_ROOT)/flow/scripts/post_cts.tcl

# ROUTING
# The route stage drops the earlier stages' margins, so the repair gets its own copies.
export POST_DETAIL_ROUTE_TCL = $(ITREE_ROOT)/tools/hooks/routed_repair.tcl
export ITREE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
export ITREE_SLEW_MARGIN     = $(SLEW_MARGIN)
