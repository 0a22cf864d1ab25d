#!/bin/bash
# Equivalence of a layout netlist with scan against the RTL, by eqcheck.
# usage: tools/equiv.sh TOP "RTL FILES" NETLIST WORK_FOLDER [HINTS_FOLDER]
#
# Scan exists only in the netlist: scan_en is held at 0, and the scan outputs
# are taken off the reference and off a copy of the netlist.
set -euo pipefail
top=$1
rtl=$2
netlist=$3
work=$4
hints=${5:-}
threads=${THREADS:-8}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/hints"
mkdir -p "$work/ref" "$work/net"

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64; do
  libs+=("$nldm/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# reference: the RTL as word-level cells, without the scan outputs
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $rtl \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# netlist copy without the scan outputs, which stay as wires
python3 - "$netlist" "$work/net/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(");")
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,\s*", lambda m: "," if m.group(0).startswith(",") and m.group(0).rstrip().endswith(",") else "", text[:head_end], count=1)
body = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text[head_end:], count=1)
open(sys.argv[2], "w").write(head + body)
PY

# The reference leaves an x where the RTL does (a read past the end of an
# array of 24 entries, say). Where the findings name one, any value of the
# netlist may stand for it; elsewhere the netlist must agree with every value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"; then
  golden_x=dont_care
  echo "reference has unknowns, compared as don't care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"
fi

hint_line=""
if [ -n "$hints" ] && [ -d "$hints" ]; then
  cp -r "$(realpath "$hints")" "$work/hints"
  hint_line="hints: ['hints']"
fi

{
  echo "input_paths:"
  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
  echo "  - ['net/net.v', 'ref/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  first=1
  for lib in "${libs[@]}"; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: $threads"
  echo "budget_wall_s: 3600"
  echo "$hint_line"
} > "$work/job.yaml"

# only exit 0 is a proof
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
