# Port-trace comparison of the RTL against the reference model
#   make -f tests/trace/trace.mk trace      (or include this file from the Makefile)
#   make trace TRACE_SRC=build/gemv_engine_eco/src TRACE_DIR=build/trace_eco   (the patched copy)

TRACE_DIR     ?= build/trace
TRACE_SRC     ?= .
TRACE_SEED    ?= 1
TRACE_OPTIONS ?=
TRACE_THREADS ?= 3
PYTHON        ?= python3
VERILATOR     ?= verilator

TRACE_RTL     := $(wildcard $(TRACE_SRC)/rtl/*.sv) $(TRACE_SRC)/sim/fakeram7_64x256.v $(TRACE_SRC)/sim/fakeram_256x128.v
TRACE_BENCH   := $(TRACE_SRC)/tests/trace/trace_tb.sv
TRACE_MODEL   := $(TRACE_SRC)/model/gemv_model.py $(TRACE_SRC)/model/workload.py

.PHONY: trace trace-model trace-clean

trace: $(TRACE_DIR)/compare.log

trace-model: $(TRACE_DIR)/model_trace.txt

# Stimulus and expected trace
$(TRACE_DIR)/stimulus.txt $(TRACE_DIR)/model_trace.txt &: $(TRACE_MODEL)
	mkdir -p $(TRACE_DIR)
	$(PYTHON) $(TRACE_SRC)/model/workload.py --seed $(TRACE_SEED) $(TRACE_OPTIONS) --stimulus $(TRACE_DIR)/stimulus.txt --trace $(TRACE_DIR)/model_trace.txt > $(TRACE_DIR)/workload.log
	cat $(TRACE_DIR)/workload.log

# Models of the kit cells that the RTL instantiates (the revision ID's ties and gates)
$(TRACE_DIR)/cells.v: scripts/sim_cells.py
	mkdir -p $(TRACE_DIR)
	$(PYTHON) scripts/sim_cells.py $@ > $(TRACE_DIR)/cells.log

# Verilator harness
$(TRACE_DIR)/obj/trace_sim: $(TRACE_RTL) $(TRACE_BENCH) $(TRACE_DIR)/cells.v
	mkdir -p $(TRACE_DIR)
	$(VERILATOR) --binary --timing -j $(TRACE_THREADS) -Wno-fatal --top-module trace_tb \
		-Mdir $(TRACE_DIR)/obj -o trace_sim $(TRACE_BENCH) $(TRACE_RTL) $(TRACE_DIR)/cells.v > $(TRACE_DIR)/verilator.log 2>&1 \
		|| (tail -40 $(TRACE_DIR)/verilator.log; exit 1)

$(TRACE_DIR)/rtl_trace.txt: $(TRACE_DIR)/obj/trace_sim $(TRACE_DIR)/stimulus.txt
	$(TRACE_DIR)/obj/trace_sim +stimulus=$(TRACE_DIR)/stimulus.txt +trace=$@.part
	mv $@.part $@

# The log is kept only when the traces match, so a failed compare runs again.
$(TRACE_DIR)/compare.log: $(TRACE_DIR)/model_trace.txt $(TRACE_DIR)/rtl_trace.txt $(TRACE_SRC)/tests/trace/compare.py
	$(PYTHON) $(TRACE_SRC)/tests/trace/compare.py $(TRACE_DIR)/model_trace.txt $(TRACE_DIR)/rtl_trace.txt > $@.part; \
		status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

trace-clean:
	rm -rf $(TRACE_DIR)
