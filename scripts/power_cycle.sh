#!/usr/bin/env bash
# Four-state power-cycle simulation

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=""
plusargs=()
fault=""
top_netlist=""
slice_netlist=""
timeout_s=1200

fail() {
  echo "power-cycle: $1"
  echo "POWER-CYCLE FAIL"
  exit 1
}

usage() {
  cat <<'USAGE'
Usage: scripts/power_cycle.sh [--out DIR] [--fault iso_early|no_x] [--payload-with-valid] [--trace]
                              [--top-netlist FILE --slice-netlist FILE]

  --out DIR             build folder, by default $BUILD_DIR/power_cycle (BUILD_DIR is build unless set)
  --top-netlist FILE    simulate the top's gate netlist instead of the RTL, with
  --slice-netlist FILE  the slice's gate netlist for its four instances, and check scan_out
                        only while VDD_RT is off
  --fault iso_early     release isolation while VDD_RT is off, which must make the run fail
  --fault no_x          leave the slice outputs known while VDD_RT is off, which must make the run fail
  --payload-with-valid  check the AXI payload outputs only while their valid is high
  --trace               print every traversal operation and answer
USAGE
}

while [ $# -gt 0 ]; do
  case "$1" in
    --out) out="$2"; shift 2 ;;
    --fault) fault="$2"; plusargs+=("+fault=$2"); shift 2 ;;
    --top-netlist) top_netlist="$2"; shift 2 ;;
    --slice-netlist) slice_netlist="$2"; shift 2 ;;
    --payload-with-valid) plusargs+=("+payload_with_valid"); shift ;;
    --trace) plusargs+=("+trace"); shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown option $1" ;;
  esac
done

[ -z "$out" ] || out=$(realpath -m "$out")
[ -z "$top_netlist" ] || top_netlist=$(realpath -m "$top_netlist")
[ -z "$slice_netlist" ] || slice_netlist=$(realpath -m "$slice_netlist")
if [ -n "$top_netlist$slice_netlist" ] && { [ -z "$top_netlist" ] || [ -z "$slice_netlist" ]; }; then
  fail "--top-netlist and --slice-netlist go together"
fi
cd "$root" || fail "no checkout at $root"
[ -n "$out" ] || out="${BUILD_DIR:-build}/power_cycle"
mkdir -p "$out" || fail "cannot create $out"

# Check the tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
echo "power-cycle: $(iverilog -V 2>&1 | head -n 1)"

