# Scales every capacitance of a SPEF file by factor, the nets' totals included.
/^\*D_NET/ {
  $3 = $3 * factor
  print
  next
}
/^\*CAP/ {
  in_cap = 1
  print
  next
}
/^\*(RES|END|CONN)/ {
  in_cap = 0
  print
  next
}
in_cap && NF >= 3 {
  $NF = $NF * factor
  print
  next
}
{
  print
}
