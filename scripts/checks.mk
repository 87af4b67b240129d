# LAYOUT AND TIMING CHECKS
# Targets that the sign-off command does not measure. The layout check and flat timing read each
# level's routed layout, or its placed one with CHECK_STAGE=placed (per level: LEVEL_CHECK_STAGE).
# Clock slew is measured on routed layouts alone.
CHECK_STAGE ?= final
CHECKS      ?= $(BUILD)/checks
CHECK_SDC_DIR ?= $(ROOT)/constraints
CHECK_MODES := func shift

check_stage = $(or $($(1)_CHECK_STAGE),$(CHECK_STAGE))
check_lefs  = $(CELL_LEFS) $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(addsuffix .lef,$($(1)_VIEWS))
check_libs  = $(call cell_libs,$(2)) $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib) $(addsuffix _$(3).lib,$($(1)_VIEWS))
check_show  = grep -E "^(PASS|FAIL|INFO) |CHECK|TIMING" $(1)

# The routed layout of a level, its extracted parasitics, its netlist and the flow's logs.
$(foreach level,$(LEVELS),$(eval $(level)_FINAL_DEF     ?= $(BUILD)/$(level)/final.def))
$(foreach level,$(LEVELS),$(eval $(level)_FINAL_SPEF    ?= $(BUILD)/$(level)/results/6_final.spef))
$(foreach level,$(LEVELS),$(eval $(level)_FINAL_NETLIST ?= $(BUILD)/$(level)/results/6_final.v))
$(foreach level,$(LEVELS),$(eval $(level)_FINAL_LOGS    ?= $(BUILD)/$(level)/logs))

# Placement stands in with estimated parasitics, and with the logs of the stages before the tree.
stage_def     = $(if $(filter final,$(call check_stage,$(1))),$($(1)_FINAL_DEF),$(BUILD)/$(1)/placed.def)
stage_spef    = $(if $(filter final,$(call check_stage,$(1))),$($(1)_FINAL_SPEF),$(CHECKS)/$(1)/placed.spef)
stage_netlist = $(if $(filter final,$(call check_stage,$(1))),$($(1)_FINAL_NETLIST),$(CHECKS)/$(1)/placed.v)
stage_logs    = $(filter-out %.tmp.log,$(wildcard $($(1)_FINAL_LOGS)/$(if $(filter final,$(call check_stage,$(1))),[1-6],[1-3])_*.log))

define CHECK_RULES
$(CHECKS)/$(1)/placed.spef: $(wildcard $(call flow_results,$(1))/3_place.odb)
	mkdir -p $(CHECKS)/$(1)
	cd $(ROOT) && ITREE_ODB=$(call flow_results,$(1))/3_place.odb ITREE_LIBS="$(call check_libs,$(1),SS,slow)" \
	ITREE_SPEF=$$@ ITREE_NETLIST=$(CHECKS)/$(1)/placed.v \
	$(PNR_CMD) $(ROOT)/scripts/placed_parasitics.tcl > $(CHECKS)/$(1)/placed_parasitics.log 2>&1

$(CHECKS)/$(1)/placed.v: $(CHECKS)/$(1)/placed.spef

layout-check-$(1):
	mkdir -p $(CHECKS)/$(1)
	cd $(ROOT) && ITREE_LEVEL=$(1) ITREE_DEF=$(call stage_def,$(1)) ITREE_LEFS="$(call check_lefs,$(1))" \
	ITREE_ROUTED=$(if $(filter final,$(call check_stage,$(1))),1,0) ITREE_REPAIR_LOGS="$(call stage_logs,$(1))" \
	$(PNR_CMD) $(ROOT)/scripts/floorplan_check.tcl > $(CHECKS)/$(1)/layout_$(call check_stage,$(1)).log 2>&1; \
	status=$$$$?; $(call check_show,$(CHECKS)/$(1)/layout_$(call check_stage,$(1)).log); exit $$$$status

clock-slew-$(1):
	mkdir -p $(CHECKS)/$(1)
	cd $(ROOT) && status=0; for mode in $(CHECK_MODES); do for corner in slow fast; do \
	    case $$$$corner in slow) libs="$(call check_libs,$(1),SS,slow)";; fast) libs="$(call check_libs,$(1),FF,fast)";; esac; \
	    name=$(CHECKS)/$(1)/clock_slew_$$$${corner}_$$$$mode; \
	    ITREE_CORNER=$$$$corner ITREE_MODE=$$$$mode ITREE_LIBS="$$$$libs" ITREE_LEFS="$(call check_lefs,$(1))" \
	    ITREE_DEF=$($(1)_FINAL_DEF) ITREE_SPEF=$($(1)_FINAL_SPEF) ITREE_SDC=$(CHECK_SDC_DIR)/$(1)_$$$$mode.sdc \
	    ITREE_REPORT=$$$$name.txt $(PNR_CMD) $(ROOT)/scripts/clock_slew.tcl > $$$$name.log 2>&1 || status=1; \
	    $(call check_show,$$$$name.log); \
	done; done; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call CHECK_RULES,$(level))))

# FLAT TIMING
# The top's netlist with the netlist and SPEF of every partition copy, in each mode. Partition
# clocks are propagated only once the top has its tree.
PARTITION_COPIES := u_bank0:itree_bank u_bank1:itree_bank u_bank2:itree_bank u_bank3:itree_bank u_sched:itree_sched
partition_spefs   = $(foreach copy,$(PARTITION_COPIES),$(word 1,$(subst :, ,$(copy))) $(call stage_spef,$(word 2,$(subst :, ,$(copy)))))
flat_macro_libs   = $(foreach level,$(LEVELS),$(foreach macro,$($(level)_MACROS),$(LIB_DIR)/$(macro).lib))

