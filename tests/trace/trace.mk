# Port-trace comparison of the RTL against the reference model
#   make -f tests/trace/trace.mk trace      (or include this file from the Makefile)

TRACE_DIR     ?= build/trace
TRACE_SEED    ?= 1
TRACE_THREADS ?= 3
PYTHON        ?= python3
VERILATOR     ?= verilator

TRACE_RTL     := $(wildcard rtl/*.sv) sim/fakeram7_64x256.v sim/fakeram_256x128.v
TRACE_BENCH   := tests/trace/trace_tb.sv
TRACE_MODEL   := model/gemv_model.py model/workload.py

.PHONY: trace trace-model trace-clean

trace: $(TRACE_DIR)/compare.log

trace-model: $(TRACE_DIR)/model_trace.txt

# Stimulus and expected trace
$(TRACE_DIR)/stimulus.txt $(TRACE_DIR)/model_trace.txt &: $(TRACE_MODEL)
	mkdir -p $(TRACE_DIR)
	$(PYTHON) model/workload.py --seed $(TRACE_SEED) --stimulus $(TRACE_DIR)/stimulus.txt --trace $(TRACE_DIR)/model_trace.txt > $(TRACE_DIR)/workload.log
	cat $(TRACE_DIR)/workload.log

# Verilator harness
$(TRACE_DIR)/obj/trace_sim: $(TRACE_RTL) $(TRACE_BENCH)
	mkdir -p $(TRACE_DIR)
	$(VERILATOR) --binary --timing -j $(TRACE_THREADS) -Wno-fatal --top-module trace_tb \
		-Mdir $(TRACE_DIR)/obj -o trace_sim $(TRACE_BENCH) $(TRACE_RTL) > $(TRACE_DIR)/verilator.log 2>&1 \
		|| (tail -40 $(TRACE_DIR)/verilator.log; exit 1)

$(TRACE_DIR)/rtl_trace.txt: $(TRACE_DIR)/obj/trace_sim $(TRACE_DIR)/stimulus.txt
	$(TRACE_DIR)/obj/trace_sim +stimulus=$(TRACE_DIR)/stimulus.txt +trace=$@.part
	mv $@.part $@

# The log is kept only when the traces match, so a failed compare runs again.
$(TRACE_DIR)/compare.log: $(TRACE_DIR)/model_trace.txt $(TRACE_DIR)/rtl_trace.txt tests/trace/compare.py
	$(PYTHON) tests/trace/compare.py $(TRACE_DIR)/model_trace.txt $(TRACE_DIR)/rtl_trace.txt > $@.part; \
		status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

trace-clean:
	rm -rf $(TRACE_DIR)
