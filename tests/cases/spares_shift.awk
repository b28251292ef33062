# Moves one component of a DEF by dx database units: awk -v instance=NAME -v dx=N
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $2 == instance {
  for (field = 3; field < NF; field++) {
    if ($field == "(") {
      $(field + 1) += dx
      $0 = "    " $0
      moved++
      break
    }
  }
}
{ print }
END { if (moved != 1) { print "component " instance " not moved" > "/dev/stderr"; exit 1 } }
