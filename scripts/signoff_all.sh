#!/bin/bash
# Builds and signs off both levels side by side. The top reads the tile's
# committed views, so it waits for the tile only for the tile's GDS (final
# stage) and for the tile's sign-off outputs (flat timing, tile power).
set -u
cd "$(dirname "$0")/.."
out=build/signoff_logs
rm -rf $out
mkdir -p $out
: > $out/times.csv
command -v /usr/bin/time >/dev/null || { echo "signoff: /usr/bin/time is missing"; exit 1; }

# MEMORY
# The machine's memory in use is sampled every 20 s, so that each step's
# record shows what ran beside it. The tile's build and checks overlap the
# top's placement, tree and global route only. The steps of about 20 GiB, the
# top's route, ECO and sign-off, run one after the other; the lighter steps
# (hand-off, scan, clock match) run beside the sign-off.
( while :; do echo "$(date +%s),$(free -m | awk '/^Mem:/ {print $3}')"; sleep 20; done ) > $out/memory.csv &
monitor=$!
trap 'kill $monitor 2>/dev/null' EXIT

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  /usr/bin/time -o $out/$name.rss -f %M "$@" > $out/$name.log 2>&1
  local code=$?
  local end
  end=$(date +%s)
  local machine
  machine=$(awk -F, -v from=$start -v to=$end '$1 >= from && $1 <= to && $2 > peak {peak = $2} END {print peak + 0}' $out/memory.csv)
  echo "$name,$(date -d @$start '+%Y-%m-%d %H:%M:%S'),$(( end - start )),$code,$(( $(tail -1 $out/$name.rss) / 1024 )),$machine" >> $out/times.csv
  echo "signoff: $name exit $code ($(( $(date +%s) - start )) s)"
  return $code
}

wait_for() {
  while [ ! -e $out/$1.done ] && [ ! -e $out/$1.failed ]; do
    sleep 60
  done
  [ -e $out/$1.done ]
}

tile_job() {
  local status=0
  if step tile_build make --no-print-directory tile; then
    touch $out/tile_build.done
  else
    touch $out/tile_build.failed $out/tile_signoff.failed
    return 1
  fi
  step tile_signoff signoff run signoff/acq_tile.toml || status=1
  touch $out/tile_signoff.done
  step tile_scan make --no-print-directory tile-scan STAGE_DB=6_final || status=1
  step tile_regfile make --no-print-directory tile-regfile STAGE_DB=6_final || status=1
  step tile_slvt make --no-print-directory tile-slvt || status=1
  step tile_power make --no-print-directory top-tile-power || status=1
  step four_state make --no-print-directory check-four-state || status=1
  step bank_checks make --no-print-directory top-bank-checks || status=1
  step mutant_proofs make --no-print-directory top-mutant-proofs || status=1
  return $status
}

top_job() {
  local status=0
  step top_build make --no-print-directory top-eco-vt || return 1
  wait_for tile_build || { echo "signoff: the tile build failed, so the top has no tile GDS"; return 1; }
  step top_final make --no-print-directory top-final || return 1
  # The hand-off of this run comes before the top's sign-off, whose rebuilt
  # table compares the committed top views with the ones written here. A
  # release hand-off is written again with the runs' names.
  step top_handoff make --no-print-directory handoff HANDOFF_RUN=make-signoff HANDOFF_TILE_RUN=make-signoff || status=1
  step top_scan make --no-print-directory top-scan STAGE_DB=6_final || status=1
  step top_slvt make --no-print-directory top-slvt || status=1
  step top_clock_match make --no-print-directory top-clock-match CLOCK_DB=6_final || status=1
  step top_signoff signoff run signoff/torino_acq.toml || status=1
  touch $out/top_signoff.done
  wait_for tile_signoff || status=1
  step top_flat_timing make --no-print-directory top-flat-timing || status=1
  step top_chain_hops make --no-print-directory top-chain-hops || status=1
  return $status
}

tile_job > $out/tile_job.log 2>&1 &
tile_pid=$!
top_job > $out/top_job.log 2>&1
top_status=$?
wait $tile_pid
tile_status=$?
cat $out/tile_job.log $out/top_job.log
echo "signoff: tile exit $tile_status, top exit $top_status; stage times in $out/times.csv"
echo "signoff: columns step, start, seconds, exit code, largest process MiB, machine memory in use MiB"
[ $tile_status -eq 0 ] && [ $top_status -eq 0 ]
