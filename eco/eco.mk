# Pause ECO, the stepping: the patched sources (the metal fix's, then the pause), their synthesis, and
# the ECO on the metal fix's routed database.
# Its stages rerun on the digests of their inputs, as the base's do.

ECO_BUILD := build/gemv_engine_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PATCHES := metal/rtl.patch $(wildcard metal/bench.patch) eco/rtl.patch $(wildcard eco/bench.patch)
ECO_COPIED := rtl tb model sim tests design.json
ECO_ENV := BUILD=$(ECO_BUILD)

.PHONY: eco-src eco-synth eco-patch eco-place eco-route eco-repair eco-final eco-own-checks ci-eco-function ci-eco-early

# Patched copy of the sources. The base sources and their digests stay as they are.
$(ECO_SRC)/design.json: $(ECO_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $@ $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# Synthesis of the patched RTL and the patch against the routed metal fix
$(ECO_BUILD)/patch.digest: $(METAL_BUILD)/final.digest metal/rtl.patch eco/rtl.patch $(RTL) flow/synth.tcl scripts/eco_patch.py FORCE
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(call digest)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/patch.digest | $(ECO_SRC)/design.json $(LIB_DIR)/.unpacked
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	SYNTH_FILES="$(ECO_RTL)" SYNTH_OUT=$@ SYNTH_REPORTS=$(ECO_BUILD)/reports \
	  yosys -c flow/synth.tcl > $(ECO_LOGS)/synth.log
	@grep -E "cells$$|Chip area" $(ECO_BUILD)/reports/synth_stat.txt

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/synth.v $(METAL_BUILD)/final.v
	python3 scripts/eco_patch.py --base $(METAL_BUILD)/final.v --names $(METAL_BUILD)/spare_names.txt --patched $(ECO_BUILD)/synth.v \
	  --liberty '$(LIB_DIR)/*_SS_*.lib' --tcl $@ --report $(ECO_BUILD)/reports/patch.txt > $(ECO_LOGS)/patch.log \
	  || { tail -3 $(ECO_LOGS)/patch.log; exit 1; }
	@tail -3 $(ECO_LOGS)/patch.log

eco-synth: $(ECO_BUILD)/synth.v
eco-patch: $(ECO_BUILD)/patch.tcl

# New cells, their clocks and scan, and the global router's ECO round on the changed nets
$(ECO_BUILD)/place.digest: $(ECO_BUILD)/patch.digest flow/eco_pause.tcl flow/eco_route.tcl FORCE
	$(call digest)

ECO_REPORTS := $(ECO_BUILD)/reports

$(ECO_BUILD)/place.odb: $(ECO_BUILD)/place.digest | $(ECO_BUILD)/patch.tcl
	@mkdir -p $(ECO_REPORTS)
	$(ECO_ENV) BASE_DB=$(METAL_BUILD)/final.odb $(OPENROAD) flow/eco_pause.tcl > $(ECO_LOGS)/eco_pause.log
	@grep -E "^eco_(pause|route):" $(ECO_LOGS)/eco_pause.log

eco-place: $(ECO_BUILD)/place.odb

# The detailed router over the whole block, along the global routes
$(ECO_BUILD)/route.digest: $(ECO_BUILD)/place.digest flow/eco_detail.tcl flow/eco_detail.sh FORCE
	$(call digest)

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.digest $(ECO_BUILD)/place.odb
	$(ECO_ENV) OPENROAD="$(OPENROAD)" flow/eco_detail.sh $(ECO_BUILD)

eco-route: $(ECO_BUILD)/route.odb

# Threshold swaps on extracted wires, by the base's repair stage
$(ECO_BUILD)/eco.digest: $(ECO_BUILD)/route.digest flow/extract.tcl flow/eco.tcl flow/rvt_views.tcl FORCE
	$(call digest)

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.digest $(ECO_BUILD)/route.odb
	$(ECO_ENV) DB=$(ECO_BUILD)/route.odb SPEF=$(ECO_BUILD)/route.spef $(OPENROAD) flow/extract.tcl > $(ECO_LOGS)/extract_route.log
	$(ECO_ENV) $(OPENROAD) flow/eco.tcl > $(ECO_LOGS)/eco.log
	@grep "^eco:" $(ECO_LOGS)/eco.log

eco-repair: $(ECO_BUILD)/eco.odb

# Filler, the final database, DEF and GDS, and the report
$(ECO_BUILD)/final.digest: $(ECO_BUILD)/eco.digest flow/final.tcl flow/stream_gds.py FORCE
	$(call digest)

# The final stage reads the closing ECO's database, fix/route.odb. The base has a closing ECO after its
# swaps; the stepping closes with its swaps, so its final stage reads the swapped database under that name.
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.digest $(ECO_BUILD)/eco.odb
	mkdir -p $(ECO_BUILD)/fix
	ln -sfn ../eco.odb $(ECO_BUILD)/fix/route.odb
	$(ECO_ENV) $(OPENROAD) flow/final.tcl > $(ECO_LOGS)/final.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	$(PYTHON_EXE) flow/stream_gds.py gemv_engine $(ECO_BUILD)/final.def $@ > $(ECO_LOGS)/stream_gds.log

$(ECO_BUILD)/reports/final.summary.txt: $(ECO_BUILD)/final.odb flow/report_final.tcl flow/rvt_views.tcl constraints/gemv_engine_func.sdc
	$(ECO_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report_final.tcl > $(ECO_LOGS)/report_final.log
	@cat $@

eco-final: $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/final.summary.txt

# The project's own checks on the ECO revision. The selector loop must meet setup, and the floorplan
# is the base's.
eco-own-checks: eco-final
	$(MAKE) -k own-checks BUILD=$(ECO_BUILD) LIB_DIR=$(LIB_DIR) CHECKS=build/checks_eco \
	  CHECK_DESIGN=$(ECO_SRC)/design.json CLOCK_DBS=$(ECO_BUILD)/final.odb \
	  X_NETLISTS="$(ECO_BUILD)/synth.v $(ECO_BUILD)/final.v" FLOORPLAN_REF=$(BUILD)/floorplan.odb \
	  SELECTOR_LIMIT_PS=0 REVISION_EXPECT=0x10

# The ECO's netlist and SPEF are written by the rules of final.odb and of its report
$(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb
$(ECO_BUILD)/final.spef: $(ECO_BUILD)/reports/final.summary.txt

# CI on the ECO revision: its bench, coverage and mutants on the patched RTL, and the early checks
# of its constraints on its synthesized netlist
ci-eco-function: $(ECO_SRC)/design.json
	signoff run signoff/gemv_engine_eco.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_eco_function

ci-eco-early: $(ECO_BUILD)/synth.v
	signoff run signoff/gemv_engine_eco.toml --early $(ECO_BUILD)/synth.v --out $(SIGNOFF_OUT)/ci_eco_early
