#!/bin/bash
# Equivalence of a layout netlist with the RTL
#
# Usage: equiv.sh TOP NETLIST STAGES_DIR WORK_DIR
# RTL_FILES and SLOW_LIBS come from make. Scan is held off (scan_en at 0),
# and the scan outputs are taken off both sides, since the RTL ties them low.
# EQUIV_RESET names an active-low reset port, which both sides then start
# from, held two cycles; a changed layout whose new register the checker
# cannot relate from power-up needs it.
set -eo pipefail
top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")

# The checker refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate"
cp -r "$stages" "$work/stages"
echo "equiv: writing the reference of $top"
gatesyn ref --top "$top" $(printf -- '--lib %s ' $SLOW_LIBS) --remove-port scan_out \
  --findings "$work/golden/findings.txt" -o "$work/golden/ref.v" $RTL_FILES

# Take the scan outputs off a copy of the netlist
python3 - "$netlist" "$work/candidate/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in header.group(1).split(',') if p.strip() != 'scan_out']
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;', r'wire \1scan_out;', text)
if count != 1:
    sys.exit('equiv: no scan_out port in the netlist')
open(target, 'w').write(text)
PY

libs=$(printf "'%s', " $SLOW_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['golden/ref.v', 'golden/ref.v.boxes']
  - ['candidate/net.v', 'golden/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0}
hints: ['stages']
budget_wall_s: 1200
threads: ${THREADS:-6}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

if [[ -n ${EQUIV_RESET:-} ]]; then
  printf 'reset: {%s: 0}\nreset_cycles: 2\n' "$EQUIV_RESET" >> "$work/job.yaml"
fi

echo "equiv: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
tail -5 equiv.log 2>/dev/null || true
if [[ $status -ne 0 ]]; then
  echo "equiv: FAIL (exit $status)"
  exit 1
fi
echo "equiv: PASS"
