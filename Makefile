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

.PHONY: all synth floorplan pdn scan place image final-image ci-flow check-floorplan check-settings ci clean signoff

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
image: $(BUILD)/5_place.png
final-image: $(BUILD)/9_final.png

$(BUILD)/1_synth.v: $(RTL) design.json flow/synth.tcl flow/setup.tcl flow/units.py
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null || (tail -20 $(LOGS)/1_synth.log; exit 1)
	python3 flow/units.py $(BUILD)/1_synth.stat.json --hierarchy $(BUILD)/1_synth.hierarchy.tsv \
		| tee $(BUILD)/1_synth.units.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl constraints/func.sdc $(COMMON)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(COMMON)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb flow/scan.tcl $(COMMON)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/4_scan.log

$(BUILD)/5_place.odb: $(BUILD)/4_scan.odb flow/place.tcl constraints/func.sdc $(COMMON)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log

$(BUILD)/5_place.png: $(BUILD)/5_place.odb flow/image.py
	klayout -zz -rd shapes=$(BUILD)/5_place.shapes.tsv -rd png=$@ -r flow/image.py

$(BUILD)/9_final.png: $(BUILD)/9_final.odb flow/image.py
	klayout -zz -rd shapes=$(BUILD)/9_final.shapes.tsv -rd png=$@ -r flow/image.py

# Shift-mode constraints read cleanly on the placed design
$(BUILD)/5_place.shift.ok: $(BUILD)/5_place.odb constraints/shift.sdc flow/check_shift.tcl $(COMMON)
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

# Everything from a clean checkout to GDS and the views, the sign-off command, then the project's own checks.
# Both run to the end, and the target fails if either does.
signoff: views
	@mkdir -p build/signoff; \
	signoff run signoff/pscch_dec.toml -j $(NUM_THREADS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/signoff.out; \
	verdict=$${PIPESTATUS[0]}; \
	$(MAKE) --no-print-directory project-checks; \
	checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

clean:
	rm -rf $(BUILD) build/checks build/signoff
