#!/bin/sh
# ----------------------------------------------------------------------
# pick_cpus.sh FIRST COUNT
# Prints a taskset list of COUNT processors taken from those that this
# process may use (its affinity, which make's own mask passes down),
# from the FIRST-th on, counted from 0 and wrapping round. Where fewer
# processors are allowed than COUNT, all of them are printed. A missing
# or unreadable affinity list stops with an error and prints nothing.
# ----------------------------------------------------------------------
set -eu
[ $# -eq 2 ] || { echo "usage: pick_cpus.sh FIRST COUNT" >&2; exit 2; }
list=$(sed -n 's/^Cpus_allowed_list:[[:space:]]*//p' /proc/self/status)
[ -n "$list" ] || { echo "pick_cpus.sh: no affinity list in /proc/self/status" >&2; exit 1; }
echo "$list" | awk -F, -v first="$1" -v count="$2" '
  {
    for (i = 1; i <= NF; i++) {
      if ($i !~ /^[0-9]+(-[0-9]+)?$/) { bad = 1; exit }
      split($i, r, "-"); lo = r[1] + 0; hi = (r[2] == "" ? lo : r[2] + 0)
      for (c = lo; c <= hi; c++) cpu[n++] = c
    }
  }
  END {
    if (bad || n == 0 || count < 1) { print "pick_cpus.sh: cannot read the affinity list" > "/dev/stderr"; exit 1 }
    k = (count < n ? count : n); out = ""
    for (j = 0; j < k; j++) out = out (j ? "," : "") cpu[(first + j) % n]
    print out
  }'
