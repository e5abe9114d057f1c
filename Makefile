# gemv_engine build: one target a stage, each database saved under build/gemv_engine

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD := build/gemv_engine
export LIB_DIR := $(BUILD)/lib

LOGS := $(BUILD)/logs
OPENROAD := openroad -no_init -exit
RTL := $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

.PHONY: all synth synth-units floorplan global_place place cts global_route route eco fix final signoff ci ci-function ci-early ci-flow check-floorplan test-floorplan-check test-ci-checks clean FORCE
all: place

# Each stage reruns when the digest of its inputs changes. The digest file is replaced only then,
# so make sees content, not dates.
define digest
	@mkdir -p $(BUILD) $(LOGS)
	@cat $(filter-out FORCE,$^) $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Kit Liberty, unpacked for Yosys and ABC
$(LIB_DIR)/.unpacked:
	@mkdir -p $(LIB_DIR)
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT,RVT}_{SS,FF}_*; do \
	  name=$$(basename $$file .gz); \
	  if [[ $$file == *.gz ]]; then zcat $$file > $(LIB_DIR)/$$name; else cp $$file $(LIB_DIR)/$$name; fi; \
	done
	touch $@

# Synthesis
$(BUILD)/synth.digest: FORCE
	$(call digest,$(RTL) flow/synth.tcl <(echo $(RTL)))

$(BUILD)/synth.v: $(BUILD)/synth.digest $(LIB_DIR)/.unpacked
	SYNTH_FILES="$(RTL)" SYNTH_OUT=$@ SYNTH_REPORTS=$(BUILD)/reports \
	  bash -c 'mkdir -p $$SYNTH_REPORTS && yosys -c flow/synth.tcl' > $(LOGS)/synth.log
	@grep -E "cells$$|Chip area" $(BUILD)/reports/synth_stat.txt

synth: $(BUILD)/synth.v

# Cells and area of each unit, for the floorplan budget; not part of the build
UNITS := reset_sync axi_regfile job_control weight_loader act_loader act_store gemv_datapath act_fetch skip_selector weight_banks crossbar lane scaler result_buffer
synth-units: $(LIB_DIR)/.unpacked
	@mkdir -p $(BUILD)/reports $(LOGS)
	SYNTH_FILES="$(RTL)" SYNTH_UNITS="$(UNITS)" SYNTH_REPORTS=$(BUILD)/reports yosys -c flow/synth_units.tcl > $(LOGS)/synth_units.log
	@cat $(BUILD)/reports/synth_units.txt

# Floorplan: outline, macros, halos, taps, scan flops, pins and the power grid
$(BUILD)/floorplan.digest: $(BUILD)/synth.digest flow/setup.tcl flow/rc.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl constraints/gemv_engine_func.sdc FORCE
	$(call digest)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.digest $(BUILD)/synth.v
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log

floorplan: $(BUILD)/floorplan.odb

# Global placement and scan chains
$(BUILD)/global_place.digest: $(BUILD)/floorplan.digest flow/global_place.tcl flow/eco_room.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/scan_chains.tcl FORCE
	$(call digest)

$(BUILD)/global_place.odb: $(BUILD)/global_place.digest $(BUILD)/floorplan.odb
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log

global_place: $(BUILD)/global_place.odb

# Repair and legalization
$(BUILD)/place.digest: $(BUILD)/global_place.digest flow/place.tcl flow/fanout_tree.tcl FORCE
	$(call digest)

$(BUILD)/place.odb: $(BUILD)/place.digest $(BUILD)/global_place.odb
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log

# Timing, congestion, utilization and a picture of the placed design
$(BUILD)/reports/place.summary.txt: $(BUILD)/place.odb flow/report_place.tcl constraints/gemv_engine_func.sdc
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report_place.tcl > $(LOGS)/report_place.log
	@cat $@

place: $(BUILD)/place.odb $(BUILD)/reports/place.summary.txt check-floorplan

# CI: synthesis through global placement, held to the constraints, macros, supplies and floorplan targets
ci-flow: $(BUILD)/global_place.odb
	MODE=func $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_func.log || { grep "CI FAIL" $(LOGS)/ci_func.log; exit 1; }
	MODE=shift $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_shift.log || { grep "CI FAIL" $(LOGS)/ci_shift.log; exit 1; }
	DB=$(BUILD)/global_place.odb FLOORPLAN=$(BUILD)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

