# Metal fix of the base: the patched sources, their synthesis, and the fix on the routed base database,
# made of spare cells and wiring alone. Its stages rerun on the digests of their inputs.

METAL_BUILD := build/gemv_engine_metal
METAL_SRC := $(METAL_BUILD)/src
METAL_LOGS := $(METAL_BUILD)/logs
METAL_REPORTS := $(METAL_BUILD)/reports
METAL_PATCHES := metal/rtl.patch $(wildcard metal/bench.patch)
METAL_ENV := BUILD=$(METAL_BUILD)
METAL_COPIED := rtl tb model sim tests design.json

.PHONY: metal-src metal-synth metal-patch metal-place metal-route metal-final metal-layers metal-picture metal-own-checks ci-metal-function ci-metal-early

# Patched copy of the sources
$(METAL_SRC)/design.json: $(METAL_PATCHES) scripts/eco_design.py $(shell find $(METAL_COPIED) -type f)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(METAL_COPIED) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $@ $(METAL_SRC)

metal-src: $(METAL_SRC)/design.json

METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_SRC)/design.json"))["files"]))')

# Synthesis of the patched RTL, and the fix mapped onto the base's spare cells
$(METAL_BUILD)/patch.digest: $(BUILD)/final.digest metal/rtl.patch $(RTL) flow/synth.tcl scripts/eco_patch.py scripts/metal_patch.py FORCE
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	$(call digest)

$(METAL_BUILD)/synth.v: $(METAL_BUILD)/patch.digest | $(METAL_SRC)/design.json $(LIB_DIR)/.unpacked
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	SYNTH_FILES="$(METAL_RTL)" SYNTH_OUT=$@ SYNTH_REPORTS=$(METAL_REPORTS) \
	  yosys -c flow/synth.tcl > $(METAL_LOGS)/synth.log
	@grep -E "cells$$|Chip area" $(METAL_REPORTS)/synth_stat.txt

$(METAL_BUILD)/patch.tcl: $(METAL_BUILD)/synth.v $(BUILD)/final.v
	python3 scripts/metal_patch.py --base $(BUILD)/final.v --def $(BUILD)/final.def --patched $(METAL_BUILD)/synth.v \
	  --liberty '$(LIB_DIR)/*_SS_*.lib' --work $(METAL_BUILD)/map --tcl $@ --names $(METAL_BUILD)/spare_names.txt \
	  --report $(METAL_REPORTS)/patch.txt > $(METAL_LOGS)/patch.log \
	  || { tail -3 $(METAL_LOGS)/patch.log; exit 1; }
	@tail -3 $(METAL_LOGS)/patch.log

metal-synth: $(METAL_BUILD)/synth.v
metal-patch: $(METAL_BUILD)/patch.tcl

# Reconnection of the spares and the global router's ECO round on the base's final database
$(METAL_BUILD)/place.digest: $(METAL_BUILD)/patch.digest flow/metal_fix.tcl flow/eco_route.tcl constraints/gemv_engine_func.sdc FORCE
	$(call digest)

$(METAL_BUILD)/place.odb: $(METAL_BUILD)/place.digest $(BUILD)/final.spef | $(METAL_BUILD)/patch.tcl
	@mkdir -p $(METAL_REPORTS)
	$(METAL_ENV) BASE_DB=$(BUILD)/final.odb BASE_SPEF=$(BUILD)/final.spef $(OPENROAD) flow/metal_fix.tcl > $(METAL_LOGS)/metal_fix.log
	@grep "^metal:" $(METAL_LOGS)/metal_fix.log

metal-place: $(METAL_BUILD)/place.odb

# The detailed router over the whole block, as for the pause ECO, but M6 and M7 are held: a net cut
# on a pin keeps its wire if it has metal there
$(METAL_BUILD)/route.digest: $(METAL_BUILD)/place.digest flow/eco_detail.tcl flow/eco_detail.sh FORCE
	$(call digest,<(echo HOLD_LAYERS M6 M7))

