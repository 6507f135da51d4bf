# Commands of the router's own that the layout scripts reach through plain procs

# Layer range of single nets; the stock command sets it only for a whole class of nets.
proc clock_net_layers {nets low high} {
    if {[llength $nets]} { set_net_routing -layers $low-$high $nets }
}

# Evens out the leaf trees below the hand-built taps by cell sizes, clocks only.
proc even_clock_tree {max_skew max_slew} {
    repair_clock_tree -max_skew $max_skew -max_slew $max_slew -no_timing -judge_by skew -rounds 4 -more_rounds
}

# Setup, hold and limits repaired on extracted parasitics, each round routed and extracted
# again; rounds that lose are undone.
proc repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -more_rounds
}
