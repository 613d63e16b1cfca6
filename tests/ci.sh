#!/usr/bin/env bash
# run from make ci, which passes the tool commands in SIGNOFF, SIM, CHECK and MAKE
set -u
: "${SIGNOFF:?}" "${SIM:?}" "${CHECK:?}" "${MAKE:?}" "${PNR:?}" "${GATE_SIM:?}"
export PNR GATE_SIM CHECK

out=build/ci
mkdir -p "$out"
passed=0
failed=0
summary=()

# judge NAME EXPECT STATUS SECONDS: EXPECT is pass, or fail:TEXT for a case that must exit non-zero and show TEXT
judge() {
  local name=$1 expect=$2 status=$3 seconds=$4
  local verdict=FAIL
  if [ "$expect" = pass ]; then
    [ "$status" -eq 0 ] && verdict=PASS
  elif [ "$status" -ne 0 ] && grep -qF -- "${expect#fail:}" "$out/$name.log"; then
    verdict=PASS
  fi
  tail -n 4 "$out/$name.log" | sed 's/^/    /'
  if [ $verdict = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  summary+=("$(printf '%-4s %-24s exit %-3s %6d s' $verdict "$name" "$status" "$seconds")")
  echo "$verdict $name: exit $status, expected $expect, $seconds s"
}

# part NAME EXPECT COMMAND..
part() {
  local name=$1 expect=$2
  shift 2
  local start=$SECONDS
  echo "---- $name"
  "$@" > "$out/$name.log" 2>&1
  judge "$name" "$expect" $? $((SECONDS - start))
}

# part_begin NAME EXPECT COMMAND.. starts a part in the background, and part_end NAME waits for it and judges it
# by its exit status and its own run time
declare -A begun
part_begin() {
  local name=$1 expect=$2
  shift 2
  echo "---- $name, in the background"
  rm -f "$out/$name.status"
  ( "$@" > "$out/$name.log" 2>&1; echo "$? $(date +%s)" > "$out/$name.status" ) &
  begun[$name]="$! $(date +%s) $expect"
}

part_end() {
  local name=$1 pid start expect status=255 end
  read -r pid start expect <<< "${begun[$name]}"
  wait "$pid"
  end=$(date +%s)
  [ -r "$out/$name.status" ] && read -r status end < "$out/$name.status"
  echo "---- $name, ended"
  judge "$name" "$expect" "$status" $((end - start))
}

# the broken case of the floorplan check: one bank macro turned R180 in a copy of the placed slice
broken_floorplan() {
  sed -f tests/cases/macro_r180.sed build/vrf_slice/3_2_place.def > "$out/vrf_slice_r180.def" &&
    ! cmp -s build/vrf_slice/3_2_place.def "$out/vrf_slice_r180.def" &&
    DEF="$out/vrf_slice_r180.def" TARGETS=checks/targets/vrf_slice.tcl SETTINGS=flow/vrf_slice/settings.tcl \
      $CHECK checks/floorplan.tcl
}

# the broken case of the top's pin edges: one slice scan input moved to the west edge in a copy of the placed top
broken_pin_edge() {
  sed -f tests/cases/scan_pin_west.sed build/vrf_top/3_2_place.def > "$out/vrf_top_scan_west.def" &&
    ! cmp -s build/vrf_top/3_2_place.def "$out/vrf_top_scan_west.def" &&
    DEF="$out/vrf_top_scan_west.def" TARGETS=checks/targets/vrf_top.tcl SETTINGS=flow/vrf_top/settings.tcl \
      LEFS=build/vrf_slice/vrf_slice.lef $CHECK checks/floorplan.tcl
}

# the broken case of the RTL freeze: a copy of the RTL with one line added to the regroup scheduler
broken_freeze() {
  rm -rf "$out/freeze_case" && mkdir -p "$out/freeze_case" && cp -r rtl "$out/freeze_case/" &&
    sed -i -f tests/cases/rtl_freeze_edit.sed "$out/freeze_case/rtl/vrf_regroup.sv" &&
    ! cmp -s rtl/vrf_regroup.sv "$out/freeze_case/rtl/vrf_regroup.sv" &&
    checks/rtl_freeze.sh check "$out/freeze_case"
}

# the broken case of the sign-off paths: a copy of the ECO top's configuration that takes the slice's views from a
# folder that no rule writes
broken_paths() {
  sed -f tests/cases/signoff_path_unmade.sed signoff/vrf_top_eco.toml > "$out/vrf_top_eco_unmade.toml" &&
    ! cmp -s signoff/vrf_top_eco.toml "$out/vrf_top_eco_unmade.toml" &&
    python3 checks/signoff_paths.py "$out/vrf_top_eco_unmade.toml"
}

# the broken cases of the ECO cell count: copies of the placed slice with more cells moved than the limit allows,
# with no components, and cut off inside its components
broken_eco() {
  local edit=tests/cases/$1.sed base=build/vrf_slice/3_2_place.def copy=$out/$1.def
  sed -f "$edit" "$base" > "$copy" && ! cmp -s "$base" "$copy" &&
    $MAKE eco-count BASE_DEF="$base" ECO_DEF="$copy"
}

# the ECO cell count on an ECO layout that is missing
missing_eco() {
  rm -f "$out/eco_missing.def" &&
    $MAKE eco-count BASE_DEF=build/vrf_slice/3_2_place.def ECO_DEF="$out/eco_missing.def"
}

# the broken cases of the flow gate, on the routed slice: a copy of its DEF, constraints or route report broken by
# tests/cases/EDIT.sed and, where a second edit is named, a copy of the pending list without the row that would
# allow the miss, if the list has one
broken_gate() {
  local edit=$1 kind=$2 checks=$3 pending_edit=${4:-}
  local source pending=signoff/pending
  case $kind in
    DEF) source=build/vrf_slice/final.def ;;
    SDC) source=constraints/vrf_slice.func.sdc ;;
    DRC_REPORT) source=build/vrf_slice/5_3_eco.drc.rpt ;;
  esac
  [ -r "$source" ] || { echo "no $source to break"; return 1; }
  local copy=$out/$edit.${source##*.}
  # a clean route leaves an empty report, so the report's edits work on an empty line added at its end
  if [ $kind = DRC_REPORT ]; then
    { cat "$source"; echo; } | sed -f "tests/cases/$edit.sed" > "$copy"
    cmp -s <(cat "$source"; echo) "$copy"
  else
    sed -f "tests/cases/$edit.sed" "$source" > "$copy"
    cmp -s "$source" "$copy"
  fi
  [ $? -eq 1 ] || { echo "tests/cases/$edit.sed changes nothing in $source"; return 1; }
  if [ -n "$pending_edit" ]; then
    pending=$out/$edit.pending
    sed -f "tests/cases/$pending_edit.sed" signoff/pending > "$pending" || return 1
  fi
  if [ $kind = SDC ]; then
    CHECKS="$checks" $MAKE gate-slice SLICE_SDC="$copy" GATE_PENDING="$pending"
  else
    env "$kind=$copy" CHECKS="$checks" $MAKE gate-slice GATE_PENDING="$pending"
  fi
}

