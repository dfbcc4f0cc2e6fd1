#!/bin/sh
# Release 1.1 against release 1.0

set -u

out=$RELEASE_DIR
synth_dir=$SYNTH_DIR
platform=$PLATFORM_DIR
PROOF_BUDGET=${PROOF_BUDGET:-3600}
checks=${RELEASE_CHECKS:-all}
libraries=$(sed 's/^/--lib /' "$synth_dir/liberty.txt")
liberty=$(sed "s/.*/'&'/" "$synth_dir/liberty.txt" | paste -sd, | sed 's/,/, /g')

# take the release 1.0 RTL from git
echo "release check: RTL of $RELEASE_COMMIT into $out/golden_rtl"
mkdir -p "$out"
rm -rf "$out/golden_rtl"
mkdir -p "$out/golden_rtl"
git archive "$RELEASE_COMMIT" rtl | tar -x -C "$out/golden_rtl"
git show "$RELEASE_COMMIT:design.json" \
  | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' \
  | sed "s|^|$out/golden_rtl/|" > "$out/golden.f"
rm -f "$out/results.txt"

# Check one design against its release 1.0 reference, whose sources golden_list
# names. Arguments: name, top, candidate netlist, its stages, clocks, constants,
# an extra job line, the exit code that passes, a pattern that the difference must
# match, then --reset=, --tie= and the reference's flags.
check() {
  name=$1 top=$2 netlist=$3 stages=$4 clocks=$5 constants=$6 extra=$7 expect=$8 where=$9
  shift 9
  dir=$out/$name
  echo "release check $name: $top"
  rm -rf "$dir/in" "$dir/job.yaml" "$dir/run.log" "$dir/report.json" "$dir/eqcheck.log"
  mkdir -p "$dir/in"

  # copy the candidate, less the ports that the reference drops
  reset=$(for flag in "$@"; do case $flag in --reset=*) echo "${flag#--reset=}";; esac; done)
  removed=$(for flag in "$@"; do case $flag in --remove-port=*) echo "${flag#--remove-port=}";; --tie=*) echo "${flag#--tie=}";; esac; done)
  if [ -n "$removed" ]; then
    python3 tools/drop_ports.py "$netlist" "$dir/in/candidate.v" "$top" $removed
  else
    cp "$netlist" "$dir/in/candidate.v"
  fi
  cp -r "$stages" "$dir/in/stages"

  # write the reference
  flags=$(for flag in "$@"; do case $flag in --remove-port=*) echo "--remove-port ${flag#--remove-port=}";; --reset=* | --tie=*) ;; *) echo "$flag";; esac; done)
  gatesyn ref --top "$top" $libraries $flags --findings "$dir/in/golden.findings" \
    -o "$dir/in/golden.v" $(cat "$golden_list") > "$dir/ref.log" 2>&1 || { tail -n 5 "$dir/ref.log"; return 1; }
  grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$dir/in/golden.findings" | sort -u

  # fill in the job
  sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@CONSTANTS@|$constants|" -e "s|@RESET@|${reset:+reset: {$reset\}\\nreset_cycles: 1}|" -e "s|@EXTRA@|$extra|" -e "s|@BUDGET@|$RELEASE_BUDGET|" \
    -e "s|@THREADS@|$THREADS|" tools/equiv_release.yaml.in | grep -v '^$' > "$dir/job.yaml"

  # run from the real folder, which the checker needs
  start=$(date +%s)
  status=0
  (cd "$(realpath "$dir")" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  wall=$(($(date +%s) - start))
  verdict=$(grep -E 'Verdict' "$dir/run.log" | tail -n 1 | sed 's/.*\] //')
  difference=$(grep -m 1 -E 'Found difference for' "$dir/run.log" | sed 's/.*Found difference for //')
  echo "  exit $status in $wall s: $verdict"
  if [ -n "$difference" ]; then
    echo "  difference at $difference"
  fi

  # An expected difference passes only at one of the qualified ports.
  result=fail
  if [ "$status" -eq "$expect" ]; then
    if [ "$expect" -eq 0 ] || echo "$difference" | grep -q -E "$where"; then
      result=ok
    fi
  fi
  printf '%s\t%s\t%s\t%s s\t%s\t%s\n' "$name" "$result" "$status" "$wall" "$verdict" "$difference" >> "$out/results.txt"
  [ "$result" = ok ]
}

