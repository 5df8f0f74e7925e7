# issue_valid moves 24 nm east, off the M5 and the M7 tracks, so the top's pin check must fail
/^PINS/ { inside = 1 }
/^END PINS/ { inside = 0 }
inside && $1 == "-" { pin = $2 }
inside && pin == "issue_valid" && /\+ (FIXED|PLACED)/ {
  for (i = 1; i < NF; i++) if ($i == "(") { $(i + 1) += 24; break }
}
{ print }
