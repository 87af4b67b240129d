# ECO REVISION
# The revision for the next stepping's hold uncertainty and transition limit starts from each
# level's routed base database, which make never rebuilds from here. Partitions come first,
# since the top reads their revised views and GDS. Each level has a build folder of its own.
eco_dir = $(BUILD)/$(1)_eco
ECO_PARTITION_VIEWS := $(foreach level,itree_bank itree_sched,$(BUILD)/$(level)_eco/views/$(level))

ECO_SLEW_LIMIT       := 80
ECO_TOUCHED_PERCENT  := 5
ECO_SETUP_MARGIN     := 5
ECO_HOLD_MARGIN      := 5
ECO_SLEW_MARGIN      := 5

# Sign-off's extraction lumps long wires into few segments, and on the base top it read up to 11%
# more slew than the flow's on data nets and 32% more on one clock net, so the top's repair keeps
# 10% of the limit in hand. On the partitions 5% sufficed.
itree_ECO_SLEW_MARGIN := 10

# Signal wires are kept off the tracks beside the top's straight clock runs over 100 um, whose
# coupling sign-off's extraction lumps on the far end. The partitions meet the limit without it.
itree_ECO_CLEAR_LENGTH := 100

# Each level's ECO repeats exactly at its thread count, so the count is fixed here.
itree_bank_ECO_THREADS  := 4
itree_sched_ECO_THREADS := 4
itree_ECO_THREADS       := 8

ECO_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk $(FLOW_TOOL_VARS) \
           RESULTS_DIR=$(call eco_dir,$(1))/results LOG_DIR=$(call eco_dir,$(1))/logs \
           REPORTS_DIR=$(call eco_dir,$(1))/reports OBJECTS_DIR=$(call eco_dir,$(1))/objects \
           DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1 NUM_CORES=$($(1)_ECO_THREADS) \
           $(if $(filter itree,$(1)),ITREE_VIEWS="$(ECO_PARTITION_VIEWS)" \
           ADDITIONAL_GDS="$(foreach level,itree_bank itree_sched,$(BUILD)/$(level)_eco/results/6_final.gds)")

define ECO_RULES
eco-revision-$(1):
	test -f $(call flow_results,$(1))/6_final.odb || { echo "FAIL no routed base database of $(1)"; exit 1; }
	$(if $(filter itree,$(1)),for view in $(ECO_PARTITION_VIEWS); do test -f $$$$view.lef || { echo "FAIL no revised view $$$$view"; exit 1; }; done)
	rm -rf $(call eco_dir,$(1))
	mkdir -p $(call eco_dir,$(1))/results $(call eco_dir,$(1))/logs $(call eco_dir,$(1))/reports $(call eco_dir,$(1))/objects
	cp -r $(BUILD)/$(1)/objects/. $(call eco_dir,$(1))/objects/
	cp $(BUILD)/$(1)/logs/[1-6]_*.log $(call eco_dir,$(1))/logs/
	cp $(call flow_results,$(1))/6_final.odb $(call eco_dir,$(1))/results/6_0_start.odb
	echo "source $(ROOT)/constraints/eco/$(1)_flow.sdc" > $(call eco_dir,$(1))/results/6_0_start.sdc
	cp $(call eco_dir,$(1))/results/6_0_start.sdc $(call eco_dir,$(1))/results/6_1_fill.sdc
	cd $(ROOT) && $$(call ECO_FLOW,$(1)) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_revision.tcl RUN_LOG_NAME_STEM=6_0_eco_revision \
	    ITREE_FLOW_SDC=$(ROOT)/constraints/eco/$(1)_flow.sdc ITREE_ECO_REPAIR=$(ROOT)/tools/hooks/eco_repair.tcl \
	    ITREE_ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ITREE_ECO_TOUCHED_PERCENT=$(ECO_TOUCHED_PERCENT) \
	    ITREE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ITREE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ITREE_ECO_SLEW_MARGIN=$(or $($(1)_ECO_SLEW_MARGIN),$(ECO_SLEW_MARGIN)) \
	    ITREE_ECO_CLEAR_LENGTH=$(or $($(1)_ECO_CLEAR_LENGTH),0)
	grep -q "FLW-0944" $(call eco_dir,$(1))/logs/6_0_eco_revision.log
	! grep -q "ERROR" $(call eco_dir,$(1))/logs/6_0_eco_revision.log
	cd $(ROOT) && $$(call ECO_FLOW,$(1)) do-6_report do-gds
	cp $(call eco_dir,$(1))/results/6_final.def $(call eco_dir,$(1))/final.def

eco-views-$(1):
	mkdir -p $(call eco_dir,$(1))/views
	cd $(ROOT) && for corner in slow typical fast; do \
	    case $$$$corner in slow) kit=SS;; typical) kit=TT;; fast) kit=FF;; esac; \
	    libs="$$(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$$(vt)_$$$${kit}_nldm_211120.lib.gz \
	          $(LIB_DIR)/asap7sc7p5t_INVBUF_$$(vt)_$$$${kit}_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$$(vt)_$$$${kit}_nldm_211120.lib.gz \
	          $(LIB_DIR)/asap7sc7p5t_SEQ_$$(vt)_$$$${kit}_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$$(vt)_$$$${kit}_nldm_211120.lib.gz) \
	          $$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib) $$(if $$(filter itree,$(1)),$$(foreach view,$(ECO_PARTITION_VIEWS),$$(view)_$$$${corner}.lib))"; \
	    ITREE_LEVEL=$(1) ITREE_CORNER=$$$$corner ITREE_LIBS="$$$$libs" ITREE_ODB=$(call eco_dir,$(1))/results/6_final.odb \
	    ITREE_SPEF=$(call eco_dir,$(1))/results/6_final.spef \
	    ITREE_SDC=$(ROOT)/constraints/eco/$(1)_func.sdc ITREE_VIEWS=$(call eco_dir,$(1))/views \
	    $(PNR_CMD) $(ROOT)/flow/scripts/write_views.tcl > $(call eco_dir,$(1))/views/$$$$corner.log || exit 1; \
	done

