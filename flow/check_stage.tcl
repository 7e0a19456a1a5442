source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}

# constraints as sign-off reads them
# The marker lines let the make target search the SDC's own warnings.
unset -nocomplain ::env(MODRA_SCAN_FREE)
set mode $::env(CHECK_MODE)
puts "sdc $mode begin"
read_sdc [file dirname $::env(SDC_FILE)]/$mode.sdc
puts "sdc $mode end"

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every gated register reads as unclocked here. Sign-off's early
# run times shift mode in full.
if {$mode eq "func"} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  set text [sta::redirect_string_end]
  puts $text
  if {[string trim $text] ne ""} {
    lappend misses constraints "$mode mode: check_setup reports unconstrained or unclocked items"
  }
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend misses macros "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses macros "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend misses macros "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misses macros "$name overlaps [$other getName]"
    }
  }
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend misses supplies "$open_supplies supply pins on no net"
}
# Globally placed cells stand off their rows, so only the grid itself is
# traced before detailed placement.
set grid_args [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    lappend misses supplies "$net grid: $message"
  }
}

set failed [lsort -unique [dict keys $misses]]
foreach {group item} $misses {
  puts "MISS $group: $item"
}
foreach group {constraints macros supplies} {
  if {$group ni $failed} {
    puts "PASS $group"
  }
}
puts "check_stage: [expr {3 - [llength $failed]}] passed, [llength $failed] failed"
exit [expr {[llength $failed] > 0}]
