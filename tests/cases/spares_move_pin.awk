# Moves one pin of a DEF onto the net (or special net) of another connection:
# awk -v pin='INSTANCE PIN' -v onto='INSTANCE PIN'; the pin may have been unconnected
BEGIN { from = "( " pin " )"; to = "( " onto " )" }
/^(NETS|SPECIALNETS) / { inside = 1 }
/^END (NETS|SPECIALNETS)/ { inside = 0 }
inside {
  at = index($0, from)
  if (at > 0) {
    $0 = substr($0, 1, at - 1) substr($0, at + length(from) + 1)
    removed++
  }
  at = index($0, to)
  if (at > 0 && !added) {
    $0 = substr($0, 1, at + length(to) - 1) " " from substr($0, at + length(to))
    added = 1
  }
}
{ print }
END {
  if (!added) { print "no connection " to > "/dev/stderr"; exit 1 }
  if (removed > 1) { print from " found " removed " times" > "/dev/stderr"; exit 1 }
}
