#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equiv_strip.sh               eqcheck of a genk_strip netlist
# ----------------------------------------------------------------------

set -euo pipefail

netlist=$(realpath "$1")
rtl_list=$(realpath "$2")
stages=$(realpath "$3")
wall=${EQUIV_WALL_S:-600}

# eqcheck refuses paths through a symbolic link and inputs in its own
# working folder, so it runs in the real folder with its inputs below.
work=$(realpath -m "$4")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

platform=$FLOW_HOME/platforms/asap7/lib/NLDM
macros="$platform/fakeregfile_128x64.lib $platform/fakeram7_256x32.lib"
cells=""
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    cells="$cells $(ls $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
  done
done

# ----------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------

# The RTL ties scan_out low and the layout drives it from the chains, so
# the port is left out of both sides. The chains are held off by scan_en.
gatesyn ref --top genk_strip \
  --lib "$platform/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
  $(printf -- '--lib %s ' $macros) \
  --remove-port scan_out \
  --findings in/findings.txt \
  -o in/ref.v -f "$rtl_list" > ref.log 2>&1 || { cat ref.log; exit 4; }

# ----------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------

python3 - "$netlist" in/net.v <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
ports = [port.strip() for port in head[head.index("(") + 1:head.rindex(")")].split(",")]
ports = [port for port in ports if port != "scan_out"]
head = head[:head.index("(") + 1] + ",\n    ".join(ports) + ")"
body, count = re.subn(r"^(\s*)output (\[\d+:\d+\] )?scan_out;", r"\1wire \2scan_out;", body, count=1, flags=re.M)
if count != 1:
    sys.exit("equiv_strip: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON

cp -r "$stages" in/stages

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: genk_strip"
  echo "verilog_design2_top: genk_strip"
  echo "liberty_files: [$(printf "'%s', " $cells $macros | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk]"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $wall"
  echo "threads: 8"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# Only exit 0 is a proof: 1 is a difference, 2 no answer
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -m1 "Verdict:" eqcheck.out || tail -5 eqcheck.out
exit $status
