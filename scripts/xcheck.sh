#!/usr/bin/env bash
# ------------------------------------------------------------------
# xcheck.sh    Four-state reset check of the top's control outputs
# ------------------------------------------------------------------
# Usage: scripts/xcheck.sh [--self-test]
# --self-test runs the check on a top with an unreset output and
# passes only when the check reports it.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref

models=(
  "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$cells/sg13g2_io/verilog/sg13g2_io.v"
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
)

if [ "${1:-}" = "--self-test" ]; then
  name=self_test
  design=(tests/cases/xcheck_unknown_output.sv)
else
  name=design
  sources=${XCHECK_SOURCES:-.}
  design=("$sources/rtl/naxos_pkg.sv" $(ls "$sources"/rtl/*.sv | grep -v naxos_pkg.sv))
fi

if ! iverilog -g2012 -gno-specify -gsupported-assertions -DFUNCTIONAL -o "$out/$name.vvp" -s xcheck_tb \
      "${models[@]}" "${design[@]}" tb/xcheck_tb.sv >"$out/$name.compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$out/$name.compile.log"
  echo "xcheck: $name does not compile"
  exit 1
fi

vvp -n "$out/$name.vvp" >"$out/$name.log" 2>&1
cat "$out/$name.log"

if [ "$name" = self_test ]; then
  if grep -q "XCHECK FAIL" "$out/$name.log"; then
    echo "xcheck: self-test passed, the unknown irq was reported"
    exit 0
  fi
  echo "xcheck: self-test failed, the unknown irq went unreported"
  exit 1
fi

grep -q "XCHECK PASS" "$out/$name.log"