# Port budgets count from the mean clock arrival at the top's own registers, as sign-off times the
# top with its partitions as views. In the flat netlist the partitions' registers would join that
# mean, so with a routed top the port constraints are those that the clock-slew check resolved for
# the top alone (constraints_CORNER_MODE.sdc), and setup and hold are judged in a run each.
flat-timing: $(foreach level,$(LEVELS),$(if $(filter placed,$(call check_stage,$(level))),$(CHECKS)/$(level)/placed.spef))
	mkdir -p $(CHECKS)/itree
	cd $(ROOT) && status=0; for mode in $(CHECK_MODES); do for judge in setup:slow hold:fast; do \
	    kind=$${judge%%:*}; corner=$${judge##*:}; \
	    name=$(CHECKS)/itree/flat_timing_$${mode}_$$kind; \
	    sdc=$(if $(filter final,$(call check_stage,itree)),$(CHECKS)/itree/constraints_$${corner}_$${mode}.sdc,$(CHECK_SDC_DIR)/itree_$${mode}.sdc); \
	    test -f $$sdc || { echo "FAIL flat timing $$mode $$kind: no constraints $$sdc (run clock-slew-itree first)"; status=1; continue; }; \
	    ITREE_MODE=$$mode ITREE_JUDGE=$$kind ITREE_TOP=itree ITREE_SDC=$$sdc \
	    ITREE_NETLISTS="$(foreach level,$(LEVELS),$(call stage_netlist,$(level)))" \
	    ITREE_TOP_SPEF=$(call stage_spef,itree) ITREE_PARTITIONS="$(strip $(partition_spefs))" \
	    ITREE_SLOW_LIBS="$(call cell_libs,SS) $(flat_macro_libs)" ITREE_FAST_LIBS="$(call cell_libs,FF) $(flat_macro_libs)" \
	    ITREE_CLOCK_TREE=$(if $(filter final,$(call check_stage,itree)),1,0) ITREE_REPORT=$$name.txt \
	    $(PNR_CMD) $(ROOT)/scripts/flat_timing.tcl > $$name.log 2>&1 || status=1; \
	    $(call check_show,$$name.log); \
	done; done; exit $$status

layout-checks: $(foreach level,$(LEVELS),layout-check-$(level) clock-slew-$(level))
	$(MAKE) flat-timing

.PHONY: layout-checks flat-timing $(foreach level,$(LEVELS),layout-check-$(level) clock-slew-$(level))

# SELF-TEST
# Every check runs on its unchanged input and on copies with one planted fault each, made here
# from that input. It must fail on each copy with the expected line, which the unchanged input
# must not give.
CHECKS_SELFTEST := $(CHECKS)/selftest
BAD_LAYOUT       = python3 $(ROOT)/tests/cases/bad_layout.py
EXPECT_FAIL      = sh $(ROOT)/scripts/expect_fail.sh
# The flat-timing cases run on a two-stage design whose netlists and parasitics are written at test
# time; its constraints are committed.
PAIR            := $(CHECKS_SELFTEST)/pair
PAIR_SDC        := $(ROOT)/tests/cases/flat
PAIR_LIBS        = $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib

# $(1) level, $(2) DEF, $(3) 1 for a routed layout
layout_check = ITREE_LEVEL=$(1) ITREE_DEF=$(2) ITREE_LEFS="$(call check_lefs,$(1))" ITREE_ROUTED=$(3) \
               $(PNR_CMD) $(ROOT)/scripts/floorplan_check.tcl

# $(1) case, $(2) level, $(3) unchanged DEF, $(4) 1 for a routed layout, $(5) fault, $(6) expected line
define layout_case
$(BAD_LAYOUT) $(3) $(CHECKS_SELFTEST)/$(1).def $(5)
$(EXPECT_FAIL) $(1) '$(6)' $(CHECKS_SELFTEST)/$(2)_$(4)_base.log $(CHECKS_SELFTEST)/$(1).log '$(call layout_check,$(2),$(CHECKS_SELFTEST)/$(1).def,$(4))'
rm -f $(CHECKS_SELFTEST)/$(1).def
endef

# $(1) level, $(2) DEF, $(3) 1 for a routed layout
define layout_base
$(call layout_check,$(1),$(2),$(3)) > $(CHECKS_SELFTEST)/$(1)_$(3)_base.log 2>&1 || true
grep -E "^FLOORPLAN CHECK" $(CHECKS_SELFTEST)/$(1)_$(3)_base.log
endef

# $(1) corner, $(2) SDC, $(3) SPEF, $(4) report
clock_slew = ITREE_CORNER=$(1) ITREE_MODE=func ITREE_LEFS="$(call check_lefs,itree_bank)" \
             ITREE_LIBS="$(call check_libs,itree_bank,$(if $(filter slow,$(1)),SS,FF),$(1))" \
             ITREE_DEF=$(itree_bank_FINAL_DEF) ITREE_SPEF=$(3) ITREE_SDC=$(2) ITREE_REPORT=$(4) \
             $(PNR_CMD) $(ROOT)/scripts/clock_slew.tcl

# $(1) report, $(2) SDC, $(3) copies and SPEFs, $(4) netlists
flat_pair = ITREE_MODE=func ITREE_TOP=pair ITREE_REPORT=$(1) ITREE_SDC=$(2) ITREE_PARTITIONS="$(3)" \
            ITREE_NETLISTS="$(4)" ITREE_TOP_SPEF=$(PAIR)/pair.spef \
            ITREE_SLOW_LIBS="$(call PAIR_LIBS,SS)" ITREE_FAST_LIBS="$(call PAIR_LIBS,FF)" \
            $(PNR_CMD) $(ROOT)/scripts/flat_timing.tcl

checks-selftest-layout:
	mkdir -p $(CHECKS_SELFTEST)
	$(call layout_base,itree_bank,$(BUILD)/itree_bank/placed.def,0)
	$(call layout_case,macro_rotated,itree_bank,$(BUILD)/itree_bank/placed.def,0,rotate-macro,^FAIL macro .* orientation R180)
	$(call layout_case,pin_moved,itree_bank,$(BUILD)/itree_bank/placed.def,0,move-pin --pin req_valid,^FAIL pins on their edges and layers \(1 misplaced\))
	$(call layout_case,wire_on_m8,itree_bank,$(BUILD)/itree_bank/placed.def,0,wire-on-layer --layer M8,^FAIL signal wiring stops at M6 .* 1 above)
	$(call layout_case,slvt_swap,itree_bank,$(BUILD)/itree_bank/placed.def,0,slvt --share 0.40,^FAIL SLVT share 40.0%)
	$(call layout_case,hold_padded,itree_bank,$(BUILD)/itree_bank/placed.def,0,pad-hold --count 9000,^FAIL hold buffers [0-9.]+% of cell area)
	$(call layout_case,core_shrunk,itree_bank,$(BUILD)/itree_bank/placed.def,0,shrink-core --fraction 0.2,^FAIL (placed )?utilization)
	head -c 2000000 $(BUILD)/itree_bank/placed.def > $(CHECKS_SELFTEST)/truncated.def
	$(EXPECT_FAIL) truncated '^FAIL reading' $(CHECKS_SELFTEST)/itree_bank_0_base.log $(CHECKS_SELFTEST)/truncated.log \
	    '$(call layout_check,itree_bank,$(CHECKS_SELFTEST)/truncated.def,0)'
	rm -f $(CHECKS_SELFTEST)/truncated.def

checks-selftest-top:
	mkdir -p $(CHECKS_SELFTEST)
	$(call layout_base,itree,$(BUILD)/itree/placed.def,0)
	$(call layout_case,channel_wide,itree,$(BUILD)/itree/placed.def,0,move-component --instance u_bank3 --dx 10000,^FAIL channel east of u_bank2)
	$(call layout_case,outline_stretched,itree,$(BUILD)/itree/placed.def,0,stretch-die --factor 1.5,^FAIL outline)
	$(call layout_case,top_wire_on_m8,itree,$(BUILD)/itree/placed.def,0,wire-on-layer --layer M8,^FAIL signal wiring stops at M7 .* 1 above)

checks-selftest-routed:
	mkdir -p $(CHECKS_SELFTEST)
	$(call layout_base,itree_bank,$(itree_bank_FINAL_DEF),1)
	$(call layout_case,routed_wire_on_m8,itree_bank,$(itree_bank_FINAL_DEF),1,wire-on-layer --layer M8,^FAIL signal wiring stops at M6 .* 1 above)
	echo "[INFO RSZ-0032] Inserted 60000 hold buffers." > $(CHECKS_SELFTEST)/hold_renamed.log
	$(EXPECT_FAIL) hold_renamed '^FAIL hold buffers at most' $(CHECKS_SELFTEST)/itree_bank_1_base.log $(CHECKS_SELFTEST)/hold_renamed_check.log \
	    'ITREE_REPAIR_LOGS=$(CHECKS_SELFTEST)/hold_renamed.log $(call layout_check,itree_bank,$(itree_bank_FINAL_DEF),1)'
	$(call clock_slew,slow,$(ROOT)/constraints/itree_bank_func.sdc,$(itree_bank_FINAL_SPEF),$(CHECKS_SELFTEST)/slew_base.txt) \
	    > $(CHECKS_SELFTEST)/slew_base.log 2>&1 || true
	grep -E "^CLOCK SLEW CHECK" $(CHECKS_SELFTEST)/slew_base.log
	$(EXPECT_FAIL) slew_limit_10ps '^FAIL clock slew slow func: .* [1-9][0-9]* of [0-9]+ pins over' \
	    $(CHECKS_SELFTEST)/slew_base.log $(CHECKS_SELFTEST)/slew_limit.log \
	    '$(call clock_slew,slow,$(ROOT)/tests/cases/tight_transition.sdc,$(itree_bank_FINAL_SPEF),$(CHECKS_SELFTEST)/slew_limit.txt)'
	$(EXPECT_FAIL) slew_without_spef '^FAIL missing input' $(CHECKS_SELFTEST)/slew_base.log $(CHECKS_SELFTEST)/slew_spef.log \
	    '$(call clock_slew,slow,$(ROOT)/constraints/itree_bank_func.sdc,$(CHECKS_SELFTEST)/none.spef,$(CHECKS_SELFTEST)/slew_spef.txt)'

checks-selftest-flat:
	mkdir -p $(CHECKS_SELFTEST)
	python3 $(ROOT)/tests/cases/flat/make_pair.py $(PAIR)
	$(call flat_pair,$(CHECKS_SELFTEST)/flat_base.txt,$(PAIR_SDC)/pair.sdc,u_first $(PAIR)/stage.spef u_second $(PAIR)/stage.spef,$(PAIR)/pair.v $(PAIR)/stage.v) \
	    > $(CHECKS_SELFTEST)/flat_base.log 2>&1 || { cat $(CHECKS_SELFTEST)/flat_base.log; exit 1; }
	grep -E "^FLAT TIMING PASS" $(CHECKS_SELFTEST)/flat_base.log
	$(EXPECT_FAIL) flat_setup '^FAIL setup func at slow' $(CHECKS_SELFTEST)/flat_base.log $(CHECKS_SELFTEST)/flat_setup.log \
	    '$(call flat_pair,$(CHECKS_SELFTEST)/flat_setup.txt,$(PAIR_SDC)/tight.sdc,u_first $(PAIR)/stage.spef u_second $(PAIR)/stage.spef,$(PAIR)/pair.v $(PAIR)/stage.v)'
	$(EXPECT_FAIL) flat_hold '^FAIL hold func at fast' $(CHECKS_SELFTEST)/flat_base.log $(CHECKS_SELFTEST)/flat_hold.log \
	    '$(call flat_pair,$(CHECKS_SELFTEST)/flat_hold.txt,$(PAIR_SDC)/tight.sdc,u_first $(PAIR)/stage.spef u_second $(PAIR)/stage.spef,$(PAIR)/pair.v $(PAIR)/stage.v)'
	$(EXPECT_FAIL) flat_copy_without_spef '^FAIL every partition copy has a SPEF' $(CHECKS_SELFTEST)/flat_base.log $(CHECKS_SELFTEST)/flat_copy.log \
	    '$(call flat_pair,$(CHECKS_SELFTEST)/flat_copy.txt,$(PAIR_SDC)/pair.sdc,u_first $(PAIR)/stage.spef,$(PAIR)/pair.v $(PAIR)/stage.v)'
	$(EXPECT_FAIL) flat_foreign_spef '^FAIL reading .*pair.spef for u_second' $(CHECKS_SELFTEST)/flat_base.log $(CHECKS_SELFTEST)/flat_foreign.log \
	    '$(call flat_pair,$(CHECKS_SELFTEST)/flat_foreign.txt,$(PAIR_SDC)/pair.sdc,u_first $(PAIR)/stage.spef u_second $(PAIR)/pair.spef,$(PAIR)/pair.v $(PAIR)/stage.v)'
	$(EXPECT_FAIL) flat_missing_netlist '^FAIL missing input' $(CHECKS_SELFTEST)/flat_base.log $(CHECKS_SELFTEST)/flat_netlist.log \
	    '$(call flat_pair,$(CHECKS_SELFTEST)/flat_netlist.txt,$(PAIR_SDC)/pair.sdc,u_first $(PAIR)/stage.spef u_second $(PAIR)/stage.spef,$(PAIR)/pair.v $(CHECKS_SELFTEST)/none.v)'

checks-selftest: checks-selftest-layout checks-selftest-top checks-selftest-routed checks-selftest-flat

.PHONY: checks-selftest checks-selftest-layout checks-selftest-top checks-selftest-routed checks-selftest-flat
