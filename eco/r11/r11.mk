# Revision 1.1: the late RetryAck check, a functional ECO on the 1.06 GHz revision

R11 := build/r11
R11_RESULTS := $(R11)/results
R11_REPORTS := $(R11)/reports
R11_LOGS := $(R11)/logs
R11_SOURCE := $(R11)/source
R11_RTL = $(addprefix $(R11_SOURCE)/,$(RTL))
R11_BENCH = $(addprefix $(R11_SOURCE)/,$(BENCH_FILES))
R11_CONSTRAINTS := $(R11)/constraints
R11_START := $(ECO_RESULTS)/eco_final.odb
R11_START_DEF := $(ECO_RESULTS)/eco_final.def

.PHONY: r11-source r11-synth r11-rounds r11-final r11-gds r11-constraints r11-check-caps r11-equivalence
.PHONY: r11-own-checks r11-bench r11-bench-release

# Copies of the RTL and the bench with the revision's patches applied
$(eval $(call content_stamp,r11_source,$(RTL) $(BENCH_FILES) eco/r11/rtl.patch eco/r11/bench.patch,true))
r11-source: $(R11_SOURCE)/patched

$(R11_SOURCE)/patched: $(STAMPS)/r11_source.sha256
	rm -rf $(R11_SOURCE) && mkdir -p $(R11_SOURCE)
	cp -r rtl tb $(R11_SOURCE)/
	patch --batch --forward --quiet -p1 -d $(R11_SOURCE) < eco/r11/rtl.patch
	patch --batch --forward --quiet -p1 -d $(R11_SOURCE) < eco/r11/bench.patch
	touch $@

$(R11_RTL) $(R11_BENCH): $(R11_SOURCE)/patched
	@test -f $@

# The reference netlist: the patched RTL through the frozen synthesis script and settings
$(eval $(call content_stamp,r11_synth,$(R11_RTL) tools/synth.tcl constraints/func.sdc flow/settings/platform.tcl $(MACRO_LEF),$(SYNTHESIS_VERSION)))
r11-synth: $(R11_RESULTS)/1_synth.v

$(R11_RESULTS)/1_synth.v: $(STAMPS)/r11_synth.sha256
	@mkdir -p $(R11_RESULTS) $(R11_REPORTS) $(R11_LOGS)
	$(call synthesize,$@,$(R11_REPORTS)/synthesis,$(R11)/synth_stages,$(R11_LOGS)/1_synth.log,$(R11_RTL))

# The 943 ps constraints of the 1.06 GHz revision, and the design description
r11-constraints: $(R11_CONSTRAINTS)/func.sdc $(R11)/design.json

$(R11_CONSTRAINTS)/func.sdc $(R11_CONSTRAINTS)/shift.sdc &: $(ECO_CONSTRAINTS)/func.sdc $(ECO_CONSTRAINTS)/shift.sdc
	@mkdir -p $(R11_CONSTRAINTS)
	cp $(ECO_CONSTRAINTS)/func.sdc $(ECO_CONSTRAINTS)/shift.sdc $(R11_CONSTRAINTS)/

$(R11)/design.json: $(ECO)/design.json eco/r11/design.py
	@mkdir -p $(R11)
	python3 eco/r11/design.py $(ECO)/design.json $(R11_SOURCE) > $@

# Round 1 adds the check on the 1.06 GHz revision's final database; round 2 repairs the setup it
# cost; round 3 removes the two pieces of logic without function. Each redoes when the content of
# what it reads changes.
R11_SCRIPTS := eco/load.tcl tools/eco_hook.tcl flow/checks.tcl $(SETTINGS) flow/settings/cts.tcl \
  flow/settings/route.tcl flow/settings/finish.tcl $(R11_CONSTRAINTS)/func.sdc $(R11_CONSTRAINTS)/shift.sdc \
  eco/r11/edits.tcl
