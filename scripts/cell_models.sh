# SRAM model copies under $1. they lose their specify block, which Icarus
# cannot parse, and write the word instead of ORing it into the old one
sram_models() {
  models=$FLOW_HOME/platforms/asap7/verilog
  mkdir -p "$1"
  for sram in fakeram7_256x256 fakeram_256x128; do
    [ -f "$models/$sram.v" ] || return 1
    sed -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$models/$sram.v" > "$1/$sram.v" || return 1
    grep -q 'mem\[addr_in\] <= wd_in;' "$1/$sram.v" || return 1
    echo "$1/$sram.v"
  done
}

# the kit's RVT cell models, their LVT and SLVT copies under $1, and the SRAMs
cell_models() {
  models=$FLOW_HOME/platforms/asap7/verilog
  mkdir -p "$1"
  for file in "$models"/stdcell/asap7sc7p5t_*_RVT_*.v "$models"/stdcell/empty.v; do
    [ -f "$file" ] || return 1
    echo "$file"
    for vt in L SL; do
      copy=$1/$(basename "$file" .v)_$vt.v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy" || return 1
      echo "$copy"
    done
  done
  sram_models "$1"
}
