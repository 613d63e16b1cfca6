#!/usr/bin/env bash
set -euo pipefail
# a third argument names a sed script that breaks the copy of the level's netlist, to see the run fail
level=$1
out=$(realpath -m "$2")
edit=${3:-}
pnr=${PNR:?PNR names the router command}
sim=${GATE_SIM:?GATE_SIM names the gate-level simulator command}
models=${FLOW_HOME:?FLOW_HOME names the flow scripts with the ASAP7 platform}/platforms/asap7/verilog/stdcell
limit=${SCAN_TIMEOUT:-600}

fail() {
  echo "SCAN FAIL: $*" >&2
  exit 2
}

case $level in
  vrf_slice) netlists=(vrf_slice) ;;
  vrf_top) netlists=(vrf_slice vrf_top) ;;
  *) fail "no level $level" ;;
esac
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# netlists of the placed databases; the top needs the slice's as well. SCAN_DB names another database of the
# level, such as a routed one after an ECO, and SCAN_ADDED the log of the flops that the ECO added to its chains
for name in "${netlists[@]}"; do
  db=build/$name/3_2_place.odb
  if [ "$name" = "$level" ] && [ -n "${SCAN_DB:-}" ]; then
    db=$SCAN_DB
  fi
  [ -f "$db" ] || fail "no database $db"
  if ! DB=$db NETLIST=$out/$name.placed.v $pnr tests/scan/netlist.tcl > "$out/$name.netlist.log" 2>&1; then
    tail -n 5 "$out/$name.netlist.log" >&2
    fail "no netlist written from $db"
  fi
  [ -s "$out/$name.placed.v" ] || fail "empty netlist from $db"
  # the kit's models are the RVT cells, which have the same functions and pins as the LVT cells placed
  sed 's/^\( *[A-Za-z0-9]*_ASAP7_75t\)_L /\1_R /' "$out/$name.placed.v" > "$out/$name.v"
done

if [ -n "$edit" ]; then
  before=$(sha256sum < "$out/$level.v")
  sed -i -f "$edit" "$out/$level.v"
  after=$(sha256sum < "$out/$level.v")
  [ "$before" != "$after" ] || fail "edit $edit changed nothing in $level"
fi

# chain lengths as the stitch step wrote them; slice chains pass through the top, slice 0 first
stitch_log() {
  local log=build/$1/logs/3_1_stitch.log
  [ -f "$log" ] || fail "no stitch log $log"
  echo "$log"
}
chains=()
if [ "$level" = vrf_top ]; then
  slice_log=$(stitch_log vrf_slice)
  per_slice=$(sed -n 's/^scan chains: \([0-9]*\),.*/\1/p' "$slice_log")
  [ -n "$per_slice" ] || fail "no chain count in $slice_log"
  slices=$(grep -c '^ *vrf_slice ' "$out/vrf_top.v" || true)
  [ "$slices" -gt 0 ] || fail "no slice instance in the top netlist"
  for ((slice = 0; slice < slices; slice++)); do
    chains+=(--chains "$slice_log:$((slice * per_slice))")
  done
fi
chains+=(--chains "$(stitch_log "$level"):0")
if [ -n "${SCAN_ADDED:-}" ]; then
  [ -f "$SCAN_ADDED" ] || fail "no log $SCAN_ADDED"
  chains+=(--added "$SCAN_ADDED")
fi

python3 tests/scan/bench.py --level "$level" --netlist "$out/$level.v" --sdc "constraints/$level.shift.sdc" \
  --resets "rst_n presetn" "${chains[@]}" --out "$out" | tee "$out/bench.log"

{
  ls "$models"/asap7sc7p5t_*.v
  echo "$models/empty.v"
  echo "$PWD/macros/fakeregfile_128x64.sv"
  for name in "${netlists[@]}"; do echo "$out/$name.v"; done
  echo "+incdir+$out"
  echo "$PWD/tests/scan/scan_tb.sv"
} > "$out/files.f"

status=0
timeout "$limit" $sim "$out/files.f" scan_tb "$out/sim" > "$out/run.log" 2>&1 || status=$?
grep -E '^(chain|SCAN)|SCAN FAIL:' "$out/run.log" | tail -n 40 || true
[ $status -ne 124 ] || fail "simulation timed out after $limit s"
count=$(sed -n 's/^localparam int CHAINS = \([0-9]*\);/\1/p' "$out/scan_chains.svh")
good=$(grep -c '^chain [0-9]*: ' "$out/run.log" || true)
echo "scan $level: $good of $count chains returned the pattern, simulator exit $status, $((SECONDS - start)) s"
[ $status -eq 0 ] || fail "simulator exit $status, see $out/run.log"
grep -q "^SCAN PASS: $count chains" "$out/run.log" || fail "no pass line for $count chains in $out/run.log"
[ "$good" -eq "$count" ] || fail "$good of $count chains returned the pattern"
