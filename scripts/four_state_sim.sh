#!/usr/bin/env bash
set -u

simulator=icarus
if [ "${1:-}" = "--verilator" ]; then
  simulator=verilator
  shift
fi
rtl_dir=${1:-rtl}
out=build/checks/four_state
if [ "$rtl_dir" != rtl ]; then
  out=build/checks/four_state_$(basename "$rtl_dir")
fi
mkdir -p "$out"

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

[ -f "$rtl_dir/acq_pkg.sv" ] || fail "no $rtl_dir/acq_pkg.sv"
rtl="$rtl_dir/acq_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/acq_pkg.sv$')"
bench="tb/models/*.sv tb/torino_acq_xcheck_tb.sv"

# ICARUS
run_icarus() {
  command -v iverilog > /dev/null || fail "iverilog not found"
  if ! iverilog -g2012 -o "$out/xcheck.vvp" -s torino_acq_xcheck_tb $rtl $bench \
      > "$out/iverilog.log" 2>&1; then
    echo "Icarus rejects the RTL:"
    grep -E 'error|sorry' "$out/iverilog.log" | grep -v 'constant selects' | sed 's/^/  /'
    return 1
  fi
  timeout 600 vvp -n "$out/xcheck.vvp" > "$out/icarus.log" 2>&1
  local summary
  summary=$(grep '^XCHECK samples' "$out/icarus.log")
  [ -n "$summary" ] || fail "no summary line in $out/icarus.log"
  grep '^XCHECK' "$out/icarus.log" | grep -v '^XCHECK samples' | sed 's/^/  /'
  read -r samples unknowns failures <<< \
    "$(echo "$summary" | awk '{print $3, $5, $7}')"
  if [ "$unknowns" -eq 0 ] && [ "$failures" -eq 0 ] && [ "$samples" -gt 0 ]; then
    echo "PASS four_state: 0 unknown of $samples control samples (Icarus)"
    exit 0
  fi
  fail "$unknowns unknown of $samples control samples, $failures accesses without response (Icarus)"
}

# VERILATOR
# Verilator has no X, so uninitialised state and X assignments take random
# values, and a control output that differs between seeds stands for an X.
# With eight seeds a single unknown bit goes unseen once in 128 runs.
run_verilator() {
  command -v verilator > /dev/null || fail "verilator not found"
  verilator --binary --timing -j 4 -Wno-fatal --x-initial unique --x-assign unique \
    --top-module torino_acq_xcheck_tb -Mdir "$out/obj" -o xcheck \
    $rtl $bench > "$out/verilator.log" 2>&1 || fail "Verilator build failed, see $out/verilator.log"
  local seed
  rm -f "$out"/trace_*.txt
  for seed in 1 2 3 4 5 6 7 8; do
    timeout 600 "$out/obj/xcheck" +trace +verilator+rand+reset+2 +verilator+seed+$seed \
      > "$out/verilator_$seed.log" 2>&1
    grep -q '^XCHECK samples' "$out/verilator_$seed.log" || fail "seed $seed did not finish"
    grep '^XCHECK' "$out/verilator_$seed.log" | grep -v '^XCHECK samples' | grep -q . \
      && fail "seed $seed: $(grep '^XCHECK' "$out/verilator_$seed.log" | head -1)"
    grep '^TRACE' "$out/verilator_$seed.log" > "$out/trace_$seed.txt"
  done
  local edges differing
  edges=$(wc -l < "$out/trace_1.txt")
  [ "$edges" -gt 0 ] || fail "empty trace"
  cat "$out"/trace_*.txt | awk '{print $2, $3}' | sort -u | awk '{print $1}' | uniq -d \
    > "$out/differing.txt"
  differing=$(wc -l < "$out/differing.txt")
  opinion="$differing of $edges sampled edges depend on the seed (Verilator, second opinion)"
  head -5 "$out/differing.txt" | while read -r edge; do
    echo "  core cycle $edge: $(grep -h "^TRACE $edge " "$out"/trace_*.txt | awk '{print $3}' | sort -u | tr '\n' ' ')"
  done
  [ "$differing" -eq 0 ]
}

if [ "$simulator" = verilator ]; then
  run_verilator && echo "PASS four_state: $opinion" && exit 0
  fail "$opinion"
fi

run_icarus
run_verilator
fail "Icarus cannot compile the RTL, $opinion"
