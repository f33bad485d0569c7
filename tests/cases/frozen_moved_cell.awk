# the first placed standard cell of a DEF moved one site east
/^COMPONENTS/ { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && !moved && / \+ PLACED \( / {
    for (field = 1; field <= NF; field++) {
        if ($field == "(") {
            $(field + 1) = $(field + 1) + 54
            moved = 1
            break
        }
    }
}
{ print }
