# The project's own checks, beside sign-off

BUILD ?= build/gemv_engine
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

CHECKS := build/checks
CHECK_RUN := scripts/run_check.sh
CHECK_OPENROAD := openroad -no_init -exit -threads 3
CHECK_IVERILOG := iverilog -g2012 -I scripts
CHECK_MACROS := sim/fakeram7_64x256.v sim/fakeram_256x128.v
CHECK_DESIGN ?= design.json
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))') $(CHECK_MACROS)

# Inputs. The checks never build them: a missing one fails its check. A routed database in
# CLOCK_DBS is timed on the SPEF of the same name beside it.
SCAN_NETLIST ?= $(BUILD)/final.v
X_NETLISTS ?= $(BUILD)/synth.v $(BUILD)/final.v
VT_DB ?= $(BUILD)/final.odb
CLOCK_DBS ?= $(BUILD)/cts.odb $(BUILD)/final.odb
FLOORPLAN_DB ?= $(BUILD)/final.odb
SELECTOR_DB ?= $(BUILD)/final.odb
SELECTOR_SPEF ?= $(BUILD)/final.spef
SELECTOR_LIMIT_PS ?= 60
FLOORPLAN_REF ?= $(BUILD)/floorplan.odb
SPARES_DB ?= $(BUILD)/final.odb

HOLD_GLOBAL_DB ?= $(BUILD)/global_route.odb
HOLD_ROUTED_DB ?= $(BUILD)/route.odb
HOLD_FINAL_DB ?= $(BUILD)/final.odb
HOLD_CTS_DB ?= $(BUILD)/cts.odb

# Good inputs that the bad cases are made from. All but the clock tree and selector cases exist
# once the flow has reached global placement.
SCAN_BAD_BASE ?= $(CHECKS)/netlists/global_place.v
VT_BAD_BASE ?= $(BUILD)/global_place.odb
IDEAL_CLOCK_DB ?= $(BUILD)/global_place.odb
CLOCK_BAD_BASE ?= $(BUILD)/cts.odb
ROUTED_CLOCK_DB ?= $(BUILD)/final.odb
SPARES_BAD_BASE ?= $(BUILD)/place.odb
NO_SPARES_DB ?= $(BUILD)/floorplan.odb


.PHONY: floorplan-final spares-final check-spares-place revision-final check-revision-place test-revision-check
.PHONY: own-checks latency reset-x scan-shift vt-share clock-trees clock-trees-ff selector-loop
.PHONY: test-own-checks test-latency-check test-x-check test-scan-check test-vt-check test-clock-check
.PHONY: test-selector-check hold-steps test-hold-steps-check test-spare-check

own-checks: latency reset-x scan-shift vt-share clock-trees selector-loop floorplan-final spares-final revision-final

# Icarus bench: compile, then run against its verdict line
#   $(call icarus_check,pass|fail,TAG,FOLDER,TOP,SOURCES,SECONDS)
define icarus_check
	@mkdir -p $(CHECKS)/$(3)
	$(CHECK_IVERILOG) -o $(CHECKS)/$(3)/sim.vvp -s $(4) $(5) > $(CHECKS)/$(3)/compile.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(CHECKS)/$(3)/compile.log | tail -20; echo "$(2) FAIL the bench does not compile"; exit 1; }
	$(CHECK_RUN) $(1) $(2) $(CHECKS)/$(3)/sim.log $(6) vvp -n $(CHECKS)/$(3)/sim.vvp
endef

# Four-state cell models, from the kit's Liberty
$(CHECKS)/cells.v: scripts/sim_cells.py
	@mkdir -p $(CHECKS)
	python3 scripts/sim_cells.py $@

# Netlist of a database that the flow wrote none for, such as cts.odb
netlist-%:
	@test -f $(BUILD)/$*.odb || { echo "no database $(BUILD)/$*.odb"; exit 1; }
	@mkdir -p $(CHECKS)/netlists
	DB=$(BUILD)/$*.odb OUT=$(CHECKS)/netlists/$*.v $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECKS)/netlists/$*.log 2>&1 \
	  || { tail -5 $(CHECKS)/netlists/$*.log; exit 1; }

# Selection to accumulator update, inside the RTL
latency: $(CHECKS)/cells.v
	$(call icarus_check,pass,LATENCY,latency,latency_tb,scripts/latency_tb.sv $(CHECK_RTL) $(CHECKS)/cells.v,120)

