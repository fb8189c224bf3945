#!/bin/bash
# Crossing check of l15i_cdc in Icarus Verilog: run.sh [RTL_DIR [BUILD_DIR [PLUSARGS...]]]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl_dir=${1:-rtl}
out_dir=${2:-build/cdc}
shift $(( $# < 2 ? $# : 2 ))

fail() {
    echo "cdc: FAIL, $*"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"
for file in l15i_cdc.v l15i_sync.v; do
    [ -f "$rtl_dir/$file" ] || fail "no $file in $rtl_dir"
done
mkdir -p "$out_dir"

# Build
timeout 60 iverilog -g2012 -o "$out_dir/cdc.vvp" -s l15i_cdc_tb \
    tests/cdc/l15i_cdc_tb.sv "$rtl_dir/l15i_cdc.v" "$rtl_dir/l15i_sync.v" \
    > "$out_dir/build.log" 2>&1 || { cat "$out_dir/build.log"; fail "iverilog build"; }

# Simulate
status=0
timeout 120 vvp -n "$out_dir/cdc.vvp" "$@" > "$out_dir/sim.log" 2>&1 || status=$?
grep '^cdc' "$out_dir/sim.log" | head -n 30 || true

[ "$status" -eq 0 ] || fail "simulation exit status $status, log in $out_dir/sim.log"
grep -q '^cdc: FAIL' "$out_dir/sim.log" && fail "see $out_dir/sim.log"
grep -q '^cdc: PASS' "$out_dir/sim.log" || fail "no verdict in $out_dir/sim.log"
echo "cdc: $rtl_dir passed"
