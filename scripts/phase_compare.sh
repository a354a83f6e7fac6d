#!/usr/bin/env bash
# Lane samples of the grade's accumulator loop against the released one, over random edges
#
# Usage: scripts/phase_compare.sh [--planted] [PLUSARGS...]
# --planted drops the pending carry from lane 2t's phase in the grade's loop,
# which must make the comparison fail. The simulator command comes from SIM,
# else from tools/tools.mk.
set -euo pipefail
cd "$(dirname "$0")/.."

planted=0
if [ "${1:-}" = "--planted" ]; then
  planted=1
  shift
fi

if [ -z "${SIM:-}" ]; then
  SIM=$(make --no-print-directory -s -f tools/tools.mk -f - print-sim <<'MAKE'
print-sim:
	@echo $(SIM)
MAKE
)
fi

out=${BUILD:-build}/phase_compare
[ "$planted" -eq 1 ] && out=$out/planted
mkdir -p "$out"

# Both loops under their own module names
sed 's/^module eps_phase$/module eps_phase_released/' rtl/eps_phase.sv > "$out/eps_phase_released.sv"
cp grade/rtl/eps_phase.sv "$out/eps_phase.sv"
if [ "$planted" -eq 1 ]; then
  sed -i "s/{phase_lane_q\.high + HIGH_WIDTH'(phase_lane_q\.carry), /{phase_lane_q.high, /" "$out/eps_phase.sv"
  if cmp -s grade/rtl/eps_phase.sv "$out/eps_phase.sv"; then
    echo "phase_compare: FAIL (the planted change did not apply)"
    exit 1
  fi
fi
grep -q '^module eps_phase_released$' "$out/eps_phase_released.sv" || { echo "phase_compare: FAIL (no released module)"; exit 1; }

printf '%s\n' rtl/eps_pkg.sv rtl/eps_horner_step.sv rtl/eps_interp.sv rtl/eps_lane.sv \
  "$out/eps_phase_released.sv" "$out/eps_phase.sv" grade/loop/phase_compare_tb.sv > "$out/sources.f"

status=0
$SIM --timescale 1ns/1ps --cache "$out/cache" phase_compare_tb "$out/sources.f" "$@" > "$out/sim.log" 2>&1 || status=$?

grep "^tile \|phase compare\|PHASE COMPARE" "$out/sim.log" | head -12 || true
passed=0
if [ "$status" -eq 0 ] && grep -q "^PHASE COMPARE PASS" "$out/sim.log"; then
  passed=1
fi
if [ "$planted" -eq 1 ]; then
  if [ "$passed" -eq 1 ]; then
    echo "phase_compare --planted: FAIL (the planted loop passed, log $out/sim.log)"
    exit 1
  fi
  echo "phase_compare --planted: PASS (the planted loop failed)"
  exit 0
fi
if [ "$passed" -ne 1 ]; then
  echo "phase_compare: FAIL (simulator exit $status, log $out/sim.log)"
  exit 1
fi
echo "phase_compare: PASS"
