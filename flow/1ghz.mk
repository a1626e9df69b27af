# 1 GHz speed grade: release 1.2's RTL (the patched copy under ECO_SRC) synthesized afresh for clk at 1,000 ps
# and cfg_clk at 2,000 ps, built in its own folder. Every OpenROAD stage runs through flow/1ghz/stage.tcl, which
# lays the grade's settings (flow/1ghz/settings.tcl) over flow/util.tcl. A stage runs the released script unless
# flow/1ghz/ holds a script of the same name.

GRADE_BUILD := build/1ghz
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_STAMPS := $(GRADE_FLOW)/stamps
GRADE_DESIGN := flow/1ghz/design.json
GRADE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
GRADE_COMMON := flow/setup.tcl flow/util.tcl flow/1ghz/stage.tcl flow/1ghz/settings.tcl constraints/func_1ghz.sdc
# Stages from placement on estimate wires, with the grade's fitted RC once it exists
GRADE_ESTIMATE := $(GRADE_COMMON) $(wildcard flow/1ghz/estimate_rc.tcl)
grade_script = $(or $(wildcard flow/1ghz/$(1).tcl),flow/$(1).tcl)

# Yosys and the settings check read flow/setup.tcl alone, so they take the grade's values from their environment
grade_setting = $(shell echo 'source flow/setup.tcl; source flow/1ghz/settings.tcl; puts $$$(1)' | tclsh)
GRADE_ABC_DELAY = $(call grade_setting,abc_delay)

