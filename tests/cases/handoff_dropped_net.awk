# parasitics that have lost the net of the stall input
$1 == "*NAME_MAP" { in_map = 1 }
in_map && $2 == "stall" { index_name = $1 }
$1 == "*D_NET" { in_map = 0; dropped = $2 == index_name }
dropped {
    if ($1 == "*END") dropped = 0
    next
}
{ print }
