#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/front/unit

. scripts/cell_models.sh
srams=$(sram_models build/front/unit/models)

verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal \
  --top-module front_tb -Mdir build/front/unit/obj \
  tb/unit/front_tb.sv tb/unit/ICGx2_ASAP7_75t_L.sv $srams \
  rtl/dbf_clock_gate.sv rtl/dbf_sram_256x256.sv rtl/dbf_sram_256x128.sv \
  rtl/dbf_edge_params.sv rtl/dbf_luma_filter.sv rtl/dbf_chroma_filter.sv \
  rtl/dbf_input.sv rtl/dbf_schedule.sv rtl/dbf_context.sv rtl/dbf_line_buffer.sv \
  rtl/dbf_edge_store.sv rtl/dbf_tile_collect.sv > build/front/unit/verilator.log

build/front/unit/obj/Vfront_tb +verilator+rand+reset+2 "$@"
