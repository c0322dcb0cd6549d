# txdfe flow: synthesis, floorplan, placement, clock tree, routing, GDS, equivalence and sign-off.
# A stage runs again when the content of its inputs changes: each writes a hash file
# that is replaced only when the hash differs, and the stage depends on that file.

BUILD := build/txdfe
SIGNOFF := signoff/txdfe.toml
DESIGN := design.json
# Metal-only change eco1 on the final layout of release 1.1
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/eco1.patch
ECO1_SIGNOFF := signoff/txdfe_eco1.toml
ECO1_STAGE := 7_eco1

include tools/tools.mk

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
CONSTRAINTS = $(sort $(wildcard constraints/*))
# The scripts of each layout stage; a stage runs again when its own scripts change
FLOW_COMMON = flow/settings.tcl flow/common.tcl
FLOORPLAN_FILES = $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_FILES = $(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl
CTS_FILES = $(FLOW_COMMON) flow/cts.tcl
ROUTE_FILES = $(FLOW_COMMON) flow/route.tcl
ECO_FILES = $(FLOW_COMMON) flow/eco.tcl flow/endpoint_class.tcl flow/extract.tcl
GDS_FILES = flow/gds.py tools/tools.mk

export FLOW_NETLIST := $(BUILD)/synth.v
export FLOW_SDC := constraints/func.sdc
export FLOW_SHIFT_SDC := constraints/shift.sdc
export FLOW_OUT := $(BUILD)

.PHONY: eco1-on-base eco1 eco1-src eco1-synth eco1-own-checks eco1-compare function-eco1 all synth floorplan place cts route eco gds picture views hold-buffers place-checks floorplan-check equiv early function mutants check signoff own-checks drc-extra clean FORCE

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

# Views for the top level from the routed layout: GDS, abstract, netlists, parasitics,
# constraints and timing models; then each is read back by the tool that uses it.
# The hand-off is release 1.2, the layout of change eco1; those of release 1.1 come
# from 'make views VIEW_FROM=build/txdfe/6_final VIEWS=build/txdfe/views'.
VIEW_FROM := $(ECO1)/$(ECO1_STAGE)
VIEWS := $(ECO1)/views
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

$(VIEWS)/views.ok: $(VIEW_FILES)
	rm -f $@
	$(call view_session,flow/views_check_layout.tcl,$(VIEWS)/logs/check_layout.log,)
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

# Sources, bench and lock of the change eco1, on its patched copy
function-eco1: $(ECO1_SRC)/design.json
	signoff run $(ECO1_SIGNOFF) --only lock,design,bench --out build/signoff/function_eco1

# Coverage of the RTL and the benches against injected faults; last in CI, as it takes minutes
mutants:
	signoff run $(SIGNOFF) --only coverage,mutants --out build/signoff/mutants

# The CI set
check: function function-eco1 $(BUILD)/place_checks.ok floorplan-check $(BUILD)/equiv.ok $(BUILD)/early.ok mutants

# Every stage to GDS, the base's and the change's, then every check of the
# sign-off on both layouts, the own checks and the hand-off views of the change
signoff: $(BUILD)/6_final.gds $(ECO1)/$(ECO1_STAGE).gds $(ECO1)/timing.ok
	@status=0; \
	signoff run $(SIGNOFF) || status=1; \
	signoff run $(ECO1_SIGNOFF) || status=1; \
	$(MAKE) eco1-own-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# What sign-off does not measure, on the routed layout: scan shift, reset from X,
# latencies, utilization and the power ratios (on sign-off's typical parasitics).
# Every script runs; any failure or script that can't run fails the target.
OWN_SPEF := build/signoff/txdfe/parasitics/typ_1p20V_25C.spef

own-checks: $(BUILD)/6_final.gds
	@status=0; \
	for check in scan_shift reset_xcheck latency_check; do \
	    NETSIM='$(NETSIM)' python3 scripts/$$check.py || status=1; done; \
	python3 scripts/utilization.py || status=1; \
	$(MAKE) hold-buffers || status=1; \
	$(POWER_TOOLS) python3 scripts/power.py --stage route --def $(BUILD)/6_final.def --spef $(OWN_SPEF) || status=1; \
	exit $$status

# The own checks on the layout of the change, on its sign-off's parasitics, with
# the patched bench; the group whose spare clock gate the change opens
ECO1_OWN_SPEF := build/signoff/txdfe_eco1/parasitics/typ_1p20V_25C.spef
ECO1_OPENED := spare_g23

eco1-own-checks: $(ECO1)/$(ECO1_STAGE).gds $(ECO1_SRC)/design.json
	@status=0; \
	for check in scan_shift reset_xcheck latency_check; do \
	    NETSIM='$(NETSIM)' python3 scripts/$$check.py --netlist $(ECO1)/$(ECO1_STAGE).v --out $(ECO1)/own/$$check || status=1; done; \
	python3 scripts/utilization.py --def $(ECO1)/$(ECO1_STAGE).def || status=1; \
	$(POWER_TOOLS) python3 scripts/power.py --stage route --def $(ECO1)/$(ECO1_STAGE).def --spef $(ECO1_OWN_SPEF) \
	    --bench $(ECO1_SRC)/tb/txdfe_tb.sv --out $(ECO1)/power --opened-spare-gates $(ECO1_OPENED) || status=1; \
	exit $$status

# Hold buffers of the routed layout by endpoint class, on sign-off's parasitics
hold-buffers: $(BUILD)/6_final.def
	SPEF_DIR=build/signoff/txdfe/parasitics $(call check_layout,scripts/hold_buffers.tcl,$(BUILD)/hold_buffers.log)
	cat $(BUILD)/hold_buffers.txt

# Change eco1. The base's sources stay as they are: the change's RTL, model,
# bench and vectors are a patch applied to a copy, which is synthesized with the
# base's script, and the change itself is a stage on the base's final database
# that uses spare cells only.
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
ECO1_COPIED = $(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(wildcard model/*.py tests/*.py tests/cases/* tests/unit/*/*)

$(ECO1)/src.hash: FORCE
	$(call hash_inputs,$@,$(ECO1_PATCH) $(ECO1_COPIED),)

# The copy's design description names the copy's files, and each bench run
# reads the copy's vectors (+cases).
$(ECO1_SRC)/design.json: $(ECO1)/src.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	python3 -c 'import json, sys; path, prefix = sys.argv[1:3]; design = json.load(open(path)); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	  design["bench"]["plusargs"] = [run + " +cases=" + prefix + "tests/cases" for run in design["bench"]["plusargs"]]; \
	  json.dump(design, open(path, "w"), indent=2)' $@ $(ECO1_SRC)/
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $@ > $(ECO1)/rtl.f

eco1-src: $(ECO1_SRC)/design.json

$(ECO1)/synth.hash: $(ECO1_SRC)/design.json FORCE
	$(call hash_inputs,$@,$(ECO1)/rtl.f $$(cat $(ECO1)/rtl.f) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),$(TOOL_VERSIONS))

