proc eco_worst_slack {paths} {
  set worst 1e6
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# worst and total setup slack at the slow corner
proc eco_setup_slack {} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [eco_worst_slack [find_timing_paths -path_delay max -scenes slow -group_path_count 1]]
  return [list $worst $total]
}

# slack and design rule violators
proc eco_figures {stage} {
  foreach {scene delay} {slow max slow min fast min} {
    set failing [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [eco_worst_slack [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]]
    puts [format "eco %-8s %-5s %-4s worst %8.1f ps  total %10.3f ns  failing endpoints %d" $stage \
      [expr {$delay eq "max" ? "setup" : "hold"}] $scene $worst [expr {$total / 1000.0}] [llength $failing]]
  }
  puts [format "eco %-8s slew violators %d  capacitance violators %d  (both corners)" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# master of every cell but the fillers
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(FILL_CELLS)} {
      dict set cells [$inst getName] $master
    }
  }
  return $cells
}

# pins of every signal net
proc eco_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
