set test $::env(TEST)

proc fail {text} {
  puts "FAIL power_ratios  $::env(TEST) $text"
  exit 1
}

foreach name {FINAL_ODB SPEF SAIF PORTS_SDC} {
  if {![file isfile $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

# typical corner
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib/asap7sc7p5t_${part}_${vt}_TT_nldm_$date
  }
}

# OpenSTA takes no activity from the SRAMs' clocked outputs, so their copies
# give those arcs as combinational
foreach sram {fakeram7_256x256 fakeram_256x128} {
  set file [open $lib/$sram.lib]
  set text [read $file]
  close $file
  regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
  set copy [file join [file dirname $::env(SAIF)] $sram.lib]
  set file [open $copy w]
  puts $file $text
  close $file
  read_liberty $copy
}

read_db $::env(FINAL_ODB)
read_spef $::env(SPEF)

# no clock is created, because OpenSTA would run it ungated at its period.
# all activity comes from the simulation
source $::env(PORTS_SDC)
read_saif -scope modra_dbf_tb/dut $::env(SAIF)

set pins 0
set missed {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "saif"} {
      lappend missed [get_full_name $pin]
    }
  }
}
set annotated [expr {$pins ? 100.0 * ($pins - [llength $missed]) / $pins : 0.0}]
if {$annotated < 95.0} {
  fail [format "activity for %.1f%% of %d pins, first without: %s" $annotated $pins [lrange $missed 0 2]]
}

# core_clk must have run at its period of 1 ns
set rate [lindex [get_property [get_ports core_clk] activity] 0]
if {abs($rate / 2.0e9 - 1.0) > 0.01} {
  fail [format "core_clk toggles %.4g times a second, not 2e9" $rate]
}

set cells 0.0
set srams 0.0
foreach inst [get_cells *] {
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set srams [expr {$srams + $watts}]
  } else {
    set cells [expr {$cells + $watts}]
  }
}
puts [format "POWER %s %.4f %.4f %.1f" $test [expr {$cells * 1e3}] [expr {$srams * 1e3}] $annotated]
