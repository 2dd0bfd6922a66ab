# usage: tclsh scan_trace.tcl OUT_DIR TOP NETLIST...
# CELL_LEFS names the LEF files that give the cells' pin directions.

if {[llength $argv] < 3} {
    puts "usage: scan_trace.tcl OUT_DIR TOP NETLIST..."
    exit 1
}
set netlists [lassign $argv out_dir top]
set scan_in_port [expr {[info exists ::env(SCAN_IN)] ? $::env(SCAN_IN) : "scan_in"}]
set scan_out_port [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "scan_out"}]

proc fail {message} {
    puts "error: $message"
    exit 1
}

# pin directions of the cells
proc read_lef {path} {
    global pin_dir cell_pins
    set channel [open $path]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1]; set cell_pins($macro) {} }
            PIN { set pin [lindex $words 1] }
            DIRECTION {
                if {$macro ne "" && $pin ne ""} {
                    set pin_dir($macro,$pin) [string tolower [lindex $words 1]]
                    lappend cell_pins($macro) $pin
                }
            }
            END {
                if {[lindex $words 1] eq $pin} { set pin "" }
                if {[lindex $words 1] eq $macro} { set macro "" }
            }
        }
    }
    close $channel
}

if {![info exists ::env(CELL_LEFS)] || [llength $::env(CELL_LEFS)] == 0} {
    fail "CELL_LEFS is not set"
}
foreach path $::env(CELL_LEFS) {
    if {![file exists $path]} { fail "missing $path" }
    read_lef $path
}

proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} { set text [string range $text 1 end] }
    if {[regexp {^\d+'[bBhHdD]} $text]} { return "const:$text" }
    return $text
}

# A module's ports and buses keep their ranges, so that a bus named whole or as a concatenation can
# be split into bits.
proc bits_of {module text} {
    global range
    set text [string trim $text]
    if {$text eq ""} { return {} }
    if {[string index $text 0] eq "\{"} {
        set bits {}
        foreach piece [split [string range $text 1 end-1] ,] {
            lappend bits {*}[bits_of $module $piece]
        }
        return $bits
    }
    set name [net_name $text]
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> name msb lsb]} {
        set part [list $msb $lsb]
    } elseif {[info exists range($module,$name)]} {
        set part $range($module,$name)
    }
    if {[info exists part]} {
        lassign $part msb lsb
        set step [expr {$msb >= $lsb ? -1 : 1}]
        set bits {}
        for {set i $msb} {1} {incr i $step} {
            lappend bits "$name\[$i\]"
            if {$i == $lsb} break
        }
        return $bits
    }
    return [list $name]
}

proc read_netlist {path} {
    global modules ports port_dir range instances master_of connections assigns
    if {![file exists $path]} { fail "missing $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
            set module ""
            set statement $rest
        }
        if {$statement eq ""} continue
        if {[regexp {^module (\S+?) ?\(} $statement -> name]} {
            set module $name
            lappend modules $module
            set ports($module) {}
            set instances($module) {}
            set assigns($module) {}
            continue
        }
        if {$module eq ""} { fail "$path: statement outside a module: [string range $statement 0 80]" }
        if {[regexp {^(input|output|inout|wire)( \[(-?\d+):(-?\d+)\])? (.+)$} $statement -> kind - msb lsb names]} {
            foreach name [split $names ,] {
                set name [net_name $name]
                if {$msb ne ""} { set range($module,$name) [list $msb $lsb] }
                if {$kind ne "wire"} {
                    lappend ports($module) $name
                    foreach bit [bits_of $module $name] { set port_dir($module,$bit) $kind }
                }
            }
            continue
        }
        if {[regexp {^assign (.+?) ?= ?(.+)$} $statement -> left right]} {
            foreach to [bits_of $module $left] from [bits_of $module $right] {
                if {$to eq "" || $from eq ""} { fail "$path: assign of unequal widths: $statement" }
                lappend assigns($module) $to $from
            }
            continue
        }
        if {[regexp {^(\S+) (\\\S+ |\S+) ?\((.*)\)$} $statement -> master name body]} {
            set name [net_name $name]
            lappend instances($module) $name
            set master_of($module,$name) $master
            set connections($module,$name) [regexp -all -inline {\.(\w+) ?\(((?:\{[^\}]*\})|[^\)]*)\)} $body]
            continue
        }
        fail "$path: cannot parse: [string range $statement 0 120]"
    }
    if {$module ne ""} { fail "$path: module $module has no endmodule" }
}

