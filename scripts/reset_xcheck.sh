#!/usr/bin/env bash
# Four-state reset check: eps_top from unknown state, both resets, no control output unknown
#
# Usage: scripts/reset_xcheck.sh [+hold_off=sample|+hold_off=ring]
# DESIGN_JSON names the design file whose RTL is taken (design.json by default),
# and RESET_TB the testbench (tb/eps_reset_tb.sv by default).
# The simulator command comes from SIM, else from tools/tools.mk. A held-off
# reset must make the check fail, which shows that the check can fail.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ -z "${SIM:-}" ]; then
  SIM=$(make --no-print-directory -s -f tools/tools.mk -f - print-sim <<'EOF'
print-sim:
	@echo $(SIM)
EOF
)
fi

out=${BUILD:-build}/reset_xcheck
mkdir -p "$out"
design=${DESIGN_JSON:-design.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
models="tb/models/fakeram_256x64.v tb/models/fakeram_32x46.v tb/models/fakeregfile_128x64.v tb/models/ICGx2_ASAP7_75t_L.v"

printf '%s\n' $rtl $models "${RESET_TB:-tb/eps_reset_tb.sv}" > "$out/sources.f"

status=0
$SIM --timescale 1ns/1ps --cache "$out/cache" eps_reset_tb "$out/sources.f" "$@" > "$out/sim.log" 2>&1 || status=$?

grep -i "reset xcheck\|error" "$out/sim.log" | head -12 || true
if [ "$status" -ne 0 ] || ! grep -q "RESET XCHECK PASS" "$out/sim.log"; then
  echo "reset_xcheck: FAIL (simulator exit $status, log $out/sim.log)"
  exit 1
fi
echo "reset_xcheck: PASS"
