# Boundary arcs of the block at one corner, timed flat or through its timing model

set side $::env(TIMING_SIDE)
set process [dict get {slow SS fast FF} $::env(TIMING_CORNER)]
set work $::env(TIMING_WORK)
set top $::env(TIMING_TOP)
sta::set_thread_count $::env(THREADS)

# Libraries of the corner. A standard-cell library must come first, because the first
# library read sets the units and the SDC is in ps and fF.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach library [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                          OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                          SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$library
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Design
if {$side eq "flat"} {
    read_verilog $::env(TIMING_NETLIST)
    link_design $top
    read_spef $::env(TIMING_SPEF)
} elseif {$side eq "model"} {
    read_liberty $::env(TIMING_MODEL)
    read_verilog $::env(TIMING_WRAPPER)
    link_design ${top}_model
} else {
    error "timing model check: no side '$side'"
}

# Constraints
#
# The driving cells are left out exactly as for the model. The set_max_delay bounds are
# left out on both sides as well. With -ignore_clock_latency they take the clock tree out
# of the core_rst_n paths, while a model arc always counts from the clock pin.
source flow/handoff_sdc.tcl
read_sdc_without {set_driving_cell set_max_delay set_min_delay} $::env(TIMING_SDC) $work $side
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so in the
# shift mode every register behind a gate would be left unclocked, the ends of several
# scan chains among them. We hold SE at 0 on the gates alone. The rising arc through the
# gate has no condition, and the scan flops still see scan_en as the mode sets it.
suppress_msg 1521
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

set channel [open $::env(TIMING_ARCS) w]
set count 0

# Setup and hold from each input, worst per capturing clock
foreach port [all_inputs -no_clocks] {
    foreach transition {rise fall} {
        foreach end [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count 1] {
            set role [string map {" " _} [$end check_role]]
            set clock [get_name [$end target_clk]]
            set slack [expr {[$end slack] * 1e12}]
            puts $channel [format "arc %s %s %s %s %.3f" $role $clock [get_full_name $port] $transition $slack]
            incr count
        }
    }
}

# Clock to each output, worst per launching clock
foreach port [all_outputs] {
    foreach clock [all_clocks] {
        foreach transition {rise fall} {
            set ends [find_timing_paths -from $clock -${transition}_to $port -path_delay min_max -group_path_count 1]
            foreach end $ends {
                set role [string map {" " _} [$end check_role]]
                set slack [expr {[$end slack] * 1e12}]
                puts $channel [format "arc %s %s %s %s %.3f" $role [get_name $clock] [get_full_name $port] $transition $slack]
                incr count
            }
        }
    }
}

# Insertion
#
# The model gives the insertion at its clock pins without the on-chip variation derates,
# and the timer reads it unchanged. The flat insertion is therefore taken with the derates
# unset, after every other arc.
if {$side eq "flat"} { unset_timing_derate }
foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable report [list report_clock_latency -clocks $clock -include_internal_latency -digits 3]
    foreach transition {rise fall} {
        set pattern "\n$transition -> $transition\n.*?\n *(-?\[0-9.\]+) +(-?\[0-9.\]+) latency\n"
        if {![regexp $pattern $report -> early late]} {
            error "timing model check: no $transition latency of $name in\n$report"
        }
        puts $channel [format "arc insertion_min %s %s %s %.3f" $name $name $transition $early]
        puts $channel [format "arc insertion_max %s %s %s %.3f" $name $name $transition $late]
        incr count 2
    }
}

puts $channel "end $count"
close $channel
puts "timing model check: $count arcs on the $side side"
