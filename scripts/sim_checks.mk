# SIMULATION CHECKS
SIM_CHECKS        ?= $(BUILD)/simchecks
SIM_CHECK_TIMEOUT ?= 3600

CELL_MODELS := $(SIM_CHECKS)/cells/asap7_cells.v

$(CELL_MODELS): $(ROOT)/tests/scan/cell_models.py $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.v
	python3 $< --kit $(PLATFORM_DIR)/verilog/stdcell --own $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.v --output $@

# Runs the simulator on a check and judges its log: the run must end with exit 0, print the
# closing PASS line and no FAIL line. Arguments: name, closing line, log, top, sources.
define sim_check
	cd $(ROOT) && timeout $(SIM_CHECK_TIMEOUT) $(call SIM_RUN,$(5),$(4)) > $(3) 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|note)' $(3); \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): no result within $(SIM_CHECK_TIMEOUT) s"; \
	elif [ $$status -ne 0 ] && ! grep -q '^FAIL' $(3); then tail -n 20 $(3); fi; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(3) || ! grep -q '^$(2)' $(3); then echo "FAIL $(1): see $(3)"; exit 1; fi
endef

# Runs a check that must fail on a broken input, with the given line among its failures.
define sim_check_fails
	if ( $(call sim_check,$(1),$(2),$(3),$(4),$(5)) ) > $(3).summary; then \
	    echo "FAIL $(1): the check passed"; exit 1; fi; \
	if ! grep -q '$(6)' $(3); then cat $(3).summary; echo "FAIL $(1): no failure of the expected kind in $(3)"; exit 1; fi; \
	grep -m 3 '$(6)' $(3); \
	echo "PASS $(1): the check fails"
endef

# SCAN SHIFT
# The netlist comes from the final database where there is one, else from the placed one.
# A level's layout folder may be set apart (LEVEL_LAYOUT_DIR), as for a revision.
layout_dir = $(or $($(1)_LAYOUT_DIR),$(BUILD)/$(1))
layout_database = $(firstword $(wildcard $(call layout_dir,$(1))/results/6_final.odb $(call layout_dir,$(1))/results/3_place.odb))
stitch_log = $(call layout_dir,$(1))/logs/3_1_place_gp_skip_io.log
scan_models = $(sort $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.v \
                     $(foreach macro,$($(1)_MACROS) $(foreach part,$($(1)_BLACKBOXES),$($(part)_MACROS)),$(ROOT)/tb/models/$(macro).v))
scan_sources = $(CELL_MODELS) $(call scan_models,$(1)) $(foreach part,$($(1)_BLACKBOXES),$(SIM_CHECKS)/$(part)/netlist.v) \
               $(2) $(SIM_CHECKS)/$(1)/scan_dut.sv $(ROOT)/tests/scan/scan_tb.sv

define SCAN_RULES
$(SIM_CHECKS)/$(1)/netlist.v: $(call layout_database,$(1)) $(ROOT)/tests/scan/write_netlist.tcl
	@test -n "$(call layout_database,$(1))" || { echo "FAIL scan $(1): no final or placed database in $(call layout_dir,$(1))/results"; exit 1; }
	mkdir -p $(SIM_CHECKS)/$(1)
	cd $(ROOT) && ITREE_ODB=$(call layout_database,$(1)) ITREE_NETLIST=$$@.tmp \
	    $(PNR_CMD) $(ROOT)/tests/scan/write_netlist.tcl > $(SIM_CHECKS)/$(1)/netlist.log 2>&1 || \
	    { tail -n 5 $(SIM_CHECKS)/$(1)/netlist.log; echo "FAIL scan $(1): no netlist written"; exit 1; }
	mv $$@.tmp $$@

$(SIM_CHECKS)/$(1)/scan_dut.sv: $(SIM_CHECKS)/$(1)/netlist.v $(ROOT)/tests/scan/harness.py \
                                $(wildcard $(call stitch_log,$(1)) $(foreach part,$($(1)_BLACKBOXES),$(call stitch_log,$(part))))
	python3 $(ROOT)/tests/scan/harness.py --level $(1) --netlist $$< --log $(call stitch_log,$(1)) \
	    --partition-log $(foreach part,$($(1)_BLACKBOXES),$(part)=$(call stitch_log,$(part))) \
	    --clocks $($(1)_CLOCKS) --resets $($(1)_RESETS) --output $$@

scan-$(1): $(SIM_CHECKS)/$(1)/scan_dut.sv $(CELL_MODELS) $(foreach part,$($(1)_BLACKBOXES),$(SIM_CHECKS)/$(part)/netlist.v)
	@test -n "$(call layout_database,$(1))" || { echo "FAIL scan $(1): no final or placed database in $(call layout_dir,$(1))/results"; exit 1; }
	@$$(call sim_check,scan $(1),PASS $(1): ,$(SIM_CHECKS)/$(1)/scan.log,scan_tb,$(call scan_sources,$(1),$(SIM_CHECKS)/$(1)/netlist.v))
