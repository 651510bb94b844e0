#!/usr/bin/env bash
# ----------------------------------------------------------------------
# splice_test.sh               Cases of the metal-only splice
# ----------------------------------------------------------------------

# Each case is a patched DEF with one net that keeps its wiring, and the
# scratch session's DEF with that net's branch. The splice must split the
# kept wire where the branch lands inside it and the branch where the kept
# wiring ends inside it, so that extraction joins the two at common
# points, and must stop on a branch that crosses the kept wiring at no
# common point.

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
splice=$here/../../eco/common/splice_routes.tcl
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
cases=0

# DEF of one net: name, pins, pieces (one per line, the first after ROUTED)
write_def() {
  local file=$1 name=$2 pins=$3 pieces=$4
  {
    echo "VERSION 5.8 ;"
    echo "DESIGN splice_case ;"
    echo "UNITS DISTANCE MICRONS 1000 ;"
    echo "NETS 1 ;"
    echo "    - $name $pins + USE SIGNAL"
    echo "$pieces" | awk 'NR == 1 {printf "      + ROUTED %s", $0; next} {printf "\n      NEW %s", $0} END {print " ;"}'
    echo "END NETS"
    echo "END DESIGN"
  } > "$file"
}

# One case: name, kept pieces, branch pieces, expected outcome (pass or
# the message that the splice must give), pieces the result must hold,
# and pieces it must not hold
run_case() {
  local name=$1 kept=$2 branch=$3 outcome=$4 present=$5 absent=$6
  local dir=$work/$name
  mkdir -p "$dir"
  write_def "$dir/patched.def" n1 "( a Y ) ( b A ) ( c B )" "$kept"
  write_def "$dir/routed.def" meco_branch_n1 "${BRANCH_PINS:-( a Y ) ( c B )}" "$branch"
  echo n1 > "$dir/nets.txt"
  echo "n1 a Y c B" > "$dir/branches.txt"
  : > "$dir/trims.txt"
  tclsh "$splice" "$dir/patched.def" "$dir/routed.def" "$dir/nets.txt" "$dir/branches.txt" \
    "$dir/trims.txt" "M1 M2 M3 M4" "$dir/spliced.def" > "$dir/splice.log" 2>&1
  local status=$?
  local verdict=PASS reason=""
  if [ "$outcome" = pass ]; then
    if [ $status -ne 0 ]; then
      verdict=FAIL reason="splice stopped: $(tail -1 "$dir/splice.log")"
    else
      while IFS= read -r piece; do
        [ -z "$piece" ] && continue
        if ! grep -qF -- "$piece" "$dir/spliced.def"; then
          verdict=FAIL reason="no piece '$piece'"
        fi
      done <<< "$present"
      while IFS= read -r piece; do
        [ -z "$piece" ] && continue
        if grep -qF -- "$piece ;" "$dir/spliced.def" || grep -qxF -- "      NEW $piece" "$dir/spliced.def" \
            || grep -qxF -- "      + ROUTED $piece" "$dir/spliced.def"; then
          verdict=FAIL reason="piece '$piece' left whole"
        fi
      done <<< "$absent"
    fi
  elif [ $status -eq 0 ]; then
    verdict=FAIL reason="splice passed, expected: $outcome"
  elif ! grep -qF -- "$outcome" "$dir/splice.log"; then
    verdict=FAIL reason="splice stopped otherwise: $(tail -1 "$dir/splice.log")"
  fi
  printf '%-4s  %-28s %s\n' "$verdict" "$name" "$reason"
  cases=$((cases + 1))
  [ $verdict = PASS ] || failures=$((failures + 1))
}

# The branch's via lands inside the kept M2 wire, and its own M2 wire
# lies along the kept one from a common end
run_case via_inside_kept_wire \
"M2 ( 100 500 ) ( 900 * )
M1 ( 100 500 ) VIA12
M1 ( 900 500 ) VIA12" \
"M2 ( 100 500 ) ( 400 * )
M2 ( 400 500 ) VIA23
M3 ( 400 500 ) ( * 900 )
M2 ( 400 900 ) VIA23
M1 ( 400 900 ) VIA12" \
pass \
"M2 ( 100 500 ) ( 400 * )
M2 ( 400 500 ) ( 900 * )
M2 ( 400 500 ) VIA23" \
"M2 ( 100 500 ) ( 900 * )"

# The kept wire ends inside the branch's M2 wire
run_case kept_end_inside_branch \
"M2 ( 100 500 ) ( 900 * )
M1 ( 100 500 ) VIA12" \
"M2 ( 900 300 ) ( * 700 )
M1 ( 900 300 ) VIA12
M1 ( 900 700 ) VIA12" \
pass \
"M2 ( 900 300 ) ( * 500 )
M2 ( 900 500 ) ( * 700 )" \
"M2 ( 900 300 ) ( * 700 )"

# The branch crosses the kept wire on the same layer, inside both
run_case crossing_without_joint \
"M2 ( 100 500 ) ( 900 * )
M1 ( 100 500 ) VIA12" \
"M2 ( 500 300 ) ( * 700 )
M1 ( 500 300 ) VIA12
M1 ( 500 700 ) VIA12" \
"at no common point" "" ""

# The branch meets the kept wiring only on the anchor pin's metal, as on
# a scan input with an M2 shape, which the pin joins
run_case joined_on_anchor_pin \
"M2 ( 100 500 ) VIA23
M3 ( 100 500 ) ( * 900 )" \
"M2 ( 136 500 ) VIA23
M3 ( 136 500 ) ( * 900 )
M2 ( 136 900 ) VIA23
M1 ( 136 900 ) VIA12" \
pass \
"M2 ( 136 500 ) VIA23
M3 ( 100 500 ) ( * 900 )" \
""

# The branch names a pin that the kept net lacks
BRANCH_PINS="( a Y ) ( d Z )" run_case branch_pin_unknown \
"M2 ( 100 500 ) ( 900 * )" \
"M2 ( 100 500 ) ( 400 * )" \
"which n1 lacks" "" ""

if [ $failures -ne 0 ]; then
  echo "SPLICE CASES FAIL: $failures of $cases"
  exit 1
fi
echo "SPLICE CASES PASS: $cases of $cases"
