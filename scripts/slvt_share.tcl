source [file join [file dirname [info script]] read_design.tcl]

set limit 32.0
set block [read_design slvt_share $::env(DESIGN)]

# taps, fillers and decaps carry no logic and are not counted
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail slvt_share "$::env(DESIGN) holds no standard cell"
}

set share [expr {100.0 * $slvt / $cells}]
set text [format "%.1f%% SLVT cells (%d of %d) in %s, limit %.0f%%" $share $slvt $cells [file tail $::env(DESIGN)] $limit]
if {$share > $limit} {
  puts "MISS slvt_share  $text"
  exit 1
}
puts "PASS slvt_share  $text"
