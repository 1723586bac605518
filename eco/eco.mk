# 1.10 GHz speed grade, by timing ECO rounds on the routed base

ECO := build/eco
ECO_RESULTS := $(ECO)/results
ECO_REPORTS := $(ECO)/reports
ECO_LOGS := $(ECO)/logs
ECO_CONSTRAINTS := $(BINS)/1g10/constraints
ECO_SIGNOFF := signoff/maltese_c2c_1g10.toml
export ECO_CONSTRAINTS_DIR := $(abspath $(ECO_CONSTRAINTS))

# Rounds, each a script eco/round_N.tcl on the previous round's database
ECO_ROUNDS := $(sort $(patsubst eco/round_%.tcl,%,$(wildcard eco/round_[1-9].tcl)))
ECO_LAST := $(if $(ECO_ROUNDS),$(ECO_RESULTS)/round_$(lastword $(ECO_ROUNDS)).odb,$(RESULTS)/6_final.odb)

.PHONY: eco-constraints eco-round0 eco-rounds eco-final eco-gds eco-check-caps eco-check-caps-fails eco-equivalence
.PHONY: eco-own-checks

# The bin's constraints and the design description that names them with the 909 ps target
eco-constraints: $(ECO_CONSTRAINTS)/func.sdc $(ECO_CONSTRAINTS)/shift.sdc $(BINS)/1g10/design.json

# Round 0: the unchanged base at 909 ps, by the sign-off timing group of the speed grade's configuration
eco-round0: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds eco-constraints
	@mkdir -p $(ECO_LOGS)
	signoff run $(ECO_SIGNOFF) -D eco_def=$(RESULTS)/6_final.def -D eco_gds=$(RESULTS)/6_final.gds \
	  --only slack -v --out $(ECO)/signoff_round0 | tee $(ECO_LOGS)/round0.log; test $${PIPESTATUS[0]} -eq 0

# Round N on round N-1's database; a round redoes when the content of what it reads changes
ECO_SCRIPTS := eco/load.tcl flow/checks.tcl $(SETTINGS) flow/settings/cts.tcl flow/settings/route.tcl flow/settings/finish.tcl
define eco_round
$$(eval $$(call content_stamp,eco_round_$(1),$(2) eco/round_$(1).tcl $(ECO_SCRIPTS) $(ECO_CONSTRAINTS)/func.sdc $(ECO_CONSTRAINTS)/shift.sdc,$(LAYOUT_VERSION)))
$(ECO_RESULTS)/round_$(1).odb: $(STAMPS)/eco_round_$(1).sha256
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_START=$(2) ECO_ROUND=$(1) ECO_DIR=$(abspath $(ECO)) $$(call layout,eco/round_$(1).tcl,$(ECO_LOGS)/round_$(1).log)
	@cat $(ECO_REPORTS)/round_$(1)_summary.txt
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(if $(filter 1,$(round)),$(RESULTS)/6_final.odb,$(ECO_RESULTS)/round_$(shell echo $$(($(round) - 1))).odb))))

eco-rounds: $(ECO_LAST)

# Fill, final checks, DEF, netlist and constraints of the speed grade
$(eval $(call content_stamp,eco_final,$(ECO_LAST) eco/finish.tcl $(ECO_SCRIPTS) $(ECO_CONSTRAINTS)/func.sdc $(ECO_CONSTRAINTS)/shift.sdc,$(LAYOUT_VERSION)))
eco-final: $(ECO_RESULTS)/eco_final.odb

$(ECO_RESULTS)/eco_final.odb: $(STAMPS)/eco_final.sha256
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_START=$(ECO_LAST) ECO_DIR=$(abspath $(ECO)) $(call layout,eco/finish.tcl,$(ECO_LOGS)/eco_final.log)
	@cat $(ECO_REPORTS)/eco_final_summary.txt

$(ECO_RESULTS)/eco_final.def $(ECO_RESULTS)/eco_final.v: $(ECO_RESULTS)/eco_final.odb

eco-gds: $(ECO_RESULTS)/eco_final.gds

