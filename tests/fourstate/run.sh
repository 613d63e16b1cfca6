#!/usr/bin/env bash
set -euo pipefail
# a second argument names a sed script that breaks the copy, to see the run fail
out=$1
edit=${2:-}
sim=${SIM:?SIM names the simulator command}
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
if [ -n "$edit" ]; then
  before=$(cat "$out"/rtl/*.sv | sha256sum)
  sed -i -f "$edit" "$out"/rtl/*.sv
  after=$(cat "$out"/rtl/*.sv | sha256sum)
  if [ "$before" = "$after" ]; then
    echo "edit $edit changed nothing" >&2
    exit 2
  fi
fi
{
  echo "$out/rtl/vrf_pkg.sv"
  ls "$out"/rtl/*.sv | grep -v vrf_pkg.sv
  echo macros/fakeregfile_128x64.sv
  ls tb/cells/*.sv
  echo tests/fourstate/vrf_fourstate_tb.sv
} > "$out/files.f"
$sim -f "$out/files.f" --timescale 1ns/1ps --top vrf_fourstate_tb --seed 1 > "$out/run.log" 2>&1 || true
tail -3 "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
