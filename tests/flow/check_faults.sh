#!/usr/bin/env bash
# Each placement check shown failing once, on a copy of the placed design with one fault put in.
# Run by `make check-faults`, which sets ROUTER and FLOW_HOME; the words are the good run folder
# and the folder for the faulty copies.
set -u
source_dir=${1:-build/place}
out_dir=${2:-build/ci_faults}
stage=6_place
: "${ROUTER:?ROUTER is not set; run this through make check-faults}"

rm -rf "$out_dir"
mkdir -p "$out_dir"
if [ ! -f "$source_dir/$stage.odb" ]; then
  echo "no $source_dir/$stage.odb; run make place first"
  exit 2
fi

passed=0
failed=0

# Case folder with the good database, or the SDC files copied for patching
prepare() {
  mkdir -p "$out_dir/$1"
  ln -f "$source_dir/$stage.odb" "$out_dir/$1/$stage.odb" 2>/dev/null \
    || cp "$source_dir/$stage.odb" "$out_dir/$1/$stage.odb"
  cp constraints/*.sdc "$out_dir/$1/"
}

# Runs the checks on one case and wants them to end as expected, with the given line in the log
expect() {
  local case=$1 outcome=$2 pattern=$3
  local log=$out_dir/$case/checks.log
  RUN_DIR=$out_dir/$case CHECK_STAGE=$stage SDC_FILE=$out_dir/$case/javari_trb_func.sdc FLOW_HOME=$FLOW_HOME \
    $ROUTER flow/checks.tcl > "$log" 2>&1
  local status=$?
  if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } \
     || { [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" "$log"; }; then
    echo "ok    $case: checks exit $status, $(grep -m1 -- "$pattern" "$log" | cut -c1-160)"
    passed=$((passed + 1))
  else
    echo "MISS  $case: checks exit $status, wanted $outcome with '$pattern'; see $log"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# Faults put into the database by the router
break_database() {
  mkdir -p "$out_dir/$1"
  cp constraints/*.sdc "$out_dir/$1/"
  SOURCE_DB=$source_dir/$stage.odb FAULT=$1 FAULT_DB=$out_dir/$1/$stage.odb FLOW_HOME=$FLOW_HOME \
    $ROUTER tests/flow/faults.tcl > "$out_dir/$1/fault.log" 2>&1 \
    || { echo "could not make the $1 fault"; tail -5 "$out_dir/$1/fault.log"; }
}

# Good design
prepare clean
expect clean pass "checks: $stage passed"

# Unconstrained endpoint: the output delays of s_axil_phase left out
prepare unconstrained
sed -i '/get_ports s_axil_phase\]$/d' "$out_dir/unconstrained/javari_trb_func.sdc"
expect unconstrained fail "checks: FAIL timing: s_axil_phase (There are [0-9]* unconstrained endpoints"

# Constraint that matches nothing: one name of a port list misspelt
prepare unmatched
sed -i 's/trl_data\[\*\] trl_last}\]$/trl_data[*] trl_lsat}]/' "$out_dir/unmatched/javari_trb_func.sdc"
expect unmatched fail "constraint query 'get_ports trl_lsat' matches nothing"

# Constraint that matches nothing and leaves no gap: the SRAM derates named by a wrong library cell
prepare unmatched_derate
sed -i 's|get_lib_cells \*/fakeram7_\*|get_lib_cells */fakeram8_*|' "$out_dir/unmatched_derate/javari_trb_common.sdc"
expect unmatched_derate fail "constraint query 'get_lib_cells \*/fakeram8_\*' matches nothing"

# Illegal macro: a replica moved onto its neighbour and off the tracks
break_database macro
expect macro fail "checks: FAIL macro: .*overlaps"

# Unconnected supply pin: no global connection rules, and one flop's VDD pin off its net
break_database supply
expect supply fail "checks: FAIL supply: .*/VDD is not on VDD"

# Supply grid: the straps over one macro taken out
break_database grid
expect grid fail "checks: FAIL supply: check_power_grid on V[DS][DS] failed"

echo "check_faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