$(ECO_RESULTS)/eco_final.gds: $(ECO_RESULTS)/eco_final.odb tools/write_gds.tcl flow/settings/finish.tcl
	GDS_DATABASE=$(ECO_RESULTS)/eco_final.odb GDS_FILE=$(ECO_RESULTS)/eco_final.gds $(call stream_out,$(ECO_LOGS)/eco_final_gds.log)

# Changed instances, SLVT share, macros and grid of the speed grade against the base
eco-check-caps: $(ECO_RESULTS)/eco_final.def $(RESULTS)/6_final.def
	set -o pipefail; python3 scripts/check_eco_caps.py $(RESULTS)/6_final.def $(ECO_RESULTS)/eco_final.def | tee $(ECO_LOGS)/caps.log

eco-check-caps-fails:
	@mkdir -p $(ECO_LOGS)
	@if python3 scripts/check_eco_caps.py tests/cases/eco_caps_base.def tests/cases/eco_caps_bad.def \
	    > $(ECO_LOGS)/caps_fails.log; then \
	  cat $(ECO_LOGS)/caps_fails.log; echo "ECO caps passed a layout with faults"; exit 1; fi
	@cat $(ECO_LOGS)/caps_fails.log
	@for check in "changed instances" "removed instances" "SLVT share" "macro placement" "power grid"; do \
	  grep -q "^ECO caps: $$check: FAIL" $(ECO_LOGS)/caps_fails.log || \
	    { echo "ECO caps missed the fault in $$check"; exit 1; }; done
	@if python3 scripts/check_eco_caps.py --allow-removed tests/cases/eco_caps_base.def tests/cases/eco_caps_bad.def \
	    > $(ECO_LOGS)/caps_fails_removed.log; then \
	  cat $(ECO_LOGS)/caps_fails_removed.log; echo "ECO caps with removals allowed passed a layout with faults"; exit 1; fi
	@grep -q "^ECO caps: removed instances: counted in the changed share ([1-9]" $(ECO_LOGS)/caps_fails_removed.log || \
	  { echo "ECO caps with removals allowed did not count the removed instances"; exit 1; }
	@grep -q "^ECO caps: pins swapped on 2 instances, 1 of them also resized or moved; 1 counted" $(ECO_LOGS)/caps_fails.log || \
	  { echo "ECO caps did not count the swapped pins once per instance"; exit 1; }
	@if python3 scripts/check_eco_caps.py tests/cases/eco_caps_base.def tests/cases/eco_caps_swapped.def \
	    > $(ECO_LOGS)/caps_fails_swapped.log; then \
	  cat $(ECO_LOGS)/caps_fails_swapped.log; echo "ECO caps passed a layout whose only change is a pin swap over the cap"; exit 1; fi
	@cat $(ECO_LOGS)/caps_fails_swapped.log
	@grep -q "^ECO caps: changed instances: FAIL (1 of 11" $(ECO_LOGS)/caps_fails_swapped.log || \
	  { echo "ECO caps did not count the swapped instance as changed"; exit 1; }
	@echo "ECO caps failed on every fault, as it should, counted removals where they are allowed, and counted pin swaps"

# The speed grade's netlist proved equal to the RTL, as the base's placed netlist is
ECO_PROOF_DIR = $(realpath $(ECO))/equivalence
eco-equivalence: $(ECO_RESULTS)/eco_final.odb
	@mkdir -p $(ECO_LOGS)
	$(call equivalence_check,$(ECO_RESULTS)/eco_final.odb,$(ECO_PROOF_DIR),$(ECO_LOGS))

# Hand-off views of the speed grade, by the base's recipe
$(eval $(call views_rules,eco-views,$(ECO_RESULTS)/eco_final.odb,$(ECO_CONSTRAINTS),$(ECO)/views,maltese_c2c_1g10,$(ECO_RESULTS)/eco_final.gds,$(ECO_LOGS)))

# Own checks of the speed grade: caps and equivalence against the base and the RTL, then the base's
# own checks on the speed grade's netlist
eco-own-checks: eco-check-caps eco-check-caps-fails eco-equivalence
	$(MAKE) own-checks CHECK_NETLIST=$(ECO_RESULTS)/eco_final.v CHECKS=$(ECO)/checks
	@echo "ECO own checks: PASS"
