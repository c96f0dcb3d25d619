#!/usr/bin/env bash
set -euo pipefail

top=$1
netlist=$2
stages=$3
clocks=$4
resets=$5
work=$(realpath -m "$6")
shift 6

# sources, and for a stitched netlist the inputs held in function mode and the outputs that only its chains drive
sources=()
held=()
dropped=()
while [ $# -gt 0 ]; do
    case $1 in
        --hold) held+=("$2"); shift 2 ;;
        --drop-output) dropped+=("$2"); shift 2 ;;
        *) sources+=("$1"); shift ;;
    esac
done

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"

lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=()
lib_options=()
for vt in L R; do
    for group in INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz \
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                 SEQ_${vt}VT_SS_nldm_220123.lib; do
        libs+=("'$lib_dir/asap7sc7p5t_$group'")
        lib_options+=(--lib "$lib_dir/asap7sc7p5t_$group")
    done
done

remove_options=()
for port in "${dropped[@]}"; do
    remove_options+=(--remove-port "$port")
done

gatesyn ref --top "$top" "${lib_options[@]}" "${remove_options[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" \
    > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }
cp "$netlist" "$work/in/net.v"

# a dropped output is left in the netlist as a wire
if [ ${#dropped[@]} -gt 0 ]; then
    python3 - "$work/in/net.v" "${dropped[@]}" <<'PYTHON'
import re
import sys

path, ports = sys.argv[1], sys.argv[2:]
text = open(path).read()
start = text.index("(") + 1
end = text.index(");", start)
names = [name.strip() for name in text[start:end].split(",")]
text = text[:start] + ",\n    ".join(name for name in names if name not in ports) + text[end:]
for port in ports:
    text, count = re.subn(r"^(\s*)output\b(\s*\[[^]]*\])?\s*" + re.escape(port) + r"\s*;",
                          r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{path} has no output {port}")
open(path, "w").write(text)
PYTHON
fi
cp -r "$stages" "$work/in/stages"

# an x, an undriven net or a full_case in the RTL leaves the netlist free there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# several clocks, so the control rule is off and crossings are left to the crossing check
clock_list=$(printf "'%s', " $clocks)

# both designs start from the resets held low for a few ticks of every clock
reset_list=$(printf "%s: 0, " $resets)

# test inputs held at their function-mode values
constants=""
if [ ${#held[@]} -gt 0 ]; then
    constants="constants: {$(printf "%s, " "${held[@]/=/: }" | sed 's/, $//')}"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(IFS=,; echo "${libs[*]}")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
reset: {${reset_list%, }}
reset_cycles: 4
$constants
hints: ['in/stages']
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > verdict.txt 2>&1 || status=$?
grep -E 'Verdict|difference' verdict.txt || tail -n 20 verdict.txt
exit $status