# Stamps as in the Makefile, in the grade's folder
$(GRADE_STAMPS)/%.md5: FORCE
	@mkdir -p $(GRADE_STAMPS); \
	new=$@.$$$$; \
	{ md5sum $(filter-out FORCE,$^); echo "settings: $(strip $(GRADE_SETTINGS_$*))"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp 1ghz $*: inputs changed"; fi

# Every OpenROAD stage of the grade runs on a thread count fixed here, whatever NUM_THREADS says, since detailed
# placement and routing give another result on another count: GRADE_THREADS up to global routing,
# GRADE_ROUTE_THREADS for the stages that route in detail, which run alone on the machine.
GRADE_THREADS := 8
GRADE_ROUTE_THREADS := 14

# grade_stage(stage name, log name, extra environment, thread count if not GRADE_THREADS)
grade_stage = mkdir -p $(GRADE_FLOW)/logs && \
  (env NUM_THREADS=$(or $(4),$(GRADE_THREADS)) FLOW_BUILD=$(GRADE_FLOW) STAGE_SCRIPT=$(call grade_script,$(1)) $(3) \
  openroad -no_init -no_splash -exit flow/1ghz/stage.tcl) > $(GRADE_FLOW)/logs/$(2).log 2>&1 || \
  (tail -30 $(GRADE_FLOW)/logs/$(2).log; exit 1)

# Synthesis
GRADE_SETTINGS_1_synth = LIST_SIZE=$(LIST_SIZE) ABC_DELAY=$(GRADE_ABC_DELAY)
$(GRADE_STAMPS)/1_synth.md5: $(GRADE_RTL) $(GRADE_DESIGN) flow/synth.tcl flow/setup.tcl flow/1ghz/settings.tcl \
  flow/units.py
$(GRADE_FLOW)/1_synth.v $(GRADE_FLOW)/1_synth.hierarchy.tsv &: $(GRADE_STAMPS)/1_synth.md5
	@mkdir -p $(GRADE_FLOW)/logs
	@[ -n "$(GRADE_ABC_DELAY)" ] || { echo "no mapping target read from flow/1ghz/settings.tcl"; exit 1; }
	env FLOW_BUILD=$(GRADE_FLOW) SYNTH_FILES="$(GRADE_RTL)" SYNTH_OUT=$(GRADE_FLOW)/1_synth \
		ABC_DELAY=$(GRADE_ABC_DELAY) yosys -c flow/synth.tcl -l $(GRADE_FLOW)/logs/1_synth.log > /dev/null \
		|| (tail -20 $(GRADE_FLOW)/logs/1_synth.log; rm -f $(GRADE_FLOW)/1_synth.v; exit 1)
	python3 flow/units.py $(GRADE_FLOW)/1_synth.stat.json --hierarchy $(GRADE_FLOW)/1_synth.hierarchy.tsv \
		| tee $(GRADE_FLOW)/1_synth.units.txt

# Floorplan through placement
$(GRADE_STAMPS)/2_floorplan.md5: $(GRADE_FLOW)/1_synth.v $(GRADE_FLOW)/1_synth.hierarchy.tsv \
  $(call grade_script,floorplan) $(GRADE_COMMON)
$(GRADE_FLOW)/2_floorplan.odb: $(GRADE_STAMPS)/2_floorplan.md5
	$(call grade_stage,floorplan,2_floorplan)

$(GRADE_STAMPS)/3_pdn.md5: $(GRADE_FLOW)/2_floorplan.odb $(call grade_script,pdn) $(GRADE_COMMON)
$(GRADE_FLOW)/3_pdn.odb: $(GRADE_STAMPS)/3_pdn.md5
	$(call grade_stage,pdn,3_pdn)

$(GRADE_STAMPS)/4_scan.md5: $(GRADE_FLOW)/3_pdn.odb $(call grade_script,scan) $(GRADE_COMMON)
$(GRADE_FLOW)/4_scan.odb: $(GRADE_STAMPS)/4_scan.md5
	$(call grade_stage,scan,4_scan)

GRADE_SETTINGS_5_place = PLACE_DENSITY=$(PLACE_DENSITY)
$(GRADE_STAMPS)/5_place.md5: $(GRADE_FLOW)/4_scan.odb $(GRADE_FLOW)/1_synth.hierarchy.tsv $(call grade_script,place) \
  $(GRADE_ESTIMATE)
$(GRADE_FLOW)/5_place.odb: $(GRADE_STAMPS)/5_place.md5
	$(call grade_stage,place,5_place)

# Shift-mode constraints read cleanly on the placed design
$(GRADE_STAMPS)/5_place.shift.md5: $(GRADE_FLOW)/5_place.odb constraints/shift.sdc $(call grade_script,check_shift) \
  $(GRADE_ESTIMATE)
$(GRADE_FLOW)/5_place.shift.ok: $(GRADE_STAMPS)/5_place.shift.md5
	$(call grade_stage,check_shift,5_place.shift)
	touch $@

# Scan chains, clock trees, routing, the routing ECO, the timing ECO and the final database
# The grade's stitch stage puts the scan pins back where release 1.1's final database has them. That database is
# stamped by its digest and not made a prerequisite, so that no grade target starts a release stage; `make
# final` builds it.
GRADE_RELEASE_ODB := build/flow/9_final.odb
GRADE_SETTINGS_6_stitch = RELEASE_ODB=$(GRADE_RELEASE_ODB) $(firstword $(shell md5sum $(GRADE_RELEASE_ODB) 2>/dev/null))
$(GRADE_STAMPS)/6_stitch.md5: $(GRADE_FLOW)/5_place.odb $(call grade_script,stitch) flow/stitch.tcl $(GRADE_ESTIMATE)
$(GRADE_FLOW)/6_stitch.odb $(GRADE_FLOW)/6_stitch.chains.tsv &: $(GRADE_STAMPS)/6_stitch.md5
	$(call grade_stage,stitch,6_stitch,RELEASE_ODB=$(GRADE_RELEASE_ODB))

$(GRADE_STAMPS)/7_cts.md5: $(GRADE_FLOW)/6_stitch.odb $(call grade_script,cts) $(GRADE_ESTIMATE)
$(GRADE_FLOW)/7_cts.odb: $(GRADE_STAMPS)/7_cts.md5
	$(call grade_stage,cts,7_cts)

$(GRADE_STAMPS)/8_grt.md5: $(GRADE_FLOW)/7_cts.odb $(call grade_script,route) $(GRADE_ESTIMATE)
$(GRADE_FLOW)/8_grt.odb: $(GRADE_STAMPS)/8_grt.md5
	$(call grade_stage,route,8_grt,ROUTE_STAGE=global)

GRADE_SETTINGS_8_route = ROUTE_LAST_ROUND=$(ROUTE_LAST_ROUND)
GRADE_ROUTE_ROUND = $(if $(ROUTE_LAST_ROUND),ROUTE_LAST_ROUND=$(ROUTE_LAST_ROUND))
$(GRADE_STAMPS)/8_route.md5: $(GRADE_FLOW)/8_grt.odb $(call grade_script,route) $(GRADE_ESTIMATE)
$(GRADE_FLOW)/8_route.odb: $(GRADE_STAMPS)/8_route.md5
	$(call grade_stage,route,8_route,ROUTE_STAGE=detail $(GRADE_ROUTE_ROUND),$(GRADE_ROUTE_THREADS))

$(GRADE_STAMPS)/8_route_extract.md5: $(GRADE_FLOW)/8_route.odb $(call grade_script,extract) flow/eco_util.tcl \
  $(GRADE_ESTIMATE)
$(GRADE_FLOW)/8_route.spef: $(GRADE_STAMPS)/8_route_extract.md5
	$(call grade_stage,extract,8_route_extract,EXTRACT_STAGE=8_route)

GRADE_SETTINGS_8_fix = FIX_LAST_ROUND=$(FIX_LAST_ROUND) FIX_REROUTE=$(FIX_REROUTE)
$(GRADE_STAMPS)/8_fix.md5: $(GRADE_FLOW)/8_route.odb $(GRADE_FLOW)/8_route.spef $(call grade_script,fix) flow/fix.tcl \
  flow/eco_util.tcl $(GRADE_ESTIMATE)
$(GRADE_FLOW)/8_fix.odb: $(GRADE_STAMPS)/8_fix.md5
	$(call grade_stage,fix,8_fix,FIX_LAST_ROUND=$(FIX_LAST_ROUND) FIX_REROUTE=$(FIX_REROUTE),$(GRADE_ROUTE_THREADS))

$(GRADE_STAMPS)/8_fix_extract.md5: $(GRADE_FLOW)/8_fix.odb $(call grade_script,extract) flow/eco_util.tcl \
  $(GRADE_ESTIMATE)
$(GRADE_FLOW)/8_fix.spef: $(GRADE_STAMPS)/8_fix_extract.md5
	$(call grade_stage,extract,8_fix_extract,EXTRACT_STAGE=8_fix)

GRADE_SETTINGS_8_eco = ECO_REPAIR=$(ECO_REPAIR)
$(GRADE_STAMPS)/8_eco.md5: $(GRADE_FLOW)/8_fix.odb $(GRADE_FLOW)/8_fix.spef $(call grade_script,eco) \
  flow/eco_util.tcl $(GRADE_ESTIMATE)
$(GRADE_FLOW)/8_eco.odb: $(GRADE_STAMPS)/8_eco.md5
	$(call grade_stage,eco,8_eco,ECO_REPAIR=$(ECO_REPAIR))

$(GRADE_STAMPS)/9_final.md5: $(GRADE_FLOW)/8_eco.odb $(GRADE_FLOW)/1_synth.hierarchy.tsv $(call grade_script,final) \
  $(GRADE_ESTIMATE)
$(GRADE_FLOW)/9_final.odb $(GRADE_FLOW)/9_final.def $(GRADE_FLOW)/9_final.gds &: $(GRADE_STAMPS)/9_final.md5
	$(call grade_stage,final,9_final)

.PHONY: 1ghz-synth 1ghz-floorplan 1ghz-pdn 1ghz-scan 1ghz-place 1ghz-stitch 1ghz-cts 1ghz-global-route 1ghz-route \
  1ghz-fix 1ghz-eco 1ghz-final 1ghz-ci-flow 1ghz-check-floorplan 1ghz-area
1ghz-synth: $(GRADE_FLOW)/1_synth.v
1ghz-floorplan: $(GRADE_FLOW)/2_floorplan.odb
1ghz-pdn: $(GRADE_FLOW)/3_pdn.odb
1ghz-scan: $(GRADE_FLOW)/4_scan.odb
1ghz-place: $(GRADE_FLOW)/5_place.odb
1ghz-stitch: $(GRADE_FLOW)/6_stitch.odb
1ghz-cts: $(GRADE_FLOW)/7_cts.odb
1ghz-global-route: $(GRADE_FLOW)/8_grt.odb
1ghz-route: $(GRADE_FLOW)/8_route.odb
1ghz-fix: $(GRADE_FLOW)/8_fix.odb
1ghz-eco: $(GRADE_FLOW)/8_eco.odb
1ghz-final: $(GRADE_FLOW)/9_final.gds

# Synthesis through placement, with both modes' constraints read
1ghz-ci-flow: $(GRADE_FLOW)/5_place.odb $(GRADE_FLOW)/5_place.shift.ok

# Floorplan and scan targets on the grade's placement, and the grade's settings against the limits. The released
# checks read their build folder and core size from the environment, and the placement check runs through the
# grade's stage runner, so both see the grade's values.
1ghz-check-floorplan: $(GRADE_FLOW)/5_place.odb
	@mkdir -p $(GRADE_FLOW)/logs
	env CORE_SIZE="$(call grade_setting,core_size)" tclsh scripts/check_flow_settings.tcl
	env FLOW_BUILD=$(GRADE_FLOW) STAGE_SCRIPT=scripts/check_floorplan.tcl \
		openroad -no_init -no_splash -exit flow/1ghz/stage.tcl 2>&1 | tee $(GRADE_FLOW)/logs/check_floorplan.log

# Cells, cell area and utilization of every stage built so far, against the band of the 900 MHz block
GRADE_AREA_STAGES := 1_synth.v 2_floorplan.odb 3_pdn.odb 4_scan.odb 5_place.odb 6_stitch.odb 7_cts.odb 8_grt.odb \
  8_route.odb 8_fix.odb 8_eco.odb 9_final.odb
1ghz-area:
	@built=0; \
	for stage in $(GRADE_AREA_STAGES); do \
	  [ -s $(GRADE_FLOW)/$$stage ] || continue; \
	  built=$$((built + 1)); \
	  env FLOW_BUILD=$(GRADE_FLOW) STAGE_SCRIPT=flow/1ghz/area.tcl AREA_INPUT=$(GRADE_FLOW)/$$stage \
	    openroad -no_init -no_splash -exit flow/1ghz/stage.tcl > $(GRADE_FLOW)/logs/area.log 2>&1 \
	    || { tail -5 $(GRADE_FLOW)/logs/area.log; exit 1; }; \
	  grep '^area ' $(GRADE_FLOW)/logs/area.log || { echo "no area line for $$stage"; exit 1; }; \
	done; \
	[ $$built -gt 0 ] || { echo "no stage of the grade built in $(GRADE_FLOW)"; exit 1; }

# Hand-off views, as the release's views rules make them, through flow/1ghz/views.tcl, which runs the released
# views script with the grade's functional constraints. Like the release's, the sessions set no thread count.
GRADE_VIEWS := $(GRADE_FLOW)/views
GRADE_VIEW_NAMES := pscch_dec.v pscch_dec.lef pscch_dec.func.sdc pscch_dec.shift.sdc pscch_dec_SS.lib \
  pscch_dec_FF.lib pscch_dec_SS.ports.tsv pscch_dec_FF.ports.tsv
GRADE_VIEW_FILES := $(addprefix $(GRADE_VIEWS)/,$(GRADE_VIEW_NAMES))
GRADE_VIEWS_COMMON := flow/setup.tcl flow/views.tcl flow/1ghz/views.tcl

# grade_views(view)
grade_views = mkdir -p $(GRADE_FLOW)/logs && \
  (env FLOW_BUILD=$(GRADE_FLOW) VIEW=$(1) openroad -no_init -no_splash -exit flow/1ghz/views.tcl) \
  > $(GRADE_FLOW)/logs/views_$(1).log 2>&1 || (tail -30 $(GRADE_FLOW)/logs/views_$(1).log; exit 1)

$(GRADE_STAMPS)/views_files.md5: $(GRADE_FLOW)/9_final.odb constraints/func_1ghz.sdc $(GRADE_VIEWS_COMMON)
$(GRADE_STAMPS)/views_shift.md5: $(GRADE_FLOW)/9_final.odb constraints/shift.sdc $(GRADE_VIEWS_COMMON)
$(GRADE_STAMPS)/views_SS.md5 $(GRADE_STAMPS)/views_FF.md5 $(GRADE_STAMPS)/views_TT.md5: $(GRADE_FLOW)/9_final.odb \
  $(GRADE_VIEWS)/pscch_dec.spef $(GRADE_VIEWS)/pscch_dec.model.sdc $(GRADE_VIEWS_COMMON)
$(GRADE_STAMPS)/check_views.md5: $(GRADE_VIEW_FILES) $(GRADE_FLOW)/9_final.odb flow/setup.tcl scripts/check_views.tcl \
  flow/1ghz/check_views.tcl scripts/check_views_pair.v

$(GRADE_VIEWS)/pscch_dec.v $(GRADE_VIEWS)/pscch_dec.lef $(GRADE_VIEWS)/pscch_dec.spef $(GRADE_VIEWS)/pscch_dec.func.sdc \
  $(GRADE_VIEWS)/pscch_dec.model.sdc &: $(GRADE_STAMPS)/views_files.md5
	$(call grade_views,files)

$(GRADE_VIEWS)/pscch_dec.shift.sdc: $(GRADE_STAMPS)/views_shift.md5
	$(call grade_views,shift)

$(GRADE_VIEWS)/pscch_dec_%.lib $(GRADE_VIEWS)/pscch_dec_%.ports.tsv: $(GRADE_STAMPS)/views_%.md5
	$(call grade_views,$*)

$(GRADE_FLOW)/logs/views_TT.log: $(GRADE_STAMPS)/views_TT.md5
	$(call grade_views,TT)

$(GRADE_VIEWS)/pscch_dec.gds: $(GRADE_FLOW)/9_final.gds
	cp $< $@

# Read-back of the views. The parts that do not depend on the clocks (each SDC alone, the LEF against the final
# database, both Liberty files against the LEF) are the release's; flow/1ghz/check_views.tcl holds the
# functional SDC to the grade's clocks and budgets and times the Liberty pair at them. GRADE_CHECK_FLOW points
# the read-back, and the project checks below, at another folder that holds a final database and its views.
GRADE_CHECK_FLOW ?= $(GRADE_FLOW)
GRADE_CHECK_VIEWS ?= $(GRADE_CHECK_FLOW)/views
GRADE_CHECK_LOGS ?= $(GRADE_CHECK_FLOW)/logs
grade_part_tool = $(if $(filter func_sdc func_budgets shift_sdc,$(1)),sta,openroad)
grade_part_script = $(if $(filter func_budgets SS FF,$(1)),flow/1ghz/check_views.tcl,scripts/check_views.tcl)

# grade_check_views(part, views folder, flow folder, logs folder)
grade_check_views = mkdir -p $(4) && \
  env CHECK=$(1) CHECK_VIEWS=$(2) FLOW_BUILD=$(3) $(call grade_part_tool,$(1)) -no_init -no_splash -exit \
  $(call grade_part_script,$(1)) > $(4)/check_views_$(1).log 2>&1; status=$$?; \
  grep -E '^(check |check_views|worst |insertion delay|model against)' $(4)/check_views_$(1).log; \
  [ $$status -eq 0 ] || { tail -5 $(4)/check_views_$(1).log; exit 1; }

$(GRADE_VIEWS)/check_views.ok: $(GRADE_STAMPS)/check_views.md5
	$(call grade_check_views,func_sdc,$(GRADE_VIEWS),$(GRADE_FLOW),$(GRADE_FLOW)/logs)
	$(call grade_check_views,func_budgets,$(GRADE_VIEWS),$(GRADE_FLOW),$(GRADE_FLOW)/logs)
	$(call grade_check_views,shift_sdc,$(GRADE_VIEWS),$(GRADE_FLOW),$(GRADE_FLOW)/logs)
	$(call grade_check_views,lef,$(GRADE_VIEWS),$(GRADE_FLOW),$(GRADE_FLOW)/logs)
	$(call grade_check_views,SS,$(GRADE_VIEWS),$(GRADE_FLOW),$(GRADE_FLOW)/logs)
	$(call grade_check_views,FF,$(GRADE_VIEWS),$(GRADE_FLOW),$(GRADE_FLOW)/logs)
	touch $@

.PHONY: 1ghz-check-views-part 1ghz-check-views-bad
1ghz-check-views-part:
	@$(call grade_check_views,$(PART),$(GRADE_CHECK_VIEWS),$(GRADE_CHECK_FLOW),$(GRADE_CHECK_LOGS))

# The read-back must fail on bad views, each made in a scratch copy: the release's three faults, a functional
# SDC with the release's period or a budget of the release, and the SoC's clk arriving 85 ps after the block's,
# as it would at a grade with an 85 ps shorter tree if the SoC kept its tree balanced to release 1.2
GRADE_BAD_VIEWS := $(GRADE_CHECK_FLOW)/bad_views
1ghz-check-views-bad: $(addprefix $(GRADE_CHECK_VIEWS)/,$(GRADE_VIEW_NAMES))
	@set -e; \
	for fault in pin_layer pin_removed liberty_cut clock_period port_budget reference_late; do \
	  rm -rf $(GRADE_BAD_VIEWS); \
	  mkdir -p $(GRADE_BAD_VIEWS); \
	  cp $^ $(GRADE_BAD_VIEWS)/; \
	  case $$fault in \
	    pin_layer) sed -i '/PIN re_tvalid/,/END re_tvalid/s/LAYER M4 ;/LAYER M6 ;/' $(GRADE_BAD_VIEWS)/pscch_dec.lef; \
	      part=lef;; \
	    pin_removed) sed -i '/PIN res_crc_ok/,/END res_crc_ok/d' $(GRADE_BAD_VIEWS)/pscch_dec.lef; \
	      part=lef;; \
	    liberty_cut) head -c 100000 $(GRADE_CHECK_VIEWS)/pscch_dec_FF.lib > $(GRADE_BAD_VIEWS)/pscch_dec_FF.lib; \
	      part=FF;; \
	    clock_period) sed -i 's/^\(create_clock -name clk -period\) 1000\.0000 /\1 1111.0000 /' \
	      $(GRADE_BAD_VIEWS)/pscch_dec.func.sdc; \
	      part=func_budgets;; \
	    port_budget) sed -i 's/^\(set_input_delay\) 400\.0000 \(.* -max .*\[get_ports {re_tvalid}\]\)$$/\1 445.0000 \2/' \
	      $(GRADE_BAD_VIEWS)/pscch_dec.func.sdc; \
	      part=func_budgets;; \
	    reference_late) awk -F '\t' -v OFS='\t' '$$1 == "reference" && $$2 == "clk" {$$6 += 85; $$7 += 85} 1' \
	      $(GRADE_CHECK_VIEWS)/pscch_dec_FF.ports.tsv > $(GRADE_BAD_VIEWS)/pscch_dec_FF.ports.tsv; \
	      part=FF;; \
	  esac; \
	  changed=0; \
	  for name in $(GRADE_VIEW_NAMES); do \
	    cmp -s $(GRADE_CHECK_VIEWS)/$$name $(GRADE_BAD_VIEWS)/$$name || changed=1; \
	  done; \
	  if [ $$changed -eq 0 ]; then \
	    echo "bad view $$fault: the fault was not made"; \
	    exit 1; \
	  fi; \
	  if $(MAKE) --no-print-directory -s 1ghz-check-views-part PART=$$part GRADE_CHECK_VIEWS=$(GRADE_BAD_VIEWS) \
	    GRADE_CHECK_LOGS=$(GRADE_BAD_VIEWS) > $(GRADE_BAD_VIEWS).$$fault.log 2>&1; then \
	    echo "bad view $$fault: the read-back passed"; \
	    exit 1; \
	  fi; \
	  echo "bad view $$fault: the read-back failed as it should:"; \
	  grep -E ': FAIL|passed, [0-9]+ failed' $(GRADE_BAD_VIEWS).$$fault.log; \
	done; \
	rm -rf $(GRADE_BAD_VIEWS)

