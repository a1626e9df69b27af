# Release 1.2: the decode failure interrupt as a functional ECO on release 1.1's final database. The patches in
# eco/ are applied to a copy of the sources under ECO_SRC, and every ECO stage writes to ECO_FLOW, so that
# release 1.1's build folder, views and checks stay as they are.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_VIEWS := $(ECO_FLOW)/views
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_LAST_ROUND ?=
RELEASE_FLOW := build/flow
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/,pscch_dec.v pscch_dec.lef pscch_dec.func.sdc pscch_dec.shift.sdc \
  pscch_dec_SS.lib pscch_dec_FF.lib pscch_dec_SS.ports.tsv pscch_dec_FF.ports.tsv)

# Stamps as in the Makefile, in the ECO's folder
$(ECO_STAMPS)/%.md5: FORCE
	@mkdir -p $(ECO_STAMPS); \
	new=$@.$$$$; \
	{ md5sum $(filter-out FORCE,$^); echo "settings: $(strip $(ECO_SETTINGS_$*))"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp eco $*: inputs changed"; fi

# Thread counts of the ECO's release build: apply and route on 12, the later stages on 14 (see the Makefile)
ECO_ROUTE_THREADS := 12
ECO_THREADS := 14

# eco_stage(script, log name, extra environment, thread count if not NUM_THREADS)
eco_stage = mkdir -p $(ECO_FLOW)/logs && \
  ($(PIN) env NUM_THREADS=$(or $(4),$(NUM_THREADS)) FLOW_BUILD=$(ECO_FLOW) $(3) openroad -no_init -no_splash -exit $(1)) \
  > $(ECO_FLOW)/logs/$(2).log 2>&1 || (tail -30 $(ECO_FLOW)/logs/$(2).log; exit 1)

# Patched copy of the RTL, bench and model
$(ECO_STAMPS)/sources.md5: $(RTL) tb/pscch_dec_tb.sv tb/README.rst $(wildcard model/*.py) $(ECO_PATCHES)
$(ECO_SRC)/.patched: $(ECO_STAMPS)/sources.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Synthesis. flow/eco_synth.tcl runs release 1.1's script (flow/synth.tcl) split at its flatten command: first on
# release 1.1's RTL, for its mapped modules (its netlist must equal release 1.1's byte for byte), then on the patched
# copy, for the patched RTL's flat netlist (patched/1_synth.v) and the ECO's netlist (1_synth.v), in which every
# module of an unchanged source file keeps release 1.1's mapping. The ECO's netlist is proven equal to the flat one
# point by point before the comparison with release 1.1 reads it.
$(ECO_RTL): $(ECO_SRC)/.patched ;
ECO_SETTINGS_0_release_synth = LIST_SIZE=$(LIST_SIZE) ABC_DELAY=$(ABC_DELAY)
$(ECO_STAMPS)/0_release_synth.md5: $(RTL) $(RELEASE_FLOW)/1_synth.v design.json flow/synth.tcl flow/eco_synth.tcl \
  flow/setup.tcl
$(ECO_FLOW)/release/1_synth.mapped.il: $(ECO_STAMPS)/0_release_synth.md5
	@mkdir -p $(ECO_FLOW)/release $(ECO_FLOW)/logs
	env FLOW_BUILD=$(ECO_FLOW) ECO_SYNTH_RELEASE=$(ECO_FLOW)/release/1_synth SYNTH_OUT=$(ECO_FLOW)/release/1_synth \
		yosys -c flow/eco_synth.tcl -l $(ECO_FLOW)/logs/0_release_synth.log > /dev/null \
		|| (tail -20 $(ECO_FLOW)/logs/0_release_synth.log; rm -f $@; exit 1)
	cmp $(ECO_FLOW)/release/1_synth.v $(RELEASE_FLOW)/1_synth.v \
		|| { echo "release 1.1's synthesis, split at flatten, did not give release 1.1's netlist"; rm -f $@; exit 1; }

ECO_SETTINGS_1_synth = LIST_SIZE=$(LIST_SIZE) ABC_DELAY=$(ABC_DELAY)
$(ECO_STAMPS)/1_synth.md5: $(ECO_RTL) $(RTL) $(ECO_FLOW)/release/1_synth.mapped.il design.json flow/synth.tcl \
  flow/eco_synth.tcl flow/eco_hybrid.py flow/setup.tcl flow/units.py
$(ECO_FLOW)/1_synth.v $(ECO_FLOW)/1_synth.hierarchy.tsv $(ECO_FLOW)/patched/1_synth.v &: $(ECO_STAMPS)/1_synth.md5
	@mkdir -p $(ECO_FLOW)/patched $(ECO_FLOW)/logs
	env FLOW_BUILD=$(ECO_FLOW) SYNTH_FILES="$(ECO_RTL)" SYNTH_OUT=$(ECO_FLOW)/patched/1_synth \
		ECO_SYNTH_HYBRID=$(ECO_FLOW)/1_synth ECO_RELEASE_MAPPED=$(ECO_FLOW)/release/1_synth.mapped.il \
		yosys -c flow/eco_synth.tcl -l $(ECO_FLOW)/logs/1_synth.log > /dev/null \
		|| (tail -20 $(ECO_FLOW)/logs/1_synth.log; rm -f $(ECO_FLOW)/1_synth.v; exit 1)
	grep -E '^(modules of changed source files|modules: )' $(ECO_FLOW)/logs/1_synth.log
	python3 flow/units.py $(ECO_FLOW)/1_synth.stat.json --hierarchy $(ECO_FLOW)/1_synth.hierarchy.tsv \
		| tee $(ECO_FLOW)/1_synth.units.txt

$(ECO_STAMPS)/synth_equal.md5: $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/patched/1_synth.v $(ECO_FLOW)/release_cells.tsv \
  flow/eco_diff.py flow/eco_liberty.tcl flow/setup.tcl
$(ECO_FLOW)/synth_equal/summary.txt: $(ECO_STAMPS)/synth_equal.md5
	@mkdir -p $(ECO_FLOW)/logs
	python3 flow/eco_diff.py --old $(ECO_FLOW)/1_synth.v --new $(ECO_FLOW)/patched/1_synth.v --expect-equal \
		--liberty $$(tclsh flow/eco_liberty.tcl) --db-cells $(ECO_FLOW)/release_cells.tsv --out $(ECO_FLOW)/synth_equal \
		> $(ECO_FLOW)/logs/synth_equal.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/synth_equal.log; rm -f $@; exit 1)
	tail -n 1 $(ECO_FLOW)/logs/synth_equal.log

# Cells of release 1.1's final database, and the comparison of the two netlists
$(ECO_STAMPS)/release_cells.md5: $(RELEASE_FLOW)/9_final.odb flow/eco_list.tcl $(COMMON)
$(ECO_FLOW)/release_cells.tsv: $(ECO_STAMPS)/release_cells.md5
	$(call eco_stage,flow/eco_list.tcl,release_cells,ECO_RELEASE_ODB=$(RELEASE_FLOW)/9_final.odb)

$(ECO_STAMPS)/diff.md5: $(RELEASE_FLOW)/1_synth.v $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/synth_equal/summary.txt \
  $(ECO_FLOW)/release_cells.tsv flow/eco_diff.py flow/eco_liberty.tcl flow/setup.tcl
$(ECO_FLOW)/diff/points.tsv: $(ECO_STAMPS)/diff.md5
	@mkdir -p $(ECO_FLOW)/logs
	python3 flow/eco_diff.py --old $(RELEASE_FLOW)/1_synth.v --new $(ECO_FLOW)/1_synth.v \
		--liberty $$(tclsh flow/eco_liberty.tcl) --db-cells $(ECO_FLOW)/release_cells.tsv --out $(ECO_FLOW)/diff \
		> $(ECO_FLOW)/logs/diff.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/diff.log; exit 1)
	cat $(ECO_FLOW)/diff/summary.txt

# The cones in release 1.1's database, the new flops on their chains and clock leaves, hold cells
$(ECO_STAMPS)/2_apply.md5: $(RELEASE_FLOW)/9_final.odb $(RELEASE_FLOW)/6_stitch.chains.tsv \
  $(RELEASE_FLOW)/8_fix.spef $(ECO_FLOW)/diff/points.tsv flow/eco_apply.tcl flow/eco_util.tcl $(FLOW_COMMON)
$(ECO_FLOW)/2_apply.odb $(ECO_FLOW)/2_apply.chains.tsv $(ECO_FLOW)/2_apply.cells.tsv &: $(ECO_STAMPS)/2_apply.md5
	$(call eco_stage,flow/eco_apply.tcl,2_apply,ECO_RELEASE_ODB=$(RELEASE_FLOW)/9_final.odb \
		ECO_RELEASE_CHAINS=$(RELEASE_FLOW)/6_stitch.chains.tsv ECO_RELEASE_SPEF=$(RELEASE_FLOW)/8_fix.spef \
		ECO_DIFF=$(ECO_FLOW)/diff,$(ECO_ROUTE_THREADS))

# Detailed route of the changed nets, then the release's extraction, timing ECO and final stage on it
ECO_SETTINGS_8_fix = ECO_LAST_ROUND=$(ECO_LAST_ROUND)
$(ECO_STAMPS)/8_fix.md5: $(ECO_FLOW)/2_apply.odb flow/eco_route.tcl flow/eco_util.tcl $(FLOW_COMMON)
$(ECO_FLOW)/8_fix.odb: $(ECO_STAMPS)/8_fix.md5
	$(call eco_stage,flow/eco_route.tcl,8_fix,ECO_LAST_ROUND=$(ECO_LAST_ROUND),$(ECO_ROUTE_THREADS))

$(ECO_STAMPS)/8_fix_extract.md5: $(ECO_FLOW)/8_fix.odb flow/extract.tcl flow/eco_util.tcl $(FLOW_COMMON)
$(ECO_FLOW)/8_fix.spef: $(ECO_STAMPS)/8_fix_extract.md5
	$(call eco_stage,flow/extract.tcl,8_fix_extract,EXTRACT_STAGE=8_fix,$(ECO_THREADS))

$(ECO_STAMPS)/8_eco.md5: $(ECO_FLOW)/8_fix.odb $(ECO_FLOW)/8_fix.spef flow/eco.tcl flow/eco_util.tcl $(FLOW_COMMON)
$(ECO_FLOW)/8_eco.odb: $(ECO_STAMPS)/8_eco.md5
	$(call eco_stage,flow/eco.tcl,8_eco,ECO_REPAIR=1,$(ECO_THREADS))

$(ECO_STAMPS)/9_final.md5: $(ECO_FLOW)/8_eco.odb $(ECO_FLOW)/1_synth.hierarchy.tsv flow/final.tcl $(FLOW_COMMON)
$(ECO_FLOW)/9_final.odb $(ECO_FLOW)/9_final.def $(ECO_FLOW)/9_final.gds &: $(ECO_STAMPS)/9_final.md5
	$(call eco_stage,flow/final.tcl,9_final,,$(ECO_THREADS))

$(ECO_STAMPS)/9_final.png.md5: $(ECO_FLOW)/9_final.odb flow/image.py
$(ECO_FLOW)/9_final.png: $(ECO_STAMPS)/9_final.png.md5
	klayout -zz -rd shapes=$(ECO_FLOW)/9_final.shapes.tsv -rd png=$@ -r flow/image.py

# Hand-off views of release 1.2, as the release's views rules make them
$(ECO_STAMPS)/views_files.md5: $(ECO_FLOW)/9_final.odb flow/views.tcl $(FLOW_COMMON)
$(ECO_STAMPS)/views_shift.md5: $(ECO_FLOW)/9_final.odb flow/views.tcl constraints/shift.sdc $(FLOW_COMMON)
$(ECO_STAMPS)/views_SS.md5 $(ECO_STAMPS)/views_FF.md5 $(ECO_STAMPS)/views_TT.md5: $(ECO_FLOW)/9_final.odb \
  $(ECO_VIEWS)/pscch_dec.spef $(ECO_VIEWS)/pscch_dec.model.sdc flow/views.tcl $(FLOW_COMMON)
$(ECO_STAMPS)/check_views.md5: $(ECO_VIEW_FILES) $(ECO_FLOW)/9_final.odb flow/setup.tcl scripts/check_views.tcl \
  scripts/check_views_pair.v

$(ECO_VIEWS)/pscch_dec.v $(ECO_VIEWS)/pscch_dec.lef $(ECO_VIEWS)/pscch_dec.spef $(ECO_VIEWS)/pscch_dec.func.sdc \
  $(ECO_VIEWS)/pscch_dec.model.sdc &: $(ECO_STAMPS)/views_files.md5
	$(call eco_stage,flow/views.tcl,views_files,VIEW=files)

$(ECO_VIEWS)/pscch_dec.shift.sdc: $(ECO_STAMPS)/views_shift.md5
	$(call eco_stage,flow/views.tcl,views_shift,VIEW=shift)

$(ECO_VIEWS)/pscch_dec_%.lib $(ECO_VIEWS)/pscch_dec_%.ports.tsv: $(ECO_STAMPS)/views_%.md5
	$(call eco_stage,flow/views.tcl,views_$*,VIEW=$*)

$(ECO_FLOW)/logs/views_TT.log: $(ECO_STAMPS)/views_TT.md5
	$(call eco_stage,flow/views.tcl,views_TT,VIEW=TT)

$(ECO_VIEWS)/pscch_dec.gds: $(ECO_FLOW)/9_final.gds
	cp $< $@

$(ECO_VIEWS)/check_views.ok: $(ECO_STAMPS)/check_views.md5
	$(MAKE) --no-print-directory -s check-views-part TOOL=sta PART=func_sdc CHECK_VIEWS=$(ECO_VIEWS) \
		FLOW_BUILD=$(ECO_FLOW) CHECK_LOGS=$(ECO_FLOW)/logs
	$(MAKE) --no-print-directory -s check-views-part TOOL=sta PART=shift_sdc CHECK_VIEWS=$(ECO_VIEWS) \
		FLOW_BUILD=$(ECO_FLOW) CHECK_LOGS=$(ECO_FLOW)/logs
	$(MAKE) --no-print-directory -s check-views-part TOOL=openroad PART=lef CHECK_VIEWS=$(ECO_VIEWS) \
		FLOW_BUILD=$(ECO_FLOW) CHECK_LOGS=$(ECO_FLOW)/logs
	$(MAKE) --no-print-directory -s check-views-part TOOL=openroad PART=SS CHECK_VIEWS=$(ECO_VIEWS) \
		FLOW_BUILD=$(ECO_FLOW) CHECK_LOGS=$(ECO_FLOW)/logs
	$(MAKE) --no-print-directory -s check-views-part TOOL=openroad PART=FF CHECK_VIEWS=$(ECO_VIEWS) \
		FLOW_BUILD=$(ECO_FLOW) CHECK_LOGS=$(ECO_FLOW)/logs
	touch $@

.PHONY: eco-sources eco-synth eco-diff eco-apply eco-route eco-final eco-views eco-image eco-project-checks \
  eco-signoff
eco-sources: $(ECO_SRC)/.patched
eco-synth: $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/synth_equal/summary.txt
eco-diff: $(ECO_FLOW)/diff/points.tsv
eco-apply: $(ECO_FLOW)/2_apply.odb
eco-route: $(ECO_FLOW)/8_fix.odb
eco-final: $(ECO_FLOW)/9_final.gds
eco-image: $(ECO_FLOW)/9_final.png
eco-views: $(ECO_VIEW_FILES) $(ECO_VIEWS)/pscch_dec.spef $(ECO_VIEWS)/pscch_dec.gds $(ECO_VIEWS)/check_views.ok \
  $(ECO_FLOW)/logs/views_TT.log

# The project's own checks on the ECO's database, netlist and chains, in a folder of their own
eco-project-checks: eco-views $(ECO_FLOW)/2_apply.chains.tsv
	$(MAKE) --no-print-directory project-checks CHECK_FLOW=$(ECO_FLOW) CHECKS_BUILD=$(ECO_BUILD)/checks \
		CHECK_CHAINS=$(ECO_FLOW)/2_apply.chains.tsv CHECK_DESIGN=eco/design.json

# The sign-off command on the ECO's configuration, then its project checks; both run to the end
eco-signoff: eco-views eco-sources
	@mkdir -p $(ECO_BUILD)/signoff; \
	signoff run signoff/pscch_dec_eco.toml -j $(NUM_THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_BUILD)/signoff/signoff.out; \
	verdict=$${PIPESTATUS[0]}; \
	$(MAKE) --no-print-directory eco-project-checks; \
	checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

# The comparison must report a planted difference and stop on broken netlists
.PHONY: eco-diff-check
eco-diff-check: $(ECO_FLOW)/1_synth.v
	bash tests/cases/eco_diff/run.sh

# The ECO configuration's frozen table and goals, written again from the apply stage's cell list and the timing
# ECO's log after a change to either; the file is committed with the configuration
.PHONY: eco-frozen
eco-frozen: $(ECO_FLOW)/2_apply.cells.tsv $(ECO_FLOW)/8_eco.odb
	python3 scripts/eco_frozen.py $(ECO_FLOW)/2_apply.cells.tsv $(ECO_FLOW)/logs/8_eco.log \
		signoff/pscch_dec_eco.frozen.toml
