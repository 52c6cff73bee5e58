# Mariner-RXFEC build

BLOCK ?= rxfec
BUILD_DIR ?= build/$(BLOCK)
DESIGN_JSON ?= design.json
FLOW_THREADS ?= 8
VERILATOR_JOBS ?= 4
export VERILATOR_JOBS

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

.PHONY: all synth floorplan pdn place cts global-route route gds views picture feed-points early fpcheck ci-flow clean-flow FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
global-route: $(BUILD_DIR)/6_1_grt.odb
route: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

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

$(BUILD_DIR)/5_cts.stamp: $(BUILD_DIR)/4_place.odb flow/lib/cts.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/balance_clock.tcl flow/$(BLOCK)/gate_delays.tcl $(FLOW_LIB) $(FLOW_SETUP) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_cts.log flow/lib/cts.tcl

# Global route stage in two parts, each with its database
$(BUILD_DIR)/6_1_grt.stamp: $(BUILD_DIR)/5_cts.odb flow/lib/global_route.tcl flow/lib/pin_diodes.tcl $(FLOW_LIB) $(FLOW_SETUP) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD_DIR)/6_1_grt_repair.odb: $(BUILD_DIR)/6_1_grt.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/6_1_grt.log flow/lib/global_route.tcl
$(BUILD_DIR)/6_1_final.stamp: $(BUILD_DIR)/6_1_grt_repair.odb flow/lib/global_route_final.tcl flow/lib/pin_diodes.tcl $(FLOW_LIB) $(FLOW_SETUP) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD_DIR)/6_1_grt.odb: $(BUILD_DIR)/6_1_final.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/6_1_grt_final.log flow/lib/global_route_final.tcl

$(BUILD_DIR)/6_route.stamp: $(BUILD_DIR)/6_1_grt.odb flow/lib/route.tcl $(FLOW_LIB) $(FLOW_SETUP) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD_DIR)/6_2_route.odb: $(BUILD_DIR)/6_route.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/6_route.log flow/lib/route.tcl

# Repair with extracted parasitics, antennas and fill on the routed database
$(BUILD_DIR)/6_repair.stamp: $(BUILD_DIR)/6_2_route.odb flow/lib/route_repair.tcl flow/lib/pin_diodes.tcl $(FLOW_LIB) $(FLOW_SETUP) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD_DIR)/6_4_repair.odb: $(BUILD_DIR)/6_repair.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/6_repair.log flow/lib/route_repair.tcl

# Route fix: the nets that the route repair's last router pass left in
# violation are rerouted on the repaired database by the ECO round, with an
# edit that only names them and without repair or antenna passes, in the
# subfolder route_fix; its database, DEF and netlist are then the final
# ones. With no violation left, the repaired database is the final one.
# A missing router report stops the stage.
ROUTE_DRC := $(BUILD_DIR)/reports/route_repair_drc.rpt
$(BUILD_DIR)/6_fix.stamp: $(BUILD_DIR)/6_4_repair.odb flow/lib/eco.tcl flow/lib/route_fix_edit.py flow/lib/pin_diodes.tcl $(FLOW_LIB) $(FLOW_SETUP) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_fix.stamp
	test -f $(ROUTE_DRC)
	rm -rf $(BUILD_DIR)/route_fix
	mkdir -p $(BUILD_DIR)/route_fix/logs $(BUILD_DIR)/route_fix/reports
	if grep -q "^violation type:" $(ROUTE_DRC); then \
	  $(PYTHON) flow/lib/route_fix_edit.py $(ROUTE_DRC) > $(BUILD_DIR)/route_fix/edit.tcl && \
	  BUILD_DIR=$(BUILD_DIR)/route_fix ECO_START=$(BUILD_DIR)/6_4_repair.odb ECO_EDIT=$(BUILD_DIR)/route_fix/edit.tcl \
	    ECO_REPAIR=0 ANTENNA_ROUTE_PASSES=0 $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/6_fix.log flow/lib/eco.tcl && \
	  for view in odb def v; do mv $(BUILD_DIR)/route_fix/6_final.$$view $(BUILD_DIR)/6_final.$$view || exit 1; done; \
	else \
	  echo "route fix: $(ROUTE_DRC) lists no violation" > $(BUILD_DIR)/route_fix/reports/route_fix.txt && \
	  for view in odb def v; do cp $(BUILD_DIR)/6_4_repair.$$view $(BUILD_DIR)/6_final.$$view || exit 1; done; \
	fi
$(BUILD_DIR)/6_3_repair.odb $(BUILD_DIR)/6_4_repair.def $(BUILD_DIR)/6_4_repair.v: $(BUILD_DIR)/6_4_repair.odb
$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/6_final.odb

# GDS: the routed DEF merged with the kit's cell and SRAM layouts
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_MASTERS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
LAYOUT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach m,$(MACRO_MASTERS),$(KIT)/sg13g2_sram/lef/$(m).lef)
LAYOUT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACRO_MASTERS),$(KIT)/sg13g2_sram/gds/$(m).gds)

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(abspath $(BUILD_DIR)) --map-files $(PLATFORM_DIR)/sg13g2.map

