# Pause ECO: the patched sources, their synthesis, and the ECO on the routed base database

ECO_BUILD := build/gemv_engine_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_COPIED := rtl tb model sim tests design.json

.PHONY: eco-src eco-synth

# The patches apply to a copy, so the base sources and their digests stay as they are
$(ECO_SRC)/design.json: $(ECO_PATCHES) scripts/eco_design.py $(RTL) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $@ $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

$(ECO_BUILD)/synth.v: $(ECO_SRC)/design.json flow/synth.tcl $(LIB_DIR)/.unpacked
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	SYNTH_FILES="$(ECO_RTL)" SYNTH_OUT=$@ SYNTH_REPORTS=$(ECO_BUILD)/reports \
	  yosys -c flow/synth.tcl > $(ECO_BUILD)/logs/synth.log
	@grep -E "cells$$|Chip area" $(ECO_BUILD)/reports/synth_stat.txt

eco-synth: $(ECO_BUILD)/synth.v
