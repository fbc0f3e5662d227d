#!/bin/sh
# Runs the unit bench on a copy of the RTL with a deliberate fault, and passes only if every test
# named for that fault fails with the fault's own message.
# usage: tests/unit/sram/fault.sh [PATCH ...]
cd "$(dirname "$0")/../../.." || exit 1
root=$(pwd)
patches=${*:-$(ls tests/unit/sram/faults/*.patch)}

status=0
for patch_file in $patches; do
  name=$(basename "$patch_file" .patch)
  case "$name" in
    no_closing_edge) checks="random|closing edge missing" ;;
    unused_port_clock_tied) checks="random|clk1 does not follow clk0" ;;
    late_enable) checks="random|was selected in the cycle before the rise at .* and not clocked" ;;
    scan_select) checks="random|csb0 = . and csb1 = . in scan mode" ;;
    scan_clock) checks="random|clk. rose in scan mode
scan_in_burst|clk. rose in scan mode" ;;
    unreset_select) checks="random|unknown macro pin" ;;
    write_enable_inverted) checks="random|read of address .* returned" ;;
    reset_to_zero) checks="reset_in_burst|closing edge missing on clk. .* (rst_n low)
scan_in_burst|scan mode raised before clk. loaded csb = 1
random|reset from .* released before clk. loaded csb = 1" ;;
    *) echo "sram fault: no expected message for $name"; status=1; continue ;;
  esac

  copy=build/sram_fault/$name
  rm -rf "$copy"
  mkdir -p "$copy/tests/unit"
  cp -r rtl tools "$copy"/ && cp -r tests/unit/sram "$copy/tests/unit/" || exit 1
  if ! (cd "$copy" && patch -s -p1 < "$root/$patch_file"); then
    echo "sram fault: $name does not apply"
    status=1
    continue
  fi

  # Each test named for the fault must fail with that fault's own message.
  printf '%s\n' "$checks" > "$copy/checks"
  while IFS='|' read -r test message; do
    (cd "$copy" && sh tests/unit/sram/run.sh 1 "$test") > "$copy/$test.run.log" 2>&1
    log=$copy/build/sram/$test.log
    if [ -f "$log" ] && grep -q '^BENCH FAIL' "$log" && grep -q "ERROR .*$message" "$log"; then
      echo "sram fault found: $name by $test"
      grep -m 2 "ERROR .*$message" "$log"
    else
      echo "sram fault not found: $name by $test, see $copy/$test.run.log"
      status=1
    fi
  done < "$copy/checks"
done
exit $status
