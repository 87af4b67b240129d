BUILD := ../build/model
RUMUR := rumur
RUMURFLAGS := --threads 2
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
LDLIBS := -lpthread
LIMIT := 300

# Fixes proposed for the findings in README.rst, off in the sources because the
# protocol as written does not have them.
PROPOSED := -e 's/^\(  CLEAN_UPWAIT:\) false;/\1 true;/' \
            -e 's/^\(  ASK_ALWAYS:\) false;/\1 true;/' \
            -e 's/^\(  LINE_ORDER:\) false;/\1 true;/'
SIBLINGS := -e 's/^\(  LEAVES:\) 1;/\1 2;/' \
            -e 's/^\(  WAYS:\) 2;/\1 3;/' \
            -e 's/^\(  TAMPERS:\) 1;/\1 0;/' \
            -e 's/^\(  ECCS:\) 1;/\1 0;/'

.PHONY: all proposed clean
.SECONDARY:

# Every model runs even when an earlier one fails, and the target fails if any did.
RUN = status=0; for model in $^; do \
        echo "running $$model"; \
        timeout $(LIMIT) $$model > $$model.log 2>&1 || status=1; \
        tail -n 6 $$model.log; \
      done; exit $$status

all: $(BUILD)/itree_msg $(BUILD)/itree_pipe
	@$(RUN)

proposed: $(BUILD)/msg_proposed $(BUILD)/pipe_proposed $(BUILD)/msg_siblings
	@$(RUN)

$(BUILD)/msg_proposed.m: itree_msg.m | $(BUILD)
	sed $(PROPOSED) $< > $@

$(BUILD)/pipe_proposed.m: itree_pipe.m | $(BUILD)
	sed $(PROPOSED) $< > $@

$(BUILD)/msg_siblings.m: itree_msg.m | $(BUILD)
	sed $(PROPOSED) $(SIBLINGS) $< > $@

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
