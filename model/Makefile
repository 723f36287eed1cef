# Protocol models, checked with rumur

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16
THREADS ?= 4
BUILD ?= build

RUNS := run-zre_messages run-zre_messages_progress run-zre_bank_pipe

.PHONY: all variants clean $(RUNS)
.SECONDARY:

all: $(RUNS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# run a checker, report states and time, fail on any error
$(RUNS): run-%: $(BUILD)/%.bin
	@start=$$(date +%s); ./$< > $(BUILD)/$*.log 2>&1; status=$$?; end=$$(date +%s); \
	printf '%-26s %s (%s s wall)\n' "$*" \
	  "$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(BUILD)/$*.log)" "$$((end - start))"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  sed -n '/error trace for/,+3p' $(BUILD)/$*.log; echo "see $(BUILD)/$*.log"; exit 1; fi

# One channel with liveness switched on. The pair of channels adds no new
# way for a record to get stuck, and proving liveness over it costs minutes.
$(BUILD)/zre_messages_progress.m: zre_messages.m | $(BUILD)
	sed -e 's/^  NCHAN : 2;/  NCHAN : 1;/' \
	    -e 's/^  PROVE_PROGRESS : false;/  PROVE_PROGRESS : true;/' $< > $@

$(BUILD)/zre_messages_progress.c: THREADS := 1

# Variants with one fix turned off. Each must fail. They run on one thread
# so that the trace in the log is a shortest one.
define variant
$(BUILD)/$(2).m: $(1).m | $(BUILD)
	sed -e 's/^  $(3) : $(4);/  $(3) : $(5);/' $$< > $$@
	grep -q '^  $(3) : $(5);' $$@

$(BUILD)/$(2).c: THREADS := 1

.PHONY: variant-$(2)
variant-$(2): $(BUILD)/$(2).bin
	@./$$< > $(BUILD)/$(2).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 0 ]; then echo "$(2): no error found, expected one"; exit 1; fi; \
	printf '%-26s fails after %s steps: %s\n' "$(2)" \
	  "$$$$(sed -n '/error trace for/,/End of the error trace/p' $(BUILD)/$(2).log | grep -c '^Rule ')" \
	  "$$$$(sed -n '/error trace for/{n;n;p;}' $(BUILD)/$(2).log | sed 's/^[[:space:]]*//')"

variants: variant-$(2)
endef

$(eval $(call variant,zre_messages,tag_kept,CLEAR_TAG_ON_RESERVE,true,false))
$(eval $(call variant,zre_messages,check_early,CHECK_WAITS_FOR_SELECT,true,false))
$(eval $(call variant,zre_messages,first_tag_only,CHECK_ALL_TAGS,true,false))
$(eval $(call variant,zre_bank_pipe,fixed_priority,ALTERNATE,true,false))
$(eval $(call variant,zre_bank_pipe,wait_bound_1,WAIT_BOUND,2,1))

clean:
	rm -rf $(BUILD)
