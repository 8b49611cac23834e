#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=""
out=""
fault=none
slice_netlist="${SLICE_NETLIST:-}"
top_netlist="${TOP_NETLIST:-}"
threads="${SCAN_SHIFT_THREADS:-4}"
timeout_s=900

fail() {
  echo "scan-shift: $1"
  echo "SCAN-SHIFT FAIL"
  exit 1
}

usage() {
  cat <<'USAGE'
Usage: scripts/scan_shift.sh --level rsm_slice|rsm_top [--slice-netlist FILE] [--top-netlist FILE]
                             [--out DIR] [--fault link|enable]

  --level LEVEL         rsm_slice, or rsm_top with its four slices as the slice netlist
  --slice-netlist FILE  the slice's gate netlist (SLICE_NETLIST), by default its final netlist from the flow
  --top-netlist FILE    the top's gate netlist (TOP_NETLIST), by default its final netlist from the flow
  --out DIR             build folder, by default $BUILD_DIR/scan_shift/LEVEL (BUILD_DIR is build unless set)
  --fault link          disconnect the scan input of one flop of the level's own netlist, which must fail
  --fault enable        tie the scan enable of one flop of the level's own netlist low, which must fail
USAGE
}

while [ $# -gt 0 ]; do
  case "$1" in
    --level) level="$2"; shift 2 ;;
    --slice-netlist) slice_netlist="$2"; shift 2 ;;
    --top-netlist) top_netlist="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown option $1" ;;
  esac
done

# Resolve the inputs before leaving the caller's folder
[ -z "$out" ] || out=$(realpath -m "$out")
[ -z "$slice_netlist" ] || slice_netlist=$(realpath -m "$slice_netlist")
[ -z "$top_netlist" ] || top_netlist=$(realpath -m "$top_netlist")
cd "$root" || fail "no checkout at $root"
results="${BUILD_DIR:-build}/orfs/results/asap7"
[ -n "$slice_netlist" ] || slice_netlist="$results/rsm_slice/base/6_final.v"
[ -n "$top_netlist" ] || top_netlist="$results/rsm_top/base/6_final.v"
case "$fault" in
  none|link|enable) ;;
  *) fail "unknown fault $fault" ;;
esac

# Name the chains of each level by clock
# The top's chains 0 to 15 run through the slices, so they are on the slices' gated clk.
case "$level" in
  rsm_slice)
    chains="clk:0-3"
    netlists=("$slice_netlist")
    ;;
  rsm_top)
    chains="clk:0-17 pclk:18"
    netlists=("$top_netlist" "$slice_netlist")
    ;;
  *) usage; fail "--level must be rsm_slice or rsm_top" ;;
esac
[ -n "$out" ] || out="${BUILD_DIR:-build}/scan_shift/$level"
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# Check the tools and inputs
for tool in verilator yosys python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's libraries cannot be found"
libs="$FLOW_HOME/platforms/asap7/lib/NLDM"
cell_libs=(
  "$libs/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz"
  "$libs/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz"
  "$libs/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
  "$libs/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
  "$libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
)
macro_models=(rtl/macro_models/fakeram_256x64.v rtl/macro_models/fakeregfile_64x64.v)
for file in "${netlists[@]}" "${cell_libs[@]}" "${macro_models[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done
echo "scan-shift: level $level, netlists ${netlists[*]}"
echo "scan-shift: $(verilator --version)"

# Map the netlists onto the RVT models, with the fault in the level's own netlist
sim_netlists=()
for position in "${!netlists[@]}"; do
  sim_netlist="$out/netlist_$position.v"
  netlist_fault=none
  [ "$position" -eq 0 ] && netlist_fault="$fault"
  python3 scripts/scan_shift.py prepare "${netlists[$position]}" --out "$sim_netlist" --fault "$netlist_fault" \
    || fail "cannot prepare ${netlists[$position]}"
  sim_netlists+=("$sim_netlist")
done

# Flatten the level and trace its chains
echo "scan-shift: flattening $level for the chain trace"
read_libs=""
for lib in "${cell_libs[@]}"; do
  read_libs+="read_liberty -lib $lib; "
done
yosys -q -l "$out/flatten.log" -p "$read_libs read_verilog -lib ${macro_models[*]}; \
  read_verilog ${sim_netlists[*]}; hierarchy -top $level; flatten; write_json $out/flat.json" \
  >/dev/null 2>&1 || fail "yosys could not flatten $level (see $out/flatten.log)"
python3 scripts/scan_shift.py trace "$out/flat.json" --top "$level" --chains "$chains" \
  --liberty "${cell_libs[@]:0:4}" --setup "$out/scan_shift_setup.vh" --dut "$out/scan_shift_dut.vh" || fail "chain trace failed"
rm -f "$out/flat.json"

# Write the combinational cell models from the Liberty functions
# The sequential cells and clock gates come from the bench's own models.
read_functions=""
for lib in "${cell_libs[@]:0:4}"; do
  read_functions+="read_liberty $lib; "
done
yosys -q -l "$out/cells.log" -p "$read_functions write_verilog -noattr $out/cells.v" >/dev/null 2>&1 \
  || fail "yosys could not write the cell models (see $out/cells.log)"

# Compile and shift
# Flops start at random values, because two-state simulation has no unknown.
echo "scan-shift: compiling the bench with $threads threads"
timeout "$timeout_s" verilator --binary --timing -j "$threads" --build-jobs "$threads" --Mdir "$out/obj" \
  --top-module scan_shift_tb --timescale 1ns/1ps --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -I"$out" tb/scan_shift_tb.sv tb/scan_cells.v "$out/cells.v" "${macro_models[@]}" "${sim_netlists[@]}" \
  > "$out/compile.log" 2>&1
status=$?
grep -E "^%(Error|Warning)" "$out/compile.log" | head -n 20
[ $status -eq 0 ] || fail "verilator failed with status $status (see $out/compile.log)"
echo "scan-shift: shifting"
timeout "$timeout_s" "$out/obj/Vscan_shift_tb" +verilator+seed+1 +verilator+rand+reset+2 > "$out/shift.log" 2>&1
status=$?
grep -v "^- " "$out/shift.log"
[ $status -eq 0 ] || fail "the bench stopped with status $status"

# Judge the bench's result line
elapsed=$(( $(date +%s) - start ))
echo "scan-shift: $level took $elapsed s"
result=$(grep "^scan-shift: bench result:" "$out/shift.log")
[ -n "$result" ] || fail "the bench printed no result"
if [[ "$result" == *"all "*" chains match" ]] && ! grep -q "MISMATCH" "$out/shift.log"; then
  echo "SCAN-SHIFT PASS"
  exit 0
fi
fail "${result#scan-shift: bench result: }"