# No unknown control output after reset, on the RTL and each netlist
X_NETLIST_CHECKS := $(addprefix reset-x-,$(basename $(notdir $(X_NETLISTS))))

reset-x: reset-x-rtl $(X_NETLIST_CHECKS)

reset-x-rtl: $(CHECKS)/cells.v
	$(call icarus_check,pass,XCHECK,reset_x/rtl,reset_x_tb,scripts/reset_x_tb.sv $(CHECK_RTL) $(CHECKS)/cells.v,120)

reset-x-%: $(CHECKS)/cells.v
	@test -f $(filter %/$*.v,$(X_NETLISTS)) || { echo "XCHECK FAIL no netlist $(filter %/$*.v,$(X_NETLISTS))"; exit 1; }
	$(call icarus_check,pass,XCHECK,reset_x/$*,reset_x_tb,scripts/reset_x_tb.sv $(filter %/$*.v,$(X_NETLISTS)) $(CHECKS)/cells.v $(CHECK_MACROS),600)

# Scan chains, found in the netlist and shifted through
scan-shift: $(CHECKS)/cells.v
	$(CHECK_RUN) pass SCAN $(CHECKS)/scan/scan.log 1200 \
	  python3 scripts/check_scan_chains.py $(SCAN_NETLIST) --cells $(CHECKS)/cells.v --work $(CHECKS)/scan

# Floorplan, pin sides and scan chains on the final database
floorplan-final:
	$(CHECK_RUN) pass FLOORPLAN $(CHECKS)/floorplan/final.log 600 \
	  env DB=$(FLOORPLAN_DB) FLOORPLAN=$(FLOORPLAN_REF) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# Spare cells: spread, mix, ties, and the flops' clocks and chains
spares-final:
	$(CHECK_RUN) pass SPARES $(CHECKS)/spares/final.log 300 env DB=$(SPARES_DB) $(CHECK_OPENROAD) scripts/check_spares.tcl

check-spares-place: $(BUILD)/place.odb
	$(CHECK_RUN) pass SPARES $(CHECKS)/spares/place.log 300 env DB=$(BUILD)/place.odb $(CHECK_OPENROAD) scripts/check_spares.tcl

# Revision ties beside their read gates, and the revision that they give
REVISION_EXPECT ?= 0x00

revision-final:
	$(CHECK_RUN) pass REVISION $(CHECKS)/revision/final.log 300 \
	  env DB=$(SPARES_DB) EXPECT=$(REVISION_EXPECT) $(CHECK_OPENROAD) scripts/check_revision.tcl

check-revision-place: $(BUILD)/place.odb
	$(CHECK_RUN) pass REVISION $(CHECKS)/revision/place.log 300 \
	  env DB=$(BUILD)/place.odb EXPECT=0x00 $(CHECK_OPENROAD) scripts/check_revision.tcl

# The check must fail on a tie moved away, a read gate left free to repair, and a wrong revision
test-revision-check: $(SPARES_BAD_BASE)
	@mkdir -p $(CHECKS)/cases
	for case in revision_tie_moved revision_gate_free; do \
	  DB=$(SPARES_BAD_BASE) BAD=$(CHECKS)/cases/$$case.odb $(CHECK_OPENROAD) tests/cases/$$case.tcl > $(CHECKS)/cases/$${case}_make.log 2>&1 \
	    || { tail -5 $(CHECKS)/cases/$${case}_make.log; exit 1; }; \
	done
	$(CHECK_RUN) fail REVISION $(CHECKS)/cases/revision_tie_moved.log 300 \
	  env DB=$(CHECKS)/cases/revision_tie_moved.odb $(CHECK_OPENROAD) scripts/check_revision.tcl
	$(call expect_text,tie_high is,$(CHECKS)/cases/revision_tie_moved.log)
	$(CHECK_RUN) fail REVISION $(CHECKS)/cases/revision_gate_free.log 300 \
	  env DB=$(CHECKS)/cases/revision_gate_free.odb $(CHECK_OPENROAD) scripts/check_revision.tcl
	$(call expect_text,read_gate is not dont_touch,$(CHECKS)/cases/revision_gate_free.log)
	$(CHECK_RUN) fail REVISION $(CHECKS)/cases/revision_wrong.log 300 \
	  env DB=$(SPARES_BAD_BASE) EXPECT=0x01 $(CHECK_OPENROAD) scripts/check_revision.tcl
	$(call expect_text,not 0x01,$(CHECKS)/cases/revision_wrong.log)

