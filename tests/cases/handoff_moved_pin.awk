# an abstract whose stall pin has moved 0.288 um north along the east edge
/^  PIN stall$/ { inside = 1 }
inside && $1 == "RECT" {
    printf "        RECT  %s %.3f %s %.3f ;\n", $2, $3 + 0.288, $4, $5 + 0.288
    next
}
/^  END stall$/ { inside = 0 }
{ print }