foreach path $netlists { read_netlist $path }
if {[lsearch -exact $modules $top] < 0} { fail "no module $top in $netlists" }

# Loads of each net, per module: cells by pin, instances of netlist modules by port bit, and
# assigns. Modules are indexed only when they are used.
proc index_module {module} {
    global indexed instances master_of connections assigns loads output_net pin_dir range modules
    if {[info exists indexed($module)]} return
    set indexed($module) 1
    foreach name $instances($module) {
        set master $master_of($module,$name)
        set child [expr {[lsearch -exact $modules $master] >= 0}]
        if {!$child && ![info exists ::cell_pins($master)]} { fail "$module: no LEF for $master ($name)" }
        foreach {- pin expression} $connections($module,$name) {
            if {$child} {
                set pin_bits [bits_of $master $pin]
                set net_bits [bits_of $module $expression]
                if {[llength $net_bits] == 0} continue
                if {[llength $pin_bits] != [llength $net_bits]} { fail "$module: $name.$pin has [llength $net_bits] bits for [llength $pin_bits]" }
                foreach pin_bit $pin_bits net $net_bits {
                    if {![info exists ::port_dir($master,$pin_bit)]} { fail "$module: $master has no port $pin_bit" }
                    set ::pin_net($module,$name,$pin_bit) $net
                    if {$::port_dir($master,$pin_bit) eq "output"} {
                        set output_net($module,$name,$pin_bit) $net
                        set ::driver($module,$net) $name
                    } else {
                        lappend loads($module,$net) [list $name $pin_bit]
                    }
                }
                continue
            }
            set net [net_name $expression]
            if {$net eq "" || [string index $expression 0] eq "\{"} continue
            if {![info exists pin_dir($master,$pin)]} continue
            set ::pin_net($module,$name,$pin) $net
            if {$pin_dir($master,$pin) eq "output"} {
                set output_net($module,$name,$pin) $net
                set ::driver($module,$net) $name
            } else {
                lappend loads($module,$net) [list $name $pin]
            }
        }
    }
    foreach {to from} $assigns($module) {
        lappend loads($module,$from) [list "=" $to]
        set ::assigned($module,$to) $from
    }
}

# the port or cell at the head of a clock net, through buffers, inverters and clock gates
proc clock_root {module net} {
    global driver master_of pin_net port_dir assigned
    for {set step 0} {$step < 200} {incr step} {
        if {[info exists port_dir($module,$net)] && $port_dir($module,$net) eq "input"} { return $net }
        if {[info exists assigned($module,$net)]} {
            set net $assigned($module,$net)
            continue
        }
        if {![info exists driver($module,$net)]} { return "undriven $net" }
        set name $driver($module,$net)
        set master $master_of($module,$name)
        if {[regexp {^(BUF|HB|INV|CKINV)} $master] && [info exists pin_net($module,$name,A)]} {
            set net $pin_net($module,$name,A)
        } elseif {[regexp {^ICG} $master] && [info exists pin_net($module,$name,CLK)]} {
            set net $pin_net($module,$name,CLK)
        } else {
            return $name
        }
    }
    return "loop at $net"
}

proc cell_output {master} {
    set outputs [lmap pin $::cell_pins($master) { if {$::pin_dir($master,$pin) eq "output"} { set pin } else continue }]
    if {[llength $outputs] != 1} { fail "$master has [llength $outputs] outputs" }
    return [lindex $outputs 0]
}

proc is_child {master} { expr {[lsearch -exact $::modules $master] >= 0} }

