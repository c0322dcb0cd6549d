# Signal pins from the pin table
#
# The pin-out is that of release 1.2, which the chip routes to and the DAC and
# ADC macro abuts, so each pin takes the table's layer and rectangle and is
# fixed. No later stage places pins.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rows [read_pin_table $pin_table]

# One row for every port and one port for every row
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set without_row [lmap name $ports { if {[dict exists $rows $name]} continue; set name }]
set without_port [lmap name [dict keys $rows] { if {$name in $ports} continue; set name }]
if {[llength $without_row] > 0 || [llength $without_port] > 0} {
  utl::error FLW 206 "Pin table $pin_table and netlist differ.\
    Ports without a row ([llength $without_row]): $without_row.\
    Rows without a port ([llength $without_port]): $without_port."
}
foreach name $ports {
  set direction [[$block findBTerm $name] getIoType]
  if {$direction ne [lindex [dict get $rows $name] 0]} {
    utl::error FLW 207 "Port $name is $direction, the pin table has [lindex [dict get $rows $name] 0]."
  }
}

# Centre and size in microns
# place_pin takes a centre, so a rectangle whose centre falls between two
# database units cannot be placed exactly.
foreach name $ports {
  lassign [dict get $rows $name] direction layer llx lly urx ury
  if {($llx + $urx) % 2 || ($lly + $ury) % 2} {
    utl::error FLW 208 "Pin $name: the centre of its table rectangle is off the database grid."
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($llx + $urx) / 2 / double($units)}] [expr {($lly + $ury) / 2 / double($units)}]] \
    -pin_size [list [expr {($urx - $llx) / double($units)}] [expr {($ury - $lly) / double($units)}]]
}

# The shapes as placed, to the database unit
set differ {}
foreach name $ports {
  set wanted [list [lrange [dict get $rows $name] 1 end]]
  set shapes [pin_shapes [$block findBTerm $name]]
  if {[lmap shape $shapes { lrange $shape 0 4 }] ne $wanted || [lindex $shapes 0 5] ne "FIRM"} {
    lappend differ "$name $shapes, table $wanted"
  }
}
if {[llength $differ] > 0} {
  utl::error FLW 209 "[llength $differ] pins differ from the pin table after placing, such as [lindex $differ 0]."
}
utl::info FLW 210 "[llength $ports] pins fixed at the rectangles of $pin_table."
