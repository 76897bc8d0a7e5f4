BUILD ?= ../build/models
THREADS ?= 2
TIME_LIMIT ?= 300

MODELS := ring lane

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off
CFLAGS := -O2 -mcx16 -pthread

.PHONY: all clean $(MODELS)
.PRECIOUS: $(BUILD)/%.c

all: $(MODELS)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $<

# The verifier exits non-zero when it finds an error, and timeout gives 124.
$(MODELS): %: $(BUILD)/%
	@status=0; timeout $(TIME_LIMIT) $< > $<.log 2>&1 || status=$$?; \
	grep -E 'states,|error|cover' $<.log | sed 's/^\s*/$@: /'; \
	if [ $$status -eq 124 ]; then echo "$@: stopped at the limit of $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$@: failed, trace in $<.log"; exit 1; fi

clean:
	rm -rf $(BUILD)
