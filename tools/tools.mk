# Tool commands of the flow, included by the Makefile

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Versions, part of every stage's input hash
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1; laypnr --version 2>/dev/null | head -1; eqcheck --version 2>/dev/null | head -1)
GDS_VERSION := $(shell klayout -v 2>/dev/null | head -1)

# Synthesis: $(1) file list, $(2) SDC, $(3) output folder
define synthesize
	gatesyn tools/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-6]\]|^Warning' $(3)/synth.log || true
	awk '$$NF == "cells" && !total { total = $$1 } $$3 ~ /^RM_/ { macros += $$1 } $$3 ~ /^sg13g2_(buf|tie)/ { aside += $$1 } \
	     END { print "synth_cells", total - macros; print "logic_cells", total - macros - aside; print "macros", macros }' \
	    $(3)/synth_cells.txt > $(3)/synth_counts.txt
	grep -E '^(registers|area|worst slack) ' $(3)/synth.log >> $(3)/synth_counts.txt
endef

# The ECO stage's hold repair pads only the ends that miss its margin; by default the
# layout tool also pads ends that meet it narrowly (158 buffers against 1 and 7 resized
# cells on the layout of release 1.0)
export FLOW_ECO_HOLD_OPTIONS := -hold_missed_only

# Layout stage: $(1) script, $(2) log
define layout
	laypnr -exit -no_init -threads 8 -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# A check script on the layout: $(1) script, $(2) log
define check_layout
	laypnr -exit -no_init -log $(2) $(1) > /dev/null 2>&1 || { grep -E 'FAIL|Error' $(2); exit 1; }
endef

# Placement checks for one mode: $(1) placed DEF, $(2) SDC, $(3) log.
# A name in the SDC that matches nothing is only a warning in the timer, so the log is searched for it.
define check_placed
	PLACED_DEF=$(1) CHECK_SDC=$(2) laypnr -exit -no_init -log $(3) flow/place_checks.tcl > /dev/null 2>&1 || { grep -E 'CHECK|Error' $(3); exit 1; }
	! grep -E '\[WARNING STA-(0349|0350|0351|0352|0471)\]|does nothing' $(3)
endef

EQUIV_FILES := tools/eqcheck_job.py tools/tools.mk

# Equivalence of the placed netlist with the RTL: $(1) netlist, $(2) run folder, $(3) stages of synthesis, $(4) RTL files.
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the resolved folder on in/.
define prove
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top txdfe $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	if [ -d $(3) ]; then cp -r $(3) $(2)/in/st; fi
	python3 tools/eqcheck_job.py $(1) $(2) $(KIT_REF)
	cd $$(realpath $(2)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -i verdict eqcheck.log; exit $$status; }
endef

# GDS of a routed DEF: $(1) DEF, $(2) GDS, $(3) log.
# The kit's layer map puts the DEF's wires, vias and pins on their GDS layers;
# the SRAMs' bit-cell frames have no layout of their own.
GDS_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
GDS_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
GDS_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

define stream
	klayout -zz -r flow/gds.py -rd source=$(1) -rd out=$(2) -rd top=txdfe -rd map=$(GDS_MAP) \
	    -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' > $(3) 2>&1 || { tail -20 $(3); rm -f $(2); exit 1; }
endef

# Picture of a stage's DEF: $(1) stage, $(2) PNG, $(3) log. laypnr draws none.
define picture
	FLOW_STAGE=$(1) FLOW_PICTURE=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -log $(3) flow/picture.tcl > /dev/null 2>&1 || { tail -20 $(3); exit 1; }
endef

# A session that writes or reads back views of the routed block: $(1) script, $(2) log,
# $(3) settings for the script (NAME=VALUE ...)
define view_session
	$(3) FLOW_THREADS=$(VIEW_THREADS) laypnr -exit -no_init -threads $(VIEW_THREADS) -log $(2) $(1) > /dev/null 2>&1 || { grep -E 'CHECK FAIL|ERROR|^Error' $(2) || tail -20 $(2); exit 1; }
endef

# Parasitics of a routed DEF by OpenROAD's extractor, whose files equal sign-off's
# (the layout tool's own gives about 5% more capacitance): $(1) DEF, $(2) folder for
# the SPEF files, $(3) log
EXTRACT_THREADS := 8
define extract
	EXTRACT_DEF=$(1) EXTRACT_DIR=$(2) openroad -exit -no_splash -no_init -threads $(EXTRACT_THREADS) -log $(3) flow/extract.tcl > /dev/null 2>&1 || { tail -20 $(3); exit 1; }
