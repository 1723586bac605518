# Own checks: scan shift, reset X, SLVT share, starting outline, testbench

SHELL := /bin/bash
include tools/checks.mk

RESULTS ?= build/flow/results
REPORTS ?= build/flow/reports
LOGS ?= build/flow/logs
# Own checks of the floorplan under build, beside its flow folder (build/checks for the base)
CHECKS := $(patsubst %/flow,%,$(FLOW))/checks

# Netlist under check: the final one once it exists, else the placed one
CHECK_NETLIST ?= $(if $(wildcard $(RESULTS)/6_final.v),$(RESULTS)/6_final.v,$(RESULTS)/3_place.v)
CHECK_CHAINS ?= $(REPORTS)/scan_chains.txt
CHECK_FLOORPLAN_DEF ?= $(RESULTS)/2_1_floorplan.def
CHECK_RTL := $(sort $(wildcard rtl/*.v))
MACRO_MODELS := $(sort $(wildcard macros/*.v))
MACRO_NAMES := $(basename $(notdir $(MACRO_MODELS)))

.PHONY: own-checks check-scan check-scan-fails check-reset-x check-reset-x-fails
.PHONY: check-slvt check-slvt-fails check-outline check-outline-fails bench bench-fails

own-checks: check-scan check-scan-fails check-reset-x check-reset-x-fails check-slvt check-slvt-fails \
  check-outline check-outline-fails check-retimed check-retimed-fails
	@echo "Own checks: PASS"

# $(call expect_pass,LOG,PREFIX): the log must end its check with a PASS line
expect_pass = grep -q "^$(2): PASS" $(1) || { echo "$(2): FAIL, no PASS line in $(1)"; exit 1; }

# Cell models from Liberty, for the netlist and for the kit cells that the RTL instantiates
$(CHECKS)/models/netlist_cells.v: $(CHECK_NETLIST) scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $@ $< -skip $(MACRO_NAMES)

$(CHECKS)/models/rtl_cells.v: $(CHECK_RTL) scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $@ $(CHECK_RTL)

# Scan shift through every chain of the netlist
check-scan: $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS)/models/netlist_cells.v
	rm -rf $(CHECKS)/scan && mkdir -p $(CHECKS)/scan
	tclsh scripts/scan_shift_prepare.tcl $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS)/models/netlist_cells.v $(CHECKS)/scan
	$(call simulate,$(CHECKS)/scan/files.f,scan_shift_tb,$(CHECKS)/scan/sim.log)
	@$(call expect_pass,$(CHECKS)/scan/sim.log,Scan shift)

# The same with the scan input of chain 9's last flop left open
check-scan-fails: $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS)/models/netlist_cells.v
	rm -rf $(CHECKS)/scan_fails && mkdir -p $(CHECKS)/scan_fails
	tclsh scripts/scan_shift_prepare.tcl $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS)/models/netlist_cells.v \
	  $(CHECKS)/scan_fails tests/cases/scan_open_chain.tcl
	@if ( $(call simulate,$(CHECKS)/scan_fails/files.f,scan_shift_tb,$(CHECKS)/scan_fails/sim.log) ); then \
	  echo "Scan shift passed a netlist with an open chain"; exit 1; fi
	@grep -q "^Scan shift: chain  9 .*FAIL" $(CHECKS)/scan_fails/sim.log || \
	  { echo "Scan shift missed the open chain 9"; exit 1; }
	@test "$$(grep -c '^Scan shift: chain .*FAIL' $(CHECKS)/scan_fails/sim.log)" -eq 1 || \
	  { echo "Scan shift failed chains other than 9"; exit 1; }
	@echo "Scan shift failed on the open chain, as it should"

# Reset X on the RTL, then on the netlist
check-reset-x: $(CHECKS)/models/rtl_cells.v $(CHECKS)/models/netlist_cells.v $(CHECK_NETLIST)
	rm -rf $(CHECKS)/reset_x && mkdir -p $(CHECKS)/reset_x
	printf '%s\n' $(CHECKS)/models/rtl_cells.v $(MACRO_MODELS) $(CHECK_RTL) scripts/reset_x_tb.v > $(CHECKS)/reset_x/rtl.f
	printf '%s\n' $(CHECKS)/models/netlist_cells.v $(MACRO_MODELS) $(CHECK_NETLIST) scripts/reset_x_tb.v > $(CHECKS)/reset_x/netlist.f
	@echo "Reset X: RTL"
	$(call simulate,$(CHECKS)/reset_x/rtl.f,reset_x_tb,$(CHECKS)/reset_x/rtl.log)
	@$(call expect_pass,$(CHECKS)/reset_x/rtl.log,Reset X)
	@echo "Reset X: netlist $(CHECK_NETLIST)"
	$(call simulate,$(CHECKS)/reset_x/netlist.f,reset_x_tb,$(CHECKS)/reset_x/netlist.log)
	@$(call expect_pass,$(CHECKS)/reset_x/netlist.log,Reset X)

# The same on a copy of the RTL whose AHB-Lite ready flop has lost its reset
check-reset-x-fails: $(CHECKS)/models/rtl_cells.v
	rm -rf $(CHECKS)/reset_x_fails && mkdir -p $(CHECKS)/reset_x_fails
	cp -r rtl $(CHECKS)/reset_x_fails/
	patch --batch --forward -p1 -d $(CHECKS)/reset_x_fails < tests/cases/reset_x_no_hreadyout_reset.patch
	printf '%s\n' $(CHECKS)/models/rtl_cells.v $(MACRO_MODELS) $(CHECKS)/reset_x_fails/rtl/*.v scripts/reset_x_tb.v \
	  > $(CHECKS)/reset_x_fails/rtl.f
	@if ( $(call simulate,$(CHECKS)/reset_x_fails/rtl.f,reset_x_tb,$(CHECKS)/reset_x_fails/rtl.log) ); then \
	  echo "Reset X passed an RTL with a flop out of reset"; exit 1; fi
	@grep -q "^Reset X: ahb_hreadyout .*FAIL" $(CHECKS)/reset_x_fails/rtl.log || \
	  { echo "Reset X missed the unknown ahb_hreadyout"; exit 1; }
	@echo "Reset X failed on the flop out of reset, as it should"

# SLVT share of the netlist's cells
check-slvt: $(CHECK_NETLIST)
	tclsh scripts/check_slvt.tcl $(CHECK_NETLIST)

check-slvt-fails:
	@if tclsh scripts/check_slvt.tcl tests/cases/slvt_heavy.v; then \
	  echo "SLVT passed a netlist above the cap"; exit 1; fi
	@echo "SLVT failed on the netlist above the cap, as it should"

# Starting utilization and outline of the floorplan
$(CHECK_FLOORPLAN_DEF): $(RESULTS)/2_1_floorplan.odb
	@test -f $@ -a $@ -nt $< || { mkdir -p $(LOGS) && $(call database_def,$<,$@,$(LOGS)/floorplan_def.log); }

check-outline: $(CHECK_FLOORPLAN_DEF)
	tclsh scripts/check_outline.tcl $(CHECK_FLOORPLAN_DEF)

check-outline-fails: $(MACRO_LEF)
	@mkdir -p $(CHECKS)
	@if tclsh scripts/check_outline.tcl tests/cases/outline_square.def > $(CHECKS)/outline_fails.log; then \
	  cat $(CHECKS)/outline_fails.log; echo "Outline passed a square floorplan at low utilization"; exit 1; fi
	@cat $(CHECKS)/outline_fails.log
	@for check in "starting utilization" "core [a-z ]*over" "die [a-z ]*over"; do \
	  grep -q "^Outline: $$check.*FAIL" $(CHECKS)/outline_fails.log || \
	    { echo "Outline missed the fault in $$check"; exit 1; }; done
	@echo "Outline failed on the square floorplan, as it should"

# Testbench on the RTL, every run of design.json's bench section. Each run gets its own file
# list with its plusargs, and a run passes only on its BENCH PASS line. BENCH_RTL and BENCH_DIR
# point it at a copy of the RTL, and BENCH_SELECT (a pattern on the plusargs) picks runs.
# BENCH_PLUSARGS adds runs, one word each, and BENCH_MODELS gives the cell models (a netlist's).
BENCH_FILES := $(shell cat tb/bench.f)
BENCH_RTL ?= $(CHECK_RTL)
BENCH_DIR ?= $(CHECKS)/bench
BENCH_SELECT ?= .
BENCH_PLUSARGS ?=
BENCH_MODELS ?= $(CHECKS)/models/rtl_cells.v

bench: $(BENCH_MODELS) $(BENCH_RTL) $(MACRO_MODELS) $(BENCH_FILES) tb/bench.f design.json
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@{ python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; \
	  $(if $(strip $(BENCH_PLUSARGS)),printf '%s\n' $(BENCH_PLUSARGS);) } \
	  | grep -E -- '$(BENCH_SELECT)' > $(BENCH_DIR)/runs.txt || { echo "Bench: no run matches $(BENCH_SELECT)"; exit 1; }
	@total=$$(grep -c . $(BENCH_DIR)/runs.txt); count=0; failed=""; start=$$SECONDS; \
	while read -r plusargs <&3; do \
	  count=$$((count + 1)); \
	  name=$$(echo "$$plusargs" | sed 's/^+test=//; s/ +/_/g; s/[^A-Za-z0-9_]//g'); \
	  printf '%s\n' $(BENCH_MODELS) $(MACRO_MODELS) $(BENCH_RTL) $(BENCH_FILES) $$plusargs \
	    > $(BENCH_DIR)/$$name.f; \
	  echo "Bench: run $$count of $$total, $$plusargs"; \
	  run_start=$$SECONDS; \
	  if ( $(call simulate,$(BENCH_DIR)/$$name.f,maltese_c2c_tb,$(BENCH_DIR)/$$name.log) ) > /dev/null \
	      && grep -q "^BENCH PASS" $(BENCH_DIR)/$$name.log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed="$$failed $$name"; \
	    grep -m 5 "^ERROR\|^BENCH FAIL" $(BENCH_DIR)/$$name.log; \
	  fi; \
	  echo "Bench: $$name $$verdict in $$((SECONDS - run_start)) s, $$(grep -h "^FIGURE cycles" $(BENCH_DIR)/$$name.log | cut -d' ' -f3) cycles"; \
	done 3< $(BENCH_DIR)/runs.txt; \
	echo "Bench: $$count runs in $$((SECONDS - start)) s, logs in $(BENCH_DIR)"; \
	if [ -n "$$failed" ]; then echo "Bench: FAIL:$$failed"; exit 1; fi; \
	echo "Bench: PASS"

# $(call bench_fails_case,PATCH,RUNS,FAULT): the runs that match RUNS fail on a copy of the RTL with
# tests/cases/PATCH.patch applied, each with its log in $(CHECKS)/PATCH/runs/RUN.log
bench_fails_case = rm -rf $(CHECKS)/$(1) && mkdir -p $(CHECKS)/$(1) && cp -r rtl $(CHECKS)/$(1)/ && \
  patch --batch --forward -p1 -d $(CHECKS)/$(1) < tests/cases/$(1).patch && \
  if $(MAKE) --no-print-directory bench BENCH_SELECT='$(2)' BENCH_DIR=$(CHECKS)/$(1)/runs \
      BENCH_RTL="$$(echo $(CHECKS)/$(1)/rtl/*.v)"; then echo "Bench passed an RTL with $(3)"; exit 1; fi

# $(call bench_fails_line,PATCH,RUN,PATTERN,CHECK): that run's log has an error line matching PATTERN
bench_fails_line = grep -q "^ERROR.*$(3)" $(CHECKS)/$(1)/runs/$(2).log || { echo "Bench missed $(4) in $(2)"; exit 1; }

# The tags run on a copy of the RTL whose tracker entry 136 never takes a second write beat, then
# three more faults: a mesh link that never sees a mesh stopped whose request rises in the first
# edges after a core reset, write beats counted as sent when read from the store (so their tag is
# offered again while they wait in the packer), and a STOP hold that ends without the mesh seen stopped
bench-fails: $(CHECKS)/models/rtl_cells.v
	rm -rf $(CHECKS)/bench_fails && mkdir -p $(CHECKS)/bench_fails
	cp -r rtl $(CHECKS)/bench_fails/
	patch --batch --forward -p1 -d $(CHECKS)/bench_fails < tests/cases/bench_second_beat_136.patch
	@if $(MAKE) --no-print-directory bench BENCH_SELECT=tags BENCH_DIR=$(CHECKS)/bench_fails/runs \
	    BENCH_RTL="$$(echo $(CHECKS)/bench_fails/rtl/*.v)"; then \
	  echo "Bench passed an RTL that drops a write beat"; exit 1; fi
	@grep -q "^ERROR.*did not drain" $(CHECKS)/bench_fails/runs/tags*.log || \
	  { echo "Bench missed the write that never completes"; exit 1; }
	@echo "Bench failed on the dropped write beat, as it should"
	@$(call bench_fails_case,bench_early_activation,early_activation,a link held in STOP after an early request)
	@$(call bench_fails_line,bench_early_activation,core_reset_alsoearly_activation,early_activation.*expected both within,the activation bound)
	@echo "Bench failed on the link held in STOP, as it should"
	@$(call bench_fails_case,bench_write_beat_fetched,write_tag_reuse|random|races,a tag offered again before its write's beats leave)
	@$(call bench_fails_line,bench_write_beat_fetched,tags_alsowrite_tag_reuse,has sent its last beat on the link,the tag reuse check)
	@$(call bench_fails_line,bench_write_beat_fetched,tags_alsowrite_tag_reuse,N's first issue on tag,the write_tag_reuse bound)
	@$(call bench_fails_line,bench_write_beat_fetched,random_seed1,in the same chunk as the last beat,the tag reuse check)
	@$(call bench_fails_line,bench_write_beat_fetched,races_alsodeactivate_race,before the tag is offered again,the tag reuse check)
	@echo "Bench failed on the tag offered again too early, as it should"
	@$(call bench_fails_case,bench_stop_hold_open,core_reset,a STOP hold that ignores the mesh)
	@$(call bench_fails_line,bench_stop_hold_open,core_reset_alsoearly_activation,were seen low together,the STOP hold check)
	@echo "Bench failed on the STOP hold without the mesh seen stopped, as it should"

# Placed cells by class, with the power and the setup paths of the sign-off run's parasitics and activity
.PHONY: size-classes
SIGNOFF_RUN ?= build/signoff/maltese_c2c
SIZE_OUTPUT ?= $(CHECKS)/size_classes

# The layout is only read, so it is no prerequisite: make would otherwise rebuild it from the flow.
SIZE_INPUTS = $(RESULTS)/6_final.def $(SIGNOFF_RUN)/parasitics/SS.spef $(SIGNOFF_RUN)/parasitics/TT.spef \
  $(SIGNOFF_RUN)/activity/activity.tcl

size-classes:
	@for file in $(SIZE_INPUTS); do test -f $$file || { echo "Size classes: FAIL, no $$file"; exit 1; }; done
	@mkdir -p $(SIZE_OUTPUT)
	SIZE_CORNER=SS SIZE_OUTPUT=$(abspath $(SIZE_OUTPUT)) SIZE_DEF=$(abspath $(RESULTS)/6_final.def) \
	  SIZE_SPEF=$(abspath $(SIGNOFF_RUN)/parasitics/SS.spef) \
	  openroad -no_init -exit scripts/size_by_class.tcl > $(SIZE_OUTPUT)/SS.log 2>&1
	SIZE_CORNER=TT SIZE_OUTPUT=$(abspath $(SIZE_OUTPUT)) SIZE_DEF=$(abspath $(RESULTS)/6_final.def) \
	  SIZE_SPEF=$(abspath $(SIGNOFF_RUN)/parasitics/TT.spef) SIZE_ACTIVITY=$(abspath $(SIGNOFF_RUN)/activity/activity.tcl) \
	  openroad -no_init -exit scripts/size_by_class.tcl > $(SIZE_OUTPUT)/TT.log 2>&1
	@grep -q "^Classes: done" $(SIZE_OUTPUT)/SS.log && grep -q "^Classes: done" $(SIZE_OUTPUT)/TT.log || \
	  { echo "Size classes: a run did not finish, see $(SIZE_OUTPUT)/*.log"; exit 1; }
	@cat $(SIZE_OUTPUT)/classes_SS.txt $(SIZE_OUTPUT)/power_TT.txt $(SIZE_OUTPUT)/paths_SS.txt

# Hold buffers by the scene and the kind of path they repair, on the sign-off run's parasitics
.PHONY: hold-split
HOLD_OUTPUT ?= build/sizing_hold
HOLD_THREADS ?= 4

# The layout is only read, as for the size classes.
HOLD_INPUTS = $(RESULTS)/6_final.def $(SIGNOFF_RUN)/parasitics/SS.spef $(SIGNOFF_RUN)/parasitics/FF.spef

hold-split:
	@for file in $(HOLD_INPUTS); do test -f $$file || { echo "Hold split: FAIL, no $$file"; exit 1; }; done
	@mkdir -p $(HOLD_OUTPUT)
	set -o pipefail; HOLD_OUTPUT=$(abspath $(HOLD_OUTPUT)) HOLD_DEF=$(abspath $(RESULTS)/6_final.def) \
	  HOLD_SPEF_SLOW=$(abspath $(SIGNOFF_RUN)/parasitics/SS.spef) HOLD_SPEF_FAST=$(abspath $(SIGNOFF_RUN)/parasitics/FF.spef) \
	  HOLD_THREADS=$(HOLD_THREADS) openroad -no_init -exit scripts/hold_buffers.tcl 2>&1 | tee $(HOLD_OUTPUT)/hold.log \
	  | grep --line-buffered -E "^Hold buffers:|^Error|ERROR"
	@grep -q "^Hold buffers: done" $(HOLD_OUTPUT)/hold.log || \
	  { echo "Hold split: the run did not finish, see $(HOLD_OUTPUT)/hold.log"; exit 1; }
	@cat $(HOLD_OUTPUT)/summary.txt

# The sign-off configuration's [[retimed]] list equals the one written from the synthesized netlist,
# and the comparison fails against a netlist whose complemented register the list lacks
.PHONY: check-retimed check-retimed-fails
RETIMED_CONFIG := signoff/maltese_c2c.common.toml
retimed_list = python3 scripts/register_polarity.py $(1) --retimed > $(2) && \
  python3 -c 'import re,sys; t=open(sys.argv[1]).read(); s=t[t.index("[[retimed]]"):]; s=s[:s.index("reason")]; \
    sys.exit(0 if set(re.findall(r"\"([^\"]+)\"", s)) == set(re.findall(r"\"([^\"]+)\"", open(sys.argv[2]).read())) else 1)' \
    $(RETIMED_CONFIG) $(2)

check-retimed: $(RESULTS)/1_synth.v
	@mkdir -p $(CHECKS)
	@if $(call retimed_list,$(RESULTS)/1_synth.v,$(CHECKS)/retimed.txt); then \
	  echo "Retimed: the configuration's list equals the netlist's $$(grep -o '"' $(CHECKS)/retimed.txt | wc -l | awk '{print $$1 / 2}') groups"; \
	else echo "Retimed: the configuration's list differs from the netlist's, see $(CHECKS)/retimed.txt"; exit 1; fi

check-retimed-fails:
	@mkdir -p $(CHECKS)
	@if $(call retimed_list,tests/cases/polarity_base.v,$(CHECKS)/retimed_fails.txt); then \
	  echo "Retimed: the comparison passed a list that lacks a complemented register"; exit 1; fi
	@echo "Retimed: the comparison failed on a netlist that the list does not follow, as it should"