endef
$(foreach level,$(LEVELS),$(eval $(call SCAN_RULES,$(level))))

# RESET FROM UNKNOWN STATE
# The top runs with the bench's memory, MAC engine and ring driver as partners. The netlist run
# takes the synthesized top with the partitions' layout netlists.
RESET_X_SCENARIOS := together power_on
RESET_X_NETLIST   ?= $(BUILD)/itree/synth/itree.v
reset_x_partners  = tb/itree_tb_pkg.sv tb/itree_memory.sv tb/itree_mac_engine.sv tb/itree_ring_driver.sv
reset_x_models    = $(foreach macro,$(sort $(itree_MACROS) $(foreach part,$(itree_BLACKBOXES),$($(part)_MACROS))),tb/models/$(macro).v) \
                    tb/models/ICGx1_ASAP7_75t_L.v
reset_x_sources   = $(1) $(reset_x_models) $(reset_x_partners) tests/reset_x/reset_x_tb.sv +scenario=$(2)

define RESET_X_RULES
reset-x-rtl-$(1):
	mkdir -p $(SIM_CHECKS)/reset_x
	@$$(call sim_check,reset_x rtl $(1),PASS reset_x $(1):,$(SIM_CHECKS)/reset_x/rtl_$(1).log,reset_x_tb,$$(call reset_x_sources,$$(itree_RTL),$(1)))

reset-x-netlist-$(1): $(CELL_MODELS) $(foreach part,$(itree_BLACKBOXES),$(SIM_CHECKS)/$(part)/netlist.v)
	@test -f $(RESET_X_NETLIST) || { echo "FAIL reset_x netlist $(1): no netlist $(RESET_X_NETLIST)"; exit 1; }
	@for file in $$(itree_RTL); do test $(RESET_X_NETLIST) -nt $(ROOT)/$$$$file || echo "NOTE $(RESET_X_NETLIST) is older than $$$$file"; done
	mkdir -p $(SIM_CHECKS)/reset_x
	@$$(call sim_check,reset_x netlist $(1),PASS reset_x $(1):,$(SIM_CHECKS)/reset_x/netlist_$(1).log,reset_x_tb,$$(call reset_x_sources,$(CELL_MODELS) $(RESET_X_NETLIST) $(foreach part,$(itree_BLACKBOXES),$(SIM_CHECKS)/$(part)/netlist.v),$(1)))
endef
$(foreach scenario,$(RESET_X_SCENARIOS),$(eval $(call RESET_X_RULES,$(scenario))))

reset-x: $(foreach scenario,$(RESET_X_SCENARIOS),reset-x-rtl-$(scenario))
reset-x-netlist: $(foreach scenario,$(RESET_X_SCENARIOS),reset-x-netlist-$(scenario))

# RESET WIRE SKEW
# Core resets reach each listed synchronizer through a wire of its own delay within the bound of
# the constraints. The list is first matched against the synchronizers that por_n and rst_n reach
# in the RTL. The data path's first request credit after por_n reaches the block at edge
# RESET_SKEW_CREDIT_EDGE after the rise, the earliest edge that the interface allows.
RESET_SKEW_LIST        ?= $(ROOT)/tests/reset_skew/reset_wires.svh
RESET_SKEW_CREDIT_EDGE ?= 5
reset_skew_sources = $(1) $(reset_x_models) tb/itree_tb_pkg.sv tb/itree_ref.sv tb/itree_memory.sv tb/itree_mac_engine.sv \
                     tb/itree_ring_driver.sv +incdir+$(dir $(2)) tests/reset_skew/reset_skew_tb.sv +credit_edge=$(3)

reset-skew:
	mkdir -p $(SIM_CHECKS)/reset_skew
	@cd $(ROOT) && python3 tests/reset_skew/reset_wires.py --top itree --list $(RESET_SKEW_LIST) $(itree_RTL)
	@$(call sim_check,reset_skew,PASS reset_skew:,$(SIM_CHECKS)/reset_skew/rtl.log,reset_skew_tb,$(call reset_skew_sources,$(itree_RTL),$(RESET_SKEW_LIST),$(RESET_SKEW_CREDIT_EDGE)))

sim-checks: $(foreach level,$(LEVELS),scan-$(level)) reset-x reset-x-netlist reset-skew

