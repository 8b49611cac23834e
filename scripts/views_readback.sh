#!/usr/bin/env bash
# Hand-off views read back

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views="${BUILD_DIR:-build}/views"
corner=slow
mode=func
sdc=""
out=""

fail() {
  echo "views-readback: $1"
  echo "VIEWS-READBACK FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --views) views="$2"; shift 2 ;;
    --corner) corner="$2"; shift 2 ;;
    --mode) mode="$2"; shift 2 ;;
    --sdc) sdc="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    -h|--help) echo "Usage: scripts/views_readback.sh [--views DIR] [--corner slow|fast|typical] [--mode func|iso|shift] [--sdc FILE] [--out DIR]"; exit 0 ;;
    *) fail "unknown option $1" ;;
  esac
done
views=$(realpath -m "$views")
[ -n "$sdc" ] || sdc="$views/rsm_top/$mode.sdc"
sdc=$(realpath -m "$sdc")
[ -n "$out" ] || out="${BUILD_DIR:-build}/views_readback"
out=$(realpath -m "$out")
mkdir -p "$out" || fail "cannot create $out"
command -v openroad >/dev/null || fail "openroad not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -d "$views" ] || fail "no views folder $views"

log="$out/readback_${mode}_${corner}.log"
echo "views-readback: $mode at $corner from $views with $sdc, log in $log"
cd "$root" || fail "no checkout at $root"
READBACK_VIEWS="$views" READBACK_CORNER="$corner" READBACK_MODE="$mode" READBACK_SDC="$sdc" \
  timeout 1800 openroad -exit -no_init -threads 4 scripts/views_readback.tcl > "$log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -n 5 "$log"; fail "openroad exited with $status, see $log"; }

# Fail on any warning or error in the log
# Two notes come from the kit's own Liberty files and one from the clocks, and none of them is a
# finding about the views:
#   STA-1212  a timing group from an output port in the kit's cell Liberty
#   STA-1140  a library read twice, the kit's typical register file view named at each corner
#   STA-1010  no common period of clk (1.111 ns) and pclk (10 ns); the two are asynchronous, and
#             every path between them carries a set_max_delay bound and no hold check (func.sdc,
#             which iso.sdc reads; in shift both clocks are 10 ns)
unexpected=$(grep -E '\[(WARNING|ERROR|CRITICAL)' "$log" | grep -vE '\[WARNING STA-(1212|1140|1010)\]')
if [ -n "$unexpected" ]; then
  echo "$unexpected" | sort | uniq -c | sort -rn | head -n 20
  fail "$(echo "$unexpected" | wc -l) warnings or errors in $log"
fi
grep -q "^views-readback: .* setup WNS" "$log" || fail "no timing report in $log"
grep -E "^views-readback:" "$log"
echo "VIEWS-READBACK PASS"
