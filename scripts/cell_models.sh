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
# Flop and latch outputs get 10 ps of delay in the copies. Without it a
# register behind more clock buffers than its driver samples the driver's
# new value in the same time step, and a shift through the clock tree loses
# bits.
cell_models() {
  models=$FLOW_HOME/platforms/asap7/verilog
  mkdir -p "$1"
  for file in "$models"/stdcell/asap7sc7p5t_*_RVT_*.v "$models"/stdcell/empty.v; do
    [ -f "$file" ] || return 1
    delay='s/^\([[:space:]]*\)buf (\(QN\{0,1\}\), /\1buf #0.01 (\2, /'
    case $file in
      *_SEQ_*) ;;
      *) delay='' ;;
    esac
    for vt in R L SL; do
      if [ $vt = R ] && [ -z "$delay" ]; then
        echo "$file"
        continue
      fi
      copy=$1/$(basename "$file" .v)_$vt.v
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" ${delay:+-e "$delay"} "$file" > "$copy" || return 1
      if [ -n "$delay" ]; then
        grep -q 'buf #0.01 (QN, ' "$copy" || return 1
      fi
      echo "$copy"
    done
  done
  sram_models "$1"
}
