BUILD ?= ../build/models
THREADS ?= 8
TIME_LIMIT ?= 300

# ring is the clearing logic of release 1.8 with one reset pulse after the
# first and one stop of core_clk, and must pass its safety checks, covers
# and liveness. The cover of a second stop is dropped there. ring_two_pulses
# allows two pulses and no stop, and drops every cover, since those of a
# stop cannot be reached. ring_two_stops allows one pulse and two stops and
# keeps the covers, but not the liveness properties, which ran past the
# limit at that cut.
MODELS := ring ring_two_pulses ring_two_stops lane

# ring_1_7 is the 1.2 logic that release 1.7 carries, and must fail on a
# command that it takes after a reset released while core_clk is stopped and
# then answers RESET from the queue. ring_1_1 is the 1.1 logic, and must fail
# a safety check on a reset released while core_clk is stopped. It fails
# several, and which one the threads report first varies from run to run.
FAILING := ring_1_7 ring_1_1
ring_1_7: MESSAGE := accepted command answered RESET from the queue with no reset since it was taken
ring_1_1: MESSAGE := Assertion failed

RING_RUNS := ring ring_two_pulses ring_two_stops ring_1_7 ring_1_1

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off
CFLAGS := -O2 -mcx16 -pthread

MAKEFLAGS += --keep-going

.PHONY: all clean $(MODELS) $(FAILING)
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.m

all: $(MODELS) $(FAILING)

# DERIVED MODELS
$(BUILD)/ring.m: ring.m
	@mkdir -p $(BUILD)
	awk '/^ *cover "[^"]*second stop/ {skip = 1} skip && /;$$/ {skip = 0; next} !skip' $< > $@
	grep -q '^  STOPS: 1;' $@
	! grep -q 'second stop' $@
	test $$(grep -c 'cover "' $@) -eq $$(( $$(grep -c 'cover "' $<) - 1 ))

$(BUILD)/ring_two_stops.m: ring.m
	@mkdir -p $(BUILD)
	sed 's/^  STOPS: 1;/  STOPS: 2;/' $< \
	  | awk '/^liveness "/ {skip = 1} skip && /;$$/ {skip = 0; next} !skip' > $@
	grep -q '^  STOPS: 2;' $@
	grep -q 'cover "[^"]*second stop' $@
	! grep -q '^liveness' $@

$(BUILD)/ring_1_7.m: ring.m
	@mkdir -p $(BUILD)
	sed 's/^  RELEASE: 18;/  RELEASE: 12;/' $< > $@
	grep -q '^  RELEASE: 12;' $@

$(BUILD)/ring_1_1.m: ring.m
	@mkdir -p $(BUILD)
	sed 's/^  RELEASE: 18;/  RELEASE: 11;/' $< > $@
	grep -q '^  RELEASE: 11;' $@

$(BUILD)/ring_two_pulses.m: ring.m
	@mkdir -p $(BUILD)
	sed 's/^  PULSES: 1;/  PULSES: 2;/; s/^  STOPS: 1;/  STOPS: 0;/' $< \
	  | awk '/^ *cover "/ {skip = 1} skip && /;$$/ {skip = 0; next} !skip' > $@
	grep -q '^  PULSES: 2;' $@
	grep -q '^  STOPS: 0;' $@
	! grep -q 'cover "' $@
	test $$(grep -c '^liveness' $@) -eq 2

# VERIFIERS
$(RING_RUNS:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $<

# The verifier exits non-zero when it finds an error, and timeout gives 124.
$(MODELS): %: $(BUILD)/%
	@status=0; start=$$(date +%s); timeout $(TIME_LIMIT) $< > $<.log 2>&1 || status=$$?; \
	grep -E 'states,|error|cover "|Assertion|Invariant|Liveness' $<.log | sed 's/^\s*/$@: /'; \
	echo "$@: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "$@: stopped at the limit of $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$@: failed, trace in $<.log"; exit 1; fi

# A model that must fail passes only when the verifier reports its own
# error. Any other error, an unreached cover included, is not enough.
$(FAILING): %: $(BUILD)/%
	@status=0; start=$$(date +%s); timeout $(TIME_LIMIT) $< > $<.log 2>&1 || status=$$?; \
	grep -E 'states,|error|Assertion|Invariant|Liveness' $<.log | sed 's/^\s*/$@: /'; \
	echo "$@: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "$@: stopped at the limit of $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "$@: passed, but this logic must fail"; exit 1; fi; \
	if ! grep -q 'error(s) found' $<.log; then echo "$@: verifier did not run, see $<.log"; exit 1; fi; \
	if ! grep -qF '$(MESSAGE)' $<.log; then echo "$@: failed, but not with \"$(MESSAGE)\""; exit 1; fi; \
	echo "$@: fails as expected, trace in $<.log"

clean:
	rm -rf $(BUILD)
