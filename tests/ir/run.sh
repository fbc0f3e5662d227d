#!/bin/sh
# A rail with 60 mV of drop and a missing rail must both fail.
cd "$(dirname "$0")/../.."
out=build/checks/ir
mkdir -p "$out/drop" "$out/missing"
header="Instance,Terminal,Layer,X location,Y location,Voltage"
printf '%s\nA,VPWR,li1,1.0,1.0,1.795\nB,VPWR,li1,2.0,2.0,1.740\n' "$header" > "$out/drop/VPWR.voltage.csv"
printf '%s\nA,VGND,li1,1.0,1.0,0.004\n' "$header" > "$out/drop/VGND.voltage.csv"
cp "$out/drop/VGND.voltage.csv" "$out/missing/"
status=0
if python3 flow/ir_rails.py "$out/drop"; then echo "ir selftest: 60 mV on VPWR passed"; status=1; fi
if python3 flow/ir_rails.py "$out/missing"; then echo "ir selftest: a missing rail passed"; status=1; fi
sed -i 's/1.795/1.799/; s/1.740/1.790/' "$out/drop/VPWR.voltage.csv"
python3 flow/ir_rails.py "$out/drop" || { echo "ir selftest: a 10 mV drop failed"; status=1; }
[ $status -eq 0 ] && echo "ir selftest: the rail check passes 10 mV and fails 60 mV and a missing rail"
exit $status
