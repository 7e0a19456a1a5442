# scan enable trees
# scan_en reaches every scan flop and clock gate, and test_mode every clock
# gate. Left to repair, these nets got a tree shaped by slew alone, and in
# run 18 their deepest branches missed the slew limit at 757 pins. Each gets
# a planned tree from its pin instead: the sinks are split by location into
# groups of at most 40, each group gets a buffer at its centre, and the
# buffers are grouped again, at most 6 at a time, up to the pin. A leaf
# group also spans 60 um at most, and the limit doubles at each level above,
# because test_mode's few sinks lie all over the core, and two groups of
# them gave 0.6 ns of slew at the slow corner.
set block [ord::get_db_block]
set db [ord::get_db]

proc split_by_location {items size span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $size && max($width, $height) <= $span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}

proc location_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {![info exists scan_tree_ports]} {
  set scan_tree_ports {scan_en test_mode}
}
foreach port $scan_tree_ports {
  # the tree starts behind the port's input buffer
  set port_net [[$block findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] ||
        [string match ${port}_tree_* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set port_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  # the buffers that timing-driven placement left on the net are taken out
  set sink_pins {}
  set old_buffers {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sink_pins $iterm
      }
    }
  }
  foreach iterm $sink_pins {
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set items [lmap iterm $sink_pins {concat [location_of $iterm] [list $iterm]}]
  set sinks [llength $items]

  set level 0
  set buffers 0
  set group_size 40
  set group_span [expr {60 * [$block getDbUnitsPerMicron]}]
  set master [$db findMaster BUFx4f_ASAP7_75t_L]
  while {[llength $items] > 6} {
    set next {}
    set index 0
    foreach group [split_by_location $items $group_size $group_span] {
      set name ${port}_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $port_net
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set items $next
    set group_size 6
    set group_span [expr {2 * $group_span}]
    set master [$db findMaster BUFx8_ASAP7_75t_L]
    incr level
  }
  utl::info FLW 950 "$port: [llength $old_buffers] buffers taken out, $sinks sinks under $buffers tree buffers in $level levels."
}
global_connect
