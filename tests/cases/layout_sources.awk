# the lane's M6 straps move 1 um north, as if its grid changed after the top was built,
# so the top's straps land on no lane strap and the source points must fail
/^SPECIALNETS/ { inside = 1 }
/^END SPECIALNETS/ { inside = 0 }
inside && $2 == "M6" && $3 > 0 {
  for (i = 1; i < NF; i++) if ($i == "(" && $(i + 2) != "*") $(i + 2) += 1000
}
{ print }
