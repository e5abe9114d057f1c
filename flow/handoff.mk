# Hand-off views of each level, from the final files under build/LEVEL

HANDOFF_LEVELS ?= gemv_engine gemv_engine_metal gemv_engine_eco
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CELL := gemv_engine
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SDC_func := constraints/gemv_engine_func.sdc
HANDOFF_SDC_shift := constraints/gemv_engine_shift.sdc
HANDOFF_FILES := final.odb final.v final.gds final.spef
HANDOFF_OPENROAD := openroad -no_init -exit -threads 4
HANDOFF_DOC := doc/integration.rst

.PHONY: handoff handoff-views handoff-doc test-handoff-check $(addprefix handoff-,$(HANDOFF_LEVELS) $(LEVEL))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(addprefix build/$(level)/,$(HANDOFF_FILES)) handoff-$(level))

# The base's netlist and SPEF are written by the rules of final.odb and of its report
$(BUILD)/final.v: $(BUILD)/final.odb
$(BUILD)/final.spef: $(BUILD)/reports/final.summary.txt

# One level from its final files as they stand. Its views then leave out the stage rules, which
# would rebuild the whole block from its digests.
ifneq ($(filter handoff-views,$(MAKECMDGOALS)),)
ifeq ($(LEVEL),)
$(error handoff-views: name the level, as in LEVEL=gemv_engine)
endif
HANDOFF_ALONE := 1
endif

handoff-views: $(if $(LEVEL),handoff-$(LEVEL))

# Views of one level
#   $(call handoff_level,LEVEL)
define handoff_level
$(HANDOFF_WORK)/$(1)/inputs.digest: $(if $(HANDOFF_ALONE),,$(addprefix build/$(1)/,$(HANDOFF_FILES))) FORCE
	@mkdir -p $$(@D) $(HANDOFF)/$(1)
	@$(foreach file,$(addprefix build/$(1)/,$(HANDOFF_FILES)),test -s $(file) || { echo "handoff: no $(file)"; exit 1; };)
	@cat $(addprefix build/$(1)/,$(HANDOFF_FILES)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF)/$(1)/$(HANDOFF_CELL).gds: $(HANDOFF_WORK)/$(1)/inputs.digest
	cp build/$(1)/final.gds $$@

$(HANDOFF)/$(1)/$(HANDOFF_CELL).v: $(HANDOFF_WORK)/$(1)/inputs.digest
	cp build/$(1)/final.v $$@

# The kit has one set of extraction rules, so every corner gets the same SPEF
$(HANDOFF)/$(1)/$(HANDOFF_CELL)_%.spef: $(HANDOFF_WORK)/$(1)/inputs.digest
	cp build/$(1)/final.spef $$@

$(HANDOFF)/$(1)/$(HANDOFF_CELL).lef: $(HANDOFF_WORK)/$(1)/inputs.digest flow/handoff_lef.tcl
	DB=build/$(1)/final.odb OUT=$$@.new $(HANDOFF_OPENROAD) flow/handoff_lef.tcl > $(HANDOFF_WORK)/$(1)/lef.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/lef.log; exit 1; }
	mv $$@.new $$@

$(HANDOFF)/$(1)/$(HANDOFF_CELL).spares: $(HANDOFF_WORK)/$(1)/inputs.digest flow/handoff_spares.tcl
	DB=build/$(1)/final.odb OUT=$$@.new $(HANDOFF_OPENROAD) flow/handoff_spares.tcl > $(HANDOFF_WORK)/$(1)/spares.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/spares.log; exit 1; }
	mv $$@.new $$@

$(HANDOFF)/$(1)/$(HANDOFF_CELL).pins: $(HANDOFF_WORK)/$(1)/inputs.digest flow/handoff_pins.tcl
	DB=build/$(1)/final.odb OUT=$$@.new $(HANDOFF_OPENROAD) flow/handoff_pins.tcl > $(HANDOFF_WORK)/$(1)/pins.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/pins.log; exit 1; }
	mv $$@.new $$@

# The ports are timed flat with the functional SDC less its driving cell, and the timing models read it less its
# loads too. write_timing_model counts the clock port's driving cell into every arc, and it counts an output's
# set_load into the arc at every load of its table, on top of the load that the top puts there.
$(HANDOFF_WORK)/$(1)/func_flat.sdc: $(HANDOFF_SDC_func)
	@mkdir -p $$(@D)
	sed '/^set_driving_cell /d' $$< > $$@.new
	@! grep -q '^[^#]*set_driving_cell' $$@.new || { echo "handoff: set_driving_cell is left in $$@.new"; exit 1; }
	mv $$@.new $$@

$(HANDOFF_WORK)/$(1)/func_model.sdc: $(HANDOFF_WORK)/$(1)/func_flat.sdc
	sed '/^set_load /d' $$< > $$@.new
	@! grep -q '^[^#]*set_load' $$@.new || { echo "handoff: set_load is left in $$@.new"; exit 1; }
	mv $$@.new $$@

$(HANDOFF)/$(1)/$(HANDOFF_CELL)_%.lib: $(HANDOFF_WORK)/$(1)/inputs.digest $(HANDOFF_WORK)/$(1)/func_model.sdc \
  flow/handoff_load.tcl flow/handoff_liberty.tcl
	CORNER=$$* DB=build/$(1)/final.odb SPEF=build/$(1)/final.spef SDC=$(HANDOFF_WORK)/$(1)/func_model.sdc \
	  LIBRARY=$(1)_$$* OUT=$$@.new $(HANDOFF_OPENROAD) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/$(1)/liberty_$$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/liberty_$$*.log; exit 1; }
	mv $$@.new $$@

