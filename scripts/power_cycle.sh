#!/usr/bin/env bash
# Four-state power-cycle simulation

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=""
plusargs=()
timeout_s=1200

fail() {
  echo "power-cycle: $1"
  echo "POWER-CYCLE FAIL"
  exit 1
}

usage() {
  cat <<'USAGE'
Usage: scripts/power_cycle.sh [--out DIR] [--fault iso_early|no_x] [--payload-with-valid] [--trace]

  --out DIR             build folder, by default $BUILD_DIR/power_cycle (BUILD_DIR is build unless set)
  --fault iso_early     release isolation while VDD_RT is off, which must make the run fail
  --fault no_x          leave the slice outputs known while VDD_RT is off, which must make the run fail
  --payload-with-valid  check the AXI payload outputs only while their valid is high
  --trace               print every traversal operation and answer
USAGE
}

while [ $# -gt 0 ]; do
  case "$1" in
    --out) out="$2"; shift 2 ;;
    --fault) plusargs+=("+fault=$2"); shift 2 ;;
    --payload-with-valid) plusargs+=("+payload_with_valid"); shift ;;
    --trace) plusargs+=("+trace"); shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown option $1" ;;
  esac
done

[ -z "$out" ] || out=$(realpath -m "$out")
cd "$root" || fail "no checkout at $root"
[ -n "$out" ] || out="${BUILD_DIR:-build}/power_cycle"
mkdir -p "$out" || fail "cannot create $out"

# Check the tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
echo "power-cycle: $(iverilog -V 2>&1 | head -n 1)"

# Read the RTL file list
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rsm_top.json"))["files"]))') \
  || fail "cannot read designs/rsm_top.json"
echo "power-cycle: $(echo "$rtl_files" | wc -w) RTL files from designs/rsm_top.json"

# Hold the bench's list of slice registers to the slice RTL
# Every register that an always_ff block of the slice writes must be set unknown at a supply
# ramp, and every slice output must be among the bits counted while VDD_RT is off.
python3 - tb/rsm_power_cycle_tb.sv rtl/slice <<'EOF' || fail "the bench's slice lists do not match the slice RTL"
import glob, re, sys

bench = open(sys.argv[1]).read()
slice_dir = sys.argv[2]

def strip(text):
    return re.sub(r"//[^\n]*", "", text)

def flops(text):
    names = set()
    for start in re.finditer(r"\balways_ff\b", text):
        depth = 0
        seen = False
        end = len(text)
        for word in re.finditer(r"\bbegin\b|\bend\b", text[start.end():]):
            depth += 1 if word.group() == "begin" else -1
            seen = True
            if depth == 0:
                end = start.end() + word.end()
                break
        body = text[start.end():end]
        for target in re.finditer(r"^\s*([A-Za-z_]\w*)\s*(?:\[[^\]\n]*\]\s*)*(?:\.\w+)?\s*<=", body, re.M):
            names.add(target.group(1))
    return names

top = strip(open(f"{slice_dir}/rsm_slice.sv").read())
instances = {"rsm_slice": [""]}
for match in re.finditer(r"^\s*(rsm_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", top, re.M):
    instances.setdefault(match.group(1), []).append(match.group(2) + ".")
for match in re.finditer(r"\b(rsm_sram_256x64)\s+(\w+)\s*\(", top):
    instances[match.group(1)] = [f"g_bank[{k}].{match.group(2)}.u_macro." for k in range(4)]

missing = []
checked = 0
for path in sorted(glob.glob(f"{slice_dir}/*.sv")):
    module = re.search(r"^\s*module\s+(\w+)", strip(open(path).read()), re.M)
    if not module:
        continue
    for name in sorted(flops(strip(open(path).read()))):
        for prefix in instances.get(module.group(1), []):
            checked += 1
            if not re.search(r"slice\." + re.escape(prefix + name) + r"(\[i\])?\s*=\s*'x", bench):
                missing.append(f"{module.group(1)}: slice.{prefix}{name}")

outputs = re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", top, re.M)
for name in outputs:
    link = name == "scan_out"
    pattern = r"count_unknown\(" + (r"link\.slice_scan_out" if link else r"slice\." + name) + r"\)"
    if not re.search(pattern, bench):
        missing.append(f"rsm_slice output {name} not counted while off")

for item in missing:
    print(f"power-cycle: missing from the bench: {item}")
print(f"power-cycle: {checked} slice registers and {len(outputs)} slice outputs held to the RTL")
sys.exit(1 if missing else 0)
EOF

# Find the kit models of the cells that the RTL instantiates
cells=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[RLS]+\b' $rtl_files | sort -u)
models=()
for cell in $cells; do
  model=$(grep -lE "^\s*module\s+$cell\b" "$FLOW_HOME"/platforms/asap7/verilog/stdcell/*.v | head -n 1)
  [ -n "$model" ] || fail "no kit model of $cell"
  models+=("$model")
done
models=($(printf '%s\n' "${models[@]}" | sort -u))
echo "power-cycle: kit cells $(echo $cells | tr '\n' ' ')from ${#models[@]} model files"

# Compile
# The kit's sequential models carry timing checks that Icarus does not support, and the RTL's
# always_comb blocks with constant selects draw notes, so only errors stop the build.
echo "power-cycle: compiling into $out"
iverilog -g2012 -o "$out/rsm_power_cycle_tb.vvp" -s rsm_power_cycle_tb \
  $rtl_files rtl/macro_models/*.v "${models[@]}" tb/rsm_power_cycle_tb.sv > "$out/compile.log" 2>&1 \
  || { grep -iE "error" "$out/compile.log" | head -n 20; fail "compile failed, see $out/compile.log"; }
echo "power-cycle: compiled, $(grep -c -i 'warning\|sorry' "$out/compile.log") warnings and notes in $out/compile.log"

# Simulate
echo "power-cycle: simulating ${plusargs[*]:-with no options}"
timeout "$timeout_s" vvp -n "$out/rsm_power_cycle_tb.vvp" "${plusargs[@]}" 2>&1 | tee "$out/simulation.log"
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || fail "simulation timed out after $timeout_s s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"

# Judge
grep -q '^BENCH PASS$' "$out/simulation.log" || fail "the bench did not pass"
! grep -q '^ERROR' "$out/simulation.log" || fail "the log holds errors"
echo "POWER-CYCLE PASS"
