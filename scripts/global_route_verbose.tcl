# A global-route step of the flow exactly as the flow runs it (STAGE: global_route or route_hold), with every
# global_route call made verbose, so that the router prints its congestion table and overflow totals. Run from a
# folder of its own (make global-route-overflow), since the step writes its database and reports under build/flow.
rename global_route global_route_quiet
proc global_route {args} {
  global_route_quiet -verbose {*}$args
}

source flow/$::env(STAGE).tcl
