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

# Sign-off checks of one level on its sources, in a run of their own
bench_step() {
  local name=$1 config=$2 checks=$3 cores=$4
  step "$name" signoff run "$config" --only "$checks" -j "$cores" --out "$out/$name"
}

# Specification's locked limits and reference model
step lock signoff lock
step model python3 -m pytest -q tests/model_test.py
# Cases of the metal-only stage's splice, on small DEFs
step splice bash tests/meco/splice_test.sh
# The 1 GHz grade's constraints, as generated from the base's
step grade_sdc python3 scripts/grade_sdc.py --check
# The register port's decisions at a reset's assertion
step port_reset make check-port-reset
# The register port under random traffic and resets, and a planted fault
step port_random make check-port-random
step port_random_fault make check-port-random-fault
# Four-state reset check of the RTL, and with a planted fault
step reset_x make check-reset-x
step reset_x_fault make check-reset-x-fault

# ----------------------------------------------------------------------
# Benches, coverage and mutants
# ----------------------------------------------------------------------

# Each model gets a run of its own. Within one run the models of a level
# are compiled one after another and the mutants wait for the bench, so
# the top's run alone took 26 minutes. Of the 15 cores the top's runs take
# nine, the partition's three and the flows three. The partition's own
# testbench runs in well under a second, so its mutants need one core, and
# the top's mutants, the longest step, get the rest. The partition's bench
# core then builds the function-B copy, whose model tests check the case
# tables written there, and runs the copy's partition bench, at 900 MHz
# and at the 1 GHz grade's period, and the copy's top bench at 1 GHz, the
# grade's locked limits with each.
(
  bench_step bench_strip   signoff/genk_strip.toml      lock,design,bench 1
  step       function_b    make function-b grade-designs
  bench_step bench_strip_b signoff/genk_strip_meco.toml lock,design,bench 1
  bench_step bench_strip_1ghz signoff/genk_strip_1ghz.toml lock,design,bench 1
  bench_step bench_top_1ghz   signoff/genk_tds_1ghz.toml   lock,design,bench 1
) &
bench_step coverage_strip signoff/genk_strip.toml coverage          1 &
bench_step mutants_strip  signoff/genk_strip.toml mutants           1 &
bench_step bench_top      signoff/genk_tds.toml   lock,design,bench 1 &
bench_step coverage_top   signoff/genk_tds.toml   coverage          1 &
bench_step mutants_top    signoff/genk_tds.toml   mutants           7 &

# ----------------------------------------------------------------------
# Flows through placement
# ----------------------------------------------------------------------

# The top reads only the placed partition's database, so its flow starts
# beside the partition's equivalence and early sign-off
(
  step place_strip make check-strip-floorplan PNR_THREADS=3
  step equiv_strip make equiv-strip &
  step early_strip signoff run signoff/genk_strip.toml --early build/genk_strip/placed.def \
    -j 1 --out "$out/early_strip" &
  (
    step place_top make check-top-floorplan TOP_THREADS=3
    step early_top signoff run signoff/genk_tds.toml --early build/genk_tds/placed.def \
      -D strip_views=build/genk_tds/abstract -j 2 --out "$out/early_top"
  ) &
  wait
) &
wait

steps=24
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo
if ((failed > 0)); then
  echo "failed: $(grep '^FAIL' "$results" | awk '{print $2}' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed, $((steps - passed - failed)) without a verdict"
((failed == 0 && passed == steps))
