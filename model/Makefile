# Protocol models

BUILD := $(abspath $(CURDIR)/../build/model)
THREADS := 2
TIME_LIMIT := 300
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --pack-state off
CFLAGS := -std=c11 -O2 -mcx16

MODELS := messages tracker_pipeline

# fault switch and the check that must catch it
BROKEN := \
  messages:FAULT_FREE_BEFORE_RECEIPT \
  messages:FAULT_EARLY_ORDERED_DBID \
  messages:FAULT_NO_MARKER_WAIT \
  messages:FAULT_SENT_AT_STORE_READ \
  messages:RESET_WHILE_WAITING \
  tracker_pipeline:FAULT_LATE_CLEAR \
  tracker_pipeline:FAULT_FREE_WINS \
  tracker_pipeline:FAULT_NO_LATE_CHECK \
  tracker_pipeline:FAULT_NO_BYPASS

.PHONY: all broken clean
all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

$(BUILD):
	mkdir -p $@

# generate, compile and run one model
$(BUILD)/%.pass: %.m | $(BUILD)
	@echo "model $*: generating verifier"
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	cc $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "model $*: checking"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	grep -E 'states, .* rules fired' $(BUILD)/$*.log | tail -1; \
	if [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "model $*: PASS in $$((end - start)) s"; touch $@; \
	elif [ $$rc -eq 124 ]; then \
	  echo "model $*: FAIL, time limit of $(TIME_LIMIT) s reached"; exit 1; \
	else \
	  grep -A2 'error trace for' $(BUILD)/$*.log; \
	  echo "model $*: FAIL, see $(BUILD)/$*.log"; exit 1; \
	fi

# every fault switch must make its model fail
broken: | $(BUILD)
	@failed=0; \
	for item in $(BROKEN); do \
	  model=$${item%%:*}; flag=$${item#*:}; name=$${model}_$$flag; \
	  echo "broken $$name: expecting an error"; \
	  sed "s/^  $$flag : false;/  $$flag : true;/" $$model.m > $(BUILD)/$$name.m; \
	  if ! grep -q "^  $$flag : true;" $(BUILD)/$$name.m; then \
	    echo "broken $$name: switch not found"; failed=1; continue; \
	  fi; \
	  rumur --threads 1 --deadlock-detection off --output $(BUILD)/$$name.c $(BUILD)/$$name.m || { failed=1; continue; }; \
	  cc $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || { failed=1; continue; }; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q 'error trace for' $(BUILD)/$$name.log; then \
	    echo "broken $$name: error found as expected:"; \
	    grep -A2 'error trace for' $(BUILD)/$$name.log | sed -n 3p; \
	  else \
	    echo "broken $$name: FAIL, no error found (exit $$rc)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
