# the routed lane is at 57%, above this density, so the utilization check must fail
set place_density 0.55