# Synthesize one unit of release 1.1 on its own, with the project's script
synth_unit() {
  dir=$out/$1/synth
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$synth_dir/files.f" "$dir/files.f"
  gatesyn tools/synth.tcl -top "$1" -files "$dir/files.f" -platform "$platform" -sdc constraints/func.sdc \
    -out "$dir" -stages "$dir/stages" -threads "$THREADS" > "$dir/synth.log" 2>&1 || { tail -n 5 "$dir/synth.log"; return 1; }
  grep -E '^(cells|registers) ' "$dir/results.txt" | paste -sd' ' | sed "s/^/  $1 synthesized: /"
}

# Prove one design of release 1.1 equal to release 1.0 from its reset with the
# model checker. Arguments: name, top, the end that passes (pass, or fail for a
# case that must fail), the ports to take off both sides, options of the RTL
# reader, then the unit's source and any wrapper. A kit clock gate is read as the
# enable of its flops, as in the equivalence jobs.
prove() {
  name=$1 top=$2 expect=$3 removed=$4 options=$5 source=$6
  shift 6
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  printf '(* blackbox *)\nmodule ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);\nendmodule\n' > "$dir/clock_gate_box.v"

  # write the miter of the two releases
  {
    for side in gold gate; do
      rtl=$old_rtl
      [ "$side" = gate ] && rtl=$new_rtl
      echo "read_slang --top $top $options --empty-blackboxes clock_gate_box.v $rtl/pbc_pkg.sv $rtl/pbc_clock_gate.sv $rtl/$source $*"
      echo "hierarchy -top $top"
      echo "proc"
      echo "chformal -remove"
      echo "flatten"
      echo "opt_clean"
      if [ "$side" = gold ] && [ $# -eq 0 ] && ! grep -q test_en "$old_rtl/$source"; then
        echo "add -input test_en 1 $top"
      fi
      for port in $removed; do
        echo "delete -port $top/w:$port"
      done
      echo "rename $top $side"
      [ "$side" = gold ] && echo "design -stash golden"
    done
    echo "design -copy-from golden -as gold gold"
    echo "miter -equiv -flatten -make_outputs gold gate miter"
    echo "hierarchy -top miter"
    echo "opt_clean"
    echo "write_json miter.json"
  } > "$dir/miter.ys"
  (cd "$dir" && yosys -q -l miter.log miter.ys > /dev/null 2>&1) || { echo "release proof $name: no miter"; tail -n 5 "$dir/miter.log"; return 1; }
  python3 "$prover/proof_miter.py" "$dir/miter.json" "$dir/proof.json" rst_n test_en=0 > "$dir/miter.txt" || { cat "$dir/miter.txt"; return 1; }
  printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\nread_json proof.json\nprep -top miter\n\n[files]\nproof.json\n' > "$dir/proof.sby"

  # run the model checker within the budget
  start=$(date +%s)
  status=0
  (cd "$dir" && timeout "$PROOF_BUDGET" sby -f proof.sby > proof.log 2>&1) || status=$?
  wall=$(($(date +%s) - start))
  verdict=$(grep -E 'DONE \(' "$dir/proof.log" | tail -n 1 | sed 's/.*DONE/DONE/')
  if [ "$status" -eq 124 ]; then
    verdict="no answer within $PROOF_BUDGET s"
  fi
  difference=$(grep -m 1 -E 'failed assertion' "$dir/proof.log" | sed 's/.* at  *//')
  echo "release proof $name: $top, $(sed 's/^proof_miter: //' "$dir/miter.txt" | paste -sd';' | sed 's/;/, /g'); exit $status in $wall s: ${verdict:-no verdict}"

  # A case that must fail passes only on a counterexample.
  result=fail
  if [ "$expect" = pass ] && [ "$status" -eq 0 ] && echo "$verdict" | grep -q 'DONE (PASS'; then
    result=ok
  elif [ "$expect" = fail ] && [ "$status" -eq 2 ] && echo "$verdict" | grep -q 'DONE (FAIL'; then
    result=ok
  fi
  printf '%s\t%s\t%s\t%s s\t%s\t%s\n' "$name" "$result" "$status" "$wall" "model checker: $verdict" "$difference" >> "$out/results.txt"
  [ "$result" = ok ]
}

selected() {
  [ "$checks" = all ] || echo " $checks " | grep -q " $1 "
}

failed=0

# compare the whole design, which differs at the qualified outputs
if selected whole; then
  golden_list=$out/golden.f
  check whole nampa_pbc "$synth_dir/nampa_pbc.v" "$synth_dir/stages" "'core_clk', 'hclk'" 'scan_en: 0' \
    'control_rule: off' 1 '^PO: pb_(addr|data)\[' || failed=1
fi

# Compare it again without pb_addr and pb_data. Every box stays, although the
# FIFO's and vertex frames' reads then reach no output, so that the RAM pins are compared.
if selected whole_no_pb; then
  golden_list=$out/golden.f
  check whole_no_pb nampa_pbc "$synth_dir/nampa_pbc.v" "$synth_dir/stages" "'core_clk', 'hclk'" 'scan_en: 0' \
    'control_rule: off' 1 '^PO: (u_keep_ram|gen_frame\[[0-9]+\]\.u_vertex_ram)\.' --all-boxes --remove-port=pb_addr --remove-port=pb_data || failed=1
fi

# Compare each unit from its reset, the qualified outputs taken off both sides.
# The prefix-sum unit must differ, and only at its tables outputs, because release
# 1.1 loads them while tables_valid is low and reads tables_bank under tables_take.
for unit in pbc_regs pbc_cdc pbc_ingress pbc_frame_alloc pbc_prefix_sum pbc_gather pbc_arbiter; do
  selected "$unit" || continue
  clocks="'clk'" reset='rst_n: 0' extra='' removed='' constants='test_en: 0' expect=0 where=''
  case $unit in
    pbc_regs) clocks="'hclk'" reset='hresetn: 0' ;;
    pbc_cdc) clocks="'clk', 'hclk'" reset='rst_n: 0, hresetn: 0' extra='control_rule: off' ;;
    pbc_prefix_sum) expect=1 where='^PO: tables_' ;;
    pbc_gather) removed='--remove-port=vram_addr --remove-port=vram_wdata' ;;
    pbc_arbiter) removed='--remove-port=pb_addr --remove-port=pb_data' ;;
  esac

  # Release 1.0 gave test_en only to the units that had clock gates. Tie it low in
  # the others' candidate, since the checker refuses a port that one side lacks.
  if ! grep -q 'test_en' "$out/golden_rtl/rtl/$unit.sv"; then
    removed="$removed --tie=test_en=0" constants=''
  fi
  synth_unit "$unit" || { failed=1; continue; }
  golden_list=$out/golden.f
  check "$unit" "$unit" "$out/$unit/synth/$unit.v" "$out/$unit/synth/stages" "$clocks" "$constants" \
    "$extra" "$expect" "$where" --reset="$reset" $removed || failed=1
