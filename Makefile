ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

include $(ROOT)/tools/tools.mk

export THREADS
export PLATFORM_DIR

LEVELS := itree_bank itree_sched itree

.PHONY: all model bench ci ci-flow clean signoff $(foreach level,$(LEVELS),signoff-build-$(level) signoff-run-$(level)) $(foreach level,$(LEVELS),synth-$(level))
all: $(foreach level,$(LEVELS),place-$(level))

# SOURCES
# The file lists are the design descriptions' own.
json_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

itree_bank_RTL  ?= $(call json_files,designs/itree_bank.json)
itree_sched_RTL ?= $(call json_files,designs/itree_sched.json)
itree_RTL       ?= $(call json_files,design.json)

itree_bank_MACROS  := fakeram_256x64 fakeram7_64x28
itree_sched_MACROS := fakeregfile_32x46
itree_MACROS       := fakeregfile_64x64

itree_bank_HOOKS  := scan_swap bank_macros partition_pdn bank_pins scan_stitch post_cts
itree_sched_HOOKS := scan_swap sched_macros partition_pdn sched_pins scan_stitch post_cts
itree_HOOKS       := scan_swap top_macros top_bands top_pdn top_pdn_vias top_pins scan_stitch post_cts top_final_report

itree_bank_CLOCKS  := clk
itree_sched_CLOCKS := clk
itree_CLOCKS       := clk ring_clk

itree_bank_RESETS  := rst:1
itree_sched_RESETS := rst:1
itree_RESETS       := por_n:0 rst_n:0 ring_rst_n:0

# The top reads its partitions as black boxes, timed by their own placed views.
itree_BLACKBOXES := itree_bank itree_sched
itree_VIEWS      := $(foreach level,itree_bank itree_sched,$(BUILD)/$(level)/views/$(level))

# Chain lengths of the hardened partitions, which the top's chains run through.
chain_length = $(or $(shell sed -n 's/.*chain $(2) on clk: \([0-9]*\) flops.*/\1/p' $(BUILD)/$(1)/logs/3_1_place_gp_skip_io.log 2>/dev/null),unknown)
export ITREE_PARTITION_CHAINS = $(foreach level,itree_bank itree_sched,$(foreach chain,0 1,$(level):$(chain) $(call chain_length,$(level),$(chain))))

# LIBRARIES
cell_libs = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Half-size cells are barred for routability, DFFHQx4 because it has no scan twin, and
# falling-edge and generated clock gates because the RTL has none. The layout may use the
# half-size delay cells (HB*xp67), because hold repair needs far fewer of them than buffers,
# mostly on the scan chains' shift paths.
HALF_SIZE := *x1p*_ASAP7* *xp*_ASAP7*
HALF_SIZE_LOGIC := *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* \
                   NOR*xp*_ASAP7* O2A1O1*xp*_ASAP7* OAI*xp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7* HAxp*_ASAP7* \
                   FILLERxp*_ASAP7*
DONT_USE := $(HALF_SIZE) DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*
FLOW_DONT_USE := $(HALF_SIZE_LOGIC) DFFHQx4* DFFLQ* SDFL* ICG* DHL* DLL*

# SYNTHESIS
SYNTH_LEAK_PRICE ?= 0.3
export SYNTH_LEAK_PRICE

define SYNTH_RULES
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/synth/$(1).v: $$($(1)_RTL) $(ROOT)/constraints/$(1)_flow.sdc $(ROOT)/constraints/$(1)_func.sdc \
                            $(ROOT)/constraints/margins.sdc $(ROOT)/tools/synth.tcl \
                            $$(wildcard $$(addsuffix _slow.lib,$$($(1)_VIEWS)))
	mkdir -p $(BUILD)/$(1)/synth
	cd $(ROOT) && \
	SYNTH_TOP=$(1) \
	SYNTH_RTL="$$($(1)_RTL)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_LIBS="$$(call cell_libs,SS)" \
	SYNTH_MACRO_LIBS="$$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib) $$(wildcard $$(addsuffix _slow.lib,$$($(1)_VIEWS)))" \
	SYNTH_LEFS="$(CELL_LEFS) $$(foreach macro,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(macro).lef) $$(wildcard $$(addsuffix .lef,$$($(1)_VIEWS)))" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_EFFORT=$$(or $$($(1)_SYNTH_EFFORT),$(SYNTH_EFFORT)) \
	SYNTH_SDC=$(ROOT)/constraints/$(1)_flow.sdc \
	SYNTH_STAGES=$(BUILD)/$(1)/synth/stages \
	SYNTH_REPORTS=$(BUILD)/$(1)/synth/reports \
	SYNTH_NETLIST=$$@.tmp \
	$(SYNTH_CMD) > $(BUILD)/$(1)/synth/synth.log 2>&1
	mv $$@.tmp $$@
