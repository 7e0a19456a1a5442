#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/filter

verilator --binary --timing -j 4 --x-assign unique --x-initial unique \
  --top-module filter_tb -Mdir build/filter/obj \
  tb/unit/filter_tb.sv tb/unit/ICGx2_ASAP7_75t_L.sv rtl/dbf_clock_gate.sv \
  rtl/dbf_edge_params.sv rtl/dbf_luma_filter.sv rtl/dbf_chroma_filter.sv > build/filter/verilator.log

build/filter/obj/Vfilter_tb +verilator+rand+reset+2 "$@"