# SELF-TEST
# Two broken copies of the bank netlist, one with a scan input left open and one with a flop
# taken out of its chain, a copy of the RTL whose response credit count has no reset, and one
# whose sequencer and ports take rst_n through separate synchronizers.
SELFTEST       := $(SIM_CHECKS)/selftest
SELFTEST_LEVEL ?= itree_bank
SELFTEST_PATCH := $(ROOT)/tests/cases/reset_x_credits_owed.patch
SKEW_PATCH     := $(ROOT)/tests/cases/reset_skew_port_sync.patch
SKEW_LIST      := $(ROOT)/tests/cases/reset_skew_port_sync/reset_wires.svh

selftest-scan-cut selftest-scan-skip: selftest-scan-%: $(SIM_CHECKS)/$(SELFTEST_LEVEL)/scan_dut.sv $(CELL_MODELS)
	mkdir -p $(SELFTEST)
	python3 $(ROOT)/tests/scan/break_chain.py --fault $* --netlist $(SIM_CHECKS)/$(SELFTEST_LEVEL)/netlist.v \
	    --output $(SELFTEST)/$(SELFTEST_LEVEL)_$*.v
	@$(call sim_check_fails,selftest scan $*,PASS $(SELFTEST_LEVEL): ,$(SELFTEST)/scan_$*.log,scan_tb,$(call scan_sources,$(SELFTEST_LEVEL),$(SELFTEST)/$(SELFTEST_LEVEL)_$*.v),^FAIL $(SELFTEST_LEVEL) chain)

selftest-reset-x:
	rm -rf $(SELFTEST)/rtl && mkdir -p $(SELFTEST)/rtl
	cd $(ROOT) && cp --parents $(itree_RTL) $(SELFTEST)/rtl
	patch -d $(SELFTEST)/rtl -p1 < $(SELFTEST_PATCH)
	@$(call sim_check_fails,selftest reset_x,PASS reset_x together:,$(SELFTEST)/reset_x.log,reset_x_tb,$(call reset_x_sources,$(addprefix $(SELFTEST)/rtl/,$(itree_RTL)),together),^FAIL reset_x together: md_rsp_credit unknown)

# The list of the unchanged RTL must not match the patched copy, and with the copy's own list the
# simulation must find a read or frame left unanswered.
selftest-reset-skew:
	rm -rf $(SELFTEST)/skew_rtl && mkdir -p $(SELFTEST)/skew_rtl
	cd $(ROOT) && cp --parents $(itree_RTL) $(SELFTEST)/skew_rtl
	patch -d $(SELFTEST)/skew_rtl -p1 < $(SKEW_PATCH)
	@if python3 $(ROOT)/tests/reset_skew/reset_wires.py --top itree --list $(RESET_SKEW_LIST) \
	        $(addprefix $(SELFTEST)/skew_rtl/,$(itree_RTL)) > $(SELFTEST)/reset_skew_wires.log; then \
	    echo "FAIL selftest reset_skew wires: the list matched"; exit 1; fi; \
	grep -m 1 'which the list does not hold' $(SELFTEST)/reset_skew_wires.log || \
	    { cat $(SELFTEST)/reset_skew_wires.log; echo "FAIL selftest reset_skew wires: no unlisted synchronizer"; exit 1; }; \
	echo "PASS selftest reset_skew wires: the check fails"
	@$(call sim_check_fails,selftest reset_skew,PASS reset_skew:,$(SELFTEST)/reset_skew.log,reset_skew_tb,$(call reset_skew_sources,$(addprefix $(SELFTEST)/skew_rtl/,$(itree_RTL)),$(SKEW_LIST),$(RESET_SKEW_CREDIT_EDGE)),^FAIL reset_skew: cycle [0-9]*: checks enabled again after rst_n with)

# With the data path's first credit after por_n moved to the third edge, a late por_n wire to the
# ports' synchronizer must make the block lose it.
selftest-reset-skew-credit:
	mkdir -p $(SELFTEST)
	@$(call sim_check_fails,selftest reset_skew credit,PASS reset_skew:,$(SELFTEST)/reset_skew_credit.log,reset_skew_tb,$(call reset_skew_sources,$(itree_RTL),$(RESET_SKEW_LIST),3),^FAIL reset_skew: cycle [0-9]*: trial [0-9]*: por_n .*the data path has given it)

sim-checks-selftest: selftest-scan-cut selftest-scan-skip selftest-reset-x selftest-reset-skew selftest-reset-skew-credit

.PHONY: sim-checks sim-checks-selftest reset-x reset-x-netlist reset-skew selftest-scan-cut selftest-scan-skip selftest-reset-x \
        selftest-reset-skew selftest-reset-skew-credit \
        $(foreach level,$(LEVELS),scan-$(level)) \
        $(foreach scenario,$(RESET_X_SCENARIOS),reset-x-rtl-$(scenario) reset-x-netlist-$(scenario))