endef
$(foreach level,$(LEVELS),$(eval $(call SYNTH_RULES,$(level))))

# LAYOUT FLOW
# The stock flow takes the synthesized netlist as its first result. Make is told that the netlist and
# its constraints are up to date, so that it never synthesizes again. A new netlist, or a change of
# the level's settings or scripts, starts the flow over from the floorplan.
flow_results = $(BUILD)/$(1)/results
flow_setting = $(shell sed -n 's/^export $(2) *= *//p' $(ROOT)/flow/$(1)/config.mk)
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk $(FLOW_TOOL_VARS) \
       RESULTS_DIR=$(call flow_results,$(1)) LOG_DIR=$(BUILD)/$(1)/logs \
       REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects \
       DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1 \
       -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc

define FLOW_RULES
$(call flow_results,$(1))/1_2_yosys.v: $(BUILD)/$(1)/synth/$(1).v $(ROOT)/flow/$(1)/config.mk \
                                      $$(foreach hook,$$($(1)_HOOKS),$(ROOT)/flow/scripts/$$(hook).tcl) \
                                      $(wildcard $(ROOT)/tools/hooks/*.tcl) \
                                      $(wildcard $(ROOT)/constraints/*.sdc)
	mkdir -p $(call flow_results,$(1))
	rm -f $(call flow_results,$(1))/1_synth.* $(call flow_results,$(1))/[2-6]_*
	cp $$< $$@
	echo "source $(ROOT)/constraints/$(1)_flow.sdc" > $(call flow_results,$(1))/1_2_yosys.sdc

floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) finish-$(1): $(call flow_results,$(1))/1_2_yosys.v
	cd $(ROOT) && $$(call FLOW,$(1)) $$(firstword $$(subst -, ,$$@))

$(call flow_results,$(1))/3_place.odb:
	$(MAKE) place-$(1)

$(call flow_results,$(1))/6_final.odb:
	$(MAKE) finish-$(1)

# The routed database's last misses are mended by a stage of its own, which writes the fill
# stage's database again, from which the final stage and the GDS follow.
eco-$(1): $(call flow_results,$(1))/6_final.odb
	cd $(ROOT) && $$(call FLOW,$(1)) run RUN_SCRIPT=$(ROOT)/flow/scripts/routed_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ITREE_ROUTED_SLEW_REPAIR=$(ROOT)/tools/hooks/routed_slew.tcl
	cd $(ROOT) && $$(call FLOW,$(1)) do-6_report do-gds

$(BUILD)/$(1)/placed.def: $(call flow_results,$(1))/3_place.odb
	cd $(ROOT) && ITREE_ODB=$$< ITREE_DEF=$$@ $(PNR_CMD) $(ROOT)/flow/scripts/write_def.tcl

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.def
	cd $(ROOT) && ITREE_DEF=$$< ITREE_IMAGE=$$@ \
	ITREE_LEFS="$(CELL_LEFS) $$(foreach macro,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(macro).lef) $$(addsuffix .lef,$$($(1)_VIEWS))" \
	$(VIEWER_CMD) $(ROOT)/flow/scripts/picture.tcl

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def
	cd $(ROOT) && ITREE_DEF=$$< ITREE_IMAGE=$$@ ITREE_RESOLUTION=$$(if $$(filter itree,$(1)),0.76,0.15) \
	ITREE_LEFS="$(CELL_LEFS) $$(foreach macro,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(macro).lef) $$(addsuffix .lef,$$($(1)_VIEWS))" \
	$(VIEWER_CMD) $(ROOT)/flow/scripts/picture.tcl

picture-final-$(1): $(BUILD)/$(1)/final.png

report-$(1): $(call flow_results,$(1))/3_place.odb
	cd $(ROOT) && ITREE_ODB=$$< ITREE_SDC=$(ROOT)/constraints/$(1)_func.sdc ITREE_REPORT=$(BUILD)/$(1)/placed_timing.txt \
	ITREE_SLOW_LIBS="$$(call cell_libs,SS) $$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib) $$(addsuffix _slow.lib,$$($(1)_VIEWS))" \
	ITREE_FAST_LIBS="$$(call cell_libs,FF) $$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib) $$(addsuffix _fast.lib,$$($(1)_VIEWS))" \
	$(PNR_CMD) $(ROOT)/flow/scripts/report_placed.tcl

report-cts-$(1): $(call flow_results,$(1))/4_cts.odb
	cd $(ROOT) && ITREE_ODB=$$< ITREE_SDC=$(ROOT)/constraints/$(1)_func.sdc ITREE_REPORT=$(BUILD)/$(1)/cts_timing.txt ITREE_CLOCK_TREE=1 \
	ITREE_SLOW_LIBS="$$(call cell_libs,SS) $$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib) $$(addsuffix _slow.lib,$$($(1)_VIEWS))" \
	ITREE_FAST_LIBS="$$(call cell_libs,FF) $$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib) $$(addsuffix _fast.lib,$$($(1)_VIEWS))" \
	$(PNR_CMD) $(ROOT)/flow/scripts/report_placed.tcl

congestion-$(1): $(call flow_results,$(1))/4_cts.odb
	cd $(ROOT) && ITREE_ODB=$$< ITREE_ROUNDS=10 ITREE_REPORT=$(BUILD)/$(1)/congestion.rpt \
	$$(foreach layer,MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER,$$(layer)=$$(call flow_setting,$(1),$$(layer))) \
	$(PNR_CMD) $(ROOT)/flow/scripts/congestion_probe.tcl > $(BUILD)/$(1)/congestion.log
	python3 $(ROOT)/scripts/congestion_map.py $(BUILD)/$(1)/congestion.rpt | tee $(BUILD)/$(1)/congestion.txt

report-final-$(1): $(call flow_results,$(1))/6_final.odb
	cd $(ROOT) && ITREE_ODB=$$< ITREE_SDC=$(ROOT)/constraints/$(1)_func.sdc ITREE_REPORT=$(BUILD)/$(1)/final_timing.txt \
	ITREE_CLOCK_TREE=1 ITREE_SPEF=$(call flow_results,$(1))/6_final.spef \
	ITREE_SLOW_LIBS="$$(call cell_libs,SS) $$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib) $$(addsuffix _slow.lib,$$($(1)_VIEWS))" \
	ITREE_FAST_LIBS="$$(call cell_libs,FF) $$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib) $$(addsuffix _fast.lib,$$($(1)_VIEWS))" \
	$(PNR_CMD) $(ROOT)/flow/scripts/report_placed.tcl

$(BUILD)/$(1)/final.def: $(call flow_results,$(1))/6_final.odb
	cp $(call flow_results,$(1))/6_final.def $$@

# Hand-off views, one session a corner. The top's are timed through its partitions' views of
# the same corner.
views-$(1): $(call flow_results,$(1))/6_final.odb
	mkdir -p $(BUILD)/$(1)/views
	cd $(ROOT) && for corner in slow typical fast; do \
	    case $$$$corner in slow) kit=SS;; typical) kit=TT;; fast) kit=FF;; esac; \
	    libs="$$(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$$(vt)_$$$${kit}_nldm_211120.lib.gz \
	          $(LIB_DIR)/asap7sc7p5t_INVBUF_$$(vt)_$$$${kit}_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$$(vt)_$$$${kit}_nldm_211120.lib.gz \
	          $(LIB_DIR)/asap7sc7p5t_SEQ_$$(vt)_$$$${kit}_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$$(vt)_$$$${kit}_nldm_211120.lib.gz) \
	          $$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib) $$(foreach view,$$($(1)_VIEWS),$$(view)_$$$${corner}.lib)"; \
	    ITREE_LEVEL=$(1) ITREE_CORNER=$$$$corner ITREE_LIBS="$$$$libs" ITREE_ODB=$$< ITREE_SPEF=$(call flow_results,$(1))/6_final.spef \
	    ITREE_SDC=$(ROOT)/constraints/$(1)_func.sdc ITREE_VIEWS=$(BUILD)/$(1)/views \
	    $(PNR_CMD) $(ROOT)/flow/scripts/write_views.tcl > $(BUILD)/$(1)/views/$$$$corner.log || exit 1; \
	done

def-$(1): $(BUILD)/$(1)/placed.def
picture-$(1): $(BUILD)/$(1)/placed.png

check-$(1): $(BUILD)/$(1)/placed.def
	cd $(ROOT) && ITREE_LEVEL=$(1) ITREE_DEF=$$< \
	ITREE_LEFS="$(CELL_LEFS) $$(foreach macro,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(macro).lef) $$(addsuffix .lef,$$($(1)_VIEWS))" \
	$(VIEWER_CMD) $(ROOT)/scripts/floorplan_check.tcl

ci-checks-$(1): $(call flow_results,$(1))/3_place.odb
	cd $(ROOT) && for mode in func shift; do \
	    log=$(BUILD)/$(1)/ci_$$$$mode.log; \
	    ITREE_ODB=$$< ITREE_SDC=$(ROOT)/constraints/$(1)_$$$$mode.sdc ITREE_REPORT=$(BUILD)/$(1)/ci_$$$$mode.txt \
	    ITREE_LIBS="$$(call cell_libs,SS) $$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib) $$(addsuffix _slow.lib,$$($(1)_VIEWS))" \
	    $(PNR_CMD) -log $$$$log $(ROOT)/flow/scripts/ci_checks.tcl > /dev/null || exit 1; \
	    test -s $$$$log || exit 1; \
	    if grep -E "WARNING STA-[0-9]+\] .* not found" $$$$log; then echo "FAIL $$$$mode: constraints that match nothing"; exit 1; fi; \
	    cat $(BUILD)/$(1)/ci_$$$$mode.txt; \
	done

equiv-$(1): $(call flow_results,$(1))/3_place.odb
	cd $(ROOT) && ITREE_ODB=$$< ITREE_NETLIST=$(BUILD)/$(1)/placed.v $(PNR_CMD) $(ROOT)/flow/scripts/write_netlist.tcl
	cd $(ROOT) && $(EQUIV_CMD) $(1) $(BUILD)/$(1)/placed.v $(BUILD)/$(1)/synth/stages "$$($(1)_CLOCKS)" "$$($(1)_RESETS)" \
	    "$$(call cell_libs,SS) $$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib)" $$($(1)_RTL)

early-$(1): $(BUILD)/$(1)/placed.def
	cd $(ROOT) && $(SIGNOFF_EXE) run -j $(THREADS) signoff/$(1).toml --early $$<
endef
$(foreach level,$(LEVELS),$(eval $(call FLOW_RULES,$(level))))

.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) place-$(level) cts-$(level) grt-$(level) route-$(level) finish-$(level) \
                                   ci-checks-$(level) equiv-$(level) views-$(level) report-$(level) report-cts-$(level) congestion-$(level) report-final-$(level) def-$(level) picture-$(level) picture-final-$(level) check-$(level) early-$(level))

# MODELS AND BENCH
model:
	$(MAKE) -C model

# Each run of the testbench that the design description lists, in the simulator, on the RTL and the
# bench files that it names. The kit ships no model of its clock-gate cell, so the bench takes ours.
bench_files = $(shell python3 -c "import json; d = json.load(open('design.json')); \
                print(' '.join(dict.fromkeys(d['files'] + d['bench']['files'])))") \
              tb/models/ICGx1_ASAP7_75t_L.v

bench:
	cd $(ROOT) && python3 -c "import json; [print(run) for run in json.load(open('design.json'))['bench']['plusargs']]" | \
	while read -r run; do \
	    echo "bench run $$run"; \
	    $(call SIM_RUN,$(bench_files),itree_tb) $$run +period_ns=1.1765 || exit 1; \
	done

# CI
# The bank partition runs through placement, then its netlist is proved against the RTL and the
# floorplan and scan targets are checked. The scheduler and the top, which CI does not place, have
# their constraints checked on the synthesized netlist.
# From RTL freeze on, coverage joins CI at every level.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

ci-flow:
	$(MAKE) place-itree_bank
	$(MAKE) ci-checks-itree_bank
	$(MAKE) equiv-itree_bank
	$(MAKE) check-itree_bank
	$(MAKE) checks-selftest-layout checks-selftest-flat

ci:
	cd $(ROOT) && $(SIGNOFF_EXE) run -j $(THREADS) signoff/itree.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/ci/itree
	cd $(ROOT) && $(SIGNOFF_EXE) run -j $(THREADS) signoff/itree_sched.toml --only coverage --out $(BUILD)/ci/itree_sched
	cd $(ROOT) && $(SIGNOFF_EXE) run -j $(THREADS) signoff/itree_bank.toml --only coverage --out $(BUILD)/ci/itree_bank
	$(MAKE) ci-flow
	$(MAKE) early-itree_bank
	$(MAKE) synth-itree_sched synth-itree
	cd $(ROOT) && $(SIGNOFF_EXE) run -j $(THREADS) signoff/itree_sched.toml --early $(BUILD)/itree_sched/synth/itree_sched.v
	cd $(ROOT) && $(SIGNOFF_EXE) run -j $(THREADS) signoff/itree.toml --early $(BUILD)/itree/synth/itree.v

# SIGN-OFF
# Every level is rebuilt to GDS, partitions first, since the top reads their routed views, and
# then the ECO revision of each partition from its routed base database. The four partition runs
# of the sign-off command go side by side, then each top runs alone (two top runs did not fit in
# 47 GB), each after the runs whose reports it reads. The project's own checks and the revised
# top's build go beside those runs. The runs record nothing unless SIGNOFF_RUN_RECORD is
# --record (for a new layout), and their record check compares their figures with
# runs/signoff.csv. Every step runs even when one before it failed, and the
# target fails if any did.
SIGNOFF_RECORD            ?= --record
SIGNOFF_RUN_RECORD        ?=
SIGNOFF_PARTITION_THREADS ?= 3
SIGNOFF_TOP_THREADS       ?= 12
SIGNOFF_CHECK_THREADS     ?= 2
ECO_LEVELS                := itree_sched itree
PARTITIONS                := itree_bank itree_sched


define SIGNOFF_RULES
signoff-build-$(1):
	$$(MAKE) finish-$(1)
	$$(if $$(filter $(1),$(ECO_LEVELS)),$$(MAKE) eco-$(1))
	$$(MAKE) $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.png
	$$(MAKE) views-$(1)

signoff-run-$(1):
	cd $(ROOT) && $(SIGNOFF_EXE) run -j $(THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(1) signoff/$(1).toml
endef
$(foreach level,$(LEVELS),$(eval $(call SIGNOFF_RULES,$(level))))

signoff:
	$(MAKE) clean
	status=0; \
	for level in $(LEVELS); do $(MAKE) signoff-build-$$level || status=1; done; \
	for level in $(PARTITIONS); do $(MAKE) eco-build-$$level || status=1; done; \
	$(MAKE) -j 4 -k $(foreach level,$(PARTITIONS),signoff-run-$(level) eco-signoff-run-$(level)) \
	    THREADS=$(SIGNOFF_PARTITION_THREADS) SIGNOFF_RECORD=$(SIGNOFF_RUN_RECORD) & runs=$$!; \
	$(MAKE) -k layout-checks sim-checks THREADS=$(SIGNOFF_CHECK_THREADS) || status=1; \
	wait $$runs || status=1; \
	$(MAKE) signoff-run-itree THREADS=$(SIGNOFF_TOP_THREADS) SIGNOFF_RECORD=$(SIGNOFF_RUN_RECORD) & runs=$$!; \
	$(MAKE) eco-build-itree || status=1; \
	wait $$runs || status=1; \
	$(MAKE) eco-signoff-run-itree THREADS=$(SIGNOFF_TOP_THREADS) SIGNOFF_RECORD=$(SIGNOFF_RUN_RECORD) & runs=$$!; \
	$(MAKE) eco-checks THREADS=$(SIGNOFF_CHECK_THREADS) || status=1; \
	wait $$runs || status=1; \
	exit $$status

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) $(addsuffix _eco,$(LEVELS)))
include $(ROOT)/scripts/checks.mk
include $(ROOT)/scripts/sim_checks.mk
include $(ROOT)/scripts/eco.mk