$(call eco_dir,$(1))/final.png: $(call eco_dir,$(1))/final.def
	cd $(ROOT) && ITREE_DEF=$$< ITREE_IMAGE=$$@ ITREE_RESOLUTION=$$(if $$(filter itree,$(1)),0.76,0.15) \
	ITREE_LEFS="$(CELL_LEFS) $$(foreach macro,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(macro).lef) $$(if $$(filter itree,$(1)),$$(addsuffix .lef,$(ECO_PARTITION_VIEWS)))" \
	$(VIEWER_CMD) $(ROOT)/flow/scripts/picture.tcl

eco-picture-$(1): $(call eco_dir,$(1))/final.png

# Where the revision touched the level, drawn from the two DEFs and converted by ImageMagick.
eco-map-$(1):
	python3 $(ROOT)/scripts/eco_map.py --base $(BUILD)/$(1)/final.def --revised $(call eco_dir,$(1))/final.def \
	    --lef $$(foreach macro,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(macro).lef) $$(if $$(filter itree,$(1)),$$(addsuffix .lef,$(ECO_PARTITION_VIEWS))) \
	    --width $$(if $$(filter itree,$(1)),1200,600) --output $(call eco_dir,$(1))/touched.svg
	magick $(call eco_dir,$(1))/touched.svg $(call eco_dir,$(1))/touched.png

eco-build-$(1):
	$$(MAKE) eco-revision-$(1)
	$$(MAKE) eco-picture-$(1)
	$$(MAKE) eco-views-$(1)

eco-signoff-run-$(1):
	cd $(ROOT) && $(SIGNOFF_EXE) run -j $(THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(1)_eco signoff/$(1)_eco.toml
endef
$(foreach level,$(LEVELS),$(eval $(call ECO_RULES,$(level))))

.PHONY: $(foreach level,$(LEVELS),eco-revision-$(level) eco-views-$(level) eco-picture-$(level) eco-map-$(level) eco-build-$(level) eco-signoff-run-$(level))

# OWN CHECKS OF THE REVISION
# The base revision's layout, timing, scan and reset checks run again on the revised layouts,
# with the revision's constraints, and the touched instances of each level are counted against
# the base revision's DEF, after the count has been seen to fail on two bad inputs.
ECO_CHECK_VARS = CHECKS=$(BUILD)/checks_eco SIM_CHECKS=$(BUILD)/simchecks_eco CHECK_SDC_DIR=$(ROOT)/constraints/eco \
                 itree_VIEWS="$(ECO_PARTITION_VIEWS)" \
                 $(foreach level,$(LEVELS),$(level)_LAYOUT_DIR=$(call eco_dir,$(level)) \
                 $(level)_FINAL_DEF=$(call eco_dir,$(level))/final.def \
                 $(level)_FINAL_SPEF=$(call eco_dir,$(level))/results/6_final.spef \
                 $(level)_FINAL_NETLIST=$(call eco_dir,$(level))/results/6_final.v \
                 $(level)_FINAL_LOGS=$(call eco_dir,$(level))/logs)

eco-touched:
	status=0; for level in $(LEVELS); do \
	    python3 $(ROOT)/scripts/eco_touched.py --level $$level --base $(BUILD)/$$level/final.def \
	        --revised $(BUILD)/$${level}_eco/final.def --limit $(ECO_TOUCHED_PERCENT) || status=1; \
	done; exit $$status

eco-checks:
	status=0; \
	$(MAKE) eco-touched-selftest || status=1; \
	$(MAKE) eco-touched || status=1; \
	$(MAKE) -k layout-checks sim-checks $(ECO_CHECK_VARS) || status=1; \
	exit $$status

# The count fails on a revised layout in which every instance has moved, and on a DEF cut short.
ECO_SELFTEST := $(BUILD)/checks_eco/selftest

eco-touched-selftest:
	mkdir -p $(ECO_SELFTEST)
	python3 $(ROOT)/scripts/eco_touched.py --level itree_bank --base $(BUILD)/itree_bank/final.def \
	    --revised $(BUILD)/itree_bank_eco/final.def --limit $(ECO_TOUCHED_PERCENT)
	sed -E 's/\+ PLACED \( ([0-9]+) /+ PLACED ( 1\1 /' $(BUILD)/itree_bank_eco/final.def > $(ECO_SELFTEST)/moved.def
	$(EXPECT_FAIL) touched_moved '^FAIL itree_bank: [0-9]+ instances touched' - $(ECO_SELFTEST)/moved.log \
	    'python3 $(ROOT)/scripts/eco_touched.py --level itree_bank --base $(BUILD)/itree_bank/final.def --revised $(ECO_SELFTEST)/moved.def --limit $(ECO_TOUCHED_PERCENT)'
	head -c 3000000 $(BUILD)/itree_bank_eco/final.def > $(ECO_SELFTEST)/truncated.def
	$(EXPECT_FAIL) touched_truncated '^FAIL .*no complete COMPONENTS' - $(ECO_SELFTEST)/truncated.log \
	    'python3 $(ROOT)/scripts/eco_touched.py --level itree_bank --base $(BUILD)/itree_bank/final.def --revised $(ECO_SELFTEST)/truncated.def --limit $(ECO_TOUCHED_PERCENT)'
	rm -f $(ECO_SELFTEST)/moved.def $(ECO_SELFTEST)/truncated.def

.PHONY: eco-touched eco-checks eco-touched-selftest
