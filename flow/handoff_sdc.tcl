# The block's constraints read without some of their commands

# A copy of each SDC is read with every line of the named commands taken out. Such a
# command must fit on one line, since a continuation would be left behind on its own.
proc read_sdc_without {commands sources work suffix} {
    set names [join $commands |]
    set dropped 0
    foreach source $sources {
        set channel [open $source]
        set text [read $channel]
        close $channel
        if {[regexp -line "^\\s*($names)\\M.*\\\\\$" $text line]} {
            error "$source: '$line' goes on past its line"
        }
        incr dropped [regsub -all -line "^\\s*($names)\\M.*\$" $text {} text]
        set copy $work/[file rootname [file tail $source]]_$suffix.sdc
        set channel [open $copy w]
        puts -nonewline $channel $text
        close $channel
        read_sdc $copy
    }
    return $dropped
}
