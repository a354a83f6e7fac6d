#!/bin/bash
# Proves a gate netlist equal to the RTL (variables EQ_* from the Makefile)
set -euo pipefail

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the resolved folder with the inputs one level below.
work=$(realpath -m "$EQ_DIR")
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
rtl=()
for file in $EQ_RTL; do
  rtl+=("$(realpath "$file")")
done
"$GATESYN" ref --top "$EQ_TOP" "${libs[@]}" "${removed[@]}" \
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

liberty=()
for lib in $EQ_LIBS; do
  liberty+=("$(realpath "$lib")")
done
constants=""
for item in $EQ_CONSTANTS; do
  constants="${constants:+$constants, }${item%%=*}: ${item#*=}"
done

cat > "$work/job.yaml" <<JOB
input_paths: ['in/ref.v', 'in/net.v']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: $(quoted "${liberty[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $EQ_CLOCKS)
constants: {$constants}
$stages
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_BUDGET:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
"$EQCHECK" --config job.yaml
