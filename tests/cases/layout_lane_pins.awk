# the east lanes move half an M4 pitch north, so their pins fall between the top's tracks
$1 == "-" && ($2 == "u_lane2" || $2 == "u_lane3") && $3 == "vrf_lane" {
  for (i = 1; i < NF; i++) if ($i == "(") { $(i + 2) += 24; break }
}
{ print }
