#!/bin/sh
# Proof of a unit against its mutant

set -u
top=$1
out=$2
original_files=$3
mutant_files=$4
threads=${PROOF_THREADS:-4}
budget=${PROOF_BUDGET_S:-600}

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real output folder with the inputs one below
mkdir -p "$out/in" || exit 5
work=$(realpath "$out")
rm -rf "$work/in"/* "$work/stages" "$work"/*.json "$work"/*.log "$work"/*.yaml

lib_flags=""
for library in $PROOF_LIBS; do
  lib_flags="$lib_flags --lib $(realpath "$library")"
done

# Write the references of the original and of the mutant
for side in original mutant; do
  if [ $side = original ]; then files=$original_files; else files=$mutant_files; fi
  echo "prove: reference of the $side $top"
  gatesyn ref --top "$top" $lib_flags --ignore-assertions --threads "$threads" \
    --findings "$work/$side.findings" -o "$work/in/$side.v" $files > "$work/$side.ref.log" 2>&1 \
    || { tail -20 "$work/$side.ref.log"; exit 5; }
  grep -v -E '^(wire|memory|module|file|box) ' "$work/$side.findings" | sed "s/^/prove: $side finding: /"
done

# Synthesize the mutant, the netlist between the two proofs
echo "prove: netlist of the mutant"
gatesyn --top "$top" $lib_flags --registers keep --block --same-polarity --ignore-assertions --provable --threads "$threads" \
  --stages "$work/stages" -o "$work/in/netlist.v" $mutant_files > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 5; }

libraries=""
for flag in $lib_flags; do
  [ "$flag" = --lib ] || libraries="${libraries:+$libraries, }$flag"
done

# Prove the netlist against each reference, both ways from the first tick.
# Registers pair by function: under paired registers the checker leaves those
# of the reference unmatched (exit 2).
cd "$work" || exit 5
status=0
for side in original mutant; do
  cat > $side.yaml <<EOF
input_paths:
  - [in/$side.v, in/$side.v.boxes]
  - [in/netlist.v, in/$side.v.boxes]
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$libraries]
coarse_cells: true
mode: settled
settle_ticks: 0
golden_x: free
clock: [clk]
hints: [stages]
budget_wall_s: $budget
threads: $threads
report_json: $side.json
log_file: $side.log
EOF
  start=$(date +%s)
  eqcheck --config $side.yaml > $side.out 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' $side.out | tail -1)
  points=$(grep -o '"compare_points_compared": *[0-9]*' $side.json 2>/dev/null | grep -o '[0-9]*$')
  echo "prove: $side against the netlist, ${verdict:-no verdict} (exit $code), ${points:-no} points compared in $seconds s"
  [ $code -eq 0 ] || tail -3 $side.out
  [ $status -ne 0 ] || status=$code
done
exit $status