$(METAL_BUILD)/route.odb: $(METAL_BUILD)/route.digest $(METAL_BUILD)/place.odb
	$(METAL_ENV) HOLD_LAYERS="M6 M7" OPENROAD="$(OPENROAD)" flow/eco_detail.sh $(METAL_BUILD)

metal-route: $(METAL_BUILD)/route.odb

# The final database, DEF and netlist, with the base's fill as it stands
$(METAL_BUILD)/final.digest: $(METAL_BUILD)/route.digest flow/metal_final.tcl flow/stream_gds.py FORCE
	$(call digest)

$(METAL_BUILD)/final.odb: $(METAL_BUILD)/final.digest $(METAL_BUILD)/route.odb
	$(METAL_ENV) $(OPENROAD) flow/metal_final.tcl > $(METAL_LOGS)/metal_final.log

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.odb
	$(PYTHON_EXE) flow/stream_gds.py gemv_engine $(METAL_BUILD)/final.def $@ > $(METAL_LOGS)/stream_gds.log

$(METAL_BUILD)/reports/final.summary.txt: $(METAL_BUILD)/final.odb flow/report_final.tcl flow/rvt_views.tcl constraints/gemv_engine_func.sdc
	$(METAL_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report_final.tcl > $(METAL_LOGS)/report_final.log
	@cat $@

metal-final: $(METAL_BUILD)/final.gds $(METAL_BUILD)/reports/final.summary.txt

$(METAL_BUILD)/final.v: $(METAL_BUILD)/final.odb
$(METAL_BUILD)/final.spef: $(METAL_BUILD)/reports/final.summary.txt

# Layers whose wiring differs from the base's
$(METAL_REPORTS)/layers.txt: $(METAL_BUILD)/final.odb $(BUILD)/final.odb scripts/metal_layers.py
	python3 scripts/metal_layers.py $(BUILD)/final.def $(METAL_BUILD)/final.def --report $@.new --held M6 M7 \
	  --group fix=$(METAL_REPORTS)/metal_fix.nets.txt --group cut=$(METAL_REPORTS)/eco_detail.cut_nets.txt
	mv $@.new $@

metal-layers: $(METAL_REPORTS)/layers.txt
	@cat $<

# Close-up of the nets that the fix routed again
$(METAL_REPORTS)/closeup.png: $(METAL_BUILD)/final.odb flow/metal_picture.tcl
	QT_QPA_PLATFORM=offscreen DB=$(METAL_BUILD)/final.odb NETS=$(METAL_REPORTS)/metal_fix.nets.txt OUT=$@ \
	  $(OPENROAD) flow/metal_picture.tcl > $(METAL_LOGS)/picture.log

metal-picture: $(METAL_REPORTS)/closeup.png

# The project's own checks on the metal fix. The floorplan is the base's.
metal-own-checks: metal-final metal-layers
	$(MAKE) -k own-checks BUILD=$(METAL_BUILD) LIB_DIR=$(LIB_DIR) CHECKS=build/checks_metal \
	  CHECK_DESIGN=$(METAL_SRC)/design.json CLOCK_DBS=$(METAL_BUILD)/final.odb \
	  X_NETLISTS="$(METAL_BUILD)/synth.v $(METAL_BUILD)/final.v" FLOORPLAN_REF=$(BUILD)/floorplan.odb \
	  REVISION_EXPECT=0x01

# CI on the metal fix: its lock, design, bench and coverage on the patched RTL; its mutants run in
# make signoff
ci-metal-function: $(METAL_SRC)/design.json
	signoff run signoff/gemv_engine_metal.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_metal_function

ci-metal-early: $(METAL_BUILD)/synth.v
	signoff run signoff/gemv_engine_metal.toml --early $(METAL_BUILD)/synth.v --out $(SIGNOFF_OUT)/ci_metal_early