$(eval $(call content_stamp,r11_round_1,$(R11_START) eco/r11/round_1.tcl $(R11_SCRIPTS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,r11_round_2,$(R11_RESULTS)/round_1.odb eco/r11/round_2.tcl $(R11_SCRIPTS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,r11_round_3,$(R11_RESULTS)/round_2.odb eco/r11/round_3.tcl eco/r11/round_3_cone.tcl \
  $(R11_SCRIPTS),$(LAYOUT_VERSION)))

$(R11_RESULTS)/round_1.odb: $(STAMPS)/r11_round_1.sha256
	@mkdir -p $(R11_RESULTS) $(R11_REPORTS) $(R11_LOGS)
	ECO_START=$(R11_START) ECO_ROUND=1 ECO_DIR=$(abspath $(R11)) $(call layout,eco/r11/round_1.tcl,$(R11_LOGS)/round_1.log)
	@grep -h "^Round 1:\|^ECO route:" $(R11_LOGS)/round_1.log
	@cat $(R11_REPORTS)/round_1_summary.txt

$(R11_RESULTS)/round_2.odb: $(STAMPS)/r11_round_2.sha256
	ECO_START=$(R11_RESULTS)/round_1.odb ECO_ROUND=2 ECO_DIR=$(abspath $(R11)) $(call layout,eco/r11/round_2.tcl,$(R11_LOGS)/round_2.log)
	@grep -h "^ECO repair:" $(R11_LOGS)/round_2.log
	@cat $(R11_REPORTS)/round_2_summary.txt

$(R11_RESULTS)/round_3.odb: $(STAMPS)/r11_round_3.sha256
	ECO_START=$(R11_RESULTS)/round_2.odb ECO_ROUND=3 ECO_DIR=$(abspath $(R11)) $(call layout,eco/r11/round_3.tcl,$(R11_LOGS)/round_3.log)
	@grep -h "^Round 3:\|^ECO route:" $(R11_LOGS)/round_3.log
	@cat $(R11_REPORTS)/round_3_summary.txt

r11-rounds: $(R11_RESULTS)/round_3.odb

# Round 3's cones, written again from round 2's netlist and the reference netlist, must equal the
# committed round_3_cone.tcl; then round 3's netlist must match the reference at every register and
# clock-gate enable on random patterns (a screen ahead of the proof of r11-equivalence)
.PHONY: r11-cone-check
r11-cone-check: $(R11_RESULTS)/round_2.v $(R11_RESULTS)/round_3.v $(R11_RESULTS)/1_synth.v
	python3 eco/r11/cone_patch.py $(R11_RESULTS)/round_2.v $(R11_RESULTS)/1_synth.v $(PLATFORM_DIR)/lib/NLDM \
	  'u_mesh_ingress\.head_class\[' eco3_class_ $(R11)/round_3_cone.tcl
	diff eco/r11/round_3_cone.tcl $(R11)/round_3_cone.tcl
	python3 eco/r11/cone_patch.py --compare $(R11_RESULTS)/round_3.v $(R11_RESULTS)/1_synth.v $(PLATFORM_DIR)/lib/NLDM

$(R11_RESULTS)/round_%.v: $(R11_RESULTS)/round_%.odb scripts/write_netlist.tcl
	$(call database_netlist,$<,$@,$(R11_LOGS)/round_$*_netlist.log)

# Fill, final checks, DEF, netlist and constraints, by the 1.06 GHz revision's finishing script
$(eval $(call content_stamp,r11_final,$(R11_RESULTS)/round_3.odb eco/finish.tcl $(R11_SCRIPTS),$(LAYOUT_VERSION)))
r11-final: $(R11_RESULTS)/eco_final.odb

$(R11_RESULTS)/eco_final.odb: $(STAMPS)/r11_final.sha256
	ECO_START=$(R11_RESULTS)/round_3.odb ECO_DIR=$(abspath $(R11)) $(call layout,eco/finish.tcl,$(R11_LOGS)/eco_final.log)
	@cat $(R11_REPORTS)/eco_final_summary.txt

$(R11_RESULTS)/eco_final.def $(R11_RESULTS)/eco_final.v: $(R11_RESULTS)/eco_final.odb

r11-gds: $(R11_RESULTS)/eco_final.gds

$(R11_RESULTS)/eco_final.gds: $(R11_RESULTS)/eco_final.odb tools/write_gds.tcl flow/settings/finish.tcl
	GDS_DATABASE=$(R11_RESULTS)/eco_final.odb GDS_FILE=$(R11_RESULTS)/eco_final.gds $(call stream_out,$(R11_LOGS)/eco_final_gds.log)

# Changed instances, SLVT share, macros and grid against the 1.06 GHz revision
r11-check-caps: $(R11_RESULTS)/eco_final.def $(R11_START_DEF)
	set -o pipefail; python3 scripts/check_eco_caps.py --allow-removed $(R11_START_DEF) $(R11_RESULTS)/eco_final.def | tee $(R11_LOGS)/caps.log

# The revision's netlist proved equal to the patched RTL
r11-equivalence: $(R11_RESULTS)/eco_final.odb $(R11_RESULTS)/1_synth.v
	@mkdir -p $(R11_LOGS)
	$(call equivalence_check_of,$(R11_RESULTS)/eco_final.odb,$(realpath $(R11))/equivalence,$(R11_LOGS),$(R11_RTL),$(realpath $(R11))/synth_stages)

# Hand-off views, by the base's recipe
$(eval $(call views_rules,r11-views,$(R11_RESULTS)/eco_final.odb,$(R11_CONSTRAINTS),$(R11)/views,maltese_c2c_1g06_r11,$(R11_RESULTS)/eco_final.gds,$(R11_LOGS)))

# The bench on the patched copies, and the same bench on the release 1.0 RTL, where the runs that
# hold the revision's cases must fail
r11-bench: $(R11_RTL) $(R11_BENCH)
	$(MAKE) bench BENCH_RTL="$(R11_RTL)" BENCH_FILES="$(R11_BENCH)" BENCH_DIR=$(R11)/bench

r11-bench-release: $(R11_BENCH)
	@if $(MAKE) --no-print-directory bench BENCH_RTL="$(CHECK_RTL)" BENCH_FILES="$(R11_BENCH)" \
	    BENCH_DIR=$(R11)/bench_release BENCH_SELECT='errors|races'; then \
	  echo "The revision's bench passed the release 1.0 RTL"; exit 1; fi
	@grep -h "^ERROR" $(R11)/bench_release/*.log | head -5
	@echo "The revision's bench failed on the release 1.0 RTL, as it should"

# Own checks of the revision: caps, round 3's cones and random-pattern screen, equivalence, the
# bench cases on both RTLs, then the base's own checks on the revision's netlist
r11-own-checks: r11-check-caps r11-cone-check r11-equivalence r11-bench r11-bench-release
	$(MAKE) own-checks CHECK_NETLIST=$(R11_RESULTS)/eco_final.v CHECKS=$(R11)/checks CHECK_RTL="$(R11_RTL)"
	@echo "Revision 1.1 own checks: PASS"

# Picture of the added cells over the 1.06 GHz revision's layout, for the README and the record
.PHONY: r11-image
r11-image: doc/images/r11_cells.png

doc/images/r11_cells.png: $(R11_START_DEF) $(R11_RESULTS)/eco_final.def scripts/eco_image.py
	@mkdir -p $(@D)
	python3 scripts/eco_image.py $(R11_START_DEF) $(R11_RESULTS)/eco_final.def $@
