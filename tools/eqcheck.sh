#!/usr/bin/env bash
# eqcheck of a placed database against the RTL.
# Words: output folder, database (.odb), synthesis folder, platform folder, design description.
# Exits 0 only when eqcheck proves the two equal; no answer (its exit 2) is a failure too.
set -u
out_dir=$1
database=$2
synth_dir=$3
platform=$4
design_json=$5
threads=${EQUIVALENCE_THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-1800}
scan_outputs=scan_out

tools_dir=$(cd "$(dirname "$0")" && pwd -P)
root=$(pwd -P)
lib_dir=$platform/lib/NLDM
top=$(jq -r .top "$design_json") || exit 2

fail() {
  echo "equivalence: FAIL: $*"
  echo "FAIL: $*" > "$run/result.txt"
  exit 1
}

for command in gatesyn laypnr eqcheck jq; do
  command -v $command > /dev/null || { echo "equivalence: FAIL: $command is not on PATH"; exit 1; }
done
for input in "$database" "$synth_dir/files.txt" "$synth_dir/eqcheck/hints.lec"; do
  [ -f "$input" ] || { echo "equivalence: FAIL: no $input"; exit 1; }
done

# eqcheck refuses a path through a symbolic link, as build/ is, and inputs in its own working
# folder, so it runs in the real folder with the inputs one level below.
mkdir -p "$out_dir"
run=$(cd "$out_dir" && pwd -P)
rm -rf "$run/in" "$run/job.yaml" "$run/report.json" "$run/eqcheck.log" "$run/result.txt"
mkdir -p "$run/in"
start=$SECONDS

# Libraries at the slow corner, every Vt, macros last
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=($lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done
for macro in $(jq -r '.macros[]' "$design_json"); do
  libraries+=("$lib_dir/$macro.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "no library $library"
done

# Reference from the RTL, without the scan outputs
sources=()
while read -r line; do
  case $line in
    +incdir+*) sources+=(-I "$root/${line#+incdir+}") ;;
    "") ;;
    *) sources+=("$root/$line") ;;
  esac
done < "$synth_dir/files.txt"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port $scan_outputs \
  --findings "$run/in/ref.findings" -o "$run/in/ref.v" "${sources[@]}" > "$run/ref.log" 2>&1 \
  || { tail -5 "$run/ref.log"; fail "gatesyn ref did not write the reference"; }

# Netlist of the database, without the scan outputs
DATABASE=$database NETLIST=$run/in/net.v SCAN_OUTPUTS=$scan_outputs EQUIVALENCE_RENAME=${EQUIVALENCE_RENAME:-} \
  laypnr -threads 4 -no_splash -exit "$tools_dir/eqcheck_netlist.tcl" > "$run/netlist.log" 2>&1 \
  || { tail -5 "$run/netlist.log"; fail "laypnr did not write the netlist of $database"; }

# Synthesis stages as hints
cp -r "$synth_dir/eqcheck" "$run/in/stages"

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  "$tools_dir/eqcheck_job.yaml" > "$run/job.yaml"

(cd "$run" && eqcheck --config job.yaml) > "$run/eqcheck.out" 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' "$run/eqcheck.out" | tail -1)
seconds=$((SECONDS - start))
echo "equivalence: $database against the RTL, eqcheck exit $status in $seconds s"
echo "equivalence: ${verdict:-no verdict line}"
if [ $status -ne 0 ]; then
  tail -5 "$run/eqcheck.out"
  fail "eqcheck exit $status (only 0, equivalent, passes)"
fi
echo "PASS: $verdict ($seconds s)" > "$run/result.txt"
