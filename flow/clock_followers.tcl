# Flops placed with the other sinks of their clock gate, after the timed pass.
# The NCO's mode line is a shift register whose bits load only one another, so
# the placer packs it at the pipeline's start, while each bit is clocked by its
# CORDIC stage's gate; every stage's gated tree then reached back to it, some
# 700 to 900 um on the fallback's first layout (run tree-02).

set followers {}
foreach inst [$block getInsts] {
  foreach pattern $clock_followers {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend followers $inst
    }
  }
}
if {[llength $followers] == 0} {
  utl::error FLW 650 "Clock followers: no flop matches $clock_followers."
}
foreach flop $followers {
  set clock_pin [$flop findITerm CLK]
  set net [$clock_pin getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[lsearch -exact $followers $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    utl::error FLW 651 "Clock followers: [$flop getName] shares its clock net [$net getName] with no other flop."
  }
  $flop setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
utl::info FLW 652 "Clock followers: [llength $followers] flops moved to the other sinks of their clock gates."
