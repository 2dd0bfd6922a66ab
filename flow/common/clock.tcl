proc clock_arrival {pin} {
    set scene [[lindex [sta::scenes] 0] name]
    with_output_to_variable text [list report_arrival -scene $scene [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# mean of early and late arrival over the registers, every tenth one
proc mean_register_arrival {} {
    set sum 0.0
    set count 0
    set index 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDFH|DFFH|DFFASRH)} [[$inst getMaster] getName]]} continue
        if {[incr index] % 10} continue
        set arrival [clock_arrival [$inst getName]/CLK]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    expr {$sum / max($count, 1)}
}

# clock arrival at each memory clock pin against the registers' mean, and the largest gap
proc report_macro_clocks {masters pin_names file} {
    set mean [mean_register_arrival]
    set out [open $file w]
    puts $out [format "registers %.1f ps (mean)" $mean]
    set worst 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach pin_name $pin_names {
            if {[$inst findITerm $pin_name] eq "NULL"} continue
            set arrival [clock_arrival [$inst getName]/$pin_name]
            set gap [expr {$arrival - $mean}]
            set worst [expr {max($worst, abs($gap))}]
            puts $out [format "%-24s %-5s %.1f ps (%+.1f)" [$inst getName] $pin_name $arrival $gap]
        }
    }
    close $out
    return $worst
}
