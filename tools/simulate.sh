#!/usr/bin/env bash
# Simulator front end for the project's own scripts
#   simulate.sh [--netlist] [--timescale T] [--cache DIR] TOP FILELIST [PLUSARGS...]
# --netlist runs gate netlists from unknown values without specify blocks.
set -euo pipefail

options=()
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --netlist) options+=(-nospecify); shift ;;
    --timescale) options+=(--timescale "$2"); shift 2 ;;
    --cache) options+=(--cache "$2"); shift 2 ;;
    *) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
top=$1
files=$2
shift 2

exec "${POPPY:-poppy}" sim -f "$files" --top "$top" "${options[@]}" "$@"
