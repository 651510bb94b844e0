#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equiv_revision.sh            eqcheck of a revised netlist against the base
# ----------------------------------------------------------------------

set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: equiv_revision.sh TOP 'CLOCKS' BASE.v REVISED.v WORK [VIEW.lib ...]" >&2
  exit 4
fi

top=$1
clocks=$2
base=$(realpath -e "$3")
revised=$(realpath -e "$4")
work=$(realpath -m "$5")
shift 5
views=""
for view in "$@"; do
  views="$views $(realpath -e "$view")"
done
wall=${EQUIV_WALL_S:-600}
threads=${EQUIV_THREADS:-4}

# eqcheck refuses paths through a symbolic link and inputs in its own
# working folder, so it runs in the real folder with its inputs below.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
cp "$base" in/base.v
cp "$revised" in/revised.v

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

platform=$FLOW_HOME/platforms/asap7
macros="$platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_256x32.lib"
cells=""
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    cells="$cells $(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
  done
done

# Tap, filler and decap cells have no Liberty. Every kit cell whose LEF
# has supply pins alone is dropped, where either netlist holds one.
ignored=$(python3 - in/base.v in/revised.v \
  "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
  "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" <<'PYTHON'
import re
import sys

netlists = sys.argv[1:3]
lefs = sys.argv[3:]

no_function = set()
for lef in lefs:
    text = open(lef).read()
    for macro in re.finditer(r"^MACRO (\S+)\s(.*?)^END \1\b", text, re.M | re.S):
        pins = re.findall(r"^\s*PIN (\S+)\s(.*?)^\s*END \1\b", macro.group(2), re.M | re.S)
        if all(re.search(r"\bUSE (POWER|GROUND)\b", body) for name, body in pins):
            no_function.add(macro.group(1))
if not no_function:
    sys.exit("equiv_revision: no cells without function in " + " ".join(lefs))

used = set()
for netlist in netlists:
    used |= set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(netlist).read(), re.M))
print(", ".join(sorted(used & no_function)))
PYTHON
)

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------

# The revision adds no register and restitches no chain, so registers are
# paired one to one and compared from the first cycle (mode strict).
# scan_en and test_mode stay free, so that the proof covers shift and test
# mode as well. A revision that restitched a chain would fail here, and
# would need both held at 0.
{
  echo "input_paths: ['in/base.v', 'in/revised.v']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo "liberty_files: [$(printf "'%s', " $cells $macros $views | sed 's/, $//')]"
  echo "mode: strict"
  echo "clock: [$(echo $clocks | sed 's/ /, /g')]"
  if [ -n "$ignored" ]; then
    echo "ignored_cells: [$ignored]"
  fi
  echo "budget_wall_s: $wall"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -m1 "Verdict:" eqcheck.out || tail -5 eqcheck.out
case $status in
  0) echo "equiv_revision: $top is equivalent to the base" ;;
  1) echo "equiv_revision: $top differs from the base" ;;
  *) echo "equiv_revision: $top not proved, exit $status" ;;
esac
exit $status
