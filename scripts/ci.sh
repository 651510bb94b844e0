#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh                        Landing checks of Genk-TDS
# ----------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
results=$out/results.txt
: > "$results"

# One step: a name and a command; its log goes to build/ci/NAME.log and
# its verdict to the results file
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $name  ($((SECONDS - start)) s)" | tee -a "$results"
    return 0
  fi
  echo "FAIL  $name  ($((SECONDS - start)) s)" | tee -a "$results"
  tail -25 "$out/$name.log" | sed "s/^/      $name: /"
  return 1
}

# Specification's locked limits and reference model
step lock signoff lock
step model python3 -m pytest -q tests/model_test.py

# Three groups side by side, four cores each: the bench of each level with
# coverage and mutants, and the flows through placement, which the top
# needs in order since it reads the placed partition's views
step bench_strip signoff run signoff/genk_strip.toml --only lock,design,bench,coverage,mutants \
  -j 4 --out "$out/bench_strip" &
step bench_top signoff run signoff/genk_tds.toml --only lock,design,bench,coverage,mutants \
  -j 4 --out "$out/bench_top" &
(
  step place_strip make check-strip-floorplan
  step equiv_strip make equiv-strip
  step early_strip signoff run signoff/genk_strip.toml --early build/genk_strip/placed.def \
    -j 4 --out "$out/early_strip"
  step place_top make check-top-floorplan
  step early_top signoff run signoff/genk_tds.toml --early build/genk_tds/placed.def \
    -D strip_views=build/genk_tds/abstract -j 4 --out "$out/early_top"
) &
wait

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo
if ((failed > 0)); then
  echo "failed: $(grep '^FAIL' "$results" | awk '{print $2}' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
((failed == 0 && passed == 9))
