#!/bin/bash
# eqcheck of a level's placed netlist against its RTL, in functional mode
# Usage: tools/equiv.sh LEVEL, with the settings in EQUIV_* variables (tools.mk).
set -euo pipefail

level=$1
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
# resolved folder, with its inputs one folder below.
work=$(realpath -m "$EQUIV_BUILD/$level/equiv")
rm -rf "$work"
mkdir -p "$work/in"

# placed netlist without taps and fill
EQUIV_DB="$EQUIV_DB" EQUIV_NETLIST="$work/placed.v" EQUIV_REMOVE_CELLS="$EQUIV_REMOVE_CELLS" \
  $EQUIV_LAYOUT_RUN scripts/write_netlist.tcl > "$work/write_netlist.log" 2>&1 \
  || { tail -20 "$work/write_netlist.log"; exit 1; }

# Scan outputs are taken off both sides. The RTL ties them low and the chains drive them,
# which functional mode never looks at.
remove=()
for port in $EQUIV_REMOVE_PORTS; do
  remove+=(--remove-port "$port")
done
python3 scripts/drop_ports.py --ports $EQUIV_REMOVE_PORTS -o "$work/in/netlist.v" "$work/placed.v"

# reference from the RTL
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
params=()
for parameter in $EQUIV_PARAMETERS; do
  params+=(-G "$parameter")
done
gatesyn ref --top "$level" "${libs[@]}" "${params[@]}" "${remove[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" $EQUIV_FILES \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# The RTL leaves some values open (x, undriven bits, full_case). Those findings ask for
# golden_x dont_care, by which an x of the RTL takes whatever value serves.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

cp -r "$EQUIV_STAGES" "$work/in/stages"

clocks=$(printf "'%s', " $EQUIV_CLOCKS)
liberty=$(printf "'%s', " $EQUIV_LIBS)
constants=$(printf '%s, ' $EQUIV_CONSTANTS | sed 's/:/: /g')
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
constants: {${constants%, }}
control_rule: off
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL
report_json: report.json
EOF

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' eqcheck.log | head -12 || true
if [ "$status" -ne 0 ]; then
  echo "equivalence of $level: eqcheck exit $status, see $work/eqcheck.log"
  exit 1
fi