done

# Prove with the model checker what the equivalence tool left without an answer:
# the union unit without its keep-write outputs, the broadcast, and the prefix-sum
# unit under the broadcast's handshake. Each proof compares the
# release 1.0 RTL with the release 1.1 RTL that synthesis read, from the reset.
# The proofs run side by side, one process each.
# The miter is written in the proof's folder, so it names every file by its full path.
prover=$(cd "$(dirname "$0")" && pwd)
old_rtl=$(realpath "$out/golden_rtl/rtl")
new_rtl=$(realpath "$synth_dir/rtl/rtl")
proofs=''
for proof in pbc_union pbc_broadcast pbc_prefix_sum_env pbc_prefix_sum_free; do
  selected "$proof" || continue
  case $proof in
    pbc_union)
      prove pbc_union pbc_union pass 'keep_waddr keep_wdata' '' pbc_union.sv & ;;
    pbc_broadcast)
      prove pbc_broadcast pbc_broadcast pass '' '' pbc_broadcast.sv & ;;
    pbc_prefix_sum_env)
      prove pbc_prefix_sum_env pbc_prefix_sum_env pass '' '' pbc_prefix_sum.sv "$prover/equiv_release_prefix_env.sv" & ;;
    pbc_prefix_sum_free)
      prove pbc_prefix_sum_free pbc_prefix_sum_env fail '' '-G HANDSHAKE=0' pbc_prefix_sum.sv "$prover/equiv_release_prefix_env.sv" & ;;
  esac
  proofs="$proofs $!"
done
for job in $proofs; do
  wait "$job" || failed=1
done

# report
echo "release check results, in $out/results.txt:"
cat "$out/results.txt"
exit $failed
