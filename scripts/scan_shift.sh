#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift.sh    Gate-level scan shift simulation of a netlist
# ------------------------------------------------------------------
# Usage: scripts/scan_shift.sh [--name NAME] [netlist] [chain report]
# Writes build/sim/NAME.log and the shift activity build/sim/NAME.vcd,
# NAME being scan_shift unless given.
set -euo pipefail
cd "$(dirname "$0")/.."

name=scan_shift
if [ "${1:-}" = "--name" ]; then
  name=$2
  shift 2
fi
netlist=${1:-build/flow/6_final.v}
chains=${2:-build/flow/reports/scan_chains.txt}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=build/sim/$name
log=build/sim/$name.log

fail() {
  echo "scan_shift: $1"
  echo "SCAN FAIL"
  exit 1
}

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || fail "no file $file"
done

rm -rf "$work" "$log" "build/sim/$name.vcd"
mkdir -p "$work"

# ------------------------------------------------------------------
# Chain map
# ------------------------------------------------------------------
# Report names carry the database's escapes (bist\[0\]_reg), which the
# netlist writes as escaped identifiers.

# A scan flop whose output has no net is a spare for a metal-only change,
# with its clock tied low, and belongs to no chain.
awk -v spares="$work/spare_flops.txt" '
  /^ *sg13g2_sdf[a-z0-9_]* / { name = $2; sub(/^\\/, "", name); block = ""; open_cell = 1 }
  open_cell { block = block $0 }
  open_cell && /;[ \t]*$/ {
    if (block ~ /\.Q\(/) print name; else print name > spares
    open_cell = 0
  }
' "$netlist" | sort > "$work/netlist_flops.txt"
touch "$work/spare_flops.txt"

awk -v out="$work/scan_chains.svh" -v names="$work/chain_flops.txt" '
  function problem(text) { print "scan_shift: " FILENAME ":" FNR ": " text; bad = 1 }
  /^chain / {
    if (left > 0) problem("chain " chain " ends " left " flops short")
    chain = $2
    if (chain != count || $4 != int(chain / 2) || $6 != "ulpi_a_data[" chain "]" ||
        $8 != "ulpi_b_data[" chain "]" || $9 != "length")
      problem("unexpected header: " $0)
    length_of[chain] = $10
    left = $10
    position = 0
    count++
    next
  }
  NF == 0 { next }
  {
    if (left <= 0) { problem("flop outside a chain: " $0); next }
    name = $1
    gsub(/\\/, "", name)
    print name > names
    probe[chain, position] = name
    position++
    left--
  }
  END {
    if (left > 0) problem("chain " chain " ends " left " flops short")
    if (count != 8) problem(count " chains, 8 expected")
    if (bad) exit 1
    longest = 0
    for (k = 0; k < 8; k++) if (length_of[k] > longest) longest = length_of[k]
    printf "localparam int CHAIN_LENGTH [8] = %c{", 39 > out
    for (k = 0; k < 8; k++) printf "%s%d", (k ? ", " : ""), length_of[k] > out
    print "};" > out
    print "localparam int LONGEST = " longest ";" > out
    split("q d clk reset", kinds, " ")
    split("Q D CLK RESET_B", pins, " ")
    for (kind = 1; kind <= 4; kind++) {
      print "wire [LONGEST-1:0] chain_" kinds[kind] " [8];" > out
      for (k = 0; k < 8; k++)
        for (i = 0; i < length_of[k]; i++)
          printf "assign chain_%s[%d][%d] = dut.\\%s .%s;\n", kinds[kind], k, i, probe[k, i], pins[kind] > out
    }
  }
' "$chains" || fail "chain report $chains not readable"

sort "$work/chain_flops.txt" > "$work/chain_flops_sorted.txt"
comm -13 "$work/netlist_flops.txt" "$work/chain_flops_sorted.txt" > "$work/missing.txt"
comm -23 "$work/netlist_flops.txt" "$work/chain_flops_sorted.txt" > "$work/unchained.txt"
uniq -d "$work/chain_flops_sorted.txt" > "$work/repeated.txt"
[ -s "$work/missing.txt" ] && fail "$(wc -l < "$work/missing.txt") report flops that the netlist lacks: $(head -10 "$work/missing.txt" | xargs)"
[ -s "$work/unchained.txt" ] && fail "$(wc -l < "$work/unchained.txt") scan flops on no chain: $(head -10 "$work/unchained.txt" | xargs)"
[ -s "$work/repeated.txt" ] && fail "$(wc -l < "$work/repeated.txt") flops on two chain positions: $(head -10 "$work/repeated.txt" | xargs)"
echo "scan_shift: $(wc -l < "$work/netlist_flops.txt") scan flops in $netlist, all on the chains of $chains;" \
  "$(wc -l < "$work/spare_flops.txt") spare flops aside"

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
             write_verilog -noattr $work/cells.v"

# read_liberty leaves out the clock gates, whose latch is a statetable.
# The bond pads are metal alone.
cat >> "$work/cells.v" <<'EOF'

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module bondpad_70x70 (input pad);
endmodule
EOF

# Verilator refuses an input port on the inout pad pin of the input
# pad, so the copy declares that one pin an input.
sed '/^module sg13g2_IOPadIn /,/^endmodule/s/^\tinout pad;/\tinput pad;/' \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$work/io.v"

sram=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
)

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

start=$(date +%s)
if ! verilator --binary --timing --trace --trace-depth 2 -j 1 -Wno-fatal -Wno-lint -Wno-style \
       -Wno-SPECIFYIGN --x-initial-edge -DFUNCTIONAL --timescale 1ns/1ps --top-module scan_shift_tb \
       -Mdir "$work/obj" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" +incdir+"$work" \
       "$work/cells.v" "$work/io.v" "${sram[@]}" "$netlist" tb/scan_shift_tb.sv \
       > "$work/build.log" 2>&1; then
  grep -E "%Error" "$work/build.log" | head -20
  fail "the bench does not build"
fi
built=$(date +%s)

# Every flop starts random, so nothing is judged before it is shifted
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" +vcd="build/sim/$name.vcd" \
  > "$work/run.log" 2>&1 || true
grep -v "^- " "$work/run.log" > "$log" || true
verdict=$(tail -1 "$log")
[ "$verdict" = "SCAN PASS" ] || [ "$verdict" = "SCAN FAIL" ] && sed -i '$d' "$log"
cat "$log"
echo "scan_shift: $netlist, build $((built - start)) s, run $(($(date +%s) - built)) s"

if [ "$verdict" = "SCAN PASS" ]; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL"
  exit 1
fi