$(ECO1)/synth.v: $(ECO1)/synth.hash
	$(call synthesize,$(ECO1)/rtl.f,constraints/func.sdc,$(ECO1))

eco1-synth: $(ECO1)/synth.v

# The metal-only stage on the base's final database, then the base's
# extraction and a timing check of every mode and corner without repair
ECO1_FILES = $(FLOW_COMMON) flow/metal_eco_cones.tcl flow/metal_eco.tcl eco/eco1.tcl
ECO1_TIMING_FILES = $(FLOW_COMMON) flow/extract.tcl flow/metal_eco_timing.tcl flow/endpoint_class.tcl
ECO1_LAYOUT := $(addprefix $(ECO1)/$(ECO1_STAGE),.def .odb .v)

$(ECO1)/eco1.hash: $(BUILD)/6_final.def $(ECO1)/synth.v FORCE
	$(call hash_inputs,$@,$(BUILD)/6_final.def $(ECO1)/synth.v $(ECO1_FILES) $(CONSTRAINTS),$(TOOL_VERSIONS))

$(ECO1_LAYOUT): export FLOW_OUT := $(ECO1)
$(ECO1_LAYOUT): export FLOW_ECO_CHANGE := eco/eco1.tcl
$(ECO1_LAYOUT): export FLOW_ECO_NETLIST := $(ECO1)/synth.v
$(ECO1_LAYOUT): export FLOW_ECO_CONES := $(ECO1)/eco1_cones.tcl
$(ECO1_LAYOUT): export FLOW_ECO_BASE := $(BUILD)/6_final.odb
$(ECO1_LAYOUT): export FLOW_ECO_STAGE := $(ECO1_STAGE)
$(ECO1_LAYOUT) &: $(ECO1)/eco1.hash
	rm -f $(ECO1)/$(ECO1_STAGE).*
	$(call layout,flow/metal_eco_cones.tcl,$(ECO1)/eco1_cones.log)
	$(call layout,flow/metal_eco.tcl,$(ECO1)/$(ECO1_STAGE).log)