proc is_scan_flop {master} { expr {![is_child $master] && [info exists ::pin_dir($master,SI)]} }

# spare flops stay off the chains with their scan input tied low
proc is_spare_flop {name} { regexp {^spare_\d+_flop_\d+$} $name }
set spare_reason "spare flop, left off the chains for a later change in metal"

# Stages of the chain that a net reaches through buffers and inverters: a scan flop's SI, the scan
# input of a netlist module that leads on into a chain, or a scan output port. Each comes with the
# inversion on the way.
proc next_stages {module net} {
    global loads master_of output_net port_dir
    index_module $module
    set found {}
    set queue [list $net 0]
    set seen($net) 1
    while {[llength $queue]} {
        set queue [lassign $queue net invert]
        if {[info exists port_dir($module,$net)] && $port_dir($module,$net) eq "output" && [string match "$::scan_out_port\\\[*" $net]} {
            lappend found [list port $net $invert]
        }
        if {![info exists loads($module,$net)]} continue
        foreach load $loads($module,$net) {
            lassign $load name pin
            if {$name eq "="} {
                set next $pin
                set flip 0
            } else {
                set master $master_of($module,$name)
                if {[is_child $master]} {
                    if {[string match "$::scan_in_port\\\[*" $pin] && [llength [enters_chain $master $pin]]} {
                        lappend found [list child $name $pin $invert]
                    }
                    continue
                }
                if {[is_scan_flop $master]} {
                    if {$pin eq "SI"} { lappend found [list flop $name $invert] }
                    continue
                }
                if {$pin ne "A" || ![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
                set key "$module,$name,[cell_output $master]"
                if {![info exists output_net($key)]} continue
                set next $output_net($key)
                set flip [regexp {^(CK)?INV} $master]
            }
            if {[info exists seen($next)]} continue
            set seen($next) 1
            lappend queue $next [expr {$invert ^ $flip}]
        }
    }
    return $found
}

proc enters_chain {module port} {
    global enters
    if {![info exists enters($module,$port)]} {
        set enters($module,$port) [next_stages $module $port]
    }
    return $enters($module,$port)
}

# Follows one chain from a net to an output port of its module, returning its length, inversion,
# end port and first and last flop.
proc trace {module net} {
    global master_of output_net on_chain
    set length 0
    set invert 0
    set first ""
    set last ""
    set clocks {}
    while {1} {
        set stages [next_stages $module $net]
        if {[llength $stages] != 1} {
            fail "$module: after [expr {$last eq "" ? $net : $last}] the chain reaches [llength $stages] stages: [lrange $stages 0 3]"
        }
        set stage [lindex $stages 0]
        switch -- [lindex $stage 0] {
            port {
                lassign $stage - port flip
                return [list $length [expr {$invert ^ $flip}] $port $first $last [dict keys $clocks]]
            }
            flop {
                lassign $stage - name flip
                if {[is_spare_flop $name]} { fail "$module: spare flop $name is on a chain" }
                if {[info exists on_chain($module,$name)]} { fail "$module: $name is reached twice" }
                set on_chain($module,$name) 1
                set master $master_of($module,$name)
                set output [cell_output $master]
                if {$first eq ""} { set first $name }
                set last $name
                incr length
                set invert [expr {$invert ^ $flip ^ ($output eq "QN")}]
                if {![info exists ::pin_net($module,$name,CLK)]} { fail "$module: $name has no clock" }
                dict set clocks [clock_root $module $::pin_net($module,$name,CLK)] 1
                if {![info exists output_net($module,$name,$output)]} { fail "$module: $name drives nothing" }
                set net $output_net($module,$name,$output)
            }
            child {
                lassign $stage - name pin flip
                set master $master_of($module,$name)
                lassign [child_chain $master $pin] inner_length inner_invert inner_port - - inner_clocks
                foreach clock $inner_clocks {
                    if {[info exists ::pin_net($module,$name,$clock)]} {
                        dict set clocks [clock_root $module $::pin_net($module,$name,$clock)] 1
                    } else {
                        dict set clocks "$name/$clock" 1
                    }
                }
                if {[info exists on_chain($module,$name,$inner_port)]} { fail "$module: $name.$inner_port is reached twice" }
                set on_chain($module,$name,$inner_port) 1
                if {$first eq ""} { set first "$name/$pin" }
                set last "$name/$inner_port"
                incr length $inner_length
                set invert [expr {$invert ^ $flip ^ $inner_invert}]
                if {![info exists output_net($module,$name,$inner_port)]} { fail "$module: $name.$inner_port drives nothing" }
                set net $output_net($module,$name,$inner_port)
            }
        }
    }
}

proc child_chain {module port} {
    global child_chains
    if {![info exists child_chains($module,$port)]} {
        set child_chains($module,$port) [trace $module $port]
    }
    return $child_chains($module,$port)
}

# scan flops of a module with its children that no chain reached, by their paths from the top
proc off_chain {module prefix} {
    global instances master_of on_chain
    set found {}
    foreach name $instances($module) {
        set master $master_of($module,$name)
        if {[is_child $master]} {
            lappend found {*}[off_chain $master "$prefix$name/"]
        } elseif {[is_scan_flop $master] && ![info exists on_chain($module,$name)]} {
            lappend found [list $name "$prefix$name"]
        }
    }
    return $found
}

proc scan_flops {module} {
    global instances master_of
    set count 0
    foreach name $instances($module) {
        set master $master_of($module,$name)
        if {[is_child $master]} {
            incr count [scan_flops $master]
        } elseif {[is_scan_flop $master]} {
            incr count
        }
    }
    return $count
}

set chains {}
foreach bit [bits_of $top $scan_in_port] {
    if {![info exists port_dir($top,$bit)]} { fail "$top has no port $bit" }
    regexp {\[(\d+)\]$} $bit -> index
    set expected_out [string map [list $scan_in_port $scan_out_port] $bit]
    lassign [trace $top $bit] length invert out first last clocks
    if {$out ne $expected_out} { fail "$bit comes out at $out, not $expected_out" }
    if {$length == 0} { fail "$bit reaches $out through no flop" }
    if {[llength $clocks] != 1} { fail "$bit has flops on [llength $clocks] clocks: $clocks" }
    lappend chains [list $index $bit $out $length $invert $first $last [lindex $clocks 0]]
}
if {[llength $chains] == 0} { fail "$top has no $scan_in_port" }

file mkdir $out_dir
set channel [open $out_dir/chains.txt w]
set total 0
foreach chain $chains {
    lassign $chain index in out length invert first last clock
    puts $channel [format "chain %d in %s out %s length %d invert %d clock %s first %s last %s" $index $in $out $length $invert $clock $first $last]
    incr total $length
}
set flops [scan_flops $top]
set spares {}
set missing {}
foreach flop [off_chain $top ""] {
    lassign $flop name path
    if {[is_spare_flop $name]} {
        lappend spares $path
        puts $channel "unstitched $path reason $spare_reason"
    } else {
        lappend missing $path
        puts $channel "unstitched $path reason none"
    }
}
puts $channel "scan_flops $flops on_chains $total spare_flops [llength $spares]"
close $channel

# every functional flop must be on a chain
if {[llength $missing]} {
    foreach path [lrange $missing 0 9] { puts "unstitched functional flop $path" }
    fail "[llength $missing] of $flops scan flops are functional and on no chain"
}
if {$flops != $total + [llength $spares]} { fail "$flops scan flops, but $total on chains and [llength $spares] spare" }

# testbench: every clock at 10 ns, shift mode, resets off, other inputs unknown
set shift_cycles [expr {[tcl::mathfunc::max {*}[lmap chain $chains { lindex $chain 3 }]] + 100}]
set channel [open $out_dir/scan_shift_tb.v w]
puts $channel "`timescale 1ns / 1ps\n\nmodule scan_shift_tb;\n"
set clocks {}
set bindings {}
foreach port $ports($top) {
    set bits [bits_of $top $port]
    set direction $port_dir($top,[lindex $bits 0])
    set width ""
    if {[info exists range($top,$port)]} { set width "\[[join $range($top,$port) :]\] " }
    puts $channel "    [expr {$direction eq "output" ? "wire" : "reg "}] $width$port;"
    lappend bindings "        .$port ($port)"
    if {$direction eq "input" && [string match clk* $port]} { lappend clocks $port }
}
puts $channel "\n    $top dut (\n[join $bindings ",\n"]\n    );\n"
puts $channel "    localparam CHAINS = [llength $chains];"
puts $channel "    localparam CYCLES = $shift_cycles;"
puts $channel "    integer length \[0:CHAINS-1\];"
puts $channel "    reg     invert \[0:CHAINS-1\];"
puts $channel "    reg     sent \[0:CHAINS*CYCLES-1\];"
puts $channel "    integer errors \[0:CHAINS-1\];"
puts $channel "    integer chain;"
puts $channel "    integer cycle;"
puts $channel "    reg \[31:0\] lfsr;\n"
puts $channel "    initial begin"
foreach clock $clocks { puts $channel "        $clock = 1'b0;" }
foreach port $ports($top) {
    set bits [bits_of $top $port]
    if {$port_dir($top,[lindex $bits 0]) ne "input" || $port in $clocks || $port eq $scan_in_port} continue
    if {$port in {scan_en test_mode} || [regexp {^rst.*_n$} $port]} {
        puts $channel "        $port = 1'b1;"
    } else {
        puts $channel "        $port = {[llength $bits]{1'bx}};"
    }
}
puts $channel "        $scan_in_port = 0;"
foreach chain $chains {
    lassign $chain index - - length invert
    puts $channel "        length\[$index\] = $length;"
    puts $channel "        invert\[$index\] = 1'b$invert;"
    puts $channel "        errors\[$index\] = 0;"
}
puts $channel "    end\n"
foreach clock $clocks { puts $channel "    always #5.0 $clock = !$clock;" }
set clock [lindex $clocks 0]
puts $channel "
    // drive at the falling edge, compare what the rising edge shifted
    initial begin
        lfsr = 32'hACE1_2468;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge $clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length\[chain\] && $scan_out_port\[chain\] !== (sent\[chain * CYCLES + cycle - length\[chain\]\] ^ invert\[chain\])) begin
                    if (errors\[chain\] < 3) begin
                        \$display(\"chain %0d cycle %0d: $scan_out_port %b, expected %b\", chain, cycle, $scan_out_port\[chain\],
                                 sent\[chain * CYCLES + cycle - length\[chain\]\] ^ invert\[chain\]);
                    end
                    errors\[chain\] = errors\[chain\] + 1;
                end
                lfsr = {lfsr\[30:0\], lfsr\[31\] ^ lfsr\[21\] ^ lfsr\[1\] ^ lfsr\[0\]};
                sent\[chain * CYCLES + cycle\] = lfsr\[0\];
                $scan_in_port\[chain\] = lfsr\[0\];
            end
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            \$display(\"chain %0d length %0d invert %0d: %0d of %0d bits wrong\", chain, length\[chain\], invert\[chain\],
                     errors\[chain\], CYCLES - length\[chain\]);
        end
        \$finish;
    end

endmodule"
close $channel

foreach chain $chains {
    lassign $chain index in out length invert - - clock
    puts [format "chain %2d %s to %s: %d flops on %s, %s" $index $in $out $length $clock [expr {$invert ? "inverting" : "same polarity"}]]
}
set spares_by_instance {}
foreach path $spares {
    set instance [expr {[string first / $path] < 0 ? $top : [regsub {/[^/]+$} $path {}]}]
    dict lappend spares_by_instance $instance [regsub {.*/} $path {}]
}
dict for {instance names} $spares_by_instance {
    puts "$instance: [llength $names] spare flops unstitched ([lindex $names 0] to [lindex $names end]), $spare_reason"
}
puts "$flops scan flops: $total on chains, [llength $spares] spare flops unstitched"
