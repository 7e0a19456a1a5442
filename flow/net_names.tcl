# net names
# The clock splits of the global route stage gave each copy and its output
# net the same name. SPEF names a net's inner nodes NET:N, so the timer
# takes those nodes for pins of the instance and drops the net's parasitics.
# Such nets are renamed before the final database and SPEF are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _1
    }
    $net rename $new
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance's name."