# SLVT share
vt-share:
	$(CHECK_RUN) pass VT $(CHECKS)/vt/vt.log 300 env DB=$(VT_DB) $(CHECK_OPENROAD) scripts/check_vt_share.tcl

# Clock trees: judged at SS, and reported at FF
clock-trees: $(addprefix clock-tree-ss-,$(basename $(notdir $(CLOCK_DBS))))

clock-trees-ff: $(addprefix clock-tree-ff-,$(basename $(notdir $(CLOCK_DBS))))

#   $(call clock_check,CORNER,DATABASE)
define clock_check
	$(CHECK_RUN) pass CLOCKS $(CHECKS)/clocks/$(2)_$(1).log 900 \
	  env DB=$(filter %/$(2).odb,$(CLOCK_DBS)) CORNER=$(1) $(CHECK_OPENROAD) scripts/check_clock_trees.tcl
endef

clock-tree-ss-%:
	$(call clock_check,SS,$*)

clock-tree-ff-%:
	$(call clock_check,FF,$*)

# Setup slack of the selector loop at SS, kept for the ECO
selector-loop:
	$(CHECK_RUN) pass SELECTOR $(CHECKS)/selector/selector.log 900 \
	  env DB=$(SELECTOR_DB) SPEF=$(SELECTOR_SPEF) LIMIT_PS=$(SELECTOR_LIMIT_PS) $(CHECK_OPENROAD) scripts/check_selector_loop.tcl

# Step from the tree and global-route estimates to extracted hold, by endpoint kind. Not one of the
# own checks: it measures what the hold margins of those stages are set from.
HOLD_STEPS := $(CHECKS)/hold_steps

#   $(call hold_table,NAME,DATABASE,PARASITICS,SPEF)
define hold_table
	$(CHECK_RUN) pass HOLDSTEPS $(HOLD_STEPS)/$(1).log 1200 \
	  env DB=$(2) PARASITICS=$(3) SPEF=$(4) OUT=$(HOLD_STEPS)/$(1).tsv $(CHECK_OPENROAD) scripts/hold_steps.tcl
endef

hold-steps:
	$(call hold_table,tree,$(HOLD_GLOBAL_DB),placement,)
	$(call hold_table,global_route,$(HOLD_GLOBAL_DB),global_routing,)
	$(call hold_table,routed,$(HOLD_ROUTED_DB),spef,$(basename $(HOLD_ROUTED_DB)).spef)
	$(call hold_table,final,$(HOLD_FINAL_DB),spef,$(basename $(HOLD_FINAL_DB)).spef)
	$(call hold_table,cts,$(HOLD_CTS_DB),placement,)
	$(CHECK_RUN) pass HOLDSTEPS $(HOLD_STEPS)/report.log 600 \
	  tclsh scripts/hold_steps_report.tcl $(addprefix $(HOLD_STEPS)/,tree.tsv global_route.tsv routed.tsv final.tsv cts.tsv) $(HOLD_STEPS)/report.txt

# Every check above must fail on a bad input, and for the reason the case was made for
#   $(call expect_text,TEXT,LOG)
define expect_text
	@grep -q "$(1)" $(2) || { echo "check: $(2) does not give the expected reason \"$(1)\""; exit 1; }
endef

test-own-checks: test-latency-check test-x-check test-scan-check test-vt-check test-clock-check test-selector-check \
  test-hold-steps-check test-spare-check test-revision-check

test-latency-check: $(CHECKS)/cells.v
	python3 tests/cases/make_bad_rtl.py slow_lanes $(CHECKS)/cases
	$(call icarus_check,fail,LATENCY,cases/slow_lanes,latency_tb,scripts/latency_tb.sv $(CHECKS)/cells.v -c $(CHECKS)/cases/slow_lanes.f,120)

