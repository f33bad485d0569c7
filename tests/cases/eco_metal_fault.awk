# one buffer added to the components and the first spare moved one site east
/^COMPONENTS/ { inside = 1; print; print "    - eco_added_buffer BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;"; next }
/^END COMPONENTS/ { inside = 0 }
inside && !moved && /^ *- spare_[a-z]+[0-9]+_[0-9]+ / {
    for (field = 1; field <= NF; field++) {
        if ($field == "(") {
            $(field + 1) = $(field + 1) + 54
            moved = 1
            $0 = "    " $0
            break
        }
    }
}
{ print }
