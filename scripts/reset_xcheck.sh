#!/usr/bin/env bash
# Four-state reset check of hollyford_bls in Icarus, on the RTL or a netlist
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: $0 [--rtl DIR | --netlist FILE] [--out DIR]" >&2
  exit 2
}

fail() {
  echo "reset_xcheck: FAIL: $*"
  exit 1
}

rtl=$root/rtl
netlist=
out=$root/build/dft/reset
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done

command -v iverilog >/dev/null || fail "no iverilog"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$out"

# Sources, with the kit's sequential models for the ICG inside every clock
# gate wrapper. In a netlist the testbench finds the test controls by their
# register names.
parameters=()
if [ -n "$netlist" ]; then
  python3 "$root/scripts/scan_shift_sim.py" --map-only --out "$out" "$netlist" || fail "netlist not mapped"
  mapfile -t sources < "$out/files.txt"
  parameters=(-Preset_xcheck_tb.NETLIST=1)
else
  [ -f "$rtl/hollyford_bls_pkg.sv" ] || fail "no package in $rtl"
  sources=("$rtl/hollyford_bls_pkg.sv" "$rtl"/bls_*.sv "$rtl/hollyford_bls.sv" "$root"/models/*.sv
           "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
fi

# Compile and run
if ! iverilog -g2012 -s reset_xcheck_tb "${parameters[@]}" -o "$out/reset_xcheck.vvp" \
    "$root/tests/reset/reset_xcheck_tb.sv" "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  fail "iverilog did not compile the design, see $out/compile.log"
fi
vvp -n "$out/reset_xcheck.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^RESET XCHECK PASS" "$out/run.log" || fail "see $out/run.log"
echo "reset_xcheck: PASS"
