# Stream unit benches: make -C tests/stream (needs Verilator and the model's Python)
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/stream/bench
RTL := $(ROOT)/rtl
VERILATOR_JOBS ?= 4
VERILATOR := verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL
PYTHON ?= python3

PACKAGES := $(RTL)/rxfec_code_pkg.sv $(RTL)/rxfec_stream_pkg.sv
COMMON := $(RTL)/rxfec_sync.sv $(RTL)/rxfec_reset_sync.sv $(RTL)/rxfec_clock_gate.sv cell_models.sv
INPUT := $(RTL)/rxfec_fifo.sv $(RTL)/rxfec_framer.sv $(RTL)/rxfec_half_select.sv $(RTL)/rxfec_gearbox.sv \
         $(RTL)/rxfec_row_syndrome.sv $(RTL)/rxfec_syndrome.sv
OUTPUT := $(RTL)/rxfec_readout_gearbox.sv $(RTL)/rxfec_output.sv window_model.sv

BENCHES := fifo regs framer framer_head framer_mfas input input_abort stream stream_long stream_slow

.PHONY: all $(BENCHES)
all: $(BENCHES)

# model frames, generated and never committed
$(BUILD)/vectors4/line.hex: make_vectors.py
	$(PYTHON) make_vectors.py --out $(dir $@) --blocks 4
$(BUILD)/vectors6/line.hex: make_vectors.py
	$(PYTHON) make_vectors.py --out $(dir $@) --blocks 6
$(BUILD)/vectors6b/line.hex: make_vectors.py
	$(PYTHON) make_vectors.py --out $(dir $@) --blocks 6 --seed 7 --offset 101 --lead 333
$(BUILD)/vectors8/line.hex: make_vectors.py
	$(PYTHON) make_vectors.py --out $(dir $@) --blocks 8
$(BUILD)/vectors12/line.hex: make_vectors.py
	$(PYTHON) make_vectors.py --out $(dir $@) --blocks 12 --lead 704

# build (top module, sources, parameters), then run in a folder that holds the vectors
define bench
	mkdir -p $(BUILD)/$(1)/run
	$(VERILATOR) --top-module $(2) $(4) -Mdir $(BUILD)/$(1)/obj $(3) > $(BUILD)/$(1)/build.log 2>&1
	ln -sfn ../../$(5) $(BUILD)/$(1)/run/vectors
	cd $(BUILD)/$(1)/run && ../obj/V$(2) | tee ../run.log | grep -E "passed|FAIL"
	tail -n 5 $(BUILD)/$(1)/run.log | grep -q " 0 failed"
endef

fifo:
	$(call bench,fifo,fifo_bench,$(COMMON) $(RTL)/rxfec_fifo.sv fifo_bench.sv,,vectors6)

regs:
	$(call bench,regs,regs_bench,$(COMMON) $(RTL)/rxfec_regs.sv regs_bench.sv,,vectors6)

framer: $(BUILD)/vectors8/line.hex
	$(call bench,framer,framer_bench,$(PACKAGES) $(COMMON) $(RTL)/rxfec_framer.sv framer_bench.sv,,vectors8)

framer_head: $(BUILD)/vectors8/line.hex
	$(call bench,framer_head,framer_bench,$(PACKAGES) $(COMMON) $(RTL)/rxfec_framer.sv framer_bench.sv,-GHEAD_BELOW=1,vectors8)

# 704 noise words ahead of the frames put the gap cycles so that a search is still in flight
# when each candidate is taken, which the confirm stage must not take in.
framer_mfas: $(BUILD)/vectors12/line.hex
	$(call bench,framer_mfas,framer_bench,$(PACKAGES) $(COMMON) $(RTL)/rxfec_framer.sv framer_bench.sv,-GMFAS_ERRORS=1 -GBLOCKS=12 -GLEAD=704,vectors12)

input: $(BUILD)/vectors4/line.hex
	$(call bench,input,input_bench,$(PACKAGES) $(COMMON) $(INPUT) input_bench.sv,-GREADY_PERCENT=50,vectors4)

input_abort: $(BUILD)/vectors4/line.hex
	$(call bench,input_abort,input_bench,$(PACKAGES) $(COMMON) $(INPUT) input_bench.sv,-GREADY_PERCENT=50 -GABORT_BLOCK=2,vectors4)

stream: $(BUILD)/vectors6/line.hex
	$(call bench,stream,stream_bench,$(PACKAGES) $(COMMON) $(INPUT) $(OUTPUT) stream_bench.sv,-GPERIOD_DELAY=8,vectors6)

stream_long: $(BUILD)/vectors6b/line.hex
	$(call bench,stream_long,stream_bench,$(PACKAGES) $(COMMON) $(INPUT) $(OUTPUT) stream_bench.sv,-GPERIOD_DELAY=2,vectors6b)

stream_slow: $(BUILD)/vectors6b/line.hex
	$(call bench,stream_slow,stream_bench,$(PACKAGES) $(COMMON) $(INPUT) $(OUTPUT) stream_bench.sv,-GPERIOD_DELAY=8 -GRX_PERIOD_PS=12000,vectors6b)
