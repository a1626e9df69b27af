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

# grade_stage(stage name, log name, extra environment)
grade_stage = mkdir -p $(GRADE_FLOW)/logs && \
  (env NUM_THREADS=$(NUM_THREADS) FLOW_BUILD=$(GRADE_FLOW) STAGE_SCRIPT=$(call grade_script,$(1)) $(3) \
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
$(GRADE_STAMPS)/8_route.md5: $(GRADE_FLOW)/8_grt.odb $(call grade_script,route) $(GRADE_ESTIMATE)
$(GRADE_FLOW)/8_route.odb: $(GRADE_STAMPS)/8_route.md5
	$(call grade_stage,route,8_route,ROUTE_STAGE=detail $(if $(ROUTE_LAST_ROUND),ROUTE_LAST_ROUND=$(ROUTE_LAST_ROUND)))

$(GRADE_STAMPS)/8_route_extract.md5: $(GRADE_FLOW)/8_route.odb $(call grade_script,extract) flow/eco_util.tcl \
  $(GRADE_ESTIMATE)
$(GRADE_FLOW)/8_route.spef: $(GRADE_STAMPS)/8_route_extract.md5
	$(call grade_stage,extract,8_route_extract,EXTRACT_STAGE=8_route)

GRADE_SETTINGS_8_fix = FIX_LAST_ROUND=$(FIX_LAST_ROUND)
$(GRADE_STAMPS)/8_fix.md5: $(GRADE_FLOW)/8_route.odb $(GRADE_FLOW)/8_route.spef $(call grade_script,fix) \
  flow/eco_util.tcl $(GRADE_ESTIMATE)
$(GRADE_FLOW)/8_fix.odb: $(GRADE_STAMPS)/8_fix.md5
	$(call grade_stage,fix,8_fix,FIX_LAST_ROUND=$(FIX_LAST_ROUND))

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
