# a spare buffer under a name that no step of the flow gives, so the classes must fail
/^COMPONENTS/ { inside = 1 }
inside && /^END COMPONENTS/ {
  print "    - spare_buffer BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;"
  inside = 0
}
{ print }
