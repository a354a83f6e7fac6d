#!/bin/bash
# Proves a gate netlist equal to the RTL (variables EQ_* from the Makefile)
set -euo pipefail

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the resolved folder with the inputs one level below.
work=$(realpath -m "$EQ_DIR")
if [ -n "${EQ_DIFFERENCES:-}" ]; then
  export EQ_DIFFERENCES=$(realpath -m "$EQ_DIFFERENCES")
fi
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL, without the ports that the layout changes
libs=()
for lib in $EQ_LIBS; do
  libs+=(--lib "$(realpath "$lib")")
done
removed=()
for port in $EQ_REMOVE_PORTS; do
  removed+=(--remove-port "$port")
done
boxes=()
for module in ${EQ_BLACKBOXES:-}; do
  boxes+=(--blackbox "$module")
done
rtl=()
for file in $EQ_RTL; do
  rtl+=("$(realpath "$file")")
done
"$GATESYN" ref --top "$EQ_TOP" "${libs[@]}" "${boxes[@]}" "${removed[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"

# Netlist copy: each removed port becomes a plain wire
cp "$(realpath "$EQ_NETLIST")" "$work/in/net.v"
for port in $EQ_REMOVE_PORTS; do
  perl -0pi -e "s/(module\s+$EQ_TOP\s*\([^;]*?),\s*$port\b/\$1/s; s/\boutput(\s*\[[^\]]*\])?\s+$port\s*;/wire\$1 $port;/" "$work/in/net.v"
done

# Hints from the synthesis stages
stages=""
if [ -n "${EQ_STAGES:-}" ] && [ -d "$EQ_STAGES" ]; then
  cp -r "$(realpath "$EQ_STAGES")" "$work/in/stages"
  stages="hints: ['in/stages']"
fi

quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

# Both designs read the black boxes' ports from the file that the
# reference was written with.
inputs="input_paths: ['in/ref.v', 'in/net.v']"
if [ ${#boxes[@]} -gt 0 ]; then
  inputs=$(printf "input_paths:\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']")
fi

liberty=()
for lib in $EQ_LIBS; do
  liberty+=("$(realpath "$lib")")
done
constants=""
for item in $EQ_CONSTANTS; do
  constants="${constants:+$constants, }${item%%=*}: ${item#*=}"
done

# The checker takes several clocks only with its control rule off. Pulses
# on clocks and clears that the RTL lacks then go unseen, as do crossings.
read -r -a clocks <<< "$EQ_CLOCKS"
controls=""
if [ ${#clocks[@]} -gt 1 ]; then
  controls="control_rule: off"
fi

grep -v '^$' > "$work/job.yaml" <<JOB
$inputs
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: $(quoted "${liberty[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted "${clocks[@]}")
$controls
constants: {$constants}
$stages
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_BUDGET:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
"$EQCHECK" --config job.yaml || status=$?

# Result from the report. Only the checker's exit 0 passes, and a pass
# that compared nothing is taken as a failure.
if [ ! -f report.json ]; then
  echo "no report from the checker in $work (exit $status)"
  exit $(( status ? status : 1 ))
fi
summary=0
python3 - "$status" <<'REPORT' || summary=$?
import json
import os
import sys

status = int(sys.argv[1])
report = json.load(open("report.json"))
comparison = report.get("comparison") or {}
counted = report.get("counted") or {}
compared = comparison.get("compare_points_compared", 0)
wall = (report.get("resources") or {}).get("wall_s") or 0
points = (f"{compared} compare points ({counted.get('outputs_compared', 0)} outputs, "
          f"{counted.get('box_pins_compared', 0)} box pins), {wall:.0f} s")
differences = comparison.get("differences") or []
listing = os.environ.get("EQ_DIFFERENCES")
if listing:
    with open(listing, "w") as handle:
        for difference in differences:
            handle.write(f"{difference.get('golden')}\n")
if status == 0 and compared > 0:
    print(f"equivalent: {points}")
elif status == 0:
    print(f"no compare point was proved: {points}")
    sys.exit(1)
elif status == 1 and differences:
    first = differences[0]
    print(f"different: {first.get('golden')} in frame {first.get('frames')}, "
          f"{comparison.get('differences_found')} found, {points}")
else:
    print(f"no answer: {report.get('verdict')} (exit {status}) {report.get('why', '')}")
REPORT
if [ $status -eq 0 ]; then
  status=$summary
fi
exit $status
