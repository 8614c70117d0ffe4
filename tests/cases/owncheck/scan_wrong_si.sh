#!/usr/bin/env bash
# Scan netlist with one SI on a wrong net
set -u -o pipefail

# The flop at POSITION of CHAIN takes its SI from the net on the SI of the
# flop before it, so the chain skips one flop and is one bit short.
[ $# -ge 3 ] || { echo "usage: $0 NETLIST ORDER OUTPUT [CHAIN POSITION]"; exit 1; }
netlist=$1
order=$2
output=$3
chain=${4:-2}
position=${5:-10}

# find the two flops in the order
victim=$(awk -v key="scan_in[$chain]" -v position="$position" '$1 == key && $2 == position { print $3 }' "$order")
before=$(awk -v key="scan_in[$chain]" -v position=$((position - 1)) '$1 == key && $2 == position { print $3 }' "$order")
[ -n "$victim" ] && [ -n "$before" ] || { echo "no flop $position of chain $chain in $order"; exit 1; }
victim=${victim//\\/}
before=${before//\\/}
echo "rewiring SI of $victim to the SI net of $before"

# Read the earlier flop's SI net, then put it on the victim's SI.
awk -v victim="$victim" -v before="$before" '
  function instance_name(line,   fields) {
    split(line, fields, " ")
    name = fields[2]
    sub(/^\\/, "", name)
    return name
  }
  FNR == 1 { pass++ }
  /^ SDF/ { current = instance_name($0) }
  pass == 1 && current == before && match($0, /\.SI\([^)]*\)/) { net = substr($0, RSTART, RLENGTH) }
  pass == 2 {
    if (current == victim && net != "" && sub(/\.SI\([^)]*\)/, net)) changed++
    print
  }
  END { if (changed != 1) { print "rewired " changed + 0 " pins" > "/dev/stderr"; exit 1 } }
' "$netlist" "$netlist" > "$output" || exit 1
echo "wrote $output"
