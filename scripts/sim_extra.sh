#!/usr/bin/env bash
# ==============================================================================
# sim_extra.sh    Top testbench runs outside the sign-off list
# ==============================================================================
set -uo pipefail

test=${SIM_TEST:-full}
seed=${SIM_SEED:-11}
out=build/sim_$test
seconds=${SIM_SECONDS:-300}

verdict() {
  echo "SIM $test $1"
  [ "${1%%:*}" = PASS ]
  exit $?
}

for tool in verilator python3; do
  command -v "$tool" > /dev/null || verdict "FAIL: $tool not found"
done
[ -f designs/acl_top.json ] || verdict "FAIL: designs/acl_top.json not found"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/acl_top.json"))["files"]))') \
  || verdict "FAIL: designs/acl_top.json unreadable"

rm -rf "$out"
mkdir -p "$out"

# The kit has no Verilator model of its clock gate, so a behavioural one with
# the same function (latch open while the clock is low) is written here.
cat > "$out/icg_model.sv" <<'MODEL'
module ICGx4_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# shellcheck disable=SC2086
if ! verilator --binary --timing -j "${SIM_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module acl_top_tb --Mdir "$out/obj" -o bench \
       $rtl rtl/models/*.v "$out/icg_model.sv" tb/acl_top_tb.sv > "$out/build.log" 2>&1; then
  verdict "FAIL: build error, see $out/build.log"
fi

timeout "$seconds" "$out/obj/bench" "+test=$test" "+seed=$seed" +period_ns=1.0 > "$out/run.log" 2>&1
status=$?
[ $status -eq 124 ] && verdict "FAIL: time-out after $seconds s"
# Verilator appends its own report after the bench's last line.
if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$out/run.log" || ! grep -qx "BENCH PASS" "$out/run.log"; then
  verdict "FAIL: exit $status, $(grep -m 1 -E 'ERROR|FAIL' "$out/run.log")"
fi
verdict "PASS: $(grep -c '' "$out/run.log") lines, see $out/run.log"
