# the top's spine is 66.5 um wide, so the spine check must fail
set spine_least 70.0
