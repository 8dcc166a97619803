#!/bin/bash
# ============================================================================
# four_state.sh : four-state reset simulation of the RTL
# ============================================================================

set -o pipefail
cd "$(dirname "$0")/.."

RTL=${FOUR_STATE_RTL:-rtl}
OUT=${FOUR_STATE_OUT:-build/four_state}
TIMEOUT=${FOUR_STATE_TIMEOUT:-300}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog

fail() {
  echo "FAIL  four state     $*"
  exit 1
}

# ============================================================================
# Tools and inputs
# ============================================================================

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$RTL/alytus_pkg.sv" ] || fail "$RTL/alytus_pkg.sv not found"
[ -f tb/four_state_tb.sv ] || fail "tb/four_state_tb.sv not found"

SOURCES="$RTL/alytus_pkg.sv $(ls "$RTL"/*.sv | grep -v '/alytus_pkg\.sv$')"
MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
        $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
for model in $MODELS; do
  [ -f "$model" ] || fail "model $model not found"
done
mkdir -p "$OUT" || fail "cannot make $OUT"

# ============================================================================
# Compile and run
# ============================================================================

echo "four state: RTL in $RTL"
iverilog -g2012 -gno-specify -DFUNCTIONAL -s four_state_tb -o "$OUT/four_state.vvp" \
  tb/four_state_tb.sv $SOURCES $MODELS 2>&1 \
  | grep -v "sorry: ifnone with an edge-sensitive path" > "$OUT/compile.log"
if [ ${PIPESTATUS[0]} -ne 0 ]; then
  tail -20 "$OUT/compile.log"
  fail "compile error, see $OUT/compile.log"
fi

# Icarus before version 13 leaves the delayed inputs of the cell models
# undriven, so every flop would hold X.
grep -q "delayed signal .* will not be driven" "$OUT/compile.log" \
  && fail "$(iverilog -V 2>&1 | head -1) leaves the cell models' delayed inputs undriven"

start=$(date +%s)
timeout "$TIMEOUT" vvp -n "$OUT/four_state.vvp" > "$OUT/simulation.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "^(PASS|FAIL) |^four state:|^  " "$OUT/simulation.log"
[ $status -eq 124 ] && fail "timed out after $TIMEOUT s"
[ $status -eq 0 ] || fail "simulator exit status $status, see $OUT/simulation.log"

# ============================================================================
# Verdict
# ============================================================================

grep -q "^FAIL " "$OUT/simulation.log" && exit 1
grep -q "^PASS  four state" "$OUT/simulation.log" || fail "no result in $OUT/simulation.log"
echo "four state: $seconds s"
