source [file join [file dirname [info script]] read_design.tcl]

set limit 90.0
set block [read_design gated_flops $::env(DESIGN)]

# the gate, port or cell that clocks a net
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven net"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      # a gate whose enable is tied high never stops its clock
      set enable [[$driver findITerm ENA] getNet]
      if {$enable eq "NULL" || [tied_high $enable]} {
        return "open gate $master"
      }
      return gate
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "cell $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "undriven net"
}

proc tied_high {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set flops 0
set gated 0
set roots [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set clock [$inst findITerm CLK]
  set root [expr {$clock eq "NULL" ? "no clock pin" : [clock_root [$clock getNet]]}]
  if {$root eq "gate"} {
    incr gated
  } else {
    dict incr roots $root
  }
}
if {$flops == 0} {
  fail gated_flops "$::env(DESIGN) holds no flip-flop"
}

# ungated flops by what clocks them
dict for {root count} $roots {
  puts "ungated $count on $root"
}

set share [expr {100.0 * $gated / $flops}]
set text [format "%.1f%% of flops behind clock gates (%d of %d) in %s, limit %.0f%%" \
  $share $gated $flops [file tail $::env(DESIGN)] $limit]
if {$share < $limit} {
  puts "MISS gated_flops  $text"
  exit 1
}
puts "PASS gated_flops  $text"