test-x-check: $(CHECKS)/cells.v
	python3 tests/cases/make_bad_rtl.py unreset_r_last $(CHECKS)/cases
	$(call icarus_check,fail,XCHECK,cases/unreset_r_last,reset_x_tb,scripts/reset_x_tb.sv $(CHECKS)/cells.v -c $(CHECKS)/cases/unreset_r_last.f,120)
	$(call expect_text,r_last=x,$(CHECKS)/cases/unreset_r_last/sim.log)

test-scan-check: $(CHECKS)/cells.v $(if $(filter $(CHECKS)/netlists/%,$(SCAN_BAD_BASE)),netlist-$(basename $(notdir $(SCAN_BAD_BASE))))
	python3 tests/cases/make_bad_scan.py $(SCAN_BAD_BASE) $(CHECKS)/cases
	$(CHECK_RUN) fail SCAN $(CHECKS)/cases/crossed_chains.log 1200 \
	  python3 scripts/check_scan_chains.py $(CHECKS)/cases/crossed_chains.v --cells $(CHECKS)/cells.v --work $(CHECKS)/cases/crossed_chains
	$(call expect_text,chain 5 must hold clk flops only,$(CHECKS)/cases/crossed_chains.log)
	$(CHECK_RUN) fail SCAN $(CHECKS)/cases/gate_enable_low.log 1200 \
	  python3 scripts/check_scan_chains.py $(CHECKS)/cases/gate_enable_low.v --cells $(CHECKS)/cells.v --work $(CHECKS)/cases/gate_enable_low
	$(call expect_text,did not shift their pattern through,$(CHECKS)/cases/gate_enable_low.log)

test-vt-check:
	@mkdir -p $(CHECKS)/cases
	DB=$(VT_BAD_BASE) BAD=$(CHECKS)/cases/slvt_heavy.odb $(CHECK_OPENROAD) tests/cases/slvt_heavy.tcl > $(CHECKS)/cases/slvt_heavy_make.log 2>&1 \
	  || { tail -5 $(CHECKS)/cases/slvt_heavy_make.log; exit 1; }
	$(CHECK_RUN) fail VT $(CHECKS)/cases/slvt_heavy.log 300 env DB=$(CHECKS)/cases/slvt_heavy.odb $(CHECK_OPENROAD) scripts/check_vt_share.tcl

test-clock-check:
	@mkdir -p $(CHECKS)/cases
	$(CHECK_RUN) fail CLOCKS $(CHECKS)/cases/no_database.log 60 \
	  env DB=$(CHECKS)/cases/no_such.odb CORNER=SS $(CHECK_OPENROAD) scripts/check_clock_trees.tcl
	$(call expect_text,no clock tree database,$(CHECKS)/cases/no_database.log)
	$(CHECK_RUN) fail CLOCKS $(CHECKS)/cases/ideal_clocks.log 300 \
	  env DB=$(IDEAL_CLOCK_DB) CORNER=SS $(CHECK_OPENROAD) scripts/check_clock_trees.tcl
	$(call expect_text,no clock tree in,$(CHECKS)/cases/ideal_clocks.log)
	$(CHECK_RUN) fail CLOCKS $(CHECKS)/cases/no_spef.log 300 \
	  env DB=$(ROUTED_CLOCK_DB) SPEF=$(CHECKS)/cases/no_such.spef CORNER=SS $(CHECK_OPENROAD) scripts/check_clock_trees.tcl
	$(call expect_text,no SPEF,$(CHECKS)/cases/no_spef.log)
	DB=$(CLOCK_BAD_BASE) BAD=$(CHECKS)/cases/late_axi_tree.odb $(CHECK_OPENROAD) tests/cases/late_axi_tree.tcl > $(CHECKS)/cases/late_axi_tree_make.log 2>&1 \
	  || { tail -5 $(CHECKS)/cases/late_axi_tree_make.log; exit 1; }
	$(CHECK_RUN) fail CLOCKS $(CHECKS)/cases/late_axi_tree.log 900 \
	  env DB=$(CHECKS)/cases/late_axi_tree.odb CORNER=SS $(CHECK_OPENROAD) scripts/check_clock_trees.tcl
	$(call expect_text,differ by,$(CHECKS)/cases/late_axi_tree.log)

