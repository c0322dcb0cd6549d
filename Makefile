# txdfe flow: synthesis, floorplan, placement, clock tree, routing, GDS, equivalence and sign-off.
# A stage runs again when the content of its inputs changes: each writes a hash file
# that is replaced only when the hash differs, and the stage depends on that file.

BUILD := build/txdfe
SIGNOFF := signoff/txdfe.toml
DESIGN := design.json

include tools/tools.mk

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
CONSTRAINTS = $(sort $(wildcard constraints/*))
# The scripts of each layout stage; a stage runs again when its own scripts change
FLOW_COMMON = flow/settings.tcl flow/common.tcl
FLOORPLAN_FILES = $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_table.tsv flow/scan_swap.tcl flow/pdn.tcl
PLACE_FILES = $(FLOW_COMMON) flow/place.tcl flow/port_registers.tcl flow/spares.tcl flow/metal_revision.tcl flow/clock_followers.tcl flow/scan_stitch.tcl
CTS_FILES = $(FLOW_COMMON) flow/cts.tcl
ROUTE_FILES = $(FLOW_COMMON) flow/route.tcl
ECO_FILES = $(FLOW_COMMON) flow/eco.tcl flow/endpoint_class.tcl flow/extract.tcl
GDS_FILES = flow/gds.py tools/tools.mk

export FLOW_NETLIST := $(BUILD)/synth.v
export FLOW_SDC := constraints/func.sdc
export FLOW_SHIFT_SDC := constraints/shift.sdc
export FLOW_OUT := $(BUILD)

.PHONY: port-registers gate-trees dac-trace hold-paths gate-open drill timing-correlation power power-cts power-stages all synth floorplan place cts route eco gds picture units-picture views hold-buffers place-checks floorplan-check equiv early function mutants check signoff own-checks drc-extra clean FORCE

all: check

# hash_inputs: $(1) hash file, $(2) input files, $(3) words that also count
define hash_inputs
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Synthesis
$(BUILD)/synth.hash: FORCE
	$(call hash_inputs,$@,$(DESIGN) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),$(TOOL_VERSIONS))

$(BUILD)/synth.v: $(BUILD)/synth.hash
	printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl.f
	$(call synthesize,$(BUILD)/rtl.f,constraints/func.sdc,$(BUILD))

synth: $(BUILD)/synth.v

# Floorplan: macros, pins, grid, taps and the scan swap
$(BUILD)/floorplan.hash: $(BUILD)/synth.v FORCE
	$(call hash_inputs,$@,$(BUILD)/synth.v $(FLOORPLAN_FILES) $(CONSTRAINTS),$(TOOL_VERSIONS))

$(BUILD)/2_floorplan.def $(BUILD)/2_floorplan.odb &: $(BUILD)/floorplan.hash
	$(call layout,flow/floorplan.tcl,$(BUILD)/2_floorplan.log)

floorplan: $(BUILD)/2_floorplan.def

# Global placement and scan stitching
$(BUILD)/place.hash: $(BUILD)/2_floorplan.def FORCE
	$(call hash_inputs,$@,$(BUILD)/2_floorplan.def $(PLACE_FILES) $(CONSTRAINTS),$(TOOL_VERSIONS))

$(BUILD)/3_place.def $(BUILD)/3_place.v &: $(BUILD)/place.hash
	$(call layout,flow/place.tcl,$(BUILD)/3_place.log)

place: $(BUILD)/3_place.def

# Clock trees, then setup and hold repair in both modes at both corners
$(BUILD)/cts.hash: $(BUILD)/3_place.def FORCE
	$(call hash_inputs,$@,$(BUILD)/3_place.def $(CTS_FILES) $(CONSTRAINTS),$(TOOL_VERSIONS))

$(BUILD)/4_cts.def $(BUILD)/4_cts.odb $(BUILD)/4_cts.v &: $(BUILD)/cts.hash
	$(call layout,flow/cts.tcl,$(BUILD)/4_cts.log)

cts: $(BUILD)/4_cts.def

# Global and detailed routing, antenna repair and fill cells
$(BUILD)/route.hash: $(BUILD)/4_cts.def FORCE
	$(call hash_inputs,$@,$(BUILD)/4_cts.def $(ROUTE_FILES) $(CONSTRAINTS),$(TOOL_VERSIONS))

$(BUILD)/5_route.def $(BUILD)/5_route.odb $(BUILD)/5_route.v &: $(BUILD)/route.hash
	$(call layout,flow/route.tcl,$(BUILD)/5_route.log)

route: $(BUILD)/5_route.def

# Timing ECO on sign-off's parasitics of the routed layout: repairs what fails,
# routes again what it touched, and writes the final layout
$(BUILD)/eco.hash: $(BUILD)/5_route.def FORCE
	$(call hash_inputs,$@,$(BUILD)/5_route.def $(ECO_FILES) $(CONSTRAINTS),$(TOOL_VERSIONS))

$(BUILD)/6_final.def $(BUILD)/6_final.odb $(BUILD)/6_final.v &: $(BUILD)/eco.hash
	rm -rf $(BUILD)/eco_spef
	$(call extract,$(BUILD)/5_route.def,$(BUILD)/eco_spef,$(BUILD)/6_eco_spef.log)
	$(call layout,flow/eco.tcl,$(BUILD)/6_eco.log)

eco: $(BUILD)/6_final.def

# The final layout with the cells' layouts, as GDS
$(BUILD)/gds.hash: $(BUILD)/6_final.def FORCE
	$(call hash_inputs,$@,$(BUILD)/6_final.def $(GDS_FILES),$(GDS_VERSION))

$(BUILD)/6_final.gds: $(BUILD)/gds.hash
	$(call stream,$(BUILD)/6_final.def,$@,$(BUILD)/6_final_gds.log)

gds: $(BUILD)/6_final.gds

# Picture of the final layout
$(BUILD)/final.png: $(BUILD)/6_final.def flow/picture.tcl
	$(call picture,6_final,$@,$(BUILD)/final_png.log)

# The spare groups over the placement of the final layout
$(BUILD)/spares.png: $(BUILD)/6_final.def flow/spares_picture.py
	python3 flow/spares_picture.py $(BUILD)/6_final.def $@ $(GDS_LEFS)

picture: $(BUILD)/final.png $(BUILD)/spares.png

# The placement of the final layout coloured by top-level unit, and each unit's
# cells, area, centre and x range as a table
$(BUILD)/units.png $(BUILD)/units.txt &: $(BUILD)/6_final.def flow/units_picture.py
	python3 flow/units_picture.py $(BUILD)/6_final.def $(BUILD)/units.png $(GDS_LEFS) > $(BUILD)/units.txt \
	    || { cat $(BUILD)/units.txt; rm -f $(BUILD)/units.png $(BUILD)/units.txt; exit 1; }
	cat $(BUILD)/units.txt

units-picture: $(BUILD)/units.png

# Views for the top level from the routed layout: GDS, abstract, netlists, parasitics,
# constraints and timing models; then each is read back by the tool that uses it.
VIEW_FROM := $(BUILD)/6_final
VIEWS := $(BUILD)/views
VIEW_THREADS := 4
VIEW_MODES := func shift
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODELS := func_slow_1p08V_125C func_typ_1p20V_25C func_fast_1p32V_m40C shift_slow_1p08V_125C shift_fast_1p32V_m40C
VIEW_FILES := $(addprefix $(VIEWS)/txdfe,.gds .lef .v _pwr.v $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc) $(VIEW_MODELS:%=_%.lib))
VIEW_SCRIPTS = $(FLOW_COMMON) flow/extract.tcl $(sort $(wildcard flow/views*.tcl))
# TopMetal2, which the top routes over the block
VIEW_FREE_GDS_LAYER := 134

$(VIEWS)/views.hash: $(VIEW_FROM).def $(VIEW_FROM).gds FORCE
	$(call hash_inputs,$@,$(VIEW_FROM).odb $(VIEW_FROM).def $(VIEW_FROM).gds $(VIEW_SCRIPTS) $(CONSTRAINTS) /opt/signoff/sdc.tcl tools/tools.mk,$(TOOL_VERSIONS))

# Every view is removed first, so a run that stops leaves one missing at least
# and the next run starts again.
$(VIEW_FILES) $(VIEWS)/views.ok: export FLOW_VIEW_LAYOUT := $(VIEW_FROM)
$(VIEW_FILES) $(VIEWS)/views.ok: export FLOW_VIEWS := $(VIEWS)

$(VIEW_FILES) &: $(VIEWS)/views.hash
	rm -rf $(VIEW_FILES) $(VIEWS)/logs $(VIEWS)/views.ok
	mkdir -p $(VIEWS)/logs
	cp $(VIEW_FROM).gds $(VIEWS)/txdfe.gds
	$(call view_session,flow/views.tcl,$(VIEWS)/logs/views.log,)
	$(call extract,$(VIEW_FROM).def,$(VIEWS),$(VIEWS)/logs/spef.log)
	for mode in $(VIEW_MODES); do \
	    $(call view_session,flow/views_sdc.tcl,$(VIEWS)/logs/sdc_$$mode.log,VIEW_MODE=$$mode); \
	done
	for model in $(VIEW_MODELS); do \
	    $(call view_session,flow/views_lib.tcl,$(VIEWS)/logs/lib_$$model.log,VIEW_MODE=$${model%%_*} VIEW_CORNER=$${model#*_}); \
	done

$(VIEWS)/views.ok: $(VIEW_FILES) flow/pin_table.tsv scripts/pin_check.py scripts/pin_table.py
	rm -f $@
	$(call view_session,flow/views_check_layout.tcl,$(VIEWS)/logs/check_layout.log,)
	python3 scripts/pin_check.py $(VIEWS)/txdfe.lef $(VIEW_FROM).def
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    $(call view_session,flow/views_check_timing.tcl,$(VIEWS)/logs/check_timing_$${mode}_$$corner.log,VIEW_MODE=$$mode VIEW_CORNER=$$corner); \
	done; done
	for mode in $(VIEW_MODES); do \
	    $(call view_session,flow/views_check_lib.tcl,$(VIEWS)/logs/check_lib_$$mode.log,VIEW_MODE=$$mode); \
	done
	$(call read_gds_view,$(VIEWS)/txdfe.gds,$(VIEWS)/txdfe.lef,$(VIEW_FREE_GDS_LAYER))
	@grep -h 'FLW-0506' $(VIEWS)/logs/check_*.log | sed 's/^.*View /View /'
	touch $@

views: $(VIEWS)/views.ok

# Placed layout: unconstrained endpoints, names that match nothing, macros and supplies, in every mode
$(BUILD)/place_checks.hash: $(BUILD)/3_place.def FORCE
	$(call hash_inputs,$@,$(BUILD)/3_place.def flow/place_checks.tcl $(CONSTRAINTS),$(TOOL_VERSIONS))

$(BUILD)/place_checks.ok: $(BUILD)/place_checks.hash
	rm -f $@
	$(call check_placed,$(BUILD)/3_place.def,constraints/func.sdc,$(BUILD)/place_checks_func.log)
	$(call check_placed,$(BUILD)/3_place.def,constraints/shift.sdc,$(BUILD)/place_checks_shift.log)
	touch $@

place-checks: $(BUILD)/place_checks.ok

# Floorplan and scan targets on the placed layout, and the drivers of the macro inputs
floorplan-check: $(BUILD)/3_place.def
	$(call check_layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)
	python3 scripts/check_macro_drivers.py $(BUILD)/synth.v

# Equivalence of the last netlist with the RTL
$(BUILD)/equiv.hash: $(BUILD)/3_place.v FORCE
	$(call hash_inputs,$@,$(BUILD)/3_place.v $(DESIGN) $(RTL_FILES) $(EQUIV_FILES),$(TOOL_VERSIONS))

$(BUILD)/equiv.ok: $(BUILD)/equiv.hash
	rm -f $@
	$(call prove,$(BUILD)/3_place.v,$(BUILD)/equiv,$(BUILD)/synth_stages,$(RTL_FILES))
	touch $@

equiv: $(BUILD)/equiv.ok

# Sign-off of the constraints on the placed layout, both modes
$(BUILD)/early.hash: $(BUILD)/3_place.def FORCE
	$(call hash_inputs,$@,$(BUILD)/3_place.def $(CONSTRAINTS) $(wildcard signoff/*),)

$(BUILD)/early.ok: $(BUILD)/early.hash
	rm -f $@
	signoff run $(SIGNOFF) --early $(BUILD)/3_place.def --out build/signoff/early
	touch $@

early: $(BUILD)/early.ok

# Sources, bench and lock
function:
	signoff run $(SIGNOFF) --only lock,design,bench --out build/signoff/function

# Coverage of the RTL and the benches against injected faults; last in CI, as it takes minutes
mutants:
	signoff run $(SIGNOFF) --only coverage,mutants --out build/signoff/mutants

# The CI set
check: function $(BUILD)/place_checks.ok floorplan-check $(BUILD)/equiv.ok $(BUILD)/early.ok mutants

# Every stage to GDS, then every check of the sign-off, the own checks and
# the hand-off views
signoff: $(BUILD)/6_final.gds
	@status=0; \
	signoff run $(SIGNOFF) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# What sign-off does not measure, on the routed layout: scan shift, reset from X,
# latencies, utilization, the pins against the pin table, the metal revision's tie
# nets and the power ratios (on sign-off's typical parasitics).
# Every script runs; any failure or script that can't run fails the target.
OWN_SPEF := build/signoff/txdfe/parasitics/typ_1p20V_25C.spef

own-checks: $(BUILD)/6_final.gds
	@status=0; \
	for check in scan_shift reset_xcheck latency_check; do \
	    NETSIM='$(NETSIM)' python3 scripts/$$check.py || status=1; done; \
	python3 scripts/utilization.py || status=1; \
	python3 scripts/pin_check.py $(BUILD)/6_final.def || status=1; \
	$(MAKE) port-registers || status=1; \
	python3 scripts/metal_revision_table.py $(BUILD)/6_final.def --out $(BUILD)/metal_revision.txt || status=1; \
	$(MAKE) hold-buffers || status=1; \
	$(MAKE) power || status=1; \
	exit $$status

# The three power states on zero-delay and timed activity of the routed layout (the
# targets judged on the timed figures), then where each state's power goes
POWER_OUT := $(BUILD)/power
# Further options of scripts/power.py, such as --keep-traces for make power-stages
POWER_OPTIONS :=

power: $(BUILD)/6_final.gds
	@status=0; \
	$(call timed_power,$(BUILD)/6_final.def,$(OWN_SPEF),$(POWER_OUT),$(POWER_OPTIONS)) || status=1; \
	python3 scripts/power_breakdown.py --netlist $(POWER_OUT)/route/netlist.v --def $(BUILD)/6_final.def \
	    --zero $(POWER_OUT)/route/zero --timed $(POWER_OUT)/route/timed --out $(POWER_OUT)/breakdown || status=1; \
	exit $$status

# The same on the clock-tree layout, its wires estimated from the placement, to judge a
# change to the tree or the logic before routing
POWER_CTS_OUT := $(BUILD)/power_cts

power-cts: $(BUILD)/4_cts.def
	@status=0; \
	$(call timed_power,$(BUILD)/4_cts.def,'',$(POWER_CTS_OUT),--stage cts $(POWER_OPTIONS)) || status=1; \
	python3 scripts/power_breakdown.py --netlist $(POWER_CTS_OUT)/cts/netlist.v --def $(BUILD)/4_cts.def \
	    --zero $(POWER_CTS_OUT)/cts/zero --timed $(POWER_CTS_OUT)/cts/timed --out $(POWER_CTS_OUT)/breakdown || status=1; \
	exit $$status

# The energy detector's power by stage in every state, and the listen window's net toggles
# with and without delays, from the runs of make power (STAGES_OF=route) or make power-cts
# (STAGES_OF=cts); their zero-delay traces must be kept (POWER_OPTIONS=--keep-traces)
ENERGY_STAGES := --stages u_energy --stage decimator=u_decim --stage phasor=u_phasor \
    --stage 'mixer=hold_*,u_phase1_gate' --stage CIC=u_cic --stage 'channel filter=u_chfir' \
    --stage 'window=mode,count,done,energy_sum,busy,energy_value,u_window_gate,u_sum_gate,u_result_gate' \
    --stage 'control=run_q,phase,u_run_gate'
STAGES_OF := route
STAGES_OUT = $(if $(filter cts,$(STAGES_OF)),$(POWER_CTS_OUT),$(POWER_OUT))
STAGES_RUN = $(STAGES_OUT)/$(STAGES_OF)
STAGES_DEF = $(if $(filter cts,$(STAGES_OF)),$(BUILD)/4_cts.def,$(BUILD)/6_final.def)

power-stages:
	python3 scripts/power_breakdown.py --netlist $(STAGES_RUN)/netlist.v --def $(STAGES_DEF) \
	    --zero $(STAGES_RUN)/zero --timed $(STAGES_RUN)/timed $(ENERGY_STAGES) \
	    --net-toggles listen $(STAGES_RUN)/zero/listen.vcd $(STAGES_RUN)/timed/listen.nets.saif \
	    --out $(STAGES_OUT)/stages

# Hold buffers of the routed layout by endpoint class, on sign-off's parasitics
hold-buffers: $(BUILD)/6_final.def
	SPEF_DIR=build/signoff/txdfe/parasitics $(call check_layout,scripts/hold_buffers.tcl,$(BUILD)/hold_buffers.log)
	cat $(BUILD)/hold_buffers.txt

# The DAC outputs' setup paths piece by piece at the slow corner, on sign-off's parasitics
dac-trace: $(BUILD)/6_final.def
	TRACE_DEF=$(BUILD)/6_final.def TRACE_SPEF_DIR=build/signoff/txdfe/parasitics TRACE_OUT=$(BUILD)/dac_trace.txt \
	    $(call check_layout,scripts/dac_trace.tcl,$(BUILD)/dac_trace.log)
	sed -n '/^Ports by setup slack/,/^$$/p' $(BUILD)/dac_trace.txt

# Every port register of the dsp_clk interfaces within 100 um of its pin, with the
# table of every interface's port registers and buffers
CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

port-registers: $(BUILD)/6_final.def
	python3 scripts/port_registers.py $(BUILD)/6_final.def --liberty $(CELL_LIBERTY) --check \
	    --pulls DAC --out $(BUILD)/port_registers.txt

# Each clock gate's subtree of the mask filter: sinks' spread, tree cells and wire, and the
# flops set apart from their gate's other sinks
gate-trees: $(BUILD)/6_final.def
	python3 scripts/gate_trees.py $(BUILD)/6_final.def --liberty $(CELL_LIBERTY) \
	    $(if $(wildcard $(POWER_OUT)/route/zero/workload.instances.json),--power $(POWER_OUT)/route/zero/workload.instances.json) \
	    > $(BUILD)/gate_trees.txt || { cat $(BUILD)/gate_trees.txt; exit 1; }
	sed -n '1,/^total/p' $(BUILD)/gate_trees.txt | grep -v '^clockgate\|^spare'

# Register-to-register hold buffers by the units of the flops that launch and capture
hold-paths: $(BUILD)/6_final.def
	python3 scripts/hold_paths.py $(BUILD)/6_final.def --out $(BUILD)/hold_paths.txt
	cat $(BUILD)/hold_paths.txt

# Open share of the cycles of each clock gate on dsp_clk in the power states, from
# the timed runs of make power
gate-open:
	python3 scripts/gate_open.py $(POWER_OUT)/route/netlist.v --liberty $(word 1,$(SLOW_LIBS)) --root dsp_clk \
	    --state full $(POWER_OUT)/route/timed/workload.nets.saif --state cw $(POWER_OUT)/route/timed/cw.nets.saif \
	    --state listen $(POWER_OUT)/route/timed/listen.nets.saif > $(BUILD)/gate_open.txt
	cat $(BUILD)/gate_open.txt

# The flow's final timing of the layout against sign-off's, worst 100 setup and
# hold endpoints of each mode and corner; needs a sign-off run on the same layout
CORRELATION := $(BUILD)/correlation

timing-correlation: $(BUILD)/6_final.odb
	rm -rf $(CORRELATION)
	$(call correlate_timing,$(BUILD)/6_final.odb,build/signoff/txdfe/parasitics,$(CORRELATION))
	python3 scripts/timing_correlation.py $(CORRELATION) build/signoff/txdfe --joined $(CORRELATION)/joined.tsv | tee $(CORRELATION)/table.txt

# Metal revision drill on the final layout, in its own folder: a metal-only
# change that flips ID[0] by moving its load from the tie-low cell to the
# tie-high one beside it, then a second change on that result that moves it
# back. Each is proved equal to a synthesis of its own RTL (the copy with
# eco/drill_id0.patch, then the sources), its netlist runs the bench's ID
# runs, and its wiring is compared with the final layout's. It is not a
# release.
DRILL := build/drill
DRILL_SRC := $(DRILL)/src
DRILL_SIGNOFF := signoff/txdfe_drill.toml
DRILL_RUNS := tables lbt_last
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
DRILL_COPIED = $(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(wildcard model/*.py tests/*.py tests/cases/*)

$(DRILL)/src.hash: FORCE
	$(call hash_inputs,$@,eco/drill_id0.patch scripts/design_copy.py $(DRILL_COPIED),$(DRILL_RUNS))

# The flipped copy's description names the copy's files and vectors, and its
# bench runs expect metal revision 1; the flipped-back one is the sources'
$(DRILL)/flip/design.json $(DRILL)/back/design.json &: $(DRILL)/src.hash
	rm -rf $(DRILL_SRC) $(DRILL)/flip $(DRILL)/back
	mkdir -p $(DRILL_SRC) $(DRILL)/flip $(DRILL)/back
	cp --parents $(DRILL_COPIED) $(DRILL_SRC)/
	patch -p1 -s -d $(DRILL_SRC) < eco/drill_id0.patch
	python3 scripts/design_copy.py $(DESIGN) $(DRILL)/flip/design.json --prefix $(DRILL_SRC)/ --runs $(DRILL_RUNS) --plusargs +metal_revision=01
	python3 scripts/design_copy.py $(DESIGN) $(DRILL)/back/design.json --runs $(DRILL_RUNS)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DRILL)/flip/design.json > $(DRILL)/rtl.f

$(DRILL)/synth.hash: $(DRILL)/flip/design.json FORCE
	$(call hash_inputs,$@,$(DRILL)/rtl.f $$(cat $(DRILL)/rtl.f) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),$(TOOL_VERSIONS))

$(DRILL)/synth.v: $(DRILL)/synth.hash
	$(call synthesize,$(DRILL)/rtl.f,constraints/func.sdc,$(DRILL))

# The two metal-only changes: $(1) stage, $(2) database it starts from, $(3) change list
METAL_ECO_FILES = $(FLOW_COMMON) flow/metal_eco_cones.tcl flow/metal_eco.tcl

define metal_change
$(DRILL)/$(1).hash: $(2).def FORCE
	$$(call hash_inputs,$$@,$(2).def $(3) $(METAL_ECO_FILES) $(CONSTRAINTS),$(TOOL_VERSIONS))

$(DRILL)/$(1).def $(DRILL)/$(1).odb $(DRILL)/$(1).v &: $(DRILL)/$(1).hash
	rm -f $(DRILL)/$(1).*
	FLOW_OUT=$(DRILL) FLOW_ECO_BASE=$(2).odb FLOW_ECO_CHANGE=$(3) FLOW_ECO_STAGE=$(1) \
	    $$(call layout,flow/metal_eco.tcl,$(DRILL)/$(1).log)
endef
$(eval $(call metal_change,7_id0_flip,$(BUILD)/6_final,eco/drill_id0_flip.tcl))
$(eval $(call metal_change,7_id0_back,$(DRILL)/7_id0_flip,eco/drill_id0_back.tcl))

# Equivalence, the ID runs on the netlists and [frozen], then the nets whose
# wiring differs from the final layout's, by DEF
drill: $(DRILL)/7_id0_back.def $(DRILL)/synth.v $(DRILL)/back/design.json
	@status=0; \
	signoff run $(DRILL_SIGNOFF) --only equiv,gatesim,frozen --out build/signoff/drill_flip || status=1; \
	signoff run $(DRILL_SIGNOFF) -D stage=7_id0_back -D design=$(DRILL)/back/design.json -D synth=$(BUILD)/synth.v \
	    -D start=$(DRILL)/7_id0_flip.def \
	    --only equiv,gatesim,frozen --out build/signoff/drill_back || status=1; \
	for stage in 7_id0_flip 7_id0_back; do \
	    python3 scripts/def_wiring_diff.py $(BUILD)/6_final.def $(DRILL)/$$stage.def > $(DRILL)/$${stage}_wiring.txt || status=1; \
	    cat $(DRILL)/$${stage}_wiring.txt; \
	done; \
	exit $$status

# The kit's extra-rule DRC decks, which the sign-off configuration leaves out at
# this size: the configuration with them on and eight times the time-outs
# (about two hours on one core a deck); outside CI and make signoff
drc-extra: $(BUILD)/6_final.gds
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1a patience = 8' $(SIGNOFF) > build/txdfe_extra_rules.toml
	grep -q '^extra_rules = true$$' build/txdfe_extra_rules.toml
	signoff run build/txdfe_extra_rules.toml --only drc --out build/signoff/drc_extra

clean:
	rm -rf $(BUILD) $(DRILL) build/signoff

FORCE:
