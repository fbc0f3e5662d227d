#!/bin/sh
# The check passes the RTL and fails three patched copies, each with its own messages.
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT" || exit 1

sh tests/sramclock/run.sh --out build/sramclock/selftest/rtl || { echo "sramclock selftest: the RTL does not pass"; exit 1; }

# STORE PORT B WITHOUT THE CLOSING EDGE
# Every store bank must be caught at port 1 with a stop after a selected edge, and no other port.
out=build/sramclock/selftest/fault_store_port_b
if sh tests/sramclock/run.sh --patch tests/sramclock/fault_store_port_b.patch --out "$out"; then
  echo "sramclock selftest: the missing closing edge was not found"
  exit 1
fi
for bank in 0 1 2 3; do
  if ! grep -q "SRAMCLOCK ERROR  .*u_store_bank$bank.*port 1: clk1 stopped after an edge at .* that loaded csb1 = 0" "$out/sim.log"; then
    echo "sramclock selftest: store bank $bank port 1 was not caught"
    exit 1
  fi
done
if grep 'SRAMCLOCK ERROR' "$out/sim.log" | grep -v 'u_store_bank[0-3].*port 1:' | grep -q .; then
  echo "sramclock selftest: the missing closing edge was blamed on another port"
  exit 1
fi

# SMALL RAM PINS
# An inverted port A clock and a floating csb1 on both 256 x 32 macros. The transform fails with
# the twiddle RAM clocked on the falling edge, so the survivor RAM is never accessed and only its
# floating csb1 can be caught.
out=build/sramclock/selftest/fault_small_ram_pins
if sh tests/sramclock/run.sh --patch tests/sramclock/fault_small_ram_pins.patch --out "$out"; then
  echo "sramclock selftest: the inverted clock and the floating csb1 were not found"
  exit 1
fi
if ! grep -q "SRAMCLOCK ERROR  .*u_twiddle_ram.*port 0: clk0 rose while core_clk is 0" "$out/sim.log"; then
  echo "sramclock selftest: the inverted clock of the twiddle RAM was not caught"
  exit 1
fi
for ram in u_twiddle_ram u_survivor_ram; do
  if ! grep -q "SRAMCLOCK ERROR  .*$ram.*port 1: clk1 = ., csb1 = z" "$out/sim.log"; then
    echo "sramclock selftest: the floating csb1 of $ram was not caught"
    exit 1
  fi
done

# SELECT FLAGS RESET TO 0
# No port is clocked during the power-up reset, so every one of the twenty ports must be caught at
# the first release of core_rst_n.
out=build/sramclock/selftest/fault_reset_to_zero
if sh tests/sramclock/run.sh --patch tests/sramclock/fault_reset_to_zero.patch --out "$out"; then
  echo "sramclock selftest: the ports left unclosed by the reset were not found"
  exit 1
fi
release=$(grep -m 1 'SRAMCLOCK ERROR  .*core_rst_n released with no clk' "$out/sim.log" | awk '{ print $1 }')
caught=$(grep "^ *$release ns  SRAMCLOCK ERROR  .*port [01]: core_rst_n released with no clk[01] edge that loaded csb[01] = 1" "$out/sim.log" |
         awk '{ print $5, $7 }' | sort -u | wc -l)
if [ -z "$release" ] || [ "$caught" -ne 20 ]; then
  echo "sramclock selftest: $caught of 20 ports caught at the first core reset release${release:+ at $release ns}"
  exit 1
fi

echo "sramclock selftest: the check passes the RTL and finds all three patched faults"
