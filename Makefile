# pscch_dec implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS ?= 8
# Extra arguments of the signoff command, for example --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=
export FLOW_BUILD := build/flow
export TMPDIR := /tmp
export LIST_SIZE ?=
export PLACE_DENSITY ?=
export QT_QPA_PLATFORM := offscreen

BUILD := $(FLOW_BUILD)
LOGS := $(BUILD)/logs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COMMON := flow/setup.tcl flow/util.tcl
OPENROAD := openroad -no_init -no_splash -exit
# Thread count of release 1.1's stages (see the stamps below)
RELEASE_THREADS := 14

# Content stamps. Each stage depends on the stamp of its inputs alone: the MD5 sum of every input file (scripts,
# constraints, RTL, the previous stage's outputs) and the settings that the stage reads. The stamp is rewritten
# only when that content changes, so a fresh checkout, or a build folder restored with its dates, redoes no stage
# whose inputs are unchanged, and a changed input redoes its stage and each later stage whose inputs then
# change. Each make writes its sum to a file of its own first, so that makes running side by side (as in CI) do
# not mix their sums. The installed tools and kit are not stamped.
#
# Nor is the thread count, although detailed placement and routing come out different on another one. Every
# released stage therefore runs on the count that built its signed-off database, whatever NUM_THREADS says:
# release 1.1's stages on RELEASE_THREADS, the ECO's on the counts in flow/eco.mk. The views, their read-back
# and the ECO's cell list never set a count, so OpenROAD runs them on one thread. NUM_THREADS (default 8) is
# the count of everything else, the sign-off command and the 1 GHz grade included. flow/release_stamps.txt
# keeps each released stage's stamp as its release computed it, and make check-release-stamps compares the
# committed files with it (flow/release.mk).
STAMPS := $(BUILD)/stamps
.PHONY: FORCE
FORCE:
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(STAMPS); \
	new=$@.$$$$; \
	{ md5sum $(filter-out FORCE,$^); echo "settings: $(strip $(SETTINGS_$*))"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp $*: inputs changed"; fi

.PHONY: all synth floorplan pdn scan place image final-image ci-flow check-floorplan check-settings ci clean signoff

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
image: $(BUILD)/5_place.png
final-image: $(BUILD)/9_final.png

SETTINGS_1_synth = LIST_SIZE=$(LIST_SIZE) ABC_DELAY=$(ABC_DELAY)
$(STAMPS)/1_synth.md5: $(RTL) design.json flow/synth.tcl flow/setup.tcl flow/units.py
$(BUILD)/1_synth.v $(BUILD)/1_synth.hierarchy.tsv &: $(STAMPS)/1_synth.md5
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null || (tail -20 $(LOGS)/1_synth.log; exit 1)
	python3 flow/units.py $(BUILD)/1_synth.stat.json --hierarchy $(BUILD)/1_synth.hierarchy.tsv \
		| tee $(BUILD)/1_synth.units.txt

SETTINGS_2_floorplan = CORE_SIZE=$(CORE_SIZE)
$(STAMPS)/2_floorplan.md5: $(BUILD)/1_synth.v $(BUILD)/1_synth.hierarchy.tsv flow/floorplan.tcl constraints/func.sdc \
  $(COMMON)
$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.md5
	env NUM_THREADS=$(RELEASE_THREADS) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(STAMPS)/3_pdn.md5: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(COMMON)
$(BUILD)/3_pdn.odb: $(STAMPS)/3_pdn.md5
	env NUM_THREADS=$(RELEASE_THREADS) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(STAMPS)/4_scan.md5: $(BUILD)/3_pdn.odb flow/scan.tcl $(COMMON)
$(BUILD)/4_scan.odb: $(STAMPS)/4_scan.md5
	env NUM_THREADS=$(RELEASE_THREADS) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/4_scan.log

SETTINGS_5_place = PLACE_DENSITY=$(PLACE_DENSITY)
$(STAMPS)/5_place.md5: $(BUILD)/4_scan.odb $(BUILD)/1_synth.hierarchy.tsv flow/place.tcl constraints/func.sdc $(COMMON)
$(BUILD)/5_place.odb: $(STAMPS)/5_place.md5
	env NUM_THREADS=$(RELEASE_THREADS) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log

$(STAMPS)/5_place.png.md5: $(BUILD)/5_place.odb flow/image.py
$(BUILD)/5_place.png: $(STAMPS)/5_place.png.md5
	klayout -zz -rd shapes=$(BUILD)/5_place.shapes.tsv -rd png=$@ -r flow/image.py

$(STAMPS)/9_final.png.md5: $(BUILD)/9_final.odb flow/image.py
$(BUILD)/9_final.png: $(STAMPS)/9_final.png.md5
	klayout -zz -rd shapes=$(BUILD)/9_final.shapes.tsv -rd png=$@ -r flow/image.py

# Shift-mode constraints read cleanly on the placed design
$(STAMPS)/5_place.shift.md5: $(BUILD)/5_place.odb constraints/shift.sdc flow/check_shift.tcl $(COMMON)
$(BUILD)/5_place.shift.ok: $(STAMPS)/5_place.shift.md5
	$(OPENROAD) flow/check_shift.tcl 2>&1 | tee $(LOGS)/5_place.shift.log
	touch $@

# Floorplan and scan targets on the placed design, and the flow's settings against the limits
check-floorplan: $(BUILD)/5_place.odb check-settings
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-settings:
	tclsh scripts/check_flow_settings.tcl

# Synthesis through placement, with both modes' constraints read
ci-flow: $(BUILD)/5_place.odb $(BUILD)/5_place.shift.ok

ci:
	scripts/ci.sh

include flow/backend.mk
include flow/checks.mk
include flow/eco.mk
include flow/release.mk
include flow/1ghz.mk
include flow/grade_gap.mk
include flow/rc_fit.mk

# Everything from a clean checkout to GDS and the views, the sign-off command, then the project's own checks,
# for release 1.1, for the ECO of release 1.2 and for the 1 GHz grade, each built by its own rules. The released
# netlists and databases are then held to the digests of their release runs, so that the later parts are seen to
# have left them as they were. Each part runs to the end, and the target fails if any does.
signoff: views
	@mkdir -p build/signoff; \
	signoff run signoff/pscch_dec.toml -j $(NUM_THREADS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/signoff.out; \
	verdict=$${PIPESTATUS[0]}; \
	$(MAKE) --no-print-directory project-checks; \
	checks=$$?; \
	$(MAKE) --no-print-directory eco-signoff; \
	eco=$$?; \
	$(MAKE) --no-print-directory 1ghz-signoff; \
	grade=$$?; \
	$(MAKE) --no-print-directory check-release-digests; \
	digests=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ] && [ $$eco -eq 0 ] && [ $$grade -eq 0 ] && [ $$digests -eq 0 ]

clean:
	rm -rf $(BUILD) build/checks build/signoff build/eco build/1ghz
