# Checks on the placed layout (PLACED_DEF) under one mode's constraints (CHECK_SDC)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set findings 0

proc finding {text} {
    puts "CHECK FAIL: $text"
    incr ::findings
}

# Views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# Macros: placed, fixed, inside the core and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        finding "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding "macro $name lies outside the core"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        if {[[[$first getBBox] getBox] overlaps [[$second getBBox] getBox]]} {
            finding "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[llength $macros] == 0} { finding "no macro in the layout" }

# Supplies: every supply pin on a supply net, and the supply nets carry a grid
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {$unconnected < 10} { finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
            incr unconnected
        }
    }
}
if {$unconnected >= 10} { finding "$unconnected supply pins in all are not on a supply net" }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[llength [$net getSWires]] == 0} { finding "supply net [$net getName] has no grid" }
}

# Constraints of this mode: every endpoint timed, a clock on every register, no loop left to the timer
read_sdc -echo $::env(CHECK_SDC)
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set listed 0
foreach line [split $report "\n"] {
    if {[string match "Warning:*" $line]} { set listed 1; continue }
    set name [string trim $line]
    if {!$listed || $name eq ""} continue
    # check_setup counts an endpoint that only a set_max_delay from an unclocked port reaches as open.
    if {[llength [find_timing_paths -to [get_pins $name] -path_delay max]] > 0} continue
    finding "unconstrained endpoint $name"
}
with_output_to_variable report { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }
if {[string trim $report] ne ""} {
    puts $report
    finding "check_setup reports clocks, loops or generated clocks"
}

# Placed timing of this mode at the slow corner, with wires estimated from placement
source flow/settings.tcl
source $rc_file
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

if {$findings} {
    puts "CHECK FAIL: $findings findings"
    exit 1
}
puts "CHECK PASS"