# The stream-out exits with the number of LEF cells that have no layout. The
# SRAM kit's LEF names 16 bit-cell pieces that the design never places, so
# its status is not used, and those are the only errors allowed.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/klayout.lyt
	klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(abspath $<) -rd in_files="$(LAYOUT_GDS)" \
	  -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(BUILD_DIR)/klayout.lyt) \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BUILD_DIR)/logs/6_gds.log 2>&1 || true
	test -s $@
	grep -q "No orphan cells" $(BUILD_DIR)/logs/6_gds.log
	! grep "ERROR" $(BUILD_DIR)/logs/6_gds.log | grep -v "LEF Cell 'RM_IHPSG13_[12]P_BITKIT_"

# Antennas on the GDS, with the metal and gates inside the macros, by a copy
# of the kit's deck made at run time in which a driver or diode counts only
# from the metal that joins it. The kit's own deck counts a diode that only
# a higher metal joins, and the flow's check_antennas does not see inside
# the macros. Any marker fails the check.
ANTENNA_GDS ?= $(BUILD_DIR)/6_final.gds
ANTENNA_TOP ?= $(BLOCK)
ANTENNA_OUT ?= $(BUILD_DIR)
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: antenna-check antenna-cases
antenna-check: $(ANTENNA_GDS)
	mkdir -p $(ANTENNA_OUT)/logs $(ANTENNA_OUT)/reports
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/antenna_joined.drc
	klayout -b -r $(ANTENNA_OUT)/antenna_joined.drc -rd input=$(abspath $<) -rd topcell=$(ANTENNA_TOP) \
	  -rd threads=$(FLOW_THREADS) -rd report=$(abspath $(ANTENNA_OUT))/reports/antenna_joined.lyrdb \
	  -rd log=$(abspath $(ANTENNA_OUT))/logs/antenna_joined.log > $(ANTENNA_OUT)/logs/antenna_joined.out 2>&1
	$(PYTHON) flow/lib/drc_markers.py $(ANTENNA_OUT)/reports/antenna_joined.lyrdb $(ANTENNA_OUT)/reports/antenna_joined.txt

# The check on its two test inputs: an SRAM pin with a long Metal3 wire, which
# must fail, and the same with a diode beside the pin, which must pass
antenna-cases:
	$(PYTHON_EXE) tests/cases/antenna_cases.py build/antenna_cases
	! $(MAKE) antenna-check ANTENNA_GDS=build/antenna_cases/antenna_open.gds ANTENNA_OUT=build/antenna_cases/open
	grep -q "^Ant.b_Metal3: " build/antenna_cases/open/reports/antenna_joined.txt
	$(MAKE) antenna-check ANTENNA_GDS=build/antenna_cases/antenna_diode.gds ANTENNA_OUT=build/antenna_cases/diode

# Own checks on the final database: utilization, keep-outs, pins and
# chains (the floorplan check), and core-clock skew at both corners
.PHONY: final-checks skew
final-checks: $(BUILD_DIR)/6_final.odb skew
	CHECK_DB=$< $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/final_fpcheck.log flow/$(BLOCK)/check_floorplan.tcl

skew: $(BUILD_DIR)/6_final.odb
	CHECK_DB=$< CHECK_CORNER=slow $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/skew_slow.log flow/$(BLOCK)/check_skew.tcl
	CHECK_DB=$< CHECK_CORNER=fast $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/skew_fast.log flow/$(BLOCK)/check_skew.tcl

# Everything from a clean checkout to GDS for the base and both ECO
# revisions, with the hand-off views, the sign-off and the own checks of
# each. Every check runs whatever the others give, and each level's
# statuses are kept in build/signoff_LEVEL.status, one line a check.
.PHONY: signoff signoff-base signoff-eco1 signoff-eco2
signoff: signoff-base signoff-eco1 signoff-eco2
	@cat build/signoff_base.status build/signoff_eco1.status build/signoff_eco2.status
	@! grep -v " 0$$" build/signoff_base.status build/signoff_eco1.status build/signoff_eco2.status

# One level: its sign-off configuration and arguments, its layout folder,
# its bench folder and design description
define level_checks
	rm -f build/signoff_$(1).status
	$(SIGNOFF) run signoff/$(2).toml $(3) --out build/signoff_$(1); echo "signoff $$$$?" >> build/signoff_$(1).status
	$(MAKE) final-checks BUILD_DIR=$(4) -o $(4)/6_final.odb; echo "final-checks $$$$?" >> build/signoff_$(1).status
	$(MAKE) antenna-check BUILD_DIR=$(4) -o $(4)/6_final.gds; echo "antenna-check $$$$?" >> build/signoff_$(1).status
	$(MAKE) scan-sim SCAN_NETLIST=$(4)/6_final.v -o $(4)/6_final.v; echo "scan-sim $$$$?" >> build/signoff_$(1).status
	$(MAKE) xprop XPROP_NETLIST=$(4)/6_final.v -o $(4)/6_final.v; echo "xprop $$$$?" >> build/signoff_$(1).status
	$(MAKE) idle-power POWER_DB=$(4)/6_final.odb POWER_NETLIST=$(4)/6_final.v POWER_WORK=$(1) \
	  POWER_BENCH=$(5) POWER_DESIGN=$(6) -o $(4)/6_final.v; echo "idle-power $$$$?" >> build/signoff_$(1).status
