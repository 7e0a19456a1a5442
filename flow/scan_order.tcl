# Chains are stitched by location before the tree exists, so a chain hops
# between leaf clusters and clock gates every few flops, and each hop onto
# a later clock needs hold cells. Once the tree is built, each chain keeps
# its flops but visits them one leaf net at a time, in the order of the
# leaf's mean position in the old chain, so only hops between leaves remain.
set block [ord::get_db_block]

proc scan_data_sink {inst} {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  return $iterm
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

  # leaves by mean position
  set keyed {}
  dict for {clock_net members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    foreach member [lindex $entry 1] {
      lappend order [lindex $member 1]
    }
  }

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
