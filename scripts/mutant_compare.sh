#!/bin/bash
set -uo pipefail

usage() {
  echo "usage: $0 [-j JOBS] [-o BUILD_DIR] [PATCH ...]"
  exit 2
}

jobs=6
build=build/mutants
while getopts j:o:h option; do
  case $option in
    j) jobs=$OPTARG ;;
    o) build=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
cd "$(dirname "$0")/.."

fail() {
  echo "mutant-compare: FAIL, $*"
  exit 1
}

# INPUTS
for tool in verilator python3 patch timeout xargs; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[[ $jobs =~ ^[1-6]$ ]] || fail "job count $jobs, allowed 1 to 6"

mkdir -p "$build" || fail "cannot make $build"
build=$(realpath "$build")

if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=(tests/cases/mutants/base_*.patch tests/cases/mutants/drop_*.patch)
fi
for patch in "${patches[@]}"; do
  [ -s "$patch" ] || fail "patch $patch not found"
done

# REVISIONS
# The drop's sources are made as make em-src makes them, in the build folder.
drop_source=$build/em_src
if printf '%s\n' "${patches[@]}" | grep -q 'drop_[^/]*$'; then
  scripts/em_sources.sh "$drop_source" eco/rxd_em_rtl.patch eco/rxd_em_bench.patch > "$build/em_src.log" 2>&1 \
    || fail "drop sources, log in $build/em_src.log"
fi

source_of() {
  case $(basename "$1") in
    base_*|*_base_*) echo . ;;
    drop_*|*_drop_*) echo "$drop_source" ;;
    *) echo "" ;;
  esac
}

# The bench's runs, then six more seeds of the random test.
runs_of() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$1/design.json"
  for seed in 3 4 5 6 7 8; do
    echo "+test=random +seed=$seed"
  done
}

label_of() {
  echo "$1" | sed -E -e 's/^\+test=//' -e 's/ \+seed=/_seed/' -e 's/[^A-Za-z0-9_+]/_/g'
}

# The ICG cell of rxd_clock_gate, as a latch that is open while the clock is low.
cat > "$build/icg_model.sv" << 'EOF'
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
EOF

# COMPARISON BENCHES
start=$SECONDS
declare -A problem
names=()
: > "$build/builds.txt"
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  names+=("$name")
  source=$(source_of "$patch")
  if [ -z "$source" ]; then
    problem[$name]="the name says neither base nor drop"
    continue
  fi
  rm -rf "$build/$name"
  mkdir -p "$build/$name/runs"
  if ! python3 scripts/mutant_bench.py bench --source "$source" --patch "$patch" --out "$build/$name" \
      > "$build/$name/bench.log" 2>&1; then
    problem[$name]=$(tail -n 1 "$build/$name/bench.log" | sed 's/^FAIL, //')
    continue
  fi
  echo "$name $source" >> "$build/builds.txt"
done

# Each build runs the compiler alone, so the job count bounds the processes.
build_one() {
  local name=$1 source=$2
  local top timescale
  read -r top timescale < <(python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; print(bench["top"], bench["timescale"])' \
    "$source/design.json")
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" --top-module "$top" \
    -j 1 -Mdir "$build/$name/obj" -o simulation "$build/icg_model.sv" $(cat "$build/$name/files.txt") \
    > "$build/$name/build.log" 2>&1
  echo $? > "$build/$name/build.status"
}
export -f build_one
export build
xargs -r -P "$jobs" -L 1 bash -c 'build_one "$@"' _ < "$build/builds.txt"
echo "mutant-compare: benches built in $((SECONDS - start)) s"

runs=()
while read -r name source; do
  status=$(cat "$build/$name/build.status" 2>/dev/null)
  if [ "$status" != 0 ] || [ ! -x "$build/$name/obj/simulation" ]; then
    problem[$name]="build failed, log in $build/$name/build.log"
    continue
  fi
  while read -r plusargs; do
    runs+=("$name $(label_of "$plusargs") $plusargs")
  done < <(runs_of "$source")
done < "$build/builds.txt"

# RUNS
# A run of the bench takes about a second, so the limit only catches a hang.
start=$SECONDS
run_one() {
  local name=$1 label=$2
  shift 2
  timeout "${RUN_SECONDS:-600}" "$build/$name/obj/simulation" "$@" > "$build/$name/runs/$label.log" 2>&1
  echo $? > "$build/$name/runs/$label.status"
}
export -f run_one
printf '%s\n' "${runs[@]}" | xargs -r -P "$jobs" -L 1 bash -c 'run_one "$@"' _
echo "mutant-compare: ${#runs[@]} runs in $((SECONDS - start)) s"

# RESULTS
: > "$build/results.txt"
declare -A same differed failed
for entry in "${runs[@]}"; do
  read -r name label _ <<< "$entry"
  dir=$build/$name/runs
  outcome=$(python3 scripts/mutant_bench.py judge --log "$dir/$label.log" --status "$(cat "$dir/$label.status" 2>/dev/null || echo -1)" \
    --outputs "$build/$name/outputs.txt")
  case $? in
    0) same[$name]=$((${same[$name]:-0} + 1)) ;;
    1) differed[$name]=$((${differed[$name]:-0} + 1)) ;;
    *) failed[$name]=$((${failed[$name]:-0} + 1)) ;;
  esac
  printf '%-22s %-58s %s\n' "$name" "$label" "$outcome" | tee -a "$build/results.txt"
done

# SUMMARY
status=0
for name in "${names[@]}"; do
  if [ -n "${problem[$name]:-}" ]; then
    echo "$name: FAIL, ${problem[$name]}"
    status=1
    continue
  fi
  total=$((${same[$name]:-0} + ${differed[$name]:-0} + ${failed[$name]:-0}))
  echo "$name: same in ${same[$name]:-0} of $total runs, differed in ${differed[$name]:-0}, not judged in ${failed[$name]:-0}"
  [ "${same[$name]:-0}" -eq "$total" ] && [ "$total" -gt 0 ] || status=1
done
if [ $status -eq 0 ]; then
  echo "mutant-compare: PASS, no output differed in any run of ${#names[@]} mutants"
else
  echo "mutant-compare: FAIL, see the lines above; logs in $build"
fi
exit $status
