#!/bin/sh
# Four-state reset check: the RTL as Yosys elaborates it, simulated in Icarus from all-X.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
# CHE_RTL names another tree with rtl/ and tb/, such as the ECO's patched copy.
source_root=${CHE_RTL:-$root}
out=${CHE_XCHECK_OUT:-$root/build/xcheck}
mkdir -p "$out"
rm -f "$out/che_elab.v" "$out/xcheck.vvp" "$out/xcheck.log"

# Elaborate without optimization, and without the assertions, which are not for this check.
# The kit cell and the macros come in as black boxes from our simulation models, which Icarus
# then uses.
files=$(sed -e '/^[[:space:]]*$/d' -e "s|^|$source_root/|" "$source_root/rtl/files.f" | tr '\n' ' ')
models=$(ls "$source_root"/tb/models/*.sv | tr '\n' ' ')
yosys -q -l "$out/elab.log" -p "
  read_verilog -sv -lib $models
  read_slang --ignore-assertions $files
  hierarchy -check -top che
  proc
  memory_collect
  techmap t:\$bwmux t:\$bweqx
  opt_clean
  write_verilog -noattr $out/che_elab.v" > /dev/null

iverilog -g2012 -o "$out/xcheck.vvp" -s che_xcheck_tb "$out/che_elab.v" $models "$source_root/tb/che_xcheck_tb.sv"

# reset orders and clock phases (ps)
status=0
for order in 0 1 2; do
  for phases in "0 0" "300 1700" "900 4100"; do
    set -- $phases
    vvp -n "$out/xcheck.vvp" +order=$order +clk_phase=$1 +pclk_phase=$2 > "$out/run.log" 2>&1 || true
    cat "$out/run.log" >> "$out/xcheck.log"
    result=$(grep '^XCHECK' "$out/run.log" || echo "XCHECK FAIL order $order: no verdict")
    echo "$result"
    case "$result" in
      "XCHECK PASS"*) ;;
      *) status=1 ;;
    esac
  done
done
exit $status
