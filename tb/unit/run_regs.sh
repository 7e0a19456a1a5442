#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/top/regs_tb

verilator --binary --timing -j 4 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --timescale 1ns/1ps --top-module regs_tb \
  -Mdir build/top/regs_tb tb/unit/regs_tb.sv rtl/dbf_clock_gate.sv \
  rtl/dbf_reset_sync.sv rtl/dbf_regs.sv rtl/dbf_config.sv > build/top/regs_tb/verilator.log 2>&1

build/top/regs_tb/Vregs_tb > build/top/regs_tb/run.log 2>&1 || true
grep -E '^(MISS|BENCH)' build/top/regs_tb/run.log || true
grep -q '^BENCH PASS' build/top/regs_tb/run.log
! grep -q -E '^(MISS|BENCH FAIL)' build/top/regs_tb/run.log
