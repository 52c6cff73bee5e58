# ECO revisions, each a patched copy of the frozen sources under build/

ECO_SOURCES := rtl tb model doc design.json
ECO_INPUTS := design.json $(shell find rtl tb model doc -type f -not -name '*.pyc')
# The base's synthesis is the one that its routed database was made from
BASE_SYNTH ?= $(BUILD_DIR)/1_synth.v

ECO1_PATCHES := eco/eco1.patch
ECO2_PATCHES := eco/eco1.patch eco/eco2.patch

.PHONY: eco eco1 eco2 eco1-src eco2-src eco1-bench eco2-bench eco1-synth eco2-synth eco1-cells eco2-cells base-synth
.PHONY: eco1-design-ber

eco: eco1 eco2
eco1: eco1-bench eco1-cells
eco2: eco2-bench eco2-cells

eco1-src: build/eco1/src/design.json
eco2-src: build/eco2/src/design.json
eco1-synth: build/eco1/1_synth.v
eco2-synth: build/eco2/1_synth.v

# Copy, patch and point design.json at the copy
build/eco1/src/design.json: $(ECO_INPUTS) $(ECO1_PATCHES) eco/copy_design.py
	rm -rf build/eco1/src
	mkdir -p build/eco1/src
	cp -r $(ECO_SOURCES) build/eco1/src/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d build/eco1/src < $$patch || exit 1; done
	$(PYTHON) eco/copy_design.py build/eco1/src

build/eco2/src/design.json: $(ECO_INPUTS) $(ECO2_PATCHES) eco/copy_design.py
	rm -rf build/eco2/src
	mkdir -p build/eco2/src
	cp -r $(ECO_SOURCES) build/eco2/src/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d build/eco2/src < $$patch || exit 1; done
	$(PYTHON) eco/copy_design.py build/eco2/src

# Top-level testbench on the copy, by the revision's own sign-off configuration
eco1-bench: build/eco1/src/design.json
	$(SIGNOFF) run signoff/rxfec_eco1.toml --only lock,design,bench --out build/so_eco1

eco2-bench: build/eco2/src/design.json
	$(SIGNOFF) run signoff/rxfec_eco2.toml --only lock,design,bench --out build/so_eco2

# The flow's own synthesis of the copy. The copy is made afresh whenever a
# source or a patch changes, so the synthesis follows a hash of its RTL.
build/eco1/1_synth.stamp: build/eco1/src/design.json flow/lib/synth.tcl $(FLOW_SETUP) FORCE
	cat build/eco1/src/rtl/*.sv flow/lib/synth.tcl $(FLOW_SETUP) | sha1sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/eco1/1_synth.v: build/eco1/1_synth.stamp
	mkdir -p build/eco1/logs build/eco1/reports
	BUILD_DIR=build/eco1 DESIGN_JSON=build/eco1/src/design.json \
	  $(YOSYS) -q -l build/eco1/logs/1_synth.log -c flow/lib/synth.tcl
	@cat build/eco1/reports/synth_size.txt

build/eco2/1_synth.stamp: build/eco2/src/design.json flow/lib/synth.tcl $(FLOW_SETUP) FORCE
	cat build/eco2/src/rtl/*.sv flow/lib/synth.tcl $(FLOW_SETUP) | sha1sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/eco2/1_synth.v: build/eco2/1_synth.stamp
	mkdir -p build/eco2/logs build/eco2/reports
	BUILD_DIR=build/eco2 DESIGN_JSON=build/eco2/src/design.json \
	  $(YOSYS) -q -l build/eco2/logs/1_synth.log -c flow/lib/synth.tcl
	@cat build/eco2/reports/synth_size.txt

# The base synthesis is made only when it is missing, because its stamp also
# follows the bench's plusargs in design.json.
base-synth:
	test -f $(BASE_SYNTH) || $(MAKE) synth

eco1-cells: build/eco1/1_synth.v base-synth
	$(PYTHON) eco/cell_delta.py $(BUILD_DIR) build/eco1

eco2-cells: build/eco2/1_synth.v base-synth
	$(PYTHON) eco/cell_delta.py $(BUILD_DIR) build/eco2

# Design input BER with ECO 1's reject rule, from the reference model. The
# range starts lower than the base's, because 1.0e-3 is no longer clean.
eco1-design-ber:
	$(PYTHON) -m model --design-ber --reject-decided --ber-from 2.5e-4 --ber-to 1.0e-3 --ber-step 2.5e-4 \
	  --jobs 3 --report build/eco1/design_ber.txt
