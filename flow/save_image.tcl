read_db $::env(ODB_FILE)

# cells and macros only, no wires or straps
set options {}
foreach {control visible} {
  "Nets/*" false
  "Layers/M1" false
  "Layers/M2" false
  "Layers/M5" false
  "Layers/M6" false
  "Layers/M7" false
  "Instances/*" true
  "Instances/Physical/*" false
  "Misc/Instances/Names" false
  "Misc/Detailed view" true
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $visible]
}
save_image -width 640 {*}$options $::env(IMAGE_FILE)
