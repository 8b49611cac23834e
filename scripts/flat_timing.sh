#!/usr/bin/env bash
# Flat timing across the slice boundary

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_kind=orfs
out=""
corners="slow fast"
modes="func iso shift"
top_netlist="${TOP_NETLIST:-}"
slice_netlist="${SLICE_NETLIST:-}"
top_spef="${TOP_SPEF:-}"
slice_spef="${SLICE_SPEF:-}"
jobs="${FLAT_JOBS:-2}"
threads="${FLAT_THREADS:-2}"
timeout_s=3600

fail() {
  echo "flat-timing: $1"
  echo "FLAT-TIMING FAIL"
  exit 1
}

usage() {
  cat <<'USAGE'
Usage: scripts/flat_timing.sh [--from orfs|signoff] [--top-netlist FILE] [--slice-netlist FILE]
                              [--top-spef FILE] [--slice-spef FILE] [--corners "slow fast"]
                              [--modes "func iso shift"] [--out DIR]

  --from orfs           6_final.v and 6_final.spef of each level from the flow (the default)
  --from signoff        layout/final.v and parasitics/CORNER.spef of each level's full sign-off run
  --top-netlist FILE    the top's netlist (TOP_NETLIST), in place of the one that --from names
  --slice-netlist FILE  the slice's netlist (SLICE_NETLIST)
  --top-spef FILE       the top's SPEF (TOP_SPEF); CORNER in the name stands for the corner
  --slice-spef FILE     the slice's SPEF (SLICE_SPEF), read once for each slice instance
  --out DIR             build folder, by default $BUILD_DIR/flat_timing (BUILD_DIR is build unless set)

Each mode and corner runs in its own sta session, FLAT_JOBS at a time with FLAT_THREADS threads each.
USAGE
}

while [ $# -gt 0 ]; do
  case "$1" in
    --from) source_kind="$2"; shift 2 ;;
    --top-netlist) top_netlist="$2"; shift 2 ;;
    --slice-netlist) slice_netlist="$2"; shift 2 ;;
    --top-spef) top_spef="$2"; shift 2 ;;
    --slice-spef) slice_spef="$2"; shift 2 ;;
    --corners) corners="$2"; shift 2 ;;
    --modes) modes="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown option $1" ;;
  esac
done

# Resolve the inputs before leaving the caller's folder
for name in out top_netlist slice_netlist top_spef slice_spef; do
  [ -z "${!name}" ] || printf -v "$name" '%s' "$(realpath -m "${!name}")"
done
cd "$root" || fail "no checkout at $root"
build="${BUILD_DIR:-build}"
case "$source_kind" in
  orfs)
    results="$build/orfs/results/asap7"
    : "${top_netlist:=$results/rsm_top/base/6_final.v}"
    : "${slice_netlist:=$results/rsm_slice/base/6_final.v}"
    : "${top_spef:=$results/rsm_top/base/6_final.spef}"
    : "${slice_spef:=$results/rsm_slice/base/6_final.spef}"
    ;;
  signoff)
    : "${top_netlist:=$build/signoff/rsm_top/layout/final.v}"
    : "${slice_netlist:=$build/signoff/rsm_slice/layout/final.v}"
    : "${top_spef:=$build/signoff/rsm_top/parasitics/CORNER.spef}"
    : "${slice_spef:=$build/signoff/rsm_slice/parasitics/CORNER.spef}"
    ;;
  *) usage; fail "--from must be orfs or signoff" ;;
esac
[ -n "$out" ] || out="$build/flat_timing"
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
command -v sta >/dev/null || fail "sta not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's libraries cannot be found"
echo "flat-timing: top $top_netlist with $top_spef"
echo "flat-timing: slices $slice_netlist with $slice_spef"
if [ "$source_kind" = orfs ] && [[ "$top_spef$slice_spef" != *CORNER* ]]; then
  echo "flat-timing: note: each level has one SPEF for both corners, as the flow extracts one RC set"
fi

# Run one session for each mode and corner
start=$(date +%s)
# Sign-off names its parasitics by its corners, SS for slow and FF for fast.
spef_corner() {
  if [ "$source_kind" = signoff ]; then
    case "$1" in slow) echo SS ;; fast) echo FF ;; *) echo "$1" ;; esac
  else
    echo "$1"
  fi
}
run_session() {
  local mode="$1" corner="$2" named
  named=$(spef_corner "$corner")
  FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_TOP_NETLIST="$top_netlist" FLAT_SLICE_NETLIST="$slice_netlist" \
    FLAT_TOP_SPEF="${top_spef//CORNER/$named}" FLAT_SLICE_SPEF="${slice_spef//CORNER/$named}" \
    FLAT_RESULT="$out/$mode.$corner.table" \
    timeout "$timeout_s" sta -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
    > "$out/$mode.$corner.log" 2>&1
  echo $? > "$out/$mode.$corner.status"
  echo "flat-timing: $mode $corner finished with status $(cat "$out/$mode.$corner.status") after $(( $(date +%s) - start )) s"
}

sessions=()
for corner in $corners; do
  for mode in $modes; do
    sessions+=("$mode $corner")
  done
done
echo "flat-timing: ${#sessions[@]} sessions, $jobs at a time with $threads threads each"
running=0
for session in "${sessions[@]}"; do
  run_session $session &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Gather the tables
errors=0
negative=0
printf "%-6s %-5s %-6s %-26s %10s %12s %10s %10s\n" mode corner check paths "WNS ps" "TNS ps" "launch ps" "capture ps"
for session in "${sessions[@]}"; do
  set -- $session
  log="$out/$1.$2.log"
  status=$(cat "$out/$1.$2.status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ] && grep -q "^FLAT-TIMING NO NEGATIVE SLACK" "$log"; then
    cat "$out/$1.$2.table"
  elif [ "$status" = 2 ] && grep -q "^FLAT-TIMING NEGATIVE SLACK" "$log"; then
    cat "$out/$1.$2.table"
    negative=$((negative + 1))
  else
    echo "$1 $2: no result (status $status), see $log"
    grep "^flat-timing:" "$log" | tail -n 3
    errors=$((errors + 1))
  fi
done
echo "flat-timing: took $(( $(date +%s) - start )) s"

if [ "$errors" -gt 0 ]; then
  fail "$errors of ${#sessions[@]} sessions gave no result"
fi
if [ "$negative" -gt 0 ]; then
  echo "flat-timing: negative slack in $negative of ${#sessions[@]} sessions (WNS below 0 in the table)"
  echo "FLAT-TIMING FAIL"
  exit 1
fi
echo "FLAT-TIMING PASS"
