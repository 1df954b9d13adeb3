#!/bin/bash
# Scan shift simulation of a partition netlist with broken chains
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "${BANK_NETLIST:-$root/build/hiz_bank/final.v}")
report=$(realpath -m "${BANK_SCAN_REPORT:-$(dirname "$netlist")/reports/scan_chains.txt}")
order=${report%.txt}.order
work=$(realpath -m "${TEST_WORK:-$root/build/tests/scan_shift_broken_chain}")
broken=$work/hiz_bank_broken.v
log=$work/scan_shift.log
mkdir -p "$work"
for file in "$netlist" "$report" "$order"; do
  [ -s "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

# Tie SI of the 700th flop of chain 0 low, and swap SI of the 200th and 1200th flops of chain 2
# The swap closes flops 200 to 1199 into a loop, so chain 2 comes back 1000 flops short.
echo "Breaking chains 0 and 2 of $netlist"
python3 - "$netlist" "$order" "$broken" <<'EOF'
import re
import sys

netlist_path, order_path, broken_path = sys.argv[1:]

chains = {}
for line in open(order_path):
    if line.startswith("chain "):
        current = chains.setdefault(int(line.split()[1]), [])
    elif line.strip():
        # The database escapes brackets in instance names, and the netlist writer drops those escapes.
        current.append(re.sub(r"\\(.)", r"\1", line.strip()))

text = open(netlist_path).read()

def scan_input(name):
    pattern = re.compile(r"(\n\s*SDFH\w+\s+\\" + re.escape(name) + r"\s+\([^;]*?\.SI\()([^)]*)(\))")
    match = pattern.search(text)
    if match is None:
        sys.exit(f"no scan flop {name} in {netlist_path}")
    return match

def set_scan_input(name, net):
    global text
    match = scan_input(name)
    text = text[:match.start(2)] + net + text[match.end(2):]

cut = chains[0][699]
first, second = chains[2][199], chains[2][1199]
first_net, second_net = scan_input(first).group(2), scan_input(second).group(2)
set_scan_input(cut, "1'b0")
set_scan_input(first, second_net)
set_scan_input(second, first_net)
open(broken_path, "w").write(text)
print(f"  {cut}: SI tied low")
print(f"  {first} and {second}: SI swapped")
EOF

# Run the shift simulation, which must fail on chains 0 and 2 alone
echo "Running the scan shift simulation on the broken partition"
if SCAN_LEVELS=hiz_bank SCAN_WORK=$work/scan BANK_SCAN_REPORT=$report \
    bash "$root/scripts/scan_shift.sh" "$broken" 2>&1 | tee "$log"; then
  echo "FAIL: the scan shift simulation passed broken chains"
  exit 1
fi
status=0
grep -q "^SCAN SHIFT FAIL: chains broken in hiz_bank" "$log" || { echo "FAIL: no failure line"; status=1; }
grep -qE "^0 +scan_in\[0\] +none .*FAIL pattern not returned" "$log" || { echo "FAIL: chain 0 was not found cut"; status=1; }
grep -qE "^2 +scan_in\[2\] +474 +1474 .*FAIL$" "$log" || { echo "FAIL: chain 2 was not found 1000 flops short"; status=1; }
for chain in 1 3; do
  grep -qE "^$chain +scan_in\[$chain\] .* PASS$" "$log" || { echo "FAIL: intact chain $chain did not pass"; status=1; }
done
[ $status -eq 0 ] && echo "PASS: the scan shift simulation finds the cut chain and the swapped flops"
exit $status
