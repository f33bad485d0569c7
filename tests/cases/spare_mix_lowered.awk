# the first type that the cone uses loses one from its count
BEGIN { FS = OFS = "\t" }
!done && $1 !~ /^#/ && $2 ~ /^[0-9]+$/ && $2 > 0 { $2 = $2 - 1; done = 1 }
{ print }
