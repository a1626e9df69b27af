# Release 1.2: the decode failure interrupt as a functional ECO on release 1.1's final database. The patches in
# eco/ are applied to a copy of the sources under ECO_SRC, and every ECO stage writes to ECO_FLOW, so that
# release 1.1's build folder, views and checks stay as they are.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

# Patched copy of the RTL, bench and model
$(ECO_STAMPS)/sources.md5: $(RTL) tb/pscch_dec_tb.sv $(wildcard model/*.py) $(ECO_PATCHES)
	@mkdir -p $(ECO_STAMPS); \
	new=$@.$$$$; \
	md5sum $^ > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp eco sources: inputs changed"; fi
$(ECO_SRC)/.patched: $(ECO_STAMPS)/sources.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/.patched

# Synthesis of the patched copy with release 1.1's script and settings
$(ECO_STAMPS)/1_synth.md5: $(ECO_SRC)/.patched $(ECO_STAMPS)/sources.md5 flow/synth.tcl flow/setup.tcl flow/units.py \
  design.json FORCE
	@new=$@.$$$$; \
	{ md5sum $(ECO_STAMPS)/sources.md5 flow/synth.tcl flow/setup.tcl flow/units.py design.json; \
	  echo "settings: LIST_SIZE=$(LIST_SIZE) ABC_DELAY=$(ABC_DELAY)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp eco 1_synth: inputs changed"; fi
$(ECO_FLOW)/1_synth.v $(ECO_FLOW)/1_synth.hierarchy.tsv &: $(ECO_STAMPS)/1_synth.md5
	@mkdir -p $(ECO_FLOW)/logs
	env FLOW_BUILD=$(ECO_FLOW) SYNTH_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl -l $(ECO_FLOW)/logs/1_synth.log \
		> /dev/null || (tail -20 $(ECO_FLOW)/logs/1_synth.log; exit 1)
	python3 flow/units.py $(ECO_FLOW)/1_synth.stat.json --hierarchy $(ECO_FLOW)/1_synth.hierarchy.tsv \
		| tee $(ECO_FLOW)/1_synth.units.txt

eco-synth: $(ECO_FLOW)/1_synth.v
