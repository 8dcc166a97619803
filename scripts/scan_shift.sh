#!/bin/bash
# ============================================================================
# scan_shift.sh : shift simulation through every scan chain
# ============================================================================

set -o pipefail
cd "$(dirname "$0")/.."

NETLIST=${SCAN_NETLIST:-build/flow/base/results/ihp-sg13g2/alytus_pic/base/6_final.v}
OUT=${SCAN_OUT:-build/scan_shift}
TIMEOUT=${SCAN_TIMEOUT:-900}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "FAIL  scan shift     $*"
  exit 1
}

# ============================================================================
# Tools and inputs
# ============================================================================

for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$OUT" || fail "cannot make $OUT"

# A database given in SCAN_ODB is written out and replaces SCAN_NETLIST.
if [ -n "$SCAN_ODB" ]; then
  command -v openroad > /dev/null || fail "openroad not found"
  [ -f "$SCAN_ODB" ] || fail "$SCAN_ODB not found"
  NETLIST=$OUT/netlist.v
  rm -f "$NETLIST"
  echo "read_db $SCAN_ODB
write_verilog $NETLIST" > "$OUT/write_netlist.tcl"
  openroad -no_init -exit "$OUT/write_netlist.tcl" > "$OUT/write_netlist.log" 2>&1 \
    || fail "openroad could not write $NETLIST, see $OUT/write_netlist.log"
fi
[ -s "$NETLIST" ] || fail "netlist $NETLIST not found"

SRAM=$KIT/sg13g2_sram/verilog
MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
        $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
for model in $MODELS $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v; do
  [ -f "$model" ] || fail "model $model not found"
done

# ============================================================================
# Cell models with a flop delay
# ============================================================================

# The kit models have no delay, so a flop behind a deeper clock tree can
# capture its neighbour's new value in the same time step. A 1 ns delay on
# the outputs of the scan flops, in a copy of the models, removes the race.
sed -E '/^module sg13g2_sdfrbp/,/^endmodule/ s/buf \((Q|Q_N), /buf #1 (\1, /' \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$OUT/sg13g2_stdcell_delayed.v"
delayed=$(grep -c 'buf #1 (Q' "$OUT/sg13g2_stdcell_delayed.v")
[ "$delayed" -ge 4 ] || fail "only $delayed flop outputs delayed in the cell models"

# ============================================================================
# Chains
# ============================================================================

echo "scan shift: netlist $NETLIST"
rm -f "$OUT/chains.plusargs" "$OUT/chains.order" "$OUT/capture.txt"
python3 scripts/scan_shift.py trace "$NETLIST" --plusargs "$OUT/chains.plusargs" --order "$OUT/chains.order" \
  --capture "$OUT/capture.txt"
trace_status=$?
[ -f "$OUT/chains.plusargs" ] || fail "no chain traced"
[ -s "$OUT/capture.txt" ] || fail "no capture bits written"

# ============================================================================
# Simulation
# ============================================================================

iverilog -g2012 -gno-specify -DFUNCTIONAL -s scan_shift_tb -o "$OUT/scan_shift.vvp" \
  tb/scan_shift_tb.sv "$NETLIST" $MODELS "$OUT/sg13g2_stdcell_delayed.v" 2>&1 \
  | grep -v "sorry: ifnone with an edge-sensitive path" > "$OUT/compile.log"
if [ ${PIPESTATUS[0]} -ne 0 ]; then
  tail -20 "$OUT/compile.log"
  fail "compile error, see $OUT/compile.log"
fi

# Icarus before version 13 leaves the delayed inputs of the cell models
# undriven, so every flop would hold X.
grep -q "delayed signal .* will not be driven" "$OUT/compile.log" \
  && fail "$(iverilog -V 2>&1 | head -1) leaves the cell models' delayed inputs undriven"

# Three runs: the shift with scan_en and scan_mode high, the same shift with
# scan_mode low, and one capture edge with scan_en low.
start=$(date +%s)
for run in shift low capture; do
  case $run in
    shift)   log=$OUT/simulation.log;         extra="" ;;
    low)     log=$OUT/simulation_low.log;     extra="+scan_mode=0" ;;
    capture) log=$OUT/simulation_capture.log; extra="+capture=$OUT/capture.txt" ;;
  esac
  timeout "$TIMEOUT" vvp -n "$OUT/scan_shift.vvp" $(cat "$OUT/chains.plusargs") $extra > "$log" 2>&1
  simulation_status=$?
  grep -E "^(PASS|FAIL|SKIP) |^scan shift" "$log"
  [ $simulation_status -eq 124 ] && fail "$run run timed out after $TIMEOUT s"
  [ $simulation_status -eq 0 ] || fail "$run run: simulator exit status $simulation_status, see $log"
  grep -q "^scan shift" "$log" || fail "no summary in $log"
done
seconds=$(( $(date +%s) - start ))

# ============================================================================
# Verdict
# ============================================================================

traced=$(wc -l < "$OUT/chains.plusargs")
passed=$(grep -c "^PASS  chain" "$OUT/simulation.log")
held=$(grep -c "^PASS  chain [0-9] low " "$OUT/simulation_low.log")
kept=$(grep -c "^PASS  chain [0-9] capture " "$OUT/simulation_capture.log")
[ $trace_status -eq 0 ] && [ "$passed" -eq "$traced" ] && [ "$traced" -eq 8 ] \
  || fail "$passed of 8 chains pass, $traced traced, $seconds s"
[ "$held" -eq 8 ] || fail "$held of 8 chains held in reset with scan_mode low"
grep -q "^FAIL " "$OUT/simulation_capture.log" && fail "flops behind closed clock gates changed in capture"
[ "$kept" -ge 1 ] || fail "no chain checked in capture"
echo "PASS  scan shift     8 chains, held in reset with scan_mode low, $kept chains checked in capture, $seconds s"
