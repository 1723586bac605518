# Tool commands of the flow: gatesyn (synthesis), laypnr (place and route), eqcheck (equivalence)

LAYOUT_THREADS := 8

# Versions, folded into the content stamps so that a new release redoes its stages
SYNTHESIS_VERSION := gatesyn --version
LAYOUT_VERSION := laypnr --version

# $(call synthesize,NETLIST,REPORTS,STAGES,LOG,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(5) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# $(call layout,SCRIPT,LOG): run one stage script; a Tcl error ends it with a non-zero status
layout = laypnr -exit -no_init -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null 2>&1 || { grep -v ODB-0227 $(2) | tail -20; exit 1; }

# $(call layout_check,SCRIPT,LOG): a check script, which reports as it runs
layout_check = laypnr -exit -no_init -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null 2>&1; status=$$?; grep '^Check' $(2); exit $$status

# Equivalence of a layout's netlist with the RTL. eqcheck refuses inputs in its working folder and
# paths through links, so it runs in the real build folder with its inputs one folder below.
EQCHECK_DIR = $(realpath $(FLOW))/eqcheck
EQCHECK_BUDGET_S := 900

# $(call equivalence_check,DATABASE,FOLDER,LOGS): prove the netlist of DATABASE equal to the RTL
define equivalence_check
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top maltese_c2c $$(tclsh tools/eqcheck_job.tcl libraries) --remove-port scan_out \
	  --findings $(2)/in/ref.found -o $(2)/in/ref.v $(sort $(wildcard $(FLOW)/rtl/*.v)) > $(3)/eqcheck_ref.log 2>&1
	EQCHECK_DB=$(1) EQCHECK_NETLIST=$(2)/in/net.v \
	  laypnr -exit -no_init -log $(3)/eqcheck_netlist.log tools/eqcheck_netlist.tcl > /dev/null 2>&1
	tclsh tools/eqcheck_job.tcl job $(realpath $(FLOW))/synth_stages $(EQCHECK_BUDGET_S) > $(2)/job.yaml
	cd $(2) && eqcheck --config job.yaml > $(abspath $(3))/eqcheck.log 2>&1; status=$$?; \
	  tail -5 $(abspath $(3))/eqcheck.log; exit $$status
endef

.PHONY: equivalence equivalence-final
equivalence: $(RESULTS)/3_place.odb
	$(call equivalence_check,$(RESULTS)/3_place.odb,$(EQCHECK_DIR),$(LOGS))

# The same proof on the routed database's netlist
equivalence-final: $(RESULTS)/6_final.odb
	@mkdir -p $(LOGS)/final
	$(call equivalence_check,$(RESULTS)/6_final.odb,$(EQCHECK_DIR)_final,$(LOGS)/final)

# laypnr's own steps after the detailed route (finish_route, repair_routed_timing), which the
# routing script sources where this names them
export ROUTE_HOOK := tools/route_hook.tcl

# laypnr's own steps of an ECO round (follow_edits, finish_route, repair_routed_timing), which the
# round scripts eco/round_N.tcl source where this names them
export ECO_HOOK := tools/eco_hook.tcl

# $(call stream_out,LOG): GDS of the final database by laypnr's own write_gds, with the cells' layouts
stream_out = laypnr -exit -no_init -log $(1) tools/write_gds.tcl > /dev/null 2>&1 || { tail -20 $(1); exit 1; }