$(ECO1)/timing.hash: $(ECO1)/$(ECO1_STAGE).def FORCE
	$(call hash_inputs,$@,$(ECO1)/$(ECO1_STAGE).def $(ECO1_TIMING_FILES) $(CONSTRAINTS),$(TOOL_VERSIONS))

$(ECO1)/timing.ok: export FLOW_OUT := $(ECO1)
$(ECO1)/timing.ok: $(ECO1)/timing.hash
	rm -rf $@ $(ECO1)/spef
	$(call extract,$(ECO1)/$(ECO1_STAGE).def,$(ECO1)/spef,$(ECO1)/spef.log)
	FLOW_ECO_STAGE=$(ECO1_STAGE) FLOW_ECO_SPEF=$(ECO1)/spef $(call layout,flow/metal_eco_timing.tcl,$(ECO1)/timing.log)
	touch $@

$(ECO1)/gds.hash: $(ECO1)/$(ECO1_STAGE).def FORCE
	$(call hash_inputs,$@,$(ECO1)/$(ECO1_STAGE).def $(GDS_FILES),$(GDS_VERSION))

$(ECO1)/$(ECO1_STAGE).gds: $(ECO1)/gds.hash
	$(call stream,$(ECO1)/$(ECO1_STAGE).def,$@,$(ECO1)/$(ECO1_STAGE)_gds.log)

eco1: $(ECO1)/timing.ok $(ECO1)/$(ECO1_STAGE).gds

# The change's bench on release 1.1's netlists, synthesized and final: its new
# tests must fail there. The target passes only when the gate-level runs fail.
eco1-on-base: $(BUILD)/6_final.gds $(ECO1_SRC)/design.json
	sed -e 's#^synth = .*#synth = "$(BUILD)/synth.v"#' -e 's#^def = .*#def = "$(BUILD)/6_final.def"#' \
	    -e 's#^gds = .*#gds = "$(BUILD)/6_final.gds"#' $(ECO1_SIGNOFF) > build/txdfe_eco1_on_base.toml
	signoff run build/txdfe_eco1_on_base.toml --only gatesim --out build/signoff/eco1_on_base | tee build/eco1_on_base.log
	grep -q '^FAIL  gatesim' build/eco1_on_base.log

# The change against release 1.1: the masks that differ, layer by layer, the
# abstracts, and a picture of the rewired spares
ECO1_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

eco1-compare: $(BUILD)/6_final.gds $(ECO1)/$(ECO1_STAGE).gds
	python3 scripts/gds_layers.py $(BUILD)/6_final.gds $(ECO1)/$(ECO1_STAGE).gds $(ECO1_LAYER_PROPERTIES) $(ECO1)/gds_layers.txt
	python3 flow/eco_picture.py $(ECO1)/$(ECO1_STAGE).def $(ECO1)/$(ECO1_STAGE)_changes.txt $(ECO1)/eco1.png $(GDS_LEFS)
	$(MAKE) views
	$(MAKE) views VIEW_FROM=$(BUILD)/6_final VIEWS=$(BUILD)/views
	diff $(BUILD)/views/txdfe.lef $(VIEWS)/txdfe.lef > $(ECO1)/lef_diff.txt && echo "LEF of release 1.2 equals release 1.1's" || \
	    { test $$? -eq 1 && echo "LEF differences in $(ECO1)/lef_diff.txt:" && cat $(ECO1)/lef_diff.txt; }

# The kit's extra-rule DRC decks, which the sign-off configuration leaves out at
# this size: the change's configuration with them on and eight times the time-outs
# (about two hours on one core a deck), on the GDS of release 1.2; outside CI and
# make signoff
drc-extra: $(ECO1)/$(ECO1_STAGE).gds $(ECO1_SRC)/design.json
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1a patience = 8' $(ECO1_SIGNOFF) > build/txdfe_eco1_extra_rules.toml
	grep -q '^extra_rules = true$$' build/txdfe_eco1_extra_rules.toml
	signoff run build/txdfe_eco1_extra_rules.toml --only drc --out build/signoff/drc_extra_eco1

clean:
	rm -rf $(BUILD) $(ECO1) build/signoff

FORCE:
