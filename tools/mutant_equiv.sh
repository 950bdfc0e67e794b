#!/usr/bin/env bash
# ============================================================================
# mutant_equiv.sh : prove a mutant equal to the RTL at a level's ports
# ============================================================================

# Usage: tools/mutant_equiv.sh CASE WORK
#   CASE  folder with top (the level), the edits (FILE.sed and others, see
#         below), and optionally boxes (modules that the mutation leaves alone)
#   WORK  working folder, emptied first
# Prints one line, PROVED, FAILED or UNDECIDED, and exits 0, 1 or 2.

set -euo pipefail

case_dir=$1
work=$(realpath -m "$2")
wall=${MUTANT_EQUIV_WALL:-1200}
root=$(pwd)

top=$(cat "$case_dir/top")
if [ "$top" = l4lb_top ]; then
  design=design.json
else
  design=designs/$top.json
fi

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"

# ----------------------------------------------------------------------------
# Mutated copy of the RTL
# ----------------------------------------------------------------------------
# FILE.both.sed edits both copies, FILE.add.sed makes FILE_mutant.sv in both
# (to mutate one instance), and FILE.sed then edits the mutated copy only.
gold_files=()
gate_files=()
: > "$work/mutation.diff"

add_file() {
  local base=$1 source=$2
  local gold=$source gate=$source
  if [ -f "$case_dir/$base.both.sed" ]; then
    gold=$work/gold/$base
    sed -f "$case_dir/$base.both.sed" "$source" > "$gold"
    gate=$gold
  fi
  if [ -f "$case_dir/$base.sed" ]; then
    gate=$work/gate/$base
    sed -f "$case_dir/$base.sed" "$gold" > "$gate"
    if cmp -s "$gold" "$gate"; then
      echo "FAILED: $case_dir/$base.sed changes nothing"; exit 1
    fi
    diff -u "$gold" "$gate" >> "$work/mutation.diff" || true
  fi
  gold_files+=("$gold")
  gate_files+=("$gate")
}

for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design"); do
  base=$(basename "$file")
  add_file "$base" "$root/$file"
  if [ -f "$case_dir/${base%.sv}.add.sed" ]; then
    sed -f "$case_dir/${base%.sv}.add.sed" "$file" > "$work/gold/${base%.sv}_copy.sv"
    add_file "${base%.sv}_mutant.sv" "$work/gold/${base%.sv}_copy.sv"
  fi
done
test -s "$work/mutation.diff" || { echo "FAILED: $case_dir edits no file"; exit 1; }

# ----------------------------------------------------------------------------
# Flat netlists
# ----------------------------------------------------------------------------
# Macros and the clock-gate cell stay black boxes, to be cut below
cat > "$work/boxes.v" <<'EOF'
(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in); endmodule
EOF

# Boxed modules are cut out like the macros. Their inputs are compared in
# every cycle and their outputs are shared, which holds for any contents.
boxes=$(cat "$case_dir/boxes" 2>/dev/null || true)
box_options=()
slang_options=""
for module in $boxes; do
  box_options+=(--box "$module")
  slang_options+=" --blackboxed-module $module"
done

flatten() {
  local copy=$1; shift
  yosys -q -l "$work/$copy.log" -p "read_verilog $work/boxes.v; read_slang $* --top $top$slang_options; hierarchy -top $top; proc; flatten; memory_collect; memory_map; opt_clean; write_json $work/$copy.json"
}
flatten gold "${gold_files[@]}"
flatten gate "${gate_files[@]}"

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------
# Every register on clk, gated ones with their gate's enable. The aging
# clock's registers and the core reset synchronizer become inputs, so that
# the core reset is free. Scan enable is held low.
python3 "$root/tools/mutant_miter.py" --top "$top" --clock clk --free-clock aging_clk --tie scan_en \
  --cut u_core_reset_sync. "${box_options[@]}" \
  --gold "$work/gold.json" --gate "$work/gate.json" --out "$work" 2>&1 | tee "$work/miter.log" | sed 's/^/  /'
test -f "$work/miter.sv"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Zero start, as the sign-off's mutant proofs. Register correspondence first
# merges every register that the mutation leaves equal, so that PDR works on
# the rest.
yosys -q -l "$work/aig.log" -p "read_json $work/gold_cut.json; read_json $work/gate_cut.json;
  read_verilog -formal -sv $work/miter.sv; prep -top miter; flatten; setundef -zero -init;
  async2sync; opt -fast; techmap; opt -fast; dffunmap; aigmap; setundef -zero -init; opt_clean;
  write_aiger -zinit $work/miter.aig" > /dev/null 2>&1

start=$(date +%s)
status=0
timeout $((wall + 60)) yosys-abc -c "read_aiger $work/miter.aig; strash; print_stats; scorr; print_stats; write_aiger $work/reduced.aig" \
  > "$work/abc.log" 2>&1 || status=$?
grep 'i/o =' "$work/abc.log" | sed 's/\x1b\[[0-9;]*m//g; s/^.*: *i\/o/  i\/o/'

# Without registers left the miter is combinational
if [ $status -eq 0 ] && tail -1 "$work/abc.log" | grep -q 'lat = *0 '; then
  yosys-abc -c "read_aiger $work/reduced.aig; iprove" >> "$work/abc.log" 2>&1 || status=$?
elif [ $status -eq 0 ]; then
  timeout $((wall + 60)) yosys-abc -c "read_aiger $work/reduced.aig; pdr -T $wall" >> "$work/abc.log" 2>&1 || status=$?
fi
seconds=$(( $(date +%s) - start ))

if grep -q -e '^Property proved' -e '^UNSATISFIABLE' "$work/abc.log"; then
  echo "PROVED ($top ports, unbounded, $seconds s)"; exit 0
fi
frame=$(grep -o 'was asserted in frame [0-9]*' "$work/abc.log" | grep -o '[0-9]*$' | head -1 || true)
grep -q "^SATISFIABLE" "$work/abc.log" && frame=0
if [ -n "$frame" ]; then
  echo "FAILED ($top ports, counterexample in frame $frame, $seconds s)"; exit 1
fi
echo "UNDECIDED ($top ports, exit $status after $seconds s)"; exit 2
