#!/usr/bin/env bash
set -euo pipefail

top=$1
netlist=$2
stages=$3
clocks=$4
resets=$5
work=$(realpath -m "$6")
shift 6
sources=("$@")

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

gatesyn ref --top "$top" "${lib_options[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" \
    > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }
cp "$netlist" "$work/in/net.v"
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
