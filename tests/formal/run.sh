#!/bin/bash
# Proof of the port's registered head-line match: run.sh [RTL_DIR [BUILD_DIR]]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl_dir=$(cd "${1:-rtl}" && pwd)
out_dir=${2:-build/formal}
mkdir -p "$out_dir"

sed -e "s|^\([a-z0-9_.]*\) tb/|\1 $root/tb/|" \
    -e "s|^\([a-z0-9_.]*\) tests/|\1 $root/tests/|" \
    -e "s|RTL_DIR|$rtl_dir|" \
    tests/formal/head_match.sby > "$out_dir/head_match.sby"

status=0
timeout 600 sby -f -d "$out_dir/head_match" "$out_dir/head_match.sby" > "$out_dir/sby.log" 2>&1 || status=$?
tail -n 3 "$out_dir/sby.log"

# Only a finished proof passes: a failed assertion, an unknown result or a time-out fails
if [ "$status" -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$out_dir/sby.log"; then
    echo "head-match: PASS, the registered match equals the live compare for every requesting head"
else
    echo "head-match: FAIL, sby status $status, log in $out_dir/sby.log"
    exit 1
fi
