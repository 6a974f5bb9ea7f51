#!/usr/bin/env bash
set -euo pipefail

work=$(realpath -m "$1")
golden_dir=$(realpath "$2")
candidate_dir=$(realpath "$3")
top=$4
parameters=$5
boxes=$6
clocks=$7
shift 7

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
    $(for box in $boxes; do printf -- '--blackbox %s ' "$box"; done) \
    --findings "$work/$side/findings.txt" -o "$work/$side/$top.v" "$@"
}
(cd "$golden_dir" && write_reference golden $golden_files)
(cd "$candidate_dir" && write_reference candidate "$@")

# BOX PINS
# The checker pairs boxes by their pins, and the new boxes have one more input, scan_en. Each
# golden box gets that pin tied low, so the comparison of box pins shows that the candidate
# drives it low whenever the top's scan_en is low, which is what each unit's own check assumes.
python3 - "$work/golden/$top.v" "$work/golden/$top.v.boxes" "$work/candidate/$top.v.boxes" <<'EOF'
import re
import sys

golden_netlist, golden_boxes, candidate_boxes = sys.argv[1:4]


def read_boxes(path):
    boxes = {}
    pattern = r"^module (\S+)\(.*?\);\n(.*?)^endmodule"
    for name, body in re.findall(pattern, open(path).read(), re.M | re.S):
        boxes[name] = {line.strip().rstrip(";") for line in body.splitlines() if line.strip()}
    return boxes


golden = read_boxes(golden_boxes)
candidate = read_boxes(candidate_boxes)
if set(golden) != set(candidate):
    sys.exit(f"boxes on one side only: {sorted(set(golden) ^ set(candidate))}")

tied = []
for name in sorted(golden):
    if candidate[name] - golden[name] == {"input scan_en"} and golden[name] <= candidate[name]:
        tied.append(name)
    elif candidate[name] != golden[name]:
        sys.exit(f"box {name} has other pins in the candidate: {sorted(golden[name] ^ candidate[name])}")

netlist = open(golden_netlist).read()
instances = 0
for name in tied:
    netlist, found = re.subn(rf"^(  {re.escape(name)} \S+\s+\(\n)", r"\1    .scan_en(1'b0),\n", netlist, flags=re.M)
    if found == 0:
        sys.exit(f"no instance of box {name} in the golden")
    instances += found
open(golden_netlist, "w").write(netlist)
open(golden_boxes, "w").write(open(candidate_boxes).read())
print(f"{len(golden)} box modules, scan_en tied low on {instances} golden instances of {len(tied)}")
EOF

# The checker takes word-level cells on the golden side only, and refuses an x in the candidate.
# Yosys lowers the candidate to gates and reads each of its x values as 0, so the pass holds for
# that choice alone. A unit whose old version has no scan_en has the port taken off the candidate
# and held low.
held=()
if ! grep -q "^ *input scan_en;" "$work/golden/$top.v"; then
  held=(-p "delete -port $top/scan_en")
fi
macro_libraries=$(printf "%s\n" "${libraries[@]}" | grep -v asap7sc7p5t | paste -sd " ")
TMPDIR=/tmp yosys -q -l "$work/candidate/lower.log" \
  -p "read_liberty -lib ${libraries[0]} $macro_libraries" \
  -p "read_verilog -lib $work/candidate/$top.v.boxes" \
  -p "read_verilog -icells $work/candidate/$top.v" \
  -p "hierarchy -top $top" \
  "${held[@]}" \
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
  echo "clock: [$(echo $clocks | sed 's/ /, /g')]"
  echo "control_rule: off"
  if [ ${#held[@]} = 0 ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "threads: $FLOW_THREADS"
  echo "budget_wall_s: ${EQUIV_BUDGET:-1500}"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

# CHECK
# A missing or unread report fails whatever the exit code says. Only exit 0 with no difference is
# a pass, and only exit 1 with a named difference is a difference.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
python3 - "$status" "$top" <<'EOF'
import json
import sys

status = int(sys.argv[1])
unit = sys.argv[2]
with open("report.json") as report_file:
    report = json.load(report_file)
if report["exit_code"] != status:
    sys.exit(f"{unit}: the report gives exit {report['exit_code']}, the checker ended with {status}")
differences = report["comparison"]["differences"]
seconds = report["resources"]["wall_s"]
if status == 0 and report["verdict"] == "EQUIVALENT" and not differences:
    print(f"release equivalence of {unit}: equal in {seconds:.0f} s")
elif status == 1 and differences:
    first = differences[0]
    trace = "complete" if first["witness_complete"] else "partial"
    print(f"release equivalence of {unit}: differs at {first['candidate']} in cycle {first['frames']}, "
          f"{trace} counterexample, in {seconds:.0f} s")
    failing = sorted({point["candidate"] for point in report.get("diagnosis", {}).get("failing", [])})
    if failing:
        print(f"release equivalence of {unit}: {len(failing)} points found to differ: {' '.join(failing)}")
else:
    print(f"release equivalence of {unit}: no result ({report['verdict']}, exit {status}) in {seconds:.0f} s")
    if status in (0, 1):
        sys.exit(f"{unit}: the report does not bear out exit {status}")
EOF
exit $status
