# Scan chains, clock tree, routing, final database and hand-off views

FLOW_BUILD ?= build/flow
NUM_THREADS ?= 4
# Optional CPU pinning of the long stages, for example PIN="taskset -c 11-14"
PIN ?=
# ECO_REPAIR=0 makes the ECO stage pass the routed database on unrepaired
ECO_REPAIR ?= 1
VIEWS := $(FLOW_BUILD)/views
STAMPS ?= $(FLOW_BUILD)/stamps
VIEW_FILES := $(addprefix $(VIEWS)/,pscch_dec.v pscch_dec.lef pscch_dec.func.sdc pscch_dec.shift.sdc \
  pscch_dec_SS.lib pscch_dec_FF.lib pscch_dec_SS.ports.tsv pscch_dec_FF.ports.tsv)
ROUTE_LAST_ROUND ?=
# Last round of the routing ECO's detailed route (flow/fix.tcl, default 20)
FIX_LAST_ROUND ?=
FLOW_COMMON := flow/setup.tcl flow/util.tcl constraints/func.sdc

# openroad_stage(script, log name, extra environment, thread count if not NUM_THREADS)
openroad_stage = mkdir -p $(FLOW_BUILD)/logs && \
  ($(PIN) env NUM_THREADS=$(or $(4),$(NUM_THREADS)) $(3) openroad -no_init -no_splash -exit $(1)) > $(FLOW_BUILD)/logs/$(2).log 2>&1 || \
  (tail -30 $(FLOW_BUILD)/logs/$(2).log; exit 1)

