set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# flops to scan flops
# SDFH has SE and SI beyond DFFHQN's pins, so odb refuses swapMaster and each
# flop is rebuilt under its own name. scan_replace crashes on this kit.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  if {[string match $::env(SCAN_EXCLUDE) $name]} {
    lappend kept $name
    continue
  }
  set d [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm D] connect $d
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  incr swapped
}
utl::info FLW 901 "Swapped $swapped flops for scan flops, kept [llength $kept] out of scan."

# gates whose enable is tied high
# Optimization after clock gating can leave a gate with a constant enable.
# OpenSTA passes no edge through such a gate, so its registers would go
# untimed. The gate is removed and its registers take its clock.
set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  set tie ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$gated getITerms] {
    $iterm disconnect
    $iterm connect $clock
  }
  odb::dbNet_destroy $gated
  if {[llength [$enable getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $enable
  }
  incr removed
}
utl::info FLW 904 "Removed $removed clock gates with an enable tied high."

# fine clock gates
# Synthesis tied SE low on the gates that it added. scan_en opens them.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} {
    continue
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {![llength $ties]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {[llength [$net getITerms]] == [llength $ties]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
  incr opened
}
utl::info FLW 902 "Connected SE of $opened clock gates to scan_en."

# every other register must be a scan flop
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && [lsearch -exact $kept [$inst getName]] < 0} {
    utl::error FLW 903 "[$inst getName] ($master) cannot join a scan chain."
  }
}