# Flat timing at the ports with the derates and uncertainty of sign-off, which the models leave out
$(HANDOFF_WORK)/$(1)/ports_%.txt: $(HANDOFF_WORK)/$(1)/inputs.digest $(HANDOFF_WORK)/$(1)/func_flat.sdc \
  flow/handoff_load.tcl flow/handoff_flat.tcl
	CORNER=$$* DB=build/$(1)/final.odb SPEF=build/$(1)/final.spef SDC=$(HANDOFF_WORK)/$(1)/func_flat.sdc \
	  OUT=$$@.new $(HANDOFF_OPENROAD) flow/handoff_flat.tcl > $(HANDOFF_WORK)/$(1)/flat_$$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/flat_$$*.log; exit 1; }
	mv $$@.new $$@

$(HANDOFF)/$(1)/$(HANDOFF_CELL).margins: $(addprefix $(HANDOFF)/$(1)/$(HANDOFF_CELL)_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
  $(addprefix $(HANDOFF_WORK)/$(1)/ports_,$(addsuffix .txt,$(HANDOFF_CORNERS))) flow/handoff_margins.py scripts/check_handoff.py
	python3 flow/handoff_margins.py $(1) --handoff $(HANDOFF) --corners $(HANDOFF_CORNERS) --out $$@.new
	mv $$@.new $$@

$(foreach mode,$(HANDOFF_MODES),$(call handoff_mode,$(1),$(mode)))

$(HANDOFF)/$(1)/README.txt: $(call handoff_views,$(1)) flow/handoff_notes.py
	python3 flow/handoff_notes.py $(HANDOFF)/$(1) --level $(1) --source build/$(1)

handoff-$(1): $(call handoff_views,$(1)) $(HANDOFF)/$(1)/README.txt
	scripts/run_check.sh pass HANDOFF $(HANDOFF_WORK)/$(1)/check.log 300 python3 scripts/check_handoff.py $(HANDOFF)/$(1) \
	  $(call handoff_check_args,$(1),$(HANDOFF_DOC))
endef

# The check holds the port figures of the integration notes to each level's views and flat timing
handoff_check_args = --level $(1) --ports $(HANDOFF_WORK)/$(1) --doc $(2)

# Standalone SDC of one mode at each corner
#   $(call handoff_mode,LEVEL,MODE)
define handoff_mode
$(HANDOFF)/$(1)/$(HANDOFF_CELL)_$(2)_%.sdc: $(HANDOFF_WORK)/$(1)/inputs.digest $(HANDOFF_SDC_$(2)) \
  flow/handoff_load.tcl flow/handoff_sdc.tcl
	CORNER=$$* DB=build/$(1)/final.odb SPEF=build/$(1)/final.spef SDC=$(HANDOFF_SDC_$(2)) OUT=$$@.new \
	  $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2)_$$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$$*.log; exit 1; }
	mv $$@.new $$@

endef

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(HANDOFF_CELL),.gds .v .lef .pins .spares .margins \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)))

$(foreach level,$(sort $(HANDOFF_LEVELS) $(LEVEL)),$(eval $(call handoff_level,$(level))))

# The check must fail on a view that lost a pin or its clock, on a fast view with slow delays, on
# a missing view and on port figures in the notes that the views no longer give. The bad cases are made
# from a level whose views are built.
HANDOFF_TEST_LEVEL ?= gemv_engine
HANDOFF_CASES := dropped_lef_pin liberty_without_clock slow_fast_view no_pin_order stale_port_figures

#   $(call handoff_case,CASE,REASON)
define handoff_case
	python3 tests/cases/make_bad_views.py $(HANDOFF)/$(HANDOFF_TEST_LEVEL) $(HANDOFF)/tests/$(1) $(1) $(HANDOFF_DOC)
	scripts/run_check.sh fail HANDOFF $(HANDOFF)/tests/$(1).log 300 python3 scripts/check_handoff.py $(HANDOFF)/tests/$(1) \
	  $(call handoff_check_args,$(HANDOFF_TEST_LEVEL),$(HANDOFF)/tests/$(1)/integration.rst)
	@grep -q "$(2)" $(HANDOFF)/tests/$(1).log || { echo "check: $(1) does not give the expected reason \"$(2)\""; exit 1; }
endef

test-handoff-check:
	@mkdir -p $(HANDOFF)/tests
	$(call handoff_case,dropped_lef_pin,gemv_engine.lef: lacks 1 of the netlist's signal pins: r_valid)
	$(call handoff_case,liberty_without_clock,gemv_engine_SS.lib: axi_clk is no clock pin)
	$(call handoff_case,slow_fast_view,gemv_engine_FF.lib: .* outputs are not faster than at TT)
	$(call handoff_case,no_pin_order,gemv_engine.pins: missing or empty)
	$(call handoff_case,stale_port_figures,integration.rst: the port figures are stale at w_valid)

# The port figures of the integration notes, from both levels' views: make handoff-doc RUN=name
handoff-doc: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(HANDOFF_CELL).margins)
	@test -n "$(RUN)" || { echo "handoff-doc: name the run, as in RUN=handoff-3"; exit 1; }
	python3 flow/handoff_margins.py $(HANDOFF_LEVELS) --handoff $(HANDOFF) --corners $(HANDOFF_CORNERS) --doc $(HANDOFF_DOC) --run $(RUN)
