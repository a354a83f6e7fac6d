#!/usr/bin/env bash
# Continuous integration steps, each run to the end, with a count at the close
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CI_OUT:-build/ci}
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|^pass|^fail|EQUIVALENT|misses' "$out/$name.log" | tail -n 20
}

# Function: lock, design file, testbench, coverage and mutants on the RTL
step top-function signoff run signoff/eps_top.toml --only lock,design,bench,coverage,mutants --out "$out/eps_top_function"
step tile-function signoff run signoff/eps_tile.toml --only lock,design,bench --out "$out/eps_tile_function"

# Release 1.1: the patched sources, and the ECO configuration's lock, design and testbench
step eco-source make eco-source
step eco-function signoff run signoff/eps_top_ring_eco.toml --only lock,design,bench --out "$out/eps_top_ring_eco_function"

# Release 1.3: the patched sources with the configuration's lock, design
# file, testbench, coverage and mutants drawn in the changed modules; the
# catch-up and drop tests on release 1.1, where they must fail; the
# four-state reset check of bank_flip with its failing case
step loader-eco-source make loader-eco-source
step loader-eco-function signoff run signoff/eps_top_loader_eco_changed.toml --only lock,design,bench,coverage,mutants --out "$out/eps_top_loader_eco_function"
step loader-eco-tests make loader-eco-tests loader-eco-tests-released loader-eco-far-start-bad
step loader-eco-reset-xcheck make loader-eco-reset-xcheck loader-eco-reset-xcheck-bad

# Release 1.2: the lock, design and testbench of the new tile's and top's configurations
step tile-1-2-function signoff run signoff/eps_tile_1_2.toml --only lock,design,bench --out "$out/eps_tile_1_2_function"
step top-1-2-function signoff run signoff/eps_top_1_2.toml --only lock,design,bench --out "$out/eps_top_1_2_function"

# Release 2.0, the 1.1 GHz grade: lock, design file and testbench at its
# period, coverage since its RTL freeze, and mutants drawn in the modules
# that it changes; then its loop against the released one, and its
# four-state reset check with its failing cases
step tile-1100-function signoff run signoff/eps_tile_1100_changed.toml --only lock,design,bench,mutants --out "$out/eps_tile_1100_function"
step top-1100-function signoff run signoff/eps_top_1100_changed.toml --only lock,design,bench,coverage,mutants --out "$out/eps_top_1100_function"
step grade-phase-compare make grade-phase-compare
step grade-reset-xcheck make grade-reset-xcheck grade-reset-xcheck-bad grade-reset-xcheck-mutant13

# Release 2.1: the patched sources with the configuration's lock, design
# file, testbench, coverage and mutants drawn in the changed modules; the
# drop tests on release 2.0, where they must fail, with their planted
# inputs; the four-state reset check of bank_flip with its failing case
step drop-eco-source make drop-eco-source
step drop-eco-function signoff run signoff/eps_top_1100_drop_eco_changed.toml --only lock,design,bench,coverage,mutants --out "$out/eps_top_1100_drop_eco_function"
step drop-eco-tests make drop-eco-tests drop-eco-tests-released drop-eco-tests-bad drop-eco-tests-released-bad drop-eco-far-start-bad
step drop-eco-reset-xcheck make drop-eco-reset-xcheck drop-eco-reset-xcheck-bad

# Tile through global placement with its chains, and its netlist against the RTL
step tile-place make ci-tile
step tile-equivalence make equiv-tile
step tile-early signoff run signoff/eps_tile.toml --early build/eps_tile/3_2_place_scan.def --out "$out/eps_tile_early"

# Top through global placement on the tile's placed views
step top-place make ci-top
step top-early signoff run signoff/eps_top.toml --early build/eps_top/3_2_place_scan.def --out "$out/eps_top_early"

# Floorplan and scan targets, and the check's own planted faults
step floorplan-tile make check-floorplan-tile
step floorplan-top make check-floorplan-top
step floorplan-bad make check-floorplan-bad

# Release 2.0: both levels of the grade through global placement, the placed
# tile against the grade's RTL, the early runs, and the floorplan check with
# the spare rule and its planted pair
step grade-place make grade-place-tile grade-place-top
step grade-tile-equivalence make grade-equiv-tile
step grade-tile-early signoff run signoff/eps_tile_1100.toml --early build/eps_tile_1100/3_2_place_scan.def --out "$out/eps_tile_1100_early"
step grade-top-early signoff run signoff/eps_top_1100.toml --early build/eps_top_1100/3_2_place_scan.def --out "$out/eps_top_1100_early"
step grade-floorplan make grade-floorplan grade-floorplan-spares-bad

# Release 2.2: the grade's top in two rows of four, through placement, on
# release 2.1's sources and the tile above
step g2x4-place make g2x4-place
step g2x4-early signoff run signoff/eps_top_1100_2x4.toml --early build/eps_top_1100_2x4/3_2_place_scan.def --out "$out/eps_top_1100_2x4_early"
step g2x4-floorplan make g2x4-floorplan g2x4-floorplan-bad

for name in "${failures[@]}"; do
  echo "failed: $name (log $out/$name.log)"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
