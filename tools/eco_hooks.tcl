# Commands of the router's own that the ECO's layout scripts reach through plain procs

# Mends the markers that a detailed route left, in place, and returns the count that remains.
proc mend_route_markers {} {
    return [finish_route]
}
