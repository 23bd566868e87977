ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MODELS := $(ROOT)/model/murphi
OUT ?= $(ROOT)/build/murphi
THREADS ?= 2
LIMIT ?= 300
RUMUR ?= rumur

.NOTPARALLEL:
.PHONY: all tools clean
.SECONDARY:

all: models faults
	@echo "murphi: $(words $(PASSES) $(FAULTS)) passed, 0 failed"

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "cc is not installed" >&2; exit 1; }

$(OUT):
	mkdir -p $@

# specified design
PASSES := $(OUT)/bucket_messages.pass $(OUT)/bucket_pipeline.pass

models: $(PASSES)
.PHONY: models

$(PASSES:.pass=.m): $(OUT)/%.m: $(MODELS)/%.m | $(OUT)
	cp $< $@

$(OUT)/%.pass: $(OUT)/%.m | tools
	$(RUMUR) --quiet --threads $(THREADS) --output $(OUT)/$*.c $<
	cc -O2 -mcx16 -o $(OUT)/$* $(OUT)/$*.c -lpthread
	@status=0; timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(OUT)/$*.log; then \
	  echo "$*: failed, see $(OUT)/$*.log" >&2; exit 1; fi
	@grep -E "states, [0-9]+ rules fired" $(OUT)/$*.log | tail -1 | sed 's/^[[:space:]]*/$*: /'
	@touch $@

# fault variants: each sets constants of a model and must fail with its message
define variant
FAULTS += $(OUT)/$(1).fault
EXPECT_$(1) := $(4)
$(OUT)/$(1).m: $(MODELS)/$(2).m | $(OUT)
	cp $$< $$@
	@for setting in $(3); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name: " $$@ || { echo "$(1): no constant $$$$name in $(2).m" >&2; exit 1; }; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $$@; \
	done
endef

$(eval $(call variant,tokens_only,bucket_pipeline,WHOLE_WORD=0,refill rate))
$(eval $(call variant,tokens_only_count,bucket_pipeline,WHOLE_WORD=0 MAX_POSTS=0,byte count))
$(eval $(call variant,read_forwards,bucket_pipeline,READ_FORWARDS=1,elapsed time))
$(eval $(call variant,merge_after_d3,bucket_pipeline,MERGE_TO_D3=0,refill rate))
$(eval $(call variant,history_four,bucket_pipeline,HISTORY=4,D3 uses the word read at the edge of its write))
$(eval $(call variant,dirty_at_update,bucket_messages,DIRTY_AT_CAPTURE=0,a tenant debited since its last capture is dirty))
$(eval $(call variant,lane_first,bucket_messages,STEAL_BY_AGE=0,waits longer than the steal rule allows))
$(eval $(call variant,merge_while_offered,bucket_messages,MERGE_WHILE_OFFERED=1,second lane operation in flight on one entry))

# one thread, so that the counterexample is the same on every run
$(OUT)/%.fault: $(OUT)/%.m | tools
	$(RUMUR) --quiet --threads 1 --output $(OUT)/$*.c $<
	cc -O2 -mcx16 -o $(OUT)/$* $(OUT)/$*.c -lpthread
	@status=0; timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "$*: passed, but this variant must fail" >&2; exit 1; fi; \
	if ! grep -qF "$(EXPECT_$*)" $(OUT)/$*.log; then \
	  echo "$*: failed without \"$(EXPECT_$*)\", see $(OUT)/$*.log" >&2; exit 1; fi
	@echo "$*: fails as expected ($(EXPECT_$*))"
	@touch $@

faults: $(FAULTS)
.PHONY: faults

clean:
	rm -rf $(OUT)
