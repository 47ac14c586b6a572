#!/usr/bin/env bash
# Faulty copies that the scan shift simulation must reject, one at a time: a chain definition
# with one flop left out of chain 3, a netlist with the SI pins of two flops exchanged, and at
# the top, lockup latches transparent while scan_clk_0 is high, which add a stage to group 2.
# Usage: tests/faults/scan_shift.sh CHAINS NETLIST WORK [LANE_NETLIST]
set -euo pipefail

chains=$1
netlist=$2
work=$3
lane=()
if [ $# -ge 4 ]; then
  lane=(--lane-netlist "$4")
fi
simulation=$(dirname "$0")/../../scripts/scan_shift_sim.py
mkdir -p "$work"

reject() {
  local name=$1
  shift
  if python3 "$simulation" "$@" --work "$work/$name"; then
    echo "FAIL $name passed the scan shift simulation" >&2
    exit 1
  fi
  echo "rejected $name"
}

# the tenth flop of chain 3 dropped, and its stated length with it
awk '/^chain 3 / { inside = 1; sub(/length [0-9]+$/, "length " ($NF - 1)) }
     inside && /^cell / && ++count == 10 { next }
     /^end/ { inside = 0 }
     { print }' "$chains" > "$work/short.chains"
if [ "$(grep -c '^cell ' "$chains")" -ne $(( $(grep -c '^cell ' "$work/short.chains") + 1 )) ]; then
  echo "short chain definition not written" >&2
  exit 1
fi
reject short "$work/short.chains" "$netlist" "${lane[@]}"

# the first SI pin of the netlist exchanged with the middle one
middle=$(( $(grep -c '\.SI(' "$netlist") / 2 ))
awk -v middle="$middle" '
     NR == FNR { if (/\.SI\(/ && (++count == 1 || count == middle)) { found++; at[found] = FNR; text[found] = $0 } next }
     FNR == at[1] { print text[2]; next }
     FNR == at[2] { print text[1]; next }
     { print }' "$netlist" "$netlist" > "$work/swapped.v"
if cmp -s "$netlist" "$work/swapped.v"; then
  echo "swapped netlist not written" >&2
  exit 1
fi
reject swapped "$chains" "$work/swapped.v" "${lane[@]}"

# DHLx1 in place of every lockup latch, of whichever threshold the leakage swaps left it
if grep -q '^latch ' "$chains"; then
  sed -E 's/^ DLLx1_ASAP7_75t_(L|R|SL) scan_lockup_/ DHLx1_ASAP7_75t_\1 scan_lockup_/' "$netlist" > "$work/latch.v"
  if [ "$(grep -c '^ DHLx1_ASAP7_75t_[A-Z]* scan_lockup_' "$work/latch.v")" -ne "$(grep -c '^latch ' "$chains")" ]; then
    echo "latch netlist not written: the chains name $(grep -c '^latch ' "$chains") lockup latches" >&2
    exit 1
  fi
  reject latch "$chains" "$work/latch.v" "${lane[@]}"
fi

echo "PASS every fault rejected"
