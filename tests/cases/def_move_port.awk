# Moves one port of a DEF by dy database units in y: awk -v port=NAME -v dy=N
$1 == "-" && $2 == port && $3 == "+" && $4 == "NET" { inside = 1 }
inside && $1 == "+" && ($2 == "FIXED" || $2 == "PLACED") {
  $5 = $5 + dy
  $0 = "        " $0
  inside = 0
  moved++
}
{ print }
END { if (moved != 1) { print "port " port " not moved" > "/dev/stderr"; exit 1 } }
