#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh                        Landing checks of Genk-TDS
# ----------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# One step: a name and a command; its log goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -25 "$out/$name.log" | sed 's/^/      /'
  fi
}


# Specification's locked limits
step lock signoff lock

# Reference model
step model python3 -m pytest -q tests/model_test.py

# Testbench on the RTL, at both levels
step bench_strip signoff run signoff/genk_strip.toml --only lock,design,bench,mutants --out "$out/bench_strip"
step bench_top   signoff run signoff/genk_tds.toml   --only lock,design,bench,mutants --out "$out/bench_top"

# Partition flow through placement, with its own floorplan and scan check
step place_strip make check-strip-floorplan

# Placed partition netlist against the RTL
step equiv_strip make equiv-strip

# Constraints and taps before routing, at every level
step early_strip signoff run signoff/genk_strip.toml --early build/genk_strip/placed.def --out "$out/early_strip"
step place_top make check-top-floorplan
step early_top signoff run signoff/genk_tds.toml --early build/genk_tds/placed.def \
  -D strip_views=build/genk_tds/abstract --out "$out/early_top"

echo
if ((failed > 0)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
