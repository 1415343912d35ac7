# detailed route
# A trial route of the top left about 180 shorts and spacing violations on M5 and M6 that the router
# stopped reducing after its fifth iteration, at about four minutes an iteration. The top is routed
# with a cap on the iterations; its ECO rounds route every net again and must end clean.
set block(route_iterations) 8
set block(route_violations_allowed) 1000
