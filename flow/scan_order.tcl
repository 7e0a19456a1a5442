# Chains are stitched by location before the tree exists, so a chain hops
# between leaf clusters and clock gates every few flops, and each hop onto
# a later clock needs hold cells. Once the tree is built, each chain keeps
# its flops but visits them one leaf net at a time, so only hops between
# leaves remain.
set block [ord::get_db_block]

proc scan_data_sink {inst} {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  return $iterm
}

proc scan_walk {groups first} {
  set left [dict create]
  dict for {clock_net members} $groups {
    set points {}
    foreach member $members {
      set inst [lindex $member 1]
      lassign [$inst getLocation] x y
      lappend points [list $inst $x $y]
    }
    dict set left $clock_net $points
  }
  lassign [$first getLocation] x y
  set leaf [[$first findITerm CLK] getNet]
  set order {}
  while {[dict size $left]} {
    if {![dict exists $left $leaf]} {
      set best 1e18
      dict for {clock_net points} $left {
        foreach point $points {
          set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
          if {$distance < $best} {
            set best $distance
            set leaf $clock_net
          }
        }
      }
    }
    set points [dict get $left $leaf]
    set best 1e18
    set index 0
    set chosen 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance < $best} {
        set best $distance
        set chosen $index
      }
      incr index
    }
    lassign [lindex $points $chosen] inst x y
    lappend order $inst
    set points [lreplace $points $chosen $chosen]
    if {[llength $points]} {
      dict set left $leaf $points
    } else {
      dict unset left $leaf
    }
  }
  return $order
}

# old order
set chains [dict create]
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $file line] >= 0} {
  # names keep their escapes, so the line is not read as a list
  if {![regexp {^(\d+) (\d+) (.+)$} $line -> chain position name]} {
    utl::error FLW 944 "Cannot read '$line' in scan_chains.txt."
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "Scan flop $name of chain $chain is gone."
  }
  dict lappend chains $chain $inst
}
close $file
if {[dict size $chains] != 16} {
  utl::error FLW 941 "Found [dict size $chains] scan chains, expected 16."
}

set report [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
set hops_before 0
set hops_after 0
dict for {chain flops} $chains {
  set buffer [$block findInst scan_out_buffer_$chain]
  if {$buffer eq "NULL"} {
    utl::error FLW 942 "scan_out_buffer_$chain is missing."
  }

  # the net that carries each flop's scan data onward
  set sinks {}
  foreach flop $flops {
    lappend sinks [scan_data_sink $flop]
  }
  lappend sinks [scan_data_sink $buffer]
  set first_net [[lindex $sinks 0] getNet]
  set onward [dict create]
  set leaf [dict create]
  set groups [dict create]
  set position 0
  foreach flop $flops {
    dict set onward $flop [[lindex $sinks [expr {$position + 1}]] getNet]
    set clock_net [[$flop findITerm CLK] getNet]
    dict set leaf $flop $clock_net
    dict lappend groups $clock_net [list $position $flop]
    incr position
  }

  # walk
  # From the flop nearest the chain's start, each step takes the nearest
  # flop left on the same leaf, and once the leaf is used up, the nearest
  # flop left on any leaf. Each leaf is then visited in one piece.
  set order [scan_walk $groups [lindex $flops 0]]

  # restitch
  set previous $first_net
  set previous_leaf ""
  set position 0
  foreach flop $order {
    set sink [$flop findITerm SI]
    $sink disconnect
    $sink connect $previous
    set previous [dict get $onward $flop]
    if {$previous_leaf ne "" && [dict get $leaf $flop] ne $previous_leaf} {
      incr hops_after
    }
    set previous_leaf [dict get $leaf $flop]
    puts $report "$chain $position [$flop getName]"
    incr position
  }
  set sink [scan_data_sink $buffer]
  $sink disconnect
  $sink connect $previous

  set previous_leaf ""
  foreach flop $flops {
    if {$previous_leaf ne "" && [dict get $leaf $flop] ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf [dict get $leaf $flop]
  }
}
close $report
utl::info FLW 943 "Scan chains reordered by leaf clock net: $hops_before hops between leaves before, $hops_after after."
