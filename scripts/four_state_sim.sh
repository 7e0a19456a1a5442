#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
work=${CHECKS_DIR:-build/checks}/four_state
. "$here/cell_models.sh"

fail() {
  echo "FAIL four_state_sim  $*"
  exit 1
}

[ $# -gt 0 ] || fail "no design files given"
for file in "$@"; do
  [ -f "$file" ] || fail "cannot read $file"
done
command -v iverilog >/dev/null || fail "iverilog is not installed"
mkdir -p "$work"

models=$(cell_models "$work/cells") || fail "cannot copy the kit's cell models from $FLOW_HOME"
iverilog -g2012 -o "$work/sim.vvp" -s four_state_harness "$here/four_state_harness.sv" "$@" $models \
  > "$work/compile.log" 2>&1 || fail "iverilog stops, see $work/compile.log"

timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || fail "vvp fails or times out, see $work/sim.log"
unknown=$(sed -n 's/^CONTROL_OUTPUTS_CHECKED \([0-9]*\)$/\1/p' "$work/sim.log")
[ -n "$unknown" ] || fail "the harness did not finish, see $work/sim.log"

grep '^UNKNOWN' "$work/sim.log" | head -20
names=$(basename "$1")
[ $# -gt 1 ] && names="$names and $(($# - 1)) others"
if [ "$unknown" -ne 0 ]; then
  first=$(grep -m1 '^UNKNOWN' "$work/sim.log" | cut -d' ' -f2-)
  echo "MISS four_state_sim  $unknown unknown control output samples, first $first ($names)"
  exit 1
fi
echo "PASS four_state_sim  no control output is X or Z in or after reset ($names)"