if [ -z "$top_netlist" ]; then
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
  sources=($rtl_files rtl/macro_models/*.v "${models[@]}" tb/rsm_power_cycle_tb.sv)
  defines=()
else
  # Check the netlists
  for file in "$top_netlist" "$slice_netlist"; do
    [ -s "$file" ] || fail "missing netlist $file"
  done
  echo "power-cycle: top netlist $top_netlist"
  echo "power-cycle: slice netlist $slice_netlist"

  # Map the netlists onto the RVT models and write the bench's slice lists
  python3 - "$top_netlist" "$slice_netlist" "$out" "$fault" rtl/macro_models/*.v <<'EOF' || fail "cannot prepare the netlists"
import re, sys

top_path, slice_path, out, fault = sys.argv[1:5]
macro_paths = sys.argv[5:]

def fail(message):
    print(f"power-cycle: {message}")
    sys.exit(1)

def prepare(path, name):
    text = open(path).read()
    text, renamed = re.subn(r"(_ASAP7_75t_)S?L(?=\s)", r"\1R", text)
    with open(f"{out}/{name}.v", "w") as handle:
        handle.write(text)
    print(f"power-cycle: {name}: {renamed} cells mapped to their RVT models")
    return text

def instances(text):
    found = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", text, re.M | re.S):
        if match.group(1) not in ("module", "primitive"):
            found[match.group(2)] = (match.group(1), match.group(3))
    return found

def reference(name):
    return name + " " if name.startswith("\\") else name

top = prepare(top_path, "rsm_top")
slice_text = prepare(slice_path, "rsm_slice")
top_cells = instances(top)
slice_cells = instances(slice_text)
defined = set(re.findall(r"^\s*module\s+(\w+)", top + slice_text, re.M))
if "rsm_top" not in defined or "rsm_slice" not in defined:
    fail("the netlists must define rsm_top and rsm_slice")
if re.search(r"^\s*module\s+rsm_slice\b", top, re.M):
    fail(f"{top_path} defines rsm_slice itself")
for s in range(4):
    if top_cells.get(f"u_slice{s}", ("",))[0] != "rsm_slice":
        fail(f"the top netlist has no rsm_slice instance u_slice{s}")

# Read the state of the macro models
macros = {}
for path in macro_paths:
    text = re.sub(r"//[^\n]*", "", open(path).read())
    module = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
    registers = []
    for match in re.finditer(r"\breg\b\s*(?:\[[^\]]*\])?\s*(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?", text):
        registers.append((match.group(1), match.group(2), match.group(3)))
    macros[module] = registers

# List every cell type for the model search
types = sorted({cell for cell, _ in list(top_cells.values()) + list(slice_cells.values())} - defined - set(macros))
with open(f"{out}/cells.txt", "w") as handle:
    handle.write("\n".join(types) + "\n")

header = [f"// Generated by scripts/power_cycle.sh from {top_path} and {slice_path}", ""]

# Sequencer handles of the top
def pin(name, wanted):
    if name not in top_cells:
        fail(f"the top netlist has no cell {name}")
    if f".{wanted}(" not in re.sub(r"\s", "", top_cells[name][1]):
        fail(f"cell {name} of the top netlist has no pin {wanted}")
    return f"dut.{reference(name)}.{wanted}"

clamp = pin(r"\gen_slice[0].u_link.u_clamp.gen_bit[0].u_and", "B")
clock_gate = pin(r"\gen_slice[0].u_clock_gate.u_icg", "ENA")
header.append(f"`define RSM_ISO_EN (~{clamp})")
header.append("`define RSM_SLICE_RESET_N dut.u_slice0.rst_n")
header.append(f"`define RSM_SLICE_CLOCK_ENABLE {clock_gate}")
isolation = [name for name in top_cells if re.match(r"\\u_power_sequencer\.iso_q\b", name)]
if len(isolation) == 1:
    output = "QN" if ".QN(" in re.sub(r"\s", "", top_cells[isolation[0]][1]) else "Q"
    header.append(f"`define RSM_ISO_REGISTER {pin(isolation[0], output)}")
elif fault == "iso_early":
    fail(f"the fault iso_early needs one isolation register u_power_sequencer.iso_q, found {len(isolation)}")

# Slice outputs
outputs = []
bits = 0
for match in re.finditer(r"^\s*output\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", slice_text, re.M):
    width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
    if width > 256:
        fail(f"slice output {match.group(3)} is wider than the bench counts")
    names = [reference(name.strip()) for name in match.group(3).split(",")]
    outputs += names
    bits += width * len(names)
if not outputs:
    fail("the slice netlist has no output")
for name, action in (("RSM_FORCE_SLICE_OUTPUTS", "force slice.{} = 'x;"), ("RSM_RELEASE_SLICE_OUTPUTS", "release slice.{};")):
    header += ["", f"`define {name}(slice, link) \\"]
    header += [f"  {action.format(port)} \\" for port in outputs]
    header[-1] = header[-1][:-2]
header += ["", "`define RSM_COUNT_KNOWN_SLICE_BITS(slice, link, known) \\", "  known = 0; \\"]
header += [f"  known += $bits(slice.{port}) - count_unknown(slice.{port}); \\" for port in outputs]
header[-1] = header[-1][:-2]

# Slice macro contents
words = 0
lines = []
for name, (cell, _) in sorted(slice_cells.items()):
    for register, low, high in macros.get(cell, []):
        target = f"slice.{reference(name)}.{register}"
        if low is None:
            lines.append(f"  {target} = 'x; \\")
            words += 1
        else:
            lines.append(f"  for (int i = {low}; i <= {high}; i++) {target}[i] = 'x; \\")
            words += abs(int(high) - int(low)) + 1
if not lines:
    fail("the slice netlist has no SRAM macro from rtl/macro_models")
header += ["", "`define RSM_LOSE_SLICE_STATE(slice) \\"] + lines
header[-1] = header[-1][:-2]
header += ["", f"`define RSM_SLICE_OUTPUT_BITS {bits}", f"`define RSM_SLICE_MEMORY_WORDS {4 * words}", ""]
with open(f"{out}/rsm_power_cycle_netlist.vh", "w") as handle:
    handle.write("\n".join(header))

print(f"power-cycle: {len(top_cells)} top cells, {len(slice_cells)} slice cells, {len(types)} cell types")
print(f"power-cycle: {len(outputs)} slice outputs ({bits} bits) forced unknown while off, {len(lines)} macro registers and arrays cleared at a ramp")
EOF

  # Find a model of every cell
  # The bench's own models stand in for the kit's flops, latches and clock gates, and the kit's
  # combinational models are used as they are.
  models=()
  for cell in $(cat "$out/cells.txt"); do
    if grep -qE "^\s*(module\s+$cell\b|\`RSM_\w+\($cell[,)])" tb/rsm_power_cycle_cells.v; then
      continue
    fi
    model=$(grep -lE "^\s*module\s+$cell\b" "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v \
      | grep -v "_SEQ_" | head -n 1)
    [ -n "$model" ] || fail "no model of $cell"
    models+=("$model")
  done
  models=($(printf '%s\n' "${models[@]}" | sort -u))
  echo "power-cycle: $(wc -l < "$out/cells.txt") cell types, combinational models from ${#models[@]} kit files"
  sources=(tb/rsm_power_cycle_cells.v "${models[@]}" rtl/macro_models/*.v "$out/rsm_top.v" "$out/rsm_slice.v"
    tb/rsm_power_cycle_tb.sv)
  defines=(-DRSM_NETLIST -I"$out")
  plusargs+=("+scan_out_while_off")
  timeout_s=1800
fi

# Compile
# The kit's sequential models carry timing checks that Icarus does not support, and the RTL's
# always_comb blocks with constant selects draw notes, so only errors stop the build.
echo "power-cycle: compiling into $out"
start=$(date +%s)
timeout "$timeout_s" iverilog -g2012 "${defines[@]}" -o "$out/rsm_power_cycle_tb.vvp" -s rsm_power_cycle_tb \
  "${sources[@]}" > "$out/compile.log" 2>&1 \
  || { grep -iE "error" "$out/compile.log" | head -n 20; fail "compile failed, see $out/compile.log"; }
echo "power-cycle: compiled in $(( $(date +%s) - start )) s, $(grep -c -i 'warning\|sorry' "$out/compile.log") warnings and notes in $out/compile.log"

# Simulate
echo "power-cycle: simulating ${plusargs[*]:-with no options}"
start=$(date +%s)
timeout "$timeout_s" vvp -n "$out/rsm_power_cycle_tb.vvp" "${plusargs[@]}" 2>&1 | tee "$out/simulation.log"
status=${PIPESTATUS[0]}
echo "power-cycle: simulated in $(( $(date +%s) - start )) s"
[ "$status" -ne 124 ] || fail "simulation timed out after $timeout_s s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"

# Judge
grep -q '^BENCH PASS$' "$out/simulation.log" || fail "the bench did not pass"
! grep -q '^ERROR' "$out/simulation.log" || fail "the log holds errors"
echo "POWER-CYCLE PASS"
