# LEF with the rectangles of one pin moved by dx and dy (um), for the drop-in comparison's
# bad-input run: awk -v pin=NAME -v dx=STEP -v dy=0 -f lef_move_pin.awk in.lef
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "RECT" {
  indent = substr($0, 1, index($0, "RECT") - 1)
  $0 = sprintf("%sRECT %.4f %.4f %.4f %.4f ;", indent, $2 + dx, $3 + dy, $4 + dx, $5 + dy)
  moved++
}
{ print }
$1 == "END" && $2 == pin { inside = 0 }
END { if (!moved) { print "no rectangle of pin " pin > "/dev/stderr"; exit 1 } }