endef

signoff-base: views
	$(call level_checks,base,$(BLOCK),-D build=$(BUILD_DIR),$(BUILD_DIR),tb,design.json)

signoff-eco1: signoff-base eco1-synth
	$(MAKE) eco1-patch eco1-layout eco1-gds
	$(MAKE) views BUILD_DIR=$(ECO1_LAYOUT) -o $(ECO1_LAYOUT)/6_final.gds
	$(call level_checks,eco1,$(BLOCK)_eco1,-D build=$(ECO1_LAYOUT) -D base=$(ECO1_START),$(ECO1_LAYOUT),build/eco1/src/tb,build/eco1/src/design.json)

signoff-eco2: signoff-eco1 eco2-synth
	$(MAKE) eco2-patch eco2-layout eco2-gds
	$(MAKE) views BUILD_DIR=$(ECO2_LAYOUT) -o $(ECO2_LAYOUT)/6_final.gds
	$(call level_checks,eco2,$(BLOCK)_eco2,-D build=$(ECO2_LAYOUT) -D base=$(ECO1_LAYOUT),$(ECO2_LAYOUT),build/eco2/src/tb,build/eco2/src/design.json)

# The README's layout picture, about 620 pixels wide
picture: $(BUILD_DIR)/6_final.odb
	PICTURE=doc/rxfec_routed.png $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/picture.log flow/lib/picture.tcl

# Hand-off views: netlist, SDC, LEF, and SPEF and Liberty at each corner
.PHONY: views
views: $(BUILD_DIR)/6_final.gds
	VIEW_CORNER=slow $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/views_slow.log flow/lib/views.tcl
	VIEW_CORNER=fast $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/views_fast.log flow/lib/views.tcl
	cp $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/views/$(BLOCK).gds

# Supply feed points for the sign-off, from the power grid
feed-points: $(BUILD_DIR)/3_pdn.odb flow/$(BLOCK)/feed_points.tcl
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/feed_points.log flow/$(BLOCK)/feed_points.tcl

# Checks on the placed design
early: $(BUILD_DIR)/4_place.odb
	$(SIGNOFF) run signoff/$(BLOCK).toml --early $< --out build/signoff_early

fpcheck: $(BUILD_DIR)/4_place.odb
	CHECK_DB=$< $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/fpcheck.log flow/$(BLOCK)/check_floorplan.tcl

# The part of CI that runs the flow through global placement, in a build
# folder of its own, without the repair that only the full flow needs
ci-flow:
	$(MAKE) place fpcheck early axi-phase-check BUILD_DIR=build/ci-flow PLACE_REPAIR=0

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
	verilator --binary --timing -j $(VERILATOR_JOBS) --top-module rxfec_decoder_tb -Mdir build/decoder/obj -o rxfec_decoder_tb \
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
	$(SIGNOFF) run signoff/$(BLOCK).toml --only lock,design,bench,mutants,coverage --out build/signoff_bench

# Gate-level checks with Icarus Verilog. Either netlist can be replaced, for
# example by the routed one, and FAULT runs a check on a broken copy.
.PHONY: xprop scan-sim
XPROP_NETLIST ?= $(BUILD_DIR)/1_synth.v
SCAN_NETLIST ?= $(BUILD_DIR)/4_place.v

xprop: $(XPROP_NETLIST)
	NETLIST=$< FAULT=$(FAULT) sh tests/gates/xprop.sh

scan-sim: $(SCAN_NETLIST)
	NETLIST=$< FAULT=$(FAULT) sh tests/gates/scan.sh

$(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb tests/gates/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) -exit -no_init -no_splash -threads 1 \
	  -log $(BUILD_DIR)/logs/$*_netlist.log tests/gates/write_netlist.tcl

# Idle power share from the gate-level workload run, on the final netlist
# unless another database and its netlist are given
POWER_DB ?= $(BUILD_DIR)/6_final.odb
POWER_NETLIST ?= $(BUILD_DIR)/6_final.v
POWER_SPEF ?=
POWER_WORK ?= final

idle-power: $(POWER_NETLIST)
	POWER_DB=$(POWER_DB) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_WORK=$(POWER_WORK) \
	  sh tests/power/run.sh

ci: model-test unit-test reset-check bench ci-flow

# Reset-domain crossings of the RTL, and the clk_axi phase tolerance in the
# constraints on the synthesized netlist
.PHONY: reset-check axi-phase-check
STA ?= sta

reset-check:
	$(PYTHON) tests/resets/check_resets.py --work $(BUILD_DIR)/resets

axi-phase-check: $(BUILD_DIR)/1_synth.v
	PHASE_NETLIST=$< $(STA) -exit tests/resets/axi_phase.tcl

# ECO revisions
include eco/eco.mk
include eco/eco_layout.mk
