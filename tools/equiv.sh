#!/usr/bin/env bash
set -euo pipefail

setting() {
  local value=${!1:-}
  if [ -z "$value" ] && [ $# -lt 2 ]; then
    echo "equiv: $1 is not set" >&2
    exit 4
  fi
  echo "${value:-${2:-}}"
}

# Every path is resolved first, because the checker refuses one that runs through a link.
real() {
  for path in "$@"; do readlink -f "$path"; done
}

synth=${SYNTH:-gatesyn}
pnr=${PNR:-laypnr}
equiv=${EQUIV:-eqcheck}
tools=$(real "$(dirname "$0")")

top=$(setting EQUIV_TOP)
netlist=$(real "$(setting EQUIV_NETLIST)")
rtl=$(real $(setting EQUIV_RTL))
liberty=$(real $(setting EQUIV_LIBERTY))
clocks=$(setting EQUIV_CLOCKS)
blackboxes=$(setting EQUIV_BLACKBOXES "")
defines=$(setting EQUIV_DEFINES "")
constants=$(setting EQUIV_CONSTANTS "")
removed=$(setting EQUIV_REMOVE_PORTS "")
ties=$(setting EQUIV_TIES "")
stages=$(setting EQUIV_STAGES "")
if [ -n "$stages" ]; then stages=$(real "$stages"); fi
threads=$(setting EQUIV_THREADS 4)
cpus=$(setting EQUIV_CPUS 0-3)
budget=$(setting EQUIV_BUDGET_S 1800)
pin="taskset -c $cpus"

# WORK FOLDER
# The checker runs in the work folder and reads its inputs from in/ one level below.
work=$(setting EQUIV_DIR)
mkdir -p "$work"
work=$(real "$work")
cd "$work"
rm -rf in
rm -f job.yaml result.txt usage.txt report.json ./*.log
mkdir in

# NETLIST
# A placed or later stage is written from the router's database, without the tap and filler
# cells, which carry no logic.
case $netlist in
  *.odb)
    cat > in/write_netlist.tcl <<EOF
read_db $netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/in/source.v
EOF
    $pin $pnr -exit in/write_netlist.tcl > netlist.log 2>&1
    ;;
  *.v)
    cp "$netlist" in/source.v
    ;;
  *)
    echo "equiv: $netlist is neither a netlist nor a database" >&2
    exit 4
    ;;
esac

# The scan outputs come off the netlist, as they come off the reference. A tie puts back the
# constant that the RTL drives into a box pin, where the scan stitch has wired a chain.
edit=()
for port in $removed; do edit+=(--remove-port "$port"); done
for tie in $ties; do edit+=(--tie "$tie"); done
python3 "$tools/equiv_netlist.py" in/source.v in/netlist.v "${edit[@]}" >> netlist.log

# REFERENCE
reference=(--top "$top" --threads "$threads" --findings in/ref.findings -o in/ref.v)
for file in $liberty; do reference+=(--lib "$file"); done
for define in $defines; do reference+=(-D "$define"); done
for module in $blackboxes; do reference+=(--blackbox "$module"); done
for port in $removed; do reference+=(--remove-port "$port"); done
$pin $synth ref "${reference[@]}" $rtl > reference.log 2>&1
if grep -q '^stop' in/ref.findings; then
  echo "equiv: the reference was refused" >&2
  grep '^stop' in/ref.findings >&2
  exit 4
fi

# An x in the RTL (a case default, say) is a don't-care that synthesis may fill in.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then golden_x=dont_care; fi

# HINTS
# The inner stages of synthesis do not define the black boxes, so the box file is appended to
# each of them. Without it the checker reads no stage and searches unguided.
hints=""
if [ -n "$stages" ] && [ -d "$stages" ]; then
  cp -r "$stages" in/stages
  if [ -n "$blackboxes" ]; then
    for file in in/stages/*.v; do cat in/ref.v.boxes >> "$file"; done
  fi
  hints="hints: ['in/stages']"
fi

# JOB
quote() {
  local list=""
  for item in "$@"; do list+="${list:+, }'$item'"; done
  echo "[$list]"
}
constant_map=""
for constant in $constants; do constant_map+="${constant_map:+, }${constant%%=*}: ${constant#*=}"; done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quote $liberty)"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quote $clocks)"
  # With more than one clock the pulse guard is off, so glitches and crossings go unchecked.
  if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then echo "control_rule: off"; fi
  if [ -n "$constant_map" ]; then echo "constants: {$constant_map}"; fi
  if [ -n "$hints" ]; then echo "$hints"; fi
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
} > job.yaml

# PROOF
# Only exit 0 passes. An undecided proof (2) fails like a difference (1).
status=0
$pin /usr/bin/time -f "%e s %M KB" -o usage.txt $equiv --config job.yaml > eqcheck.log 2>&1 || status=$?
case $status in
  0) verdict=EQUIVALENT ;;
  1) verdict=DIFFERENT ;;
  2) verdict=UNDECIDED ;;
  *) verdict="REFUSED (exit $status)" ;;
esac
echo "$top $(basename "$netlist"): $verdict, $(tail -n 1 usage.txt)" | tee result.txt
if [ "$status" -ne 0 ]; then grep -E 'difference|Verdict|diagnosis' eqcheck.log | head -n 12 >&2 || true; fi
exit "$status"
