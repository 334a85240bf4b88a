#!/bin/sh
# ==========================================================================
# run_xcheck.sh
# Four-state reset check of the control outputs in Poppy
# ==========================================================================

# Usage: tools/run_xcheck.sh [extra poppy options]
# Runs from the repository root. Exits non-zero when any control output is
# unknown after reset, when the ID read fails, or when poppy fails.
# RTL_DEFINES holds the build's defines as NAME=VALUE words, for example
# BONITO_GATES=48, and reaches the RTL and the testbench alike.
# XCHECK_RTL_LIST and XCHECK_TB name another file list and testbench, such
# as the patched copies of an ECO.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
work=${XCHECK_DIR:-build/xcheck}
mkdir -p "$work" || exit 2

# --------------------------------------------------------------------------
# File list
# --------------------------------------------------------------------------

# The SRAMs use their functional kit models and the clock-gate cell comes
# from the kit's cell library, read as a library so that only used cells
# are elaborated.
{
    echo "+define+FUNCTIONAL"
    for define in ${RTL_DEFINES:-}; do
        echo "+define+$define"
    done
    for macro in 256x16 512x32 512x64; do
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
    done
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    cat "${XCHECK_RTL_LIST:-rtl/files.f}"
    echo "${XCHECK_TB:-tb/bonito_xcheck_tb.sv}"
} > "$work/files.f"

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# Specify blocks are off. With them on, the zero-delay delayed nets of the
# clock-gate cell's timing checks let its latch catch an enable that
# changes on the same edge, which moves the gated domains by a cycle.
poppy sim -f "$work/files.f" --top bonito_xcheck_tb --seed 1 -nospecify "$@" > "$work/xcheck.log" 2>&1
status=$?
tail -n 20 "$work/xcheck.log"

if [ "$status" -ne 0 ]; then
    echo "xcheck: simulator exit status $status"
    exit 1
fi
if ! grep -q "^XCHECK PASS" "$work/xcheck.log"; then
    echo "xcheck: no pass line in $work/xcheck.log"
    exit 1
fi
exit 0