endef

# The GDS view as KLayout reads it: $(1) GDS, $(2) abstract, whose macro name and SIZE
# the top cell must match, $(3) GDS layer number that must hold no shape
define read_gds_view
	@python3 -c 'import re, sys, klayout.db as db; \
	  gds, lef, free = sys.argv[1:4]; \
	  name, width, height = re.search(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", open(lef).read(), re.S).groups(); \
	  layout = db.Layout(); layout.read(gds); top = layout.top_cell(); box = top.bbox(); outline = (0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu)); \
	  shapes = sum(1 for index in layout.layer_indexes() if layout.get_info(index).layer == int(free) for shape in top.begin_shapes_rec(index).each()); \
	  print("View %s: top cell %s, %d cells, outline %.2f x %.2f um, %d shapes on GDS layer %s" % (gds.split("/")[-1], top.name, layout.cells(), box.width() * layout.dbu, box.height() * layout.dbu, shapes, free)); \
	  sys.exit(0 if (top.name, (box.left, box.bottom, box.right, box.top), shapes) == (name, outline, 0) else "CHECK FAIL: %s differs from %s" % (gds, lef))' $(1) $(2) $(3)
endef

# Own checks on the routed netlist: four-state simulation from X with the kit's cell
# and SRAM models, timing off. The scripts take it from NETSIM.
NETSIM := poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps

# Power on the routed layout: simulator, power tool and cell-model writer of scripts/power.py
POWER_TOOLS := POWER_VERILATE='poppy verilate' POWER_OPENROAD='openroad -exit -no_init' POWER_YOSYS='yosys -q'

# Timing correlation
# The ECO stage's final timing of a layout, one corner a session as sign-off times it:
# $(1) DEF or ODB, $(2) folder of its SPEF files, $(3) output folder for the TSV files and logs
CORRELATION_THREADS := 4
define correlate_timing
	mkdir -p $(3)
	for corner in slow typ fast; do \
	    CORR_LAYOUT=$(1) CORR_SPEF=$(2) CORR_OUT=$(3) CORR_CORNERS=$$corner FLOW_THREADS=$(CORRELATION_THREADS) \
	        laypnr -exit -no_init -threads $(CORRELATION_THREADS) -log $(3)/timing_$$corner.log flow/timing_correlation.tcl > /dev/null 2>&1 \
	        || { tail -20 $(3)/timing_$$corner.log; exit 1; }; \
	done
endef

# Timed power runs
# SDF writer and timed simulator of scripts/power.py --timed. The script fills in the
# simulator's fields {files}, {top}, {scope}, {sdf} and {violations}. Notifiers rest, so
# a timing-check violation goes into the tab-separated report {violations} and leaves no X.
# A second run of each state writes the nets' activity (SAIF, toggle counts with the
# glitches) from {from} and ends at {to}, in ps; the bench writes no file itself.
POWER_TIMED_THREADS := 4
POWER_TIMED_SIM := poppy sim -f {files} --top {top} --timescale 1ns/1ps -sdf max:{scope}={sdf} -sdf_mtm max \
    +no_notifier -tchk_report {violations} --threads 2
POWER_TIMED_ACTIVITY := --activity {activity} --activity-scope {scope} --activity-from {from} -timeout {to}
# By default the SDF writer gives the arcs that timing does not use a delay of zero:
# 11,023 on release 1.1, reset to Q, the scan chains and the spare cells.
export FLOW_SDF_OPTIONS := -compute_unused_arcs
POWER_TIMED_TOOLS := $(POWER_TOOLS) POWER_TIMER='laypnr -exit -no_init -threads $(POWER_TIMED_THREADS)' \
    POWER_TIMED_SIM='$(POWER_TIMED_SIM)' POWER_TIMED_ACTIVITY='$(POWER_TIMED_ACTIVITY)' \
    FLOW_SDF_OPTIONS='$(FLOW_SDF_OPTIONS)'

# Power on zero-delay and timed activity of the routed layout: $(1) DEF, $(2) SPEF,
# $(3) output folder, $(4) further options of scripts/power.py
define timed_power
	$(POWER_TIMED_TOOLS) python3 scripts/power.py --stage route --def $(1) --spef $(2) --timed \
	    --jobs $(POWER_TIMED_THREADS) --out $(3) $(4)
endef