test-selector-check:
	@mkdir -p $(CHECKS)/cases
	python3 tests/cases/long_selector_wires.py $(SELECTOR_SPEF) $(CHECKS)/cases/long_selector_wires.spef
	$(CHECK_RUN) fail SELECTOR $(CHECKS)/cases/long_selector_wires.log 900 \
	  env DB=$(SELECTOR_DB) SPEF=$(CHECKS)/cases/long_selector_wires.spef $(CHECK_OPENROAD) scripts/check_selector_loop.tcl
	$(call expect_text,selector loop has -,$(CHECKS)/cases/long_selector_wires.log)

# A missing stage database, and a table without its FF port section, which hold-steps wrote before
test-hold-steps-check:
	@mkdir -p $(CHECKS)/cases
	$(CHECK_RUN) fail HOLDSTEPS $(CHECKS)/cases/no_stage_database.log 60 \
	  env DB=$(CHECKS)/cases/no_such.odb PARASITICS=placement OUT=$(CHECKS)/cases/no_such.tsv $(CHECK_OPENROAD) scripts/hold_steps.tcl
	$(call expect_text,no stage database,$(CHECKS)/cases/no_stage_database.log)
	@test -f $(HOLD_STEPS)/routed.tsv || { echo "no $(HOLD_STEPS)/routed.tsv: run make hold-steps first"; exit 1; }
	sed '/^section\tfast\tfrom_inputs/,/^end\tfast\tfrom_inputs/d' $(HOLD_STEPS)/routed.tsv > $(CHECKS)/cases/routed_cut.tsv
	$(CHECK_RUN) fail HOLDSTEPS $(CHECKS)/cases/cut_section.log 600 \
	  tclsh scripts/hold_steps_report.tcl $(addprefix $(HOLD_STEPS)/,tree.tsv global_route.tsv) $(CHECKS)/cases/routed_cut.tsv \
	  $(addprefix $(HOLD_STEPS)/,final.tsv cts.tsv) $(CHECKS)/cases/cut_section_report.txt
	$(call expect_text,has no section from_inputs at fast,$(CHECKS)/cases/cut_section.log)

# Spares made bad from the legalized placement, one fault each
#   $(call spare_case,CASE,TEXT)
define spare_case
	DB=$(SPARES_BAD_BASE) BAD=$(CHECKS)/cases/$(1).odb $(CHECK_OPENROAD) tests/cases/$(1).tcl > $(CHECKS)/cases/$(1)_make.log 2>&1 \
	  || { tail -5 $(CHECKS)/cases/$(1)_make.log; exit 1; }
	$(CHECK_RUN) fail SPARES $(CHECKS)/cases/$(1).log 300 env DB=$(CHECKS)/cases/$(1).odb $(CHECK_OPENROAD) scripts/check_spares.tcl
	$(call expect_text,$(2),$(CHECKS)/cases/$(1).log)
endef

test-spare-check: $(SPARES_BAD_BASE)
	@mkdir -p $(CHECKS)/cases
	$(CHECK_RUN) fail SPARES $(CHECKS)/cases/no_spare_database.log 60 \
	  env DB=$(CHECKS)/cases/no_such.odb $(CHECK_OPENROAD) scripts/check_spares.tcl
	$(call expect_text,no database,$(CHECKS)/cases/no_spare_database.log)
	$(CHECK_RUN) fail SPARES $(CHECKS)/cases/no_spares.log 300 env DB=$(NO_SPARES_DB) $(CHECK_OPENROAD) scripts/check_spares.tcl
	$(call expect_text,has no spare cells,$(CHECKS)/cases/no_spares.log)
	$(call spare_case,spare_gate_removed,lacks nand2_0)
	$(call expect_text,from the nearest whole cluster,$(CHECKS)/cases/spare_gate_removed.log)
	$(call spare_case,spare_gate_moved,must stand within)
	$(call expect_text,from the nearest whole cluster,$(CHECKS)/cases/spare_gate_moved.log)
	$(call spare_case,spare_flop_gated,passes the clock gate)
	$(call spare_case,spare_flop_off_chain,is on no scan chain)
	$(call spare_case,spare_input_off_tie,not on a tie of)
	$(call spare_case,spare_touch_cleared,is not dont_touch)
	$(call spare_case,spare_no_region,no spare_regfile_region property)
	$(call spare_case,spare_axi_flops_removed,at least 2 must)

# AXI reset falling inside the take logic's delay before the clk edge that takes a start, on the
# synthesized netlist with the cell delays of an SS SDF. test-reset-take runs it on the RTL from
# before the reset fix, rebuilt by a reverse patch, where it must fail.
RESET_TAKE := build/reset_take
RESET_TAKE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))')
RESET_TAKE_SWEEP := +first=120 +last=280 +step=2

.PHONY: reset-take test-reset-take

$(RESET_TAKE)/cells.v: scripts/sim_cells.py
	@mkdir -p $(RESET_TAKE)
	python3 scripts/sim_cells.py $@

#   $(call reset_take,pass|fail,FOLDER,SOURCES)
define reset_take
	@for tool in yosys sta iverilog vvp; do \
	  command -v $$tool > /dev/null || { echo "reset-take FAIL no $$tool"; exit 1; }; \
	done
	@mkdir -p $(RESET_TAKE)/$(2)/reports
	env LIB_DIR=$(LIB_DIR) SYNTH_FILES="$(3)" SYNTH_OUT=$(RESET_TAKE)/$(2)/synth.v SYNTH_REPORTS=$(RESET_TAKE)/$(2)/reports \
	  yosys -c flow/synth.tcl > $(RESET_TAKE)/$(2)/synth.log 2>&1 \
	  || { tail -5 $(RESET_TAKE)/$(2)/synth.log; echo "reset-take FAIL synthesis"; exit 1; }
	@grep -E "cells$$" $(RESET_TAKE)/$(2)/reports/synth_stat.txt
	env LIB_DIR=$(LIB_DIR) NETLIST=$(RESET_TAKE)/$(2)/synth.v SDF=$(RESET_TAKE)/$(2)/synth.sdf \
	  sta -no_init -exit scripts/reset_take_sdf.tcl > $(RESET_TAKE)/$(2)/sdf.log 2>&1 \
	  && test -s $(RESET_TAKE)/$(2)/synth.sdf && ! grep -qE "^(Error|reset-take FAIL)" $(RESET_TAKE)/$(2)/sdf.log \
	  || { grep -E "^(Error|reset-take)" $(RESET_TAKE)/$(2)/sdf.log | tail -5; echo "reset-take FAIL no SDF"; exit 1; }
	python3 scripts/reset_take.py --netlist $(RESET_TAKE)/$(2)/synth.v --sdf $(RESET_TAKE)/$(2)/synth.sdf \
	  --cells $(RESET_TAKE)/cells.v --out-netlist $(RESET_TAKE)/$(2)/netlist.v --out-cells $(RESET_TAKE)/$(2)/cells.v \
	  --out-probes $(RESET_TAKE)/$(2)/probes.svh
	$(CHECK_IVERILOG) -gspecify -I $(RESET_TAKE)/$(2) -o $(RESET_TAKE)/$(2)/sim.vvp -s reset_take_tb scripts/reset_take_tb.sv \
	  $(RESET_TAKE)/$(2)/netlist.v $(RESET_TAKE)/$(2)/cells.v $(CHECK_MACROS) > $(RESET_TAKE)/$(2)/compile.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(RESET_TAKE)/$(2)/compile.log | tail -20; echo "reset-take FAIL the bench does not compile"; exit 1; }
	$(CHECK_RUN) $(1) reset-take $(RESET_TAKE)/$(2)/sim.log 900 vvp -n $(RESET_TAKE)/$(2)/sim.vvp $(RESET_TAKE_SWEEP)
endef

reset-take: $(RESET_TAKE)/cells.v $(LIB_DIR)/.unpacked
	$(call reset_take,pass,after,$(RESET_TAKE_RTL))

test-reset-take: $(RESET_TAKE)/cells.v $(LIB_DIR)/.unpacked
	rm -rf $(RESET_TAKE)/before/rtl
	@mkdir -p $(RESET_TAKE)/before
	cp -r rtl $(RESET_TAKE)/before/rtl
	patch --batch --forward --no-backup-if-mismatch -r - -s -p1 -d $(RESET_TAKE)/before < tests/cases/reset_take_before.patch \
	  || { echo "reset-take FAIL the patch to the RTL before the reset fix does not apply"; exit 1; }
	$(call reset_take,fail,before,$(addprefix $(RESET_TAKE)/before/,$(RESET_TAKE_RTL)))
	$(call expect_text,trials disagree,$(RESET_TAKE)/before/sim.log)
	$(call expect_text,: split,$(RESET_TAKE)/before/sim.log)
