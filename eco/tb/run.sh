#!/usr/bin/env bash
set -euo pipefail
# run.sh OUT TEST [base]: one run of the ECO bench in build/eco, made by the eco-sources target; with base, the
# same bench runs on the base RTL under the base select rule, where the starve test must fail
out=$1
test=$2
rule=${3:-eco}
sim=${SIM:?SIM names the simulator command}
rm -rf "$out"
mkdir -p "$out"
if [ "$rule" = base ]; then
  sed 's#^build/eco/rtl/vrf_regroup.sv$#rtl/vrf_regroup.sv#' build/eco/tb/vrf_tb.f > "$out/files.f"
  extra=+base_rule
else
  cp build/eco/tb/vrf_tb.f "$out/files.f"
  extra=
fi
if ! grep -q "^build/eco/tb/vrf_tb.sv$" "$out/files.f"; then
  echo "no patched bench in build/eco/tb" >&2
  exit 2
fi
$sim -f "$out/files.f" --top vrf_tb --seed 1 +test="$test" $extra > "$out/run.log" 2>&1 || true
grep -E "^(BENCH|FIGURE|starve:|cover)" "$out/run.log" || tail -5 "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log"
