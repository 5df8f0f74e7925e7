# the north lanes move 2.016 um north (42 M4 pitches, so their pins stay on track), which widens the channels past 12 um
$1 == "-" && ($2 == "u_lane1" || $2 == "u_lane3") && $3 == "vrf_lane" {
  for (i = 1; i < NF; i++) if ($i == "(") { $(i + 2) += 2016; break }
}
{ print }
