# Scan chains, clock tree, routing, final database and hand-off views

FLOW_BUILD ?= build/flow
NUM_THREADS ?= 4
# Optional CPU pinning of the long stages, for example PIN="taskset -c 11-14"
PIN ?=
# ECO_REPAIR=0 makes the ECO stage pass the routed database on unrepaired
ECO_REPAIR ?= 1
VIEWS := $(FLOW_BUILD)/views
FLOW_COMMON := flow/setup.tcl flow/util.tcl constraints/func.sdc

# openroad_stage(script, log name, extra environment)
openroad_stage = mkdir -p $(FLOW_BUILD)/logs && \
  ($(PIN) env NUM_THREADS=$(NUM_THREADS) $(3) openroad -no_init -no_splash -exit $(1)) > $(FLOW_BUILD)/logs/$(2).log 2>&1 || \
  (tail -30 $(FLOW_BUILD)/logs/$(2).log; exit 1)

$(FLOW_BUILD)/6_stitch.odb $(FLOW_BUILD)/6_stitch.chains.tsv &: $(FLOW_BUILD)/5_place.odb flow/stitch.tcl $(FLOW_COMMON)
	$(call openroad_stage,flow/stitch.tcl,6_stitch)

$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/6_stitch.odb flow/cts.tcl $(FLOW_COMMON)
	$(call openroad_stage,flow/cts.tcl,7_cts)

$(FLOW_BUILD)/8_grt.odb: $(FLOW_BUILD)/7_cts.odb flow/route.tcl $(FLOW_COMMON)
	$(call openroad_stage,flow/route.tcl,8_grt,ROUTE_STAGE=global)

$(FLOW_BUILD)/8_route.odb: $(FLOW_BUILD)/8_grt.odb flow/route.tcl $(FLOW_COMMON)
	$(call openroad_stage,flow/route.tcl,8_route,ROUTE_STAGE=detail)

# Parasitics of the routed database, extracted in a session that writes no database
$(FLOW_BUILD)/8_eco.spef: $(FLOW_BUILD)/8_route.odb flow/eco.tcl $(FLOW_COMMON)
	$(call openroad_stage,flow/eco.tcl,8_extract,ECO_STEP=extract)

# Timing ECO on the routed database (passes it unchanged when nothing is violated)
$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/8_eco.spef flow/eco.tcl $(FLOW_COMMON)
	$(call openroad_stage,flow/eco.tcl,8_eco,ECO_REPAIR=$(ECO_REPAIR))

$(FLOW_BUILD)/9_final.odb $(FLOW_BUILD)/9_final.def $(FLOW_BUILD)/9_final.gds &: $(FLOW_BUILD)/8_eco.odb flow/final.tcl $(FLOW_COMMON)
	$(call openroad_stage,flow/final.tcl,9_final)

# Netlist, SPEF, SDC and LEF first; then one session a corner for the Liberty models and the TT report
$(VIEWS)/pscch_dec.v $(VIEWS)/pscch_dec.spef $(VIEWS)/pscch_dec.sdc $(VIEWS)/pscch_dec.lef $(VIEWS)/pscch_dec.views.sdc &: \
  $(FLOW_BUILD)/9_final.odb flow/views.tcl $(FLOW_COMMON)
	$(call openroad_stage,flow/views.tcl,views_files,VIEW=files)

$(VIEWS)/pscch_dec_%.lib: $(VIEWS)/pscch_dec.spef $(VIEWS)/pscch_dec.views.sdc flow/views.tcl
	$(call openroad_stage,flow/views.tcl,views_$*,VIEW=$*)

$(FLOW_BUILD)/logs/views_TT.log: $(VIEWS)/pscch_dec.spef $(VIEWS)/pscch_dec.views.sdc flow/views.tcl
	$(call openroad_stage,flow/views.tcl,views_TT,VIEW=TT)

.PHONY: stitch cts global-route route eco final views
stitch: $(FLOW_BUILD)/6_stitch.odb
cts: $(FLOW_BUILD)/7_cts.odb
global-route: $(FLOW_BUILD)/8_grt.odb
route: $(FLOW_BUILD)/8_route.odb
eco: $(FLOW_BUILD)/8_eco.odb
final: $(FLOW_BUILD)/9_final.gds
views: $(VIEWS)/pscch_dec.v $(VIEWS)/pscch_dec.lef $(VIEWS)/pscch_dec_SS.lib $(VIEWS)/pscch_dec_FF.lib \
  $(FLOW_BUILD)/logs/views_TT.log
