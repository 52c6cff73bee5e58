# Layout ECOs: each revision patched into a routed database, ECO 1 into the
# base's, ECO 2 into ECO 1's

# The base's routed database comes from the flow's build folder; run r27
# took it from the routed trial of r24 with ECO_BASE_BUILD=build/r24a.
ECO_BASE_BUILD ?= $(BUILD_DIR)
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY := $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(MACRO_MASTERS),$(ECO_KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
# The round's router reroutes some 6,000 nets at the SRAM pins and ports, whose
# off-grid wires the stage removes. Iterations 0 to 8 took ECO 1 from 11,559
# violations to about 3,100 in under an hour on eight threads, and the tenth
# iteration alone took 25 minutes for four fewer (run r57). No antenna repair.
ECO_ROUTE_ITERATIONS ?= 8
ECO_ANTENNA_PASSES ?= 0

ECO1_LAYOUT := build/eco1_layout
ECO1_START := $(ECO_BASE_BUILD)
ECO1_FROM := $(BASE_SYNTH)
ECO1_TO := build/eco1/1_synth.v
# The proof found this counter bit different where simulation did not: it
# changes only with four decided flips in one cycle.
ECO1_FORCE := u_window.u_retire.decided_count[2]

ECO2_LAYOUT := build/eco2_layout
ECO2_START := $(ECO1_LAYOUT)
ECO2_FROM := $(ECO1_TO)
ECO2_TO := build/eco2/1_synth.v
# The issue request takes the stop by name. The in-flight table behind it
# differs only with the stop set, both counts zero and an issue that would
# fire, which simulation meets a few times at most, so the greedy choice
# alone can leave the table on the old request.
ECO2_POINTS := u_window.issue_request

.PHONY: eco-layout eco1-layout eco2-layout

eco-layout: eco1-layout eco2-layout

# One revision N: its patch, the edit alone (ecoN-edit), the routed round
# (ecoN-layout), the own comparison, the sign-off equivalence and the GDS
define eco_layout
.PHONY: eco$(1)-patch eco$(1)-edit eco$(1)-layout eco$(1)-check eco$(1)-equiv eco$(1)-gds

eco$(1)-patch: $$(ECO$(1)_LAYOUT)/edit.tcl

# The syntheses are named, not made, here: the base's stamp follows the bench's
# plusargs too, and a stale stamp would start a synthesis of the whole block.
$$(ECO$(1)_LAYOUT)/edit.tcl: eco/cone_patch.py eco/netlist.py
	test -f $$(ECO$(1)_FROM) && test -f $$(ECO$(1)_TO) && test -f $$(ECO$(1)_START)/6_final.v
	mkdir -p $$(ECO$(1)_LAYOUT)/logs $$(ECO$(1)_LAYOUT)/reports
	ln -sf $$(abspath $$(ECO$(1)_TO)) $$(ECO$(1)_LAYOUT)/1_synth.v
	PYTHONHASHSEED=0 $$(PYTHON) eco/cone_patch.py --base $$(ECO$(1)_FROM) --revision $$(ECO$(1)_TO) \
	  --database $$(ECO$(1)_START)/6_final.v --liberty $$(ECO_LIBERTY) --prefix eco$(1) \
	  --force $$(foreach name,$$(ECO$(1)_FORCE),'$$(name)') --point $$(ECO$(1)_POINTS) \
	  --edit $$@.new --report $$(ECO$(1)_LAYOUT)/reports/eco_patch.txt
	mv $$@.new $$@

eco$(1)-edit: $$(ECO$(1)_LAYOUT)/edit.tcl
	BUILD_DIR=$$(ECO$(1)_LAYOUT) ECO_START=$$(ECO$(1)_START)/6_final.odb ECO_EDIT=$$< ECO_ROUTE=0 \
	  $$(OPENROAD_RUN) -log $$(ECO$(1)_LAYOUT)/logs/eco_edit.log flow/lib/eco.tcl

eco$(1)-layout: $$(ECO$(1)_LAYOUT)/edit.tcl
	BUILD_DIR=$$(ECO$(1)_LAYOUT) ECO_START=$$(ECO$(1)_START)/6_final.odb ECO_EDIT=$$< \
	  ROUTE_ITERATIONS=$$(ECO_ROUTE_ITERATIONS) ANTENNA_ROUTE_PASSES=$$(ECO_ANTENNA_PASSES) \
	  $$(OPENROAD_RUN) -log $$(ECO$(1)_LAYOUT)/logs/eco_route.log flow/lib/eco.tcl

eco$(1)-check:
	$$(PYTHON) eco/check_patch.py --revision $$(ECO$(1)_TO) --database $$(ECO$(1)_LAYOUT)/6_final.v \
	  --liberty $$(ECO_LIBERTY) --report $$(ECO$(1)_LAYOUT)/reports/eco_check.txt

eco$(1)-equiv:
	$$(SIGNOFF) run signoff/rxfec_eco$(1).toml --only equiv -D build=$$(ECO$(1)_LAYOUT) \
	  -D base=$$(ECO_BASE_BUILD) --out build/so_eco$(1)_layout

# The routed DEF is made by the round above, so make must not try the flow's
# own route for it. The stream-out exits with the number of LEF cells that have
# no layout, and the SRAM kit's LEF names 16 bit-cell pieces that the design
# never places (as in r24), so its status is ignored and those are the only
# errors allowed.
eco$(1)-gds:
	rm -f $$(ECO$(1)_LAYOUT)/6_final.gds
	$$(MAKE) -i -o $$(ECO$(1)_LAYOUT)/6_final.def $$(ECO$(1)_LAYOUT)/6_final.gds BUILD_DIR=$$(ECO$(1)_LAYOUT)
	test -s $$(ECO$(1)_LAYOUT)/6_final.gds
	grep -q "No orphan cells" $$(ECO$(1)_LAYOUT)/logs/6_gds.log
	! grep "ERROR" $$(ECO$(1)_LAYOUT)/logs/6_gds.log | grep -v "LEF Cell 'RM_IHPSG13_[12]P_BITKIT_"
endef

$(eval $(call eco_layout,1))
$(eval $(call eco_layout,2))
