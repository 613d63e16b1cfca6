#!/usr/bin/env bash
# tests/layout_checks.sh LEVEL DEF runs the layout measurements that apply to a level (vrf_slice or vrf_top);
# tests/layout_checks.sh cases [SLICE_DEF TOP_DEF] breaks copies of the placed DEFs with tests/cases/*.sed and
# expects each measurement to fail with its own message
set -u
cd "$(dirname "$0")/.."

if [ -z "${CHECK:-}" ]; then
  CHECK=$(make -s --no-print-directory -f tools/tools.mk --eval 'show-check: ; @echo $(CHECK)' show-check)
fi
slice_lef=${SLICE_LEF:-build/vrf_slice/vrf_slice.lef}
top_settings=flow/vrf_top/settings.tcl
summary_pattern='^(SLVT SHARE|SLICE UTILIZATION|SLICE CHANNELS|M7 TRACKS) .* (PASS|FAIL)'

# measure NAME LEVEL DEF LOG: runs checks/NAME.tcl and leaves its output in LOG
measure() {
  local name=$1 level=$2 def=$3 log=$4
  local lefs=""
  [ "$level" = vrf_top ] && lefs=$slice_lef
  env DEF="$def" LEFS="$lefs" SETTINGS="$top_settings" $CHECK "checks/$name.tcl" > "$log" 2>&1
}

checks_of() {
  case $1 in
    vrf_slice) echo "vt_share utilization" ;;
    vrf_top) echo "vt_share channels m7_tracks" ;;
    *) return 1 ;;
  esac
}

work=$(mktemp -d "${TMPDIR:-/tmp}/layout_checks.XXXXXX")
trap 'rm -rf "$work"' EXIT

run_level() {
  local level=$1 def=$2
  local names failed=()
  if ! names=$(checks_of "$level"); then
    echo "unknown level $level, expected vrf_slice or vrf_top" >&2
    return 2
  fi
  if [ ! -r "$def" ]; then
    echo "LAYOUT CHECKS $level CANNOT RUN: $def missing" >&2
    return 2
  fi
  for name in $names; do
    echo "---- $name $def"
    measure "$name" "$level" "$def" "$work/$name.log"
    local status=$?
    grep -v '^\[INFO' "$work/$name.log"
    if ! grep -qE "$summary_pattern" "$work/$name.log"; then
      echo "$name gave no result"
      [ $status -eq 0 ] && status=2
    fi
    [ $status -eq 0 ] || failed+=("$name (exit $status)")
  done
  local count=$(echo $names | wc -w)
  if [ ${#failed[@]} -gt 0 ]; then
    echo "LAYOUT CHECKS $level FAIL: ${#failed[@]} of $count failed: ${failed[*]}"
    return 1
  fi
  echo "LAYOUT CHECKS $level PASS: $count of $count"
}

# case SED LEVEL CHECK EXPECTED: the broken copy must make CHECK exit 1 and print EXPECTED
run_case() {
  local edit=tests/cases/$1.sed level=$2 name=$3 expected=$4
  local source=$slice_def
  [ "$level" = vrf_top ] && source=$top_def
  local copy=$work/$1.def log=$work/$1.log
  sed -f "$edit" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "FAIL case $1: $edit changed nothing in $source"
    return 1
  fi
  measure "$name" "$level" "$copy" "$log"
  local status=$?
  local summary
  summary=$(grep -E "$summary_pattern" "$log" | tail -n 1)
  rm -f "$copy"
  if [ $status -eq 1 ] && grep -qF -- "$expected" "$log"; then
    echo "PASS case $1: $summary"
    return 0
  fi
  echo "FAIL case $1: exit $status, expected 1 and \"$expected\""
  grep -v '^\[INFO' "$log" | tail -n 8 | sed 's/^/    /'
  return 1
}

run_cases() {
  local failed=0 total=0
  for input in "$slice_def" "$top_def"; do
    if [ ! -r "$input" ]; then
      echo "LAYOUT CASES CANNOT RUN: $input missing" >&2
      return 2
    fi
  done
  while IFS='|' read -r edit level name expected; do
    total=$((total + 1))
    run_case "$edit" "$level" "$name" "$expected" || failed=$((failed + 1))
  done <<'EOF'
vt_slvt_ao_oa|vrf_slice|vt_share|limit 35%) FAIL
utilization_rows_cut|vrf_slice|utilization|band 50 to 62%) FAIL
channel_slice0_west|vrf_top|channels|over 12 um
m7_signal_wire|vrf_top|m7_tracks|2 wire shapes on reserved tracks
m7_power_strap|vrf_top|m7_tracks|1 special shape on reserved tracks
m7_short_blockage|vrf_top|m7_tracks|1 reserved track without a full-height blockage
EOF
  if [ $failed -gt 0 ]; then
    echo "LAYOUT CASES FAIL: $failed of $total broken copies not caught"
    return 1
  fi
  echo "LAYOUT CASES PASS: $total of $total broken copies caught"
}

case ${1:-} in
  cases)
    slice_def=${2:-build/vrf_slice/3_2_place.def}
    top_def=${3:-build/vrf_top/3_2_place.def}
    run_cases
    ;;
  vrf_slice | vrf_top)
    if [ $# -ne 2 ]; then
      echo "usage: $0 LEVEL DEF, or $0 cases [SLICE_DEF TOP_DEF]" >&2
      exit 2
    fi
    run_level "$1" "$2"
    ;;
  *)
    echo "usage: $0 LEVEL DEF, or $0 cases [SLICE_DEF TOP_DEF]" >&2
    exit 2
    ;;
esac
