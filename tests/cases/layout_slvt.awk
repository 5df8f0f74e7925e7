# every logic cell of the lane on its SLVT twin, so the Vt mix must fail
/^COMPONENTS/ { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $3 !~ /^(FILLER|DECAP|TAPCELL)/ { sub(/_ASAP7_75t_L$/, "_ASAP7_75t_SL", $3) }
{ print }