# Floorplan and scan targets on the latest database
check-floorplan: $(BUILD)/place.odb
	DB=$(BUILD)/place.odb FLOORPLAN=$(BUILD)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a turned macro and on a moved pin
test-floorplan-check: $(BUILD)/global_place.odb
	@mkdir -p $(BUILD)/tests
	for case in turned_macro moved_pin; do \
	  DB=$(BUILD)/global_place.odb BAD=$(BUILD)/tests/$$case.odb $(OPENROAD) tests/cases/$$case.tcl > $(LOGS)/$$case.log || exit 1; \
	  if DB=$(BUILD)/tests/$$case.odb FLOORPLAN=$(BUILD)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_$$case.log 2>&1; then \
	    echo "check_floorplan passed on $$case"; exit 1; \
	  fi; \
	  grep "FLOORPLAN FAIL" $(LOGS)/check_$$case.log; \
	done

# The CI gates must fail on a name that matches nothing, overlapping macros and an open supply pin
test-ci-checks: $(BUILD)/global_place.odb
	@mkdir -p $(BUILD)/tests
	MODE=func SDC=tests/cases/unmatched_name.sdc $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_unmatched_name.log 2>&1 && exit 1; \
	  grep "CI FAIL sdc" $(LOGS)/ci_unmatched_name.log
	for case in overlapping_macro open_supply; do \
	  DB=$(BUILD)/global_place.odb BAD=$(BUILD)/tests/$$case.odb $(OPENROAD) tests/cases/$$case.tcl > $(LOGS)/$$case.log || exit 1; \
	  if MODE=func DB=$(BUILD)/tests/$$case.odb $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_$$case.log 2>&1; then \
	    echo "ci_checks passed on $$case"; exit 1; \
	  fi; \
	  grep "CI FAIL" $(LOGS)/ci_$$case.log; \
	done

# Clock trees and repair against them
$(BUILD)/cts.digest: $(BUILD)/place.digest flow/cts.tcl flow/scan_chains.tcl flow/scan_restitch.tcl flow/selector_margin.tcl flow/hold_kinds.tcl FORCE
	$(call digest)

$(BUILD)/cts.odb: $(BUILD)/cts.digest $(BUILD)/place.odb
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log

cts: $(BUILD)/cts.odb

# Global routing and repair on its parasitics
$(BUILD)/global_route.digest: $(BUILD)/cts.digest flow/global_route.tcl flow/selector_margin.tcl flow/hold_kinds.tcl FORCE
	$(call digest)

$(BUILD)/global_route.odb: $(BUILD)/global_route.digest $(BUILD)/cts.odb
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/global_route.log

# Clock-pin slew at TT on global-route parasitics
$(BUILD)/reports/global_route.clock_slew.txt: $(BUILD)/global_route.odb flow/report_clock_slew.tcl
	@mkdir -p $(dir $@)
	DB=$(BUILD)/global_route.odb PARASITICS=global_routing $(OPENROAD) flow/report_clock_slew.tcl > $(LOGS)/global_route_clock_slew.log
	grep "^clock_slew:" $(LOGS)/global_route_clock_slew.log > $@
	@head -1 $@

global_route: $(BUILD)/global_route.odb $(BUILD)/reports/global_route.clock_slew.txt

# Detailed routing
$(BUILD)/route.digest: $(BUILD)/global_route.digest flow/detail_route.tcl FORCE
	$(call digest)

$(BUILD)/route.odb: $(BUILD)/route.digest $(BUILD)/global_route.odb
	$(OPENROAD) flow/detail_route.tcl > $(LOGS)/detail_route.log

route: $(BUILD)/route.odb

# Threshold swaps on extracted wires. Extraction runs in a session of its own, because it rewrites
# the wires that the repair session writes back.
$(BUILD)/eco.digest: $(BUILD)/route.digest flow/extract.tcl flow/eco.tcl flow/rvt_views.tcl FORCE
	$(call digest)

