# Mariner-RXFEC build

BLOCK ?= rxfec
BUILD_DIR ?= build/$(BLOCK)
DESIGN_JSON ?= design.json
FLOW_THREADS ?= 8

YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

FLOW_SETUP := flow/$(BLOCK)/setup.tcl
export FLOW_SETUP BUILD_DIR DESIGN_JSON FLOW_THREADS

# Layout pictures are drawn without a display
export QT_QPA_PLATFORM ?= offscreen

OPENROAD_RUN := $(OPENROAD) -exit -no_init -no_splash -threads $(FLOW_THREADS)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/scan_chain.tcl
FLOW_LIB := flow/lib/common.tcl

.PHONY: all synth floorplan pdn place feed-points early fpcheck ci-flow clean-flow FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the hash of the stage's inputs and is rewritten only when
# that hash changes, so its date moves only then.
define stamp
@mkdir -p $(@D)/logs $(@D)/reports
@sha1sum $(filter-out FORCE,$^) | sha1sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD_DIR)/1_synth.stamp: $(DESIGN_JSON) $(RTL_FILES) flow/lib/synth.tcl $(FLOW_SETUP) FORCE
	$(stamp)
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(YOSYS) -q -l $(BUILD_DIR)/logs/1_synth.log -c flow/lib/synth.tcl
	@cat $(BUILD_DIR)/reports/synth_size.txt

$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v flow/lib/floorplan.tcl flow/$(BLOCK)/floorplan.tcl $(FLOW_LIB) $(FLOW_SETUP) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/2_floorplan.log flow/lib/floorplan.tcl

$(BUILD_DIR)/3_pdn.stamp: $(BUILD_DIR)/2_floorplan.odb flow/lib/pdn.tcl flow/$(BLOCK)/pdn.tcl $(FLOW_LIB) $(FLOW_SETUP) FORCE
	$(stamp)
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/3_pdn.log flow/lib/pdn.tcl

$(BUILD_DIR)/4_place.stamp: $(BUILD_DIR)/3_pdn.odb flow/lib/place.tcl $(FLOW_LIB) $(FLOW_SETUP) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/4_place.log flow/lib/place.tcl

# Supply feed points for the sign-off, from the power grid
feed-points: $(BUILD_DIR)/3_pdn.odb flow/$(BLOCK)/feed_points.tcl
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/feed_points.log flow/$(BLOCK)/feed_points.tcl

# Checks on the placed design
early: $(BUILD_DIR)/4_place.odb
	$(SIGNOFF) run signoff/$(BLOCK).toml --early $< --out build/signoff_early

fpcheck: $(BUILD_DIR)/4_place.odb
	CHECK_DB=$< $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/fpcheck.log flow/$(BLOCK)/check_floorplan.tcl

# The part of CI that runs the flow through global placement
ci-flow: place fpcheck early

clean-flow:
	rm -rf $(BUILD_DIR)

# Model, unit benches and the top-level testbench
.PHONY: model-test design-ber decoder-test stream-test window-test banks-test unit-test bench ci
.PHONY: power-netlist idle-power

model-test:
	$(PYTHON) -m pytest -q tests/model

design-ber:
	$(PYTHON) -m model --design-ber --jobs 3 --report build/model/design_ber.txt

decoder-test:
	@mkdir -p build/decoder
	verilator --binary --timing -j 4 --top-module rxfec_decoder_tb -Mdir build/decoder/obj -o rxfec_decoder_tb \
	  rtl/rxfec_code_pkg.sv rtl/rxfec_pkg.sv rtl/rxfec_gf_log.sv rtl/rxfec_decoder.sv tests/decoder/rxfec_decoder_tb.sv
	build/decoder/obj/rxfec_decoder_tb | tee build/decoder/run.log
	@grep -q "^BENCH PASS" build/decoder/run.log && ! grep -q "BENCH FAIL" build/decoder/run.log

stream-test:
	$(MAKE) -C tests/stream

window-test:
	sh tests/window/run.sh

banks-test:
	sh tests/banks/run.sh

unit-test: decoder-test stream-test window-test banks-test

bench:
	$(SIGNOFF) run signoff/$(BLOCK).toml --only lock,design,bench --out build/signoff_bench

# Idle power share from the gate-level workload run, on the final netlist
# unless another database and its netlist are given
POWER_DB ?= $(BUILD_DIR)/6_final.odb
POWER_NETLIST ?= $(BUILD_DIR)/6_final.v
POWER_SPEF ?=
POWER_WORK ?= final

# Netlist of a database that the flow writes none for, such as the placed one
power-netlist:
	@mkdir -p $(dir $(POWER_NETLIST))
	POWER_DB=$(POWER_DB) POWER_NETLIST=$(POWER_NETLIST) $(OPENROAD) -exit -no_init -no_splash -threads 4 tests/power/write_netlist.tcl

idle-power:
	POWER_DB=$(POWER_DB) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_WORK=$(POWER_WORK) \
	  sh tests/power/run.sh

ci: model-test unit-test bench ci-flow