# The project's own checks, as project-checks (flow/checks.mk) runs and counts them: the released simulations on
# the grade's netlist, chains and sources, and check-final and check-clocks through the grade's stage runner, so
# that the register-file path, the clock trees and the crossings are timed with the grade's constraints
GRADE_CHECKS ?= $(GRADE_BUILD)/checks
GRADE_CHECK_ARGS = CHECK_FLOW=$(GRADE_CHECK_FLOW) CHECKS_BUILD=$(GRADE_CHECKS) \
  CHECK_CHAINS=$(GRADE_CHECK_FLOW)/6_stitch.chains.tsv CHECK_DESIGN=$(GRADE_DESIGN)

.PHONY: 1ghz-views 1ghz-check-final 1ghz-check-clocks 1ghz-project-checks 1ghz-project-checks-run 1ghz-signoff
1ghz-views: $(GRADE_VIEW_FILES) $(GRADE_VIEWS)/pscch_dec.spef $(GRADE_VIEWS)/pscch_dec.gds \
  $(GRADE_VIEWS)/check_views.ok $(GRADE_FLOW)/logs/views_TT.log

1ghz-check-final: $(GRADE_CHECK_FLOW)/9_final.odb
	env FLOW_BUILD=$(GRADE_CHECK_FLOW) CHECK_OUT=$(GRADE_CHECKS)/final STAGE_SCRIPT=scripts/check_final.tcl \
		openroad -no_init -no_splash -exit flow/1ghz/stage.tcl

