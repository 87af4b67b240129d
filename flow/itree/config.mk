ITREE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# DESIGN
export DESIGN_NAME     = itree
export DESIGN_NICKNAME = itree
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(ITREE_ROOT)/build/itree/synth/itree.v
export SDC_FILE            = $(ITREE_ROOT)/constraints/itree_flow.sdc
export ITREE_FLOW_SDC      = $(SDC_FILE)

# LIBRARIES
# The partitions come in as hardened blocks, with the abstracts and timing views of their
# placed layouts.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ITREE_MACROS     = fakeregfile_64x64
export ITREE_VIEWS      = $(ITREE_ROOT)/build/itree_bank/views/itree_bank $(ITREE_ROOT)/build/itree_sched/views/itree_sched
export ADDITIONAL_LEFS  = $(foreach macro,$(ITREE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(addsuffix .lef,$(ITREE_VIEWS))
export ADDITIONAL_LIBS  = $(foreach macro,$(ITREE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(addsuffix _slow.lib,$(ITREE_VIEWS))
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(foreach macro,$(ITREE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
                          $(addsuffix _slow.lib,$(ITREE_VIEWS))
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(foreach macro,$(ITREE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
                          $(addsuffix _fast.lib,$(ITREE_VIEWS))
export GDS_ALLOW_EMPTY  = fake.*
export ADDITIONAL_GDS   = $(ITREE_ROOT)/build/itree_bank/results/6_final.gds $(ITREE_ROOT)/build/itree_sched/results/6_final.gds

# FLOORPLAN
# A 2:1 outline with the long edge south. The core is on the row and site grid, 1.08 um inside
# the die.
export DIE_AREA  = 0 0 673.92 336.96
export CORE_AREA = 1.08 1.08 672.84 335.88

# The south band under the banks holds the link, buffers and MAC framing, and every wide bus runs
# along it: the fill data to the four banks, their four write-back buses, the link and the MAC
# data. The top may route only on M7 over the partitions, so all of these share the band's
# horizontal tracks. At 38 um the band overflowed global routing, mostly along x below the banks
# and where the buses rise into the banks' south pins, so it is 80 um high. The channel between
# banks keeps the bank pitch on the 0.432 um grid of the partitions' pins.
export ITREE_SOUTH_BAND = 80.0
export ITREE_CHANNEL    = 11.88

export POST_FLOORPLAN_TCL  = $(ITREE_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ITREE_ROOT)/flow/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(ITREE_ROOT)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL        = $(ITREE_ROOT)/flow/scripts/top_pdn_vias.tcl
export IO_CONSTRAINTS      = $(ITREE_ROOT)/flow/scripts/top_pins.tcl
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5 M7
export PLACE_PINS_ARGS     = -min_distance 2 -min_distance_in_tracks

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
# The band fences move these registers into the south band after the chains are stitched.
export ITREE_SCAN_TAIL_AVOID = u_fetch* u_writeback* u_link* u_mac_port* u_reset_ctrl.u_por_port_sync* \
                               u_reset_ctrl.quiesce_hold*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ITREE_ROOT)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(ITREE_ROOT)/flow/scripts/top_bands.tcl
export ITREE_SCAN_CHAINS = clk 10 ring_clk 1
export PLACE_DENSITY     = 0.55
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
export ITREE_CHANNEL_BUFFER   = BUFx12_ASAP7_75t_SL
export POST_CTS_TCL           = $(ITREE_ROOT)/flow/scripts/post_cts.tcl

# ROUTING
# The route stage drops the earlier stages' margins, so the repair gets its own copies.
export POST_DETAIL_ROUTE_TCL = $(ITREE_ROOT)/tools/hooks/routed_repair.tcl
export ITREE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
export ITREE_SLEW_MARGIN     = $(SLEW_MARGIN)

# ROUTED ECO
# Hold buffers leave a path that keeps less than 30 ps of setup slack while its hold slack stays
# above 20 ps, which covers the flat timing's spread against the top alone.
export ITREE_TRIM_SETUP_GOAL = 30
export ITREE_TRIM_HOLD_KEEP  = 20
# The routed wires keep slews under 72 ps, where the revision's repair aims (10% under its 80 ps
# limit), so that the revision touches few instances.
export ITREE_ROUTED_SLEW_MARGIN = 28

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(ITREE_ROOT)/flow/scripts/top_final_report.tcl
