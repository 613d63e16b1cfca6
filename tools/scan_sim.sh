#!/usr/bin/env bash
# gate-level run of a netlist under the kit's cell models: tools/scan_sim.sh FILES.f TOP WORKDIR
set -euo pipefail
files=$(realpath "$1")
top=$2
work=$3
mkdir -p "$work"
cd "$work"

# zero delay: the placed netlist has no clock tree and no annotated delays, and the models' specify blocks
# carry zero-limit checks only
exec poppy sim -f "$files" --top "$top" --seed 1 -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 \
  --cache "$work/cache"