# Stamps (see the Makefile): inputs and settings of each stage
SETTINGS_8_route = ROUTE_LAST_ROUND=$(ROUTE_LAST_ROUND)
SETTINGS_8_fix = FIX_LAST_ROUND=$(FIX_LAST_ROUND)
SETTINGS_8_eco = ECO_REPAIR=$(ECO_REPAIR)
$(STAMPS)/6_stitch.md5: $(FLOW_BUILD)/5_place.odb flow/stitch.tcl $(FLOW_COMMON)
$(STAMPS)/7_cts.md5: $(FLOW_BUILD)/6_stitch.odb flow/cts.tcl $(FLOW_COMMON)
$(STAMPS)/8_grt.md5: $(FLOW_BUILD)/7_cts.odb flow/route.tcl $(FLOW_COMMON)
$(STAMPS)/8_route.md5: $(FLOW_BUILD)/8_grt.odb flow/route.tcl $(FLOW_COMMON)
$(STAMPS)/8_route_extract.md5: $(FLOW_BUILD)/8_route.odb flow/extract.tcl flow/eco_util.tcl $(FLOW_COMMON)
$(STAMPS)/8_fix.md5: $(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/8_route.spef flow/fix.tcl flow/eco_util.tcl $(FLOW_COMMON)
$(STAMPS)/8_fix_extract.md5: $(FLOW_BUILD)/8_fix.odb flow/extract.tcl flow/eco_util.tcl $(FLOW_COMMON)
$(STAMPS)/8_eco.md5: $(FLOW_BUILD)/8_fix.odb $(FLOW_BUILD)/8_fix.spef flow/eco.tcl flow/eco_util.tcl $(FLOW_COMMON)
$(STAMPS)/9_final.md5: $(FLOW_BUILD)/8_eco.odb $(FLOW_BUILD)/1_synth.hierarchy.tsv flow/final.tcl $(FLOW_COMMON)
$(STAMPS)/views_files.md5: $(FLOW_BUILD)/9_final.odb flow/views.tcl $(FLOW_COMMON)
$(STAMPS)/views_shift.md5: $(FLOW_BUILD)/9_final.odb flow/views.tcl constraints/shift.sdc $(FLOW_COMMON)
$(STAMPS)/views_SS.md5 $(STAMPS)/views_FF.md5 $(STAMPS)/views_TT.md5: $(FLOW_BUILD)/9_final.odb \
  $(VIEWS)/pscch_dec.spef $(VIEWS)/pscch_dec.model.sdc flow/views.tcl $(FLOW_COMMON)
$(STAMPS)/check_views.md5: $(VIEW_FILES) $(FLOW_BUILD)/9_final.odb flow/setup.tcl scripts/check_views.tcl \
  scripts/check_views_pair.v

$(FLOW_BUILD)/6_stitch.odb $(FLOW_BUILD)/6_stitch.chains.tsv &: $(STAMPS)/6_stitch.md5
	$(call openroad_stage,flow/stitch.tcl,6_stitch,,$(RELEASE_THREADS))

$(FLOW_BUILD)/7_cts.odb: $(STAMPS)/7_cts.md5
	$(call openroad_stage,flow/cts.tcl,7_cts,,$(RELEASE_THREADS))

$(FLOW_BUILD)/8_grt.odb: $(STAMPS)/8_grt.md5
	$(call openroad_stage,flow/route.tcl,8_grt,ROUTE_STAGE=global,$(RELEASE_THREADS))

$(FLOW_BUILD)/8_route.odb: $(STAMPS)/8_route.md5
	$(call openroad_stage,flow/route.tcl,8_route,ROUTE_STAGE=detail,$(RELEASE_THREADS))

# Parasitics of a routed database, extracted in a session that writes no database
$(FLOW_BUILD)/8_route.spef: $(STAMPS)/8_route_extract.md5
	$(call openroad_stage,flow/extract.tcl,8_route_extract,EXTRACT_STAGE=8_route,$(RELEASE_THREADS))

# Routing ECO: slew buffers judged on the extracted first route, and a second detailed route
$(FLOW_BUILD)/8_fix.odb: $(STAMPS)/8_fix.md5
	$(call openroad_stage,flow/fix.tcl,8_fix,FIX_LAST_ROUND=$(FIX_LAST_ROUND),$(RELEASE_THREADS))

$(FLOW_BUILD)/8_fix.spef: $(STAMPS)/8_fix_extract.md5
	$(call openroad_stage,flow/extract.tcl,8_fix_extract,EXTRACT_STAGE=8_fix,$(RELEASE_THREADS))

# Timing ECO on the routed database (passes it unchanged when nothing is violated)
$(FLOW_BUILD)/8_eco.odb: $(STAMPS)/8_eco.md5
	$(call openroad_stage,flow/eco.tcl,8_eco,ECO_REPAIR=$(ECO_REPAIR),$(RELEASE_THREADS))

$(FLOW_BUILD)/9_final.odb $(FLOW_BUILD)/9_final.def $(FLOW_BUILD)/9_final.gds &: $(STAMPS)/9_final.md5
	$(call openroad_stage,flow/final.tcl,9_final,,$(RELEASE_THREADS))

# Hand-off views. Netlist, LEF, SPEF and the functional SDC come first, the shift SDC in a session of its own;
# then one session a corner for the Liberty models and the TT report.
$(VIEWS)/pscch_dec.v $(VIEWS)/pscch_dec.lef $(VIEWS)/pscch_dec.spef $(VIEWS)/pscch_dec.func.sdc $(VIEWS)/pscch_dec.model.sdc &: \
  $(STAMPS)/views_files.md5
	$(call openroad_stage,flow/views.tcl,views_files,VIEW=files)

$(VIEWS)/pscch_dec.shift.sdc: $(STAMPS)/views_shift.md5
	$(call openroad_stage,flow/views.tcl,views_shift,VIEW=shift)

$(VIEWS)/pscch_dec_%.lib $(VIEWS)/pscch_dec_%.ports.tsv: $(STAMPS)/views_%.md5
	$(call openroad_stage,flow/views.tcl,views_$*,VIEW=$*)

$(FLOW_BUILD)/logs/views_TT.log: $(STAMPS)/views_TT.md5
	$(call openroad_stage,flow/views.tcl,views_TT,VIEW=TT)

$(VIEWS)/pscch_dec.gds: $(FLOW_BUILD)/9_final.gds
	cp $< $@

# Read-back of the views: both modes' SDC alone in sta, the LEF against the final database, and each Liberty
# model in a pair of abstracts against the port budgets. CHECK_VIEWS points it at another views folder.
CHECK_VIEWS ?=
CHECK_LOGS ?= $(FLOW_BUILD)/logs
check_views_part = mkdir -p $(CHECK_LOGS) && \
  $(PIN) env CHECK=$(2) CHECK_VIEWS=$(CHECK_VIEWS) $(1) -no_init -no_splash -exit scripts/check_views.tcl \
  > $(CHECK_LOGS)/check_views_$(2).log 2>&1; status=$$?; \
  grep -E '^(check |check_views|worst |placed |model against)' $(CHECK_LOGS)/check_views_$(2).log; \
  [ $$status -eq 0 ] || { tail -5 $(CHECK_LOGS)/check_views_$(2).log; exit 1; }

$(VIEWS)/check_views.ok: $(STAMPS)/check_views.md5
	$(call check_views_part,sta,func_sdc)
	$(call check_views_part,sta,shift_sdc)
	$(call check_views_part,openroad,lef)
	$(call check_views_part,openroad,SS)
	$(call check_views_part,openroad,FF)
	touch $@

# The read-back must fail on bad views: a pin moved to another layer, a pin removed, a Liberty file cut short.
# Each is made in a scratch copy of the views.
BAD_VIEWS := $(FLOW_BUILD)/bad_views
.PHONY: check-views check-views-bad
check-views: $(VIEWS)/check_views.ok

check-views-bad: $(VIEW_FILES)
	@set -e; \
	for fault in pin_layer pin_removed liberty_cut; do \
	  rm -rf $(BAD_VIEWS); \
	  mkdir -p $(BAD_VIEWS); \
	  cp $(VIEW_FILES) $(BAD_VIEWS)/; \
	  case $$fault in \
	    pin_layer) sed -i '/PIN re_tvalid/,/END re_tvalid/s/LAYER M4 ;/LAYER M6 ;/' $(BAD_VIEWS)/pscch_dec.lef; \
	      part=lef; tool=openroad;; \
	    pin_removed) sed -i '/PIN res_crc_ok/,/END res_crc_ok/d' $(BAD_VIEWS)/pscch_dec.lef; \
	      part=lef; tool=openroad;; \
	    liberty_cut) head -c 100000 $(VIEWS)/pscch_dec_FF.lib > $(BAD_VIEWS)/pscch_dec_FF.lib; \
	      part=FF; tool=openroad;; \
	  esac; \
	  if $(MAKE) --no-print-directory -s CHECK_VIEWS=$(BAD_VIEWS) FLOW_BUILD=$(FLOW_BUILD) check-views-part \
	    PART=$$part TOOL=$$tool CHECK_LOGS=$(BAD_VIEWS) > $(BAD_VIEWS).$$fault.log 2>&1; then \
	    echo "bad view $$fault: the read-back passed"; \
	    exit 1; \
	  fi; \
	  echo "bad view $$fault: the read-back failed as it should:"; \
	  grep -E ': FAIL|passed, [0-9]+ failed' $(BAD_VIEWS).$$fault.log; \
	done; \
	rm -rf $(BAD_VIEWS)

.PHONY: check-views-part
check-views-part:
	@$(call check_views_part,$(TOOL),$(PART))

.PHONY: stitch cts global-route route fix eco final views
stitch: $(FLOW_BUILD)/6_stitch.odb
cts: $(FLOW_BUILD)/7_cts.odb
global-route: $(FLOW_BUILD)/8_grt.odb
route: $(FLOW_BUILD)/8_route.odb
fix: $(FLOW_BUILD)/8_fix.odb
eco: $(FLOW_BUILD)/8_eco.odb
final: $(FLOW_BUILD)/9_final.gds
views: $(VIEW_FILES) $(VIEWS)/pscch_dec.spef $(VIEWS)/pscch_dec.gds $(VIEWS)/check_views.ok \
  $(FLOW_BUILD)/logs/views_TT.log