$(BUILD)/eco.odb: $(BUILD)/eco.digest $(BUILD)/route.odb
	DB=$(BUILD)/route.odb SPEF=$(BUILD)/route.spef $(OPENROAD) flow/extract.tcl > $(LOGS)/extract_route.log
	$(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log
	@grep "^eco:" $(LOGS)/eco.log

eco: $(BUILD)/eco.odb

# Closing ECO on the routed base, on its extracted wires: a buffer halfway along a wire whose far pin
# is over the slew limit, and no clock slew buffer late in front of port registers alone. The
# detailed router then runs over the whole block, as for the revisions.
$(BUILD)/fix.digest: $(BUILD)/eco.digest flow/base_fix.tcl flow/eco_route.tcl flow/eco_detail.tcl flow/eco_detail.sh FORCE
	$(call digest)

$(BUILD)/fix/route.odb: $(BUILD)/fix.digest $(BUILD)/eco.odb
	@mkdir -p $(BUILD)/fix/logs
	$(OPENROAD) flow/base_fix.tcl > $(BUILD)/fix/logs/base_fix.log
	@grep "^base_fix:" $(BUILD)/fix/logs/base_fix.log
	BUILD=$(BUILD)/fix OPENROAD="$(OPENROAD)" flow/eco_detail.sh $(BUILD)/fix

fix: $(BUILD)/fix/route.odb

# Filler, the final database, DEF and GDS
$(BUILD)/final.digest: $(BUILD)/fix.digest flow/final.tcl flow/stream_gds.py FORCE
	$(call digest)

$(BUILD)/final.odb: $(BUILD)/final.digest $(BUILD)/fix/route.odb
	$(OPENROAD) flow/final.tcl > $(LOGS)/final.log

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) flow/stream_gds.py gemv_engine $(BUILD)/final.def $@ > $(LOGS)/stream_gds.log

# Timing on extracted wires, clock figures, cells and a picture
$(BUILD)/reports/final.summary.txt: $(BUILD)/final.odb flow/report_final.tcl flow/rvt_views.tcl constraints/gemv_engine_func.sdc
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report_final.tcl > $(LOGS)/report_final.log
	for report in paths hold_fast hold_slow; do python3 scripts/crpr_summary.py $(BUILD)/reports/final.$$report.txt || exit 1; done \
	  > $(BUILD)/reports/final.crpr.txt
	@cat $@ $(BUILD)/reports/final.crpr.txt

final: $(BUILD)/final.gds $(BUILD)/reports/final.summary.txt

# CI: bench and mutants on the RTL, the flow through global placement, early sign-off on its database
SIGNOFF_OUT := build/signoff

# Full sign-off of the three revisions: every stage to GDS, the command, then the project's own checks
signoff: final metal-final eco-final
	status=0; \
	signoff run signoff/gemv_engine.toml --release -j 8 --out $(SIGNOFF_OUT)/gemv_engine || status=1; \
	signoff run signoff/gemv_engine_metal.toml --release -j 8 --out $(SIGNOFF_OUT)/gemv_engine_metal || status=1; \
	signoff run signoff/gemv_engine_eco.toml --release -j 8 --out $(SIGNOFF_OUT)/gemv_engine_eco || status=1; \
	$(MAKE) -k own-checks trace mutant-proofs || status=1; \
	$(MAKE) -k metal-own-checks || status=1; \
	$(MAKE) mutant-proofs-metal || status=1; \
	$(MAKE) trace TRACE_SRC=$(METAL_SRC) TRACE_DIR=build/trace_metal || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	$(MAKE) trace TRACE_SRC=$(ECO_SRC) TRACE_DIR=build/trace_eco || status=1; \
	exit $$status

ci: ci-function ci-flow ci-early test-floorplan-check check-spares-place test-spare-check check-revision-place test-revision-check \
  latency reset-x-rtl ci-metal-function ci-eco-function ci-eco-early \
  mutant-proofs mutant-proofs-metal test-mutant-proofs reset-take test-reset-take

ci-function:
	signoff run signoff/gemv_engine.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function

# On the legalized placement: global placement leaves cells in the blocked side gaps, far from taps
ci-early: $(BUILD)/place.odb
	signoff run signoff/gemv_engine.toml --early $(BUILD)/place.odb --out $(SIGNOFF_OUT)/ci_early

# Port trace of the RTL against the reference model
include tests/trace/trace.mk

# Proofs of the bench's surviving mutants
include tests/mutants/mutants.mk

# The project's own checks
include scripts/checks.mk

# The metal fix, and the stepping on top of it (the pause ECO)
include metal/metal.mk
include eco/eco.mk

# Hand-off views of each level, once both are final
handoff: final metal-final eco-final
include flow/handoff.mk

clean:
	rm -rf $(BUILD)

FORCE:
