#!/bin/sh
set -e
cd "$(dirname "$0")/.."
work=build/throughput
rm -rf $work
mkdir -p $work

# natural content, 30 and 15 CTUs wide, four and five CTU rows
pictures="steady30x4 steady30x5 steady15x4 steady15x5"
python3 model/gen_cases.py $pictures --out $work/tests/cases > $work/cases.log

. scripts/cell_models.sh
srams=$(sram_models $work/models)
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 4 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --timescale 1ns/1ps -Wno-fatal \
  --x-assign unique --x-initial unique --top-module modra_dbf_tb -Mdir $work/obj \
  tb/unit/ICGx2_ASAP7_75t_L.sv $srams $rtl tb/modra_dbf_tb.sv > $work/verilator.log 2>&1

# full rate, no gaps and no stalls
for picture in $pictures; do
  (cd $work && obj/Vmodra_dbf_tb +test=stalls +picture=$picture +stall_percent=0 +gap_percent=0 +period_ns=1) \
    > $work/$picture.log 2>&1 || true
  if ! grep -q '^BENCH PASS' $work/$picture.log; then
    echo "FAIL throughput: the run of $picture did not pass, see $work/$picture.log"
    exit 1
  fi
done

# A fifth CTU row of 30 CTUs costs 29 steady CTUs and one row end, and one of
# 15 CTUs costs 14 and one, so the two row costs separate the two figures.
for picture in $pictures; do
  grep 'cycles from first beat to last write' $work/$picture.log
done |
awk '
  { sub(":", "", $2); span[$2] = $3; print }
  END {
    if (length(span) != 4) { print "FAIL throughput: expected four spans, read " length(span); exit 1 }
    wide = span["steady30x5"] - span["steady30x4"]
    narrow = span["steady15x5"] - span["steady15x4"]
    steady = (wide - narrow) / 15
    printf "a row of 30 CTUs adds %d cycles and a row of 15 adds %d\n", wide, narrow
    printf "steady CTU %.1f cycles, last CTU of a row %.1f cycles\n", steady, narrow - 14 * steady
  }'
