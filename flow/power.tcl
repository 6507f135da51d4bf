# Power grid: M1/M2 rails, M5 straps over the macros, M6/M7 between the reserved bands,
# M8/M9 mesh fed by the SoC

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M7 straps repeat with the reserved bands and sit in the middle of each free
# window, so the grid never puts metal on a reserved track.
set core [$block getCoreArea]
foreach band [reserved_bands] {
    lassign $band name low high
    lappend band_lows($name) $low
    lappend band_highs($name) $high
}
set strap_width(M6) $m6_strap_width
set strap_width(M7) $m7_strap_width
foreach name {M6 M7} {
    set origin [expr {$name eq "M6" ? [$core yMin] : [$core xMin]}]
    set window_start [lindex $band_highs($name) 0]
    set window_end [lindex $band_lows($name) 1]
    set band_period($name) [expr {double($window_end - [lindex $band_lows($name) 0]) / $dbu}]
    set window [expr {double($window_end - $window_start) / $dbu}]
    set pair [expr {2 * $strap_width($name) + $upper_strap_spacing}]
    set strap_offset($name) [expr {double($window_start - $origin) / $dbu + ($window - $pair) / 2}]
}

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $upper_strap_spacing \
    -pitch $band_period(M6) -offset $strap_offset(M6)
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $upper_strap_spacing \
    -pitch $band_period(M7) -offset $strap_offset(M7)
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing \
    -pitch $mesh_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing \
    -pitch $mesh_strap_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array breaks the via spacing rule; the wider cut pitch keeps it legal.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Likewise for V8, whose default array fails the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros take the M5 straps on their M4 supply pins.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
