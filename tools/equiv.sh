#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a level's netlist against its RTL
# ============================================================================

# Inputs from the environment:
#   EQUIV_TOP           top module
#   EQUIV_SOURCES       RTL files, package first
#   EQUIV_NETLIST       netlist to prove
#   EQUIV_LIBS          standard-cell and macro Liberty
#   EQUIV_HINTS         synthesis stages folder
#   EQUIV_CONSTANTS     inputs held, as name=value
#   EQUIV_REMOVE_PORTS  outputs that only the layout drives
#   EQUIV_RENAME        lines of register name and spare flop, after an ECO
#   EQUIV_DIR           working folder
#   EQUIV_WALL          time budget in seconds

set -euo pipefail

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
lib_options=()
for lib in $EQUIV_LIBS; do
  lib_options+=(--lib "$lib")
done
remove_options=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
  remove_options+=(--remove-port "$port")
done

gatesyn ref --top "$EQUIV_TOP" "${lib_options[@]}" "${remove_options[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_SOURCES > "$work/ref.log" 2>&1

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------
# Tap cells have no logic and no Liberty view. The removed outputs become
# inner wires, as the reference lacks them.
python3 - "$EQUIV_NETLIST" "$work/in/net.v" "${EQUIV_RENAME:-}" ${EQUIV_REMOVE_PORTS:-} <<'EOF'
import re
import sys

source, target, renames, *ports = sys.argv[1:]
text = open(source).read()
text = re.sub(r'^\s*TAPCELL_\w+\s+\S+\s*\(\);\n', '', text, flags=re.M)

# A register that an ECO put on a spare flop takes back its RTL name
if renames:
    for line in open(renames):
        if not line.strip():
            continue
        name, spare = line.split()
        text, count = re.subn(r'(^\s*\w+\s+)' + re.escape(spare) + r'(\s*\()',
                              lambda m: m.group(1) + '\\' + name + ' ' + m.group(2), text, flags=re.M)
        if count != 1:
            sys.exit(f'no instance {spare} in {source}')
for port in ports:
    text, count = re.subn(r'^(\s*)output(\s+\[\d+:\d+\])?\s+' + re.escape(port) + ';',
                          r'\1wire\2 ' + port + ';', text, flags=re.M)
    if count != 1:
        sys.exit(f'no output {port} in {source}')
    text = re.sub(r'(\(|,)\s*' + re.escape(port) + r'\s*(,|\))',
                  lambda m: m.group(1) if m.group(2) == ',' else m.group(2), text, count=1)
open(target, 'w').write(text)
EOF

if [ -n "${EQUIV_HINTS:-}" ]; then
  cp -r "$EQUIV_HINTS" "$work/in/stages"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# The reference holds x (findings), which may take any value.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [$(echo $EQUIV_LIBS | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  if [ -n "${EQUIV_CONSTANTS:-}" ]; then
    echo "constants: {$(echo $EQUIV_CONSTANTS | sed 's/=/: /g; s/ \([^:]*:\)/, \1/g')}"
  fi
  if [ -n "${EQUIV_HINTS:-}" ]; then
    echo "hints: ['in/stages']"
  fi
  echo "budget_wall_s: ${EQUIV_WALL:-1800}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Only exit 0 is a proof: 2 is no answer, which may hide a real fault.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log || tail -5 run.log
exit $status
