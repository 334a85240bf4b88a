#!/bin/sh
# ==========================================================================
# run_scan_shift.sh
# Scan shift simulation of the netlist in Poppy
# ==========================================================================

# Usage: tools/run_scan_shift.sh [NETLIST] [extra poppy options]
# Runs from the repository root, on build/bonito/base/6_final.v by default.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

netlist=${1:-build/bonito/base/6_final.v}
[ $# -gt 0 ] && shift
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
work=${SCAN_DIR:-build/scan}
threads=${SCAN_THREADS:-3}
mkdir -p "$work" || exit 2

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"

# --------------------------------------------------------------------------
# Chain lengths
# --------------------------------------------------------------------------

rm -f "$work/chains.f"
python3 scripts/scan_chains.py "$netlist" --plusargs "$work/chains.f" > "$work/chains.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -s "$work/chains.f" ]; then
    tail -n 30 "$work/chains.log"
    fail "chain trace failed (exit $status), see $work/chains.log"
fi
lengths=$(sed -e 's/^+chain_length_[0-9]*=//' "$work/chains.f" | tr '\n' ' ')

# --------------------------------------------------------------------------
# File list
# --------------------------------------------------------------------------

# Cell models without their specify blocks, so the netlist runs at zero
# delay from an unknown state. The SRAMs take their functional models.
{
    echo "+define+FUNCTIONAL"
    for macro in 256x16 512x32 512x64; do
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
    done
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$netlist"
    echo "tb/bonito_scan_tb.sv"
} > "$work/files.f"

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

poppy sim -f "$work/files.f" -f "$work/chains.f" --top bonito_scan_tb --seed 1 -nospecify \
    --threads "$threads" --build-threads "$threads" --cache "$work/cache" "$@" > "$work/shift.log" 2>&1
status=$?
grep -E "^(chain|BENCH)" "$work/shift.log" | tail -n 20

[ "$status" -eq 0 ] || fail "simulator exit status $status, see $work/shift.log"
grep -q "^BENCH PASS" "$work/shift.log" || fail "no pass line in $work/shift.log"
echo "SCAN SHIFT PASS: 16 chains, lengths $lengths"
exit 0
