#!/usr/bin/env bash
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
hints=$3
top=$4
parameters=$5
shift 5

# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with every input one folder below.
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp -r "$hints" "$work/hints"

libraries=()
lib_dir=$PLATFORM_DIR/lib/NLDM
for vt in $FLOW_VT; do
  libraries+=("$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
  for group in INVBUF SIMPLE AO OA; do
    libraries+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
done
for macro in $FLOW_MACROS; do
  libraries+=("$lib_dir/$macro.lib")
done

# Scan outputs are added after synthesis, so they leave both sides. The reference holds x where the
# RTL reads past the end of an array, so the job takes x as any value that serves.
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
  $(for parameter in $parameters; do printf -- '-G %s ' "$parameter"; done) \
  --findings "$work/ref/findings.txt" -o "$work/ref/$top.v" "$@"
python3 flow/remove_ports.py scan_out < "$netlist" > "$work/net/$top.v"

{
  echo "input_paths:"
  echo "  - ['ref/$top.v', 'ref/$top.v.boxes']"
  echo "  - ['net/$top.v', 'ref/$top.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [ck_hr, ck_lp, lnk_clk, hclk, scan_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['hints']"
  echo "threads: $FLOW_THREADS"
  echo "budget_wall_s: 1500"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
