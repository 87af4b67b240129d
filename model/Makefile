BUILD := ../build/model
RUMUR := rumur
RUMURFLAGS := --threads 2
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
LDLIBS := -lpthread
LIMIT := 300

# CONFIGURATIONS
# The sources hold the main sizes. The others are derived from them with sed.
ERRORS := -e 's/^\(  EVICTS:\) 2;/\1 1;/' \
          -e 's/^\(  TAMPERS:\) 0;/\1 1;/' \
          -e 's/^\(  ECCS:\) 0;/\1 1;/'
SIBLINGS := -e 's/^\(  LEAVES:\) 1;/\1 2;/' \
            -e 's/^\(  WAYS:\) 2;/\1 3;/' \
            -e 's/^\(  EVICTS:\) 2;/\1 1;/'
WRITTEN := -e 's/^\(  LEAVES:\) 1;/\1 2;/' \
           -e 's/^\(  WAYS:\) 2;/\1 3;/' \
           -e 's/^\(  START:\) 0;/\1 1;/' \
           -e 's/^\(  MAXC:\) 3;/\1 4;/'

# The fetch unit change asked for in finding 7.
REQUESTED := -e 's/^\(  RECENT_FILL:\) false;/\1 true;/'

off = -e 's/^\(  $(1):\) true;/\1 false;/'

.PHONY: all requested unfixed clean
.SECONDARY:

# Every model runs even when an earlier one fails, and the target fails if any did.
RUN = status=0; for model in $^; do \
        echo "running $$model"; \
        timeout $(LIMIT) $$model > $$model.log 2>&1 || status=1; \
        grep -m 1 "failed\|violated\|deadlock" $$model.log; \
        tail -n 6 $$model.log; \
      done; exit $$status

# Each of these must fail: it turns off the RTL rule that answers one finding.
EXPECT = status=0; for model in $^; do \
           echo "running $$model"; \
           timeout $(LIMIT) $$model > $$model.log 2>&1; \
           if grep -q "error(s) found" $$model.log; then \
             grep -m 1 "failed\|violated\|deadlock" $$model.log; \
           else \
             echo "$$model found no error"; status=1; \
           fi; \
         done; exit $$status

all: $(BUILD)/itree_msg $(BUILD)/msg_errors $(BUILD)/msg_siblings $(BUILD)/msg_written $(BUILD)/itree_pipe
	@$(RUN)

requested: $(BUILD)/msg_requested $(BUILD)/msg_errors_requested $(BUILD)/msg_siblings_requested \
           $(BUILD)/msg_written_requested $(BUILD)/pipe_requested
	@$(RUN)

UNFIXED := finding1 finding2 finding3 finding4_msg finding4_pipe finding6 finding5_6 finding8

unfixed: $(addprefix $(BUILD)/,$(UNFIXED))
	@$(EXPECT)

$(BUILD)/msg_errors.m: itree_msg.m | $(BUILD)
	sed $(ERRORS) $< > $@

$(BUILD)/msg_siblings.m: itree_msg.m | $(BUILD)
	sed $(SIBLINGS) $< > $@

$(BUILD)/msg_written.m: itree_msg.m | $(BUILD)
	sed $(WRITTEN) $< > $@

$(BUILD)/msg_requested.m: itree_msg.m | $(BUILD)
	sed $(REQUESTED) $< > $@

$(BUILD)/msg_errors_requested.m: itree_msg.m | $(BUILD)
	sed $(ERRORS) $(REQUESTED) $< > $@

$(BUILD)/msg_siblings_requested.m: itree_msg.m | $(BUILD)
	sed $(SIBLINGS) $(REQUESTED) $< > $@

$(BUILD)/msg_written_requested.m: itree_msg.m | $(BUILD)
	sed $(WRITTEN) $(REQUESTED) $< > $@

$(BUILD)/pipe_requested.m: itree_pipe.m | $(BUILD)
	sed $(REQUESTED) $< > $@

$(BUILD)/finding1.m: itree_msg.m | $(BUILD)
	sed $(REQUESTED) $(call off,FREED_SEEN) $< > $@

$(BUILD)/finding2.m: itree_pipe.m | $(BUILD)
	sed $(REQUESTED) $(call off,FIRST_REPLAY) $(call off,LEAF_ORDER) $< > $@

$(BUILD)/finding3.m: itree_msg.m | $(BUILD)
	sed $(REQUESTED) $(call off,ASK_ALWAYS) $< > $@

$(BUILD)/finding4_msg.m: itree_msg.m | $(BUILD)
	sed $(REQUESTED) $(call off,LEAF_ORDER) $< > $@

$(BUILD)/finding4_pipe.m: itree_pipe.m | $(BUILD)
	sed $(REQUESTED) $(call off,LEAF_ORDER) $< > $@

$(BUILD)/finding6.m: itree_msg.m | $(BUILD)
	sed $(WRITTEN) $(REQUESTED) $(call off,DIRTY_SEEN) $< > $@

$(BUILD)/finding5_6.m: itree_msg.m | $(BUILD)
	sed $(WRITTEN) $(REQUESTED) $(call off,PINC_CLIMBS) $(call off,ENTRY_RECORD) $< > $@

$(BUILD)/finding8.m: itree_msg.m | $(BUILD)
	sed $(REQUESTED) $(call off,FETCH_CLIMBS) $< > $@

$(BUILD)/itree_%.c: itree_%.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) $< --output $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) $< --output $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) $< -o $@ $(LDLIBS)

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
