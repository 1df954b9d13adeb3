#!/bin/bash
# Scan shift simulation of the partition and top netlists
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
bank_netlist=$(realpath -m "${1:-${BANK_NETLIST:-$root/build/hiz_bank/final.v}}")
top_netlist=$(realpath -m "${2:-${TOP_NETLIST:-$root/build/hiz_cache/final.v}}")
bank_report=$(realpath -m "${BANK_SCAN_REPORT:-$(dirname "$bank_netlist")/reports/scan_chains.txt}")
top_report=$(realpath -m "${TOP_SCAN_REPORT:-$(dirname "$top_netlist")/reports/scan_chains.txt}")
levels=${SCAN_LEVELS:-hiz_bank hiz_cache}
work=$(realpath -m "${SCAN_WORK:-$root/build/scan_shift}")
threads=${THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
start=$SECONDS

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Check tools and inputs
for tool in yosys verilator; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for level in $levels; do
  case $level in
    hiz_bank) needed="$bank_netlist $bank_report" ;;
    hiz_cache) needed="$bank_netlist $bank_report $top_netlist $top_report" ;;
    *) fail "unknown level $level" ;;
  esac
  for file in $needed; do
    [ -s "$file" ] || fail "missing $file"
  done
done
mkdir -p "$work"

# Read the stitched length and polarity of every chain, keyed by its scan_in bit
declare -A length parity
read_report() {
  local report=$1 chains=$2 parsed
  parsed=$(awk -v chains="$chains" '
    NR == 1 { if ($0 != "chain clock scan_in scan_out flops output") { print "ERROR bad header: " $0; exit 1 }; next }
    NF == 6 && $3 ~ /^scan_in\[[0-9]+\]$/ && $5 ~ /^[0-9]+$/ && ($6 == "inverted" || $6 == "true") {
      bit = $3; gsub(/[^0-9]/, "", bit)
      print bit, $5, ($6 == "inverted") ? 1 : 0
      count++
      next
    }
    { print "ERROR unparsed line " NR ": " $0; exit 1 }
    END { if (count != chains) print "ERROR " count + 0 " chains, expected " chains }
  ' "$report" || true)
  if grep -q '^ERROR' <<< "$parsed"; then
    fail "$report: $(grep '^ERROR' <<< "$parsed" | head -1 | cut -d' ' -f2-)"
  fi
  while read -r bit flops inverted; do
    length[$bit]=$flops
    parity[$bit]=$inverted
  done <<< "$parsed"
}
read_report "$bank_report" 4
declare -A bank_length bank_parity
for chain in 0 1 2 3; do
  [ -n "${length[$chain]:-}" ] || fail "$bank_report has no chain on scan_in[$chain]"
  bank_length[$chain]=${length[$chain]}
  bank_parity[$chain]=${parity[$chain]}
done
if [[ " $levels " == *" hiz_cache "* ]]; then
  read_report "$top_report" 4
  for chain in 16 17 18 19; do
    [ -n "${length[$chain]:-}" ] || fail "$top_report has no chain on scan_in[$chain]"
  done
fi

# Check that every scan flop of a netlist lies on a chain of its report
check_flop_count() {
  local netlist=$1 report=$2 first=$3 last=$4 flops total=0
  flops=$(grep -cE '^\s*SDFH[A-Za-z0-9_]+\s' "$netlist" || true)
  for ((chain = first; chain <= last; chain++)); do
    total=$((total + length[$chain]))
  done
  echo "$netlist: $flops scan flops, $total on the chains of $report"
  [ "$flops" -eq "$total" ] || fail "$netlist has $flops scan flops but its chains hold $total"
}
check_flop_count "$bank_netlist" "$bank_report" 0 3
if [[ " $levels " == *" hiz_cache "* ]]; then
  check_flop_count "$top_netlist" "$top_report" 16 19
fi

# Build functional cell models from the kit's Liberty files
# Every cell function is the same at each corner, so the typical files are read. The clean-up drops the
# unused complement flop that Yosys builds for each QN-only register.
echo "Building cell models from $platform"
liberty_commands=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    files=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    [ ${#files[@]} -eq 1 ] && [ -f "${files[0]}" ] || fail "expected one $group $vt typical Liberty file, found ${files[*]}"
    liberty_commands+="read_liberty -ignore_miss_func ${files[0]}; "
  done
done
yosys -q -l "$work/cells.log" -p "$liberty_commands opt_expr; opt_merge; opt_clean -purge; write_verilog -noattr $work/asap7_cells.v" \
  || fail "Yosys could not read the Liberty files, see $work/cells.log"

# Verilate every level at once, sharing the threads
level_count=$(wc -w <<< "$levels")
jobs=$((threads / level_count))
[ $jobs -ge 1 ] || jobs=1
# The model runs for a second at most, so its C++ is compiled at -O1 to save build time.
declare -A builder
trap 'kill ${builder[*]} 2> /dev/null || true' EXIT
for level in $levels; do
  case $level in
    hiz_bank) netlists=("$bank_netlist") define="" ;;
    hiz_cache) netlists=("$bank_netlist" "$top_netlist") define="+define+HIZ_SCAN_TOP" ;;
  esac
  rm -rf "${work:?}/$level"
  mkdir -p "$work/$level"
  echo "Verilating $level from ${netlists[*]} with $jobs threads"
  verilator --binary -j $jobs -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --top-module hiz_scan_tb $define \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING \
    --Mdir "$work/$level/obj" -o hiz_scan_tb \
    "$root/rtl/hiz_pkg.sv" "$work/asap7_cells.v" "$root/tb/scan/hiz_scan_icg.sv" "$root"/models/*.sv \
    "${netlists[@]}" "$root/tb/scan/hiz_scan_tb.sv" > "$work/$level/build.log" 2>&1 &
  builder[$level]=$!
done
unbuilt=""
for level in $levels; do
  if wait "${builder[$level]}"; then
    echo "$level built after $((SECONDS - start)) s"
  else
    tail -20 "$work/$level/build.log"
    unbuilt+=" $level"
  fi
done
[ -z "$unbuilt" ] || fail "no model built for$unbuilt, see the build.log files under $work"

# Shift each level
failed=""
for level in $levels; do
  arguments=()
  case $level in
    hiz_bank)
      chains=4
      for chain in 0 1 2 3; do
        arguments+=("+length$chain=${bank_length[$chain]}" "+parity$chain=${bank_parity[$chain]}")
      done
      ;;
    hiz_cache)
      chains=20
      for ((chain = 0; chain < 20; chain++)); do
        if [ $chain -lt 16 ]; then
          arguments+=("+length$chain=${bank_length[$((chain % 4))]}" "+parity$chain=${bank_parity[$((chain % 4))]}")
        else
          arguments+=("+length$chain=${length[$chain]}" "+parity$chain=${parity[$chain]}")
        fi
      done
      ;;
  esac

  # Shift twice the longest chain, so that more than a chain's worth of pattern comes back
  longest=0
  for argument in "${arguments[@]}"; do
    if [[ $argument == +length* ]] && [ "${argument#*=}" -gt $longest ]; then longest=${argument#*=}; fi
  done
  cycles=$((2 * longest + 256))

  echo "Shifting $level"
  log=$work/$level/shift.log
  if ! "$work/$level/obj/hiz_scan_tb" +cycles=$cycles "${arguments[@]}" > "$log" 2>&1; then
    grep -v '^- ' "$log"
    echo "$level: the simulation failed"
    failed+=" $level"
  elif ! grep -q "^SCAN SHIFT PASS: $chains chains" "$log"; then
    cat "$log"
    echo "$level: no pass line in $log"
    failed+=" $level"
  else
    grep -v '^- ' "$log"
  fi
done

echo "Scan shift took $((SECONDS - start)) s"
[ -z "$failed" ] || fail "chains broken in$failed"
echo "SCAN SHIFT PASS: $levels"