1ghz-check-clocks: $(GRADE_CHECK_FLOW)/9_final.odb
	@status=0; \
	for corner in SS FF; do \
	  env FLOW_BUILD=$(GRADE_CHECK_FLOW) CORNER=$$corner STAGE_SCRIPT=scripts/check_clocks.tcl \
	    openroad -no_init -no_splash -exit flow/1ghz/stage.tcl || status=1; \
	done; \
	exit $$status

1ghz-project-checks: 1ghz-views $(GRADE_FLOW)/6_stitch.chains.tsv
	@$(MAKE) --no-print-directory 1ghz-project-checks-run

# Counted as the release's project-checks counts them, with the grade's own timing checks
1ghz-project-checks-run:
	@$(MAKE) --no-print-directory project-checks $(GRADE_CHECK_ARGS) \
		CHECK_TARGETS="scan-sim reset-sim survivor-loop 1ghz-check-final 1ghz-check-clocks"

# The sign-off command on the grade's configuration, then its project checks; both run to the end
1ghz-signoff: 1ghz-views eco-sources
	@mkdir -p $(GRADE_BUILD)/signoff; \
	signoff run signoff/pscch_dec_1ghz.toml -j $(NUM_THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(GRADE_BUILD)/signoff/signoff.out; \
	verdict=$${PIPESTATUS[0]}; \
	$(MAKE) --no-print-directory 1ghz-project-checks; \
	checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]