# the flow gate on a layout that is missing
missing_gate() {
  rm -f "$out/gate_missing.def" &&
    DEF="$out/gate_missing.def" $MAKE gate-slice
}

part rtl_freeze pass checks/rtl_freeze.sh check
part rtl_freeze_broken "fail:RTL FREEZE FAIL: rtl/vrf_regroup.sv differs" broken_freeze
part eco_sources pass $MAKE eco-sources
part eco_patch_broken "fail:vrf_regroup.patch does not apply to the frozen sources" $MAKE eco-case-patch
part eco_design_broken "fail:does not name the patched copies exactly" $MAKE eco-case-design
part signoff_paths pass python3 checks/signoff_paths.py signoff/*.toml
part signoff_paths_broken "fail:which no make rule writes" broken_paths
part signoff_paths_no_make "fail:SIGNOFF PATHS CANNOT RUN" env MAKE=false python3 checks/signoff_paths.py \
  signoff/vrf_slice.toml

# the slice through routing and its routed views, with the top's synthesis and placement beside it; the top's tree,
# routing and extraction then run in the background, beside the parts that need only the routed slice or the
# placed levels
part flow_slice pass $MAKE -j2 grt-slice final-slice abstract-slice abstract-routed-slice place-top
part_begin flow_top pass $MAKE -j2 flow

part gate_slice pass $MAKE gate-slice
part gate_constraints_broken "fail:FLOW GATE vrf_slice constraints FAIL" broken_gate gate_false_path_typo SDC constraints
part gate_endpoints_broken "fail:FLOW GATE vrf_slice endpoints FAIL" broken_gate gate_op_done_no_delay SDC endpoints
part gate_macro_broken "fail:FLOW GATE vrf_slice placement FAIL" broken_gate gate_macro_r90 DEF placement
part gate_supply_broken "fail:FLOW GATE vrf_slice supplies FAIL" broken_gate gate_vss_unconnected DEF supplies
part gate_unrouted_broken "fail:FLOW GATE vrf_slice wiring FAIL" broken_gate gate_net_unrouted DEF wiring
part gate_open_broken "fail:FLOW GATE vrf_slice wiring FAIL" broken_gate gate_wire_cut DEF wiring \
  pending_no_slice_routing
part gate_drc_broken "fail:FLOW GATE vrf_slice violations FAIL" broken_gate gate_route_short DRC_REPORT violations \
  pending_no_slice_routing
part gate_report_broken "fail:unread line" broken_gate gate_route_report_garbled DRC_REPORT violations
part gate_slack_broken "fail:FLOW GATE vrf_slice setup FAIL" broken_gate gate_period_600 SDC slack pending_no_slice_slack
part gate_missing "fail:CANNOT RUN: layout" missing_gate
part equiv_slice pass $MAKE equiv-slice EQUIV_DIR="$out/equiv"

part signoff_slice pass $SIGNOFF run signoff/vrf_slice.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_slice"
part signoff_top pass $SIGNOFF run signoff/vrf_top.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_top"
part early_slice pass $SIGNOFF run signoff/vrf_slice.toml --early build/vrf_slice/3_2_place.def \
  --out "$out/early_slice"
part early_top pass $SIGNOFF run signoff/vrf_top.toml -D slice_views=build/vrf_slice --early build/vrf_top/3_2_place.def \
  --out "$out/early_top"
part floorplan_slice pass env DEF=build/vrf_slice/3_2_place.def TARGETS=checks/targets/vrf_slice.tcl \
  SETTINGS=flow/vrf_slice/settings.tcl $CHECK checks/floorplan.tcl
part floorplan_top pass env DEF=build/vrf_top/3_2_place.def TARGETS=checks/targets/vrf_top.tcl \
  SETTINGS=flow/vrf_top/settings.tcl LEFS=build/vrf_slice/vrf_slice.lef $CHECK checks/floorplan.tcl
part floorplan_broken "fail:macros in a wrong orientation" broken_floorplan
part floorplan_top_broken "fail:1 of 180 pins scan_*\[[1-9][0-9]\] off the N edge" broken_pin_edge
part layout_slice pass tests/layout_checks.sh vrf_slice build/vrf_slice/3_2_place.def
part layout_top pass tests/layout_checks.sh vrf_top build/vrf_top/3_2_place.def
part layout_broken pass tests/layout_checks.sh cases
part eco_count pass $MAKE eco-count BASE_DEF=build/vrf_slice/3_2_place.def ECO_DEF=build/vrf_slice/3_2_place.def
part eco_count_broken "fail:over the limit of 250" broken_eco eco_moved_ao22
part eco_count_empty "fail:empty COMPONENTS section" broken_eco eco_components_empty
part eco_count_cut "fail:COMPONENTS section not closed" broken_eco eco_def_cut
part eco_count_missing "fail:eco_missing.def: No such file or directory" missing_eco
part scan_slice pass tests/scan/run.sh vrf_slice "$out/scan_slice"
part scan_top pass tests/scan/run.sh vrf_top "$out/scan_top"
part scan_broken "fail:SCAN FAIL chain 5" tests/scan/run.sh vrf_slice "$out/scan_broken" tests/cases/scan_swap_inputs.sed
part fourstate_good pass tests/fourstate/run.sh build/fourstate/good
part fourstate_bad "fail:FOURSTATE FAIL" tests/fourstate/run.sh build/fourstate/bad tests/cases/fourstate_ungated_ready.sed

# the ECO revision's starve test on build/eco, and the same test on the base RTL under the base rule, where a diverged
# warp waits
part eco_starve pass eco/tb/run.sh "$out/eco_starve" starve
part eco_starve_base "fail:over the bound of 8" eco/tb/run.sh "$out/eco_starve_base" starve base

part_end flow_top
part gate_top pass $MAKE gate-top
part equiv_top pass $MAKE equiv-top EQUIV_DIR="$out/equiv"
part equiv_broken "fail:netlist differs from the RTL" $MAKE equiv-case-top EQUIV_DIR="$out/equiv"

echo "---- summary"
printf '%s\n' "${summary[@]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
