#!/usr/bin/env bash
set -euo pipefail

work=$(realpath -m "$1")
golden_dir=$(realpath "$2")
candidate_dir=$(realpath "$3")
top=$4
parameters=$5
shift 5

# As in equiv.sh, the checker runs in the real folder with every input one folder below.
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate"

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

# REFERENCES
# The released sources are read in the order of their own design file.
golden_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  "$golden_dir/design.json")
write_reference() {
  local side=$1
  shift
  gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") \
    $(for parameter in $parameters; do printf -- '-G %s ' "$parameter"; done) \
    --findings "$work/$side/findings.txt" -o "$work/$side/$top.v" "$@"
}
(cd "$golden_dir" && write_reference golden $golden_files)
(cd "$candidate_dir" && write_reference candidate "$@")

# The checker takes word-level cells on the golden side only, and refuses an x in the candidate.
# Yosys lowers the candidate to gates and reads each of its x values as 0, so the pass holds for
# that choice alone.
macro_libraries=$(printf "%s\n" "${libraries[@]}" | grep -v asap7sc7p5t | paste -sd " ")
TMPDIR=/tmp yosys -q -l "$work/candidate/lower.log" \
  -p "read_liberty -lib ${libraries[0]} $macro_libraries" \
  -p "read_verilog -icells $work/candidate/$top.v" \
  -p "hierarchy -top $top" \
  -p "setundef -undriven -zero" \
  -p "techmap" \
  -p "opt_clean" \
  -p "setundef -zero" \
  -p "write_verilog -noattr -noexpr $work/candidate/${top}_gates.v"

# JOB
{
  echo "input_paths:"
  echo "  - ['golden/$top.v', 'golden/$top.v.boxes']"
  echo "  - ['candidate/${top}_gates.v', 'candidate/$top.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "clock_gates: as_enables"
  echo "clock: [ck_hr, ck_lp, lnk_clk, hclk, scan_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "threads: $FLOW_THREADS"
  echo "budget_wall_s: ${EQUIV_BUDGET:-1500}"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

# CHECK
# A missing or unread report fails whatever the exit code says.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
python3 - "$status" <<'EOF'
import json, sys
status = int(sys.argv[1])
with open("report.json") as report_file:
    report = json.load(report_file)
print(f"release equivalence: {report['verdict']} (exit {report['exit_code']})")
if report["exit_code"] != status:
    sys.exit(f"the report gives exit {report['exit_code']}, the checker ended with {status}")
EOF
exit $status
