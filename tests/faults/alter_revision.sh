#!/usr/bin/env bash
# ----------------------------------------------------------------------
# alter_revision.sh            Deliberate test bug: faulty revision layout
# ----------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: alter_revision.sh strip|top|strip-meco|top-meco --ALTER_DEF_OPTION|--cells-over-limit" >&2
  exit 2
fi
level=$1
fault=$2

case $level in
  strip)      base=build/genk_strip/final.def;     revision=build/genk_strip_eco/final.def;  tree=strip ;;
  top)        base=build/genk_tds/final.def;       revision=build/genk_tds_eco/final.def;    tree=top ;;
  strip-meco) base=build/genk_strip_eco/final.def; revision=build/genk_strip_meco/final.def; tree=strip ;;
  top-meco)   base=build/genk_tds_eco/final.def;   revision=build/genk_tds_meco/final.def;   tree=top ;;
  *)     echo "alter_revision: no level $level" >&2; exit 2 ;;
esac

# A work tree's build folder is often a link to a build that must stay
# intact, so only a file below this folder is replaced. The copies that
# sign-off plants faults in hold a real build folder.
case $(realpath "$revision") in
  "$(realpath .)"/*) ;;
  *) echo "alter_revision: $revision lies outside this folder and is left alone" >&2; exit 1 ;;
esac

# Tree and cell count of the base against itself
work=build/faults/revision_$level
mkdir -p $work
scope=$(echo $tree | tr a-z A-Z)
make --no-print-directory check-clock-tree-$tree count-cells-$tree \
  REVISION_${scope}_BASE=$base REVISION_${scope}_DEF=$base REVISION_CHECKS=$work > $work/base.log

# The base with the fault takes the revision's place, as in make
# test-revision-checks, so that the counts are exact
if [ "$fault" = --cells-over-limit ]; then
  limit=$(sed -n 's/^limit  *\([0-9][0-9]*\) .*/\1/p' $work/cell_count_$tree.rpt)
  options="--change-cells $((limit + 1))"
else
  options=$fault
fi
python3 tests/cases/revision/alter_def.py $base $work/revision.def \
  --clock-report $work/clock_tree_$tree.rpt $options
mv $work/revision.def $revision
