set kit $::env(FLOW_HOME)/platforms/asap7

proc fail {key text} {
  puts "FAIL $key  $text"
  exit 1
}

# a netlist is linked against the kit's LEFs and counted like a database
proc read_design {key path} {
  if {![file isfile $path]} {
    fail $key "cannot read $path"
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    set lef $::kit/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef/fakeram7_256x256.lef
    read_lef $lef/fakeram_256x128.lef
    read_verilog $path
    link_design modra_dbf
  }
  if {[ord::get_db_block] eq "NULL"} {
    fail $key "$path holds no design"
  }
  return [ord::get_db_block]
}
