#!/usr/bin/env bash
set -euo pipefail

# every tool the checks call must be on PATH; the EDA tools come with the machine
missing=""
for tool in signoff verilator yosys openroad klayout make python3 git; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    missing="$missing $tool"
  fi
done

# Debian packages the scripts use
packages=""
command -v bc >/dev/null 2>&1 || packages="$packages bc"
command -v gzip >/dev/null 2>&1 || packages="$packages gzip"
command -v patch >/dev/null 2>&1 || packages="$packages patch"
if [ -n "$packages" ]; then
  apt-get update -q
  apt-get install -y -q $packages
fi

if [ -n "$missing" ]; then
  echo "missing tools:$missing" >&2
  exit 1
fi
