# every other net's parasitics taken out
/^\*D_NET/ {
    nets++
    dropping = (nets % 2 == 0)
}
!dropping {
    print
}
/^\*END/ {
    dropping = 0
}
