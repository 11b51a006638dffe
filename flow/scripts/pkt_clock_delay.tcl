# ============================================================================
# pkt_clock_delay.tcl
# The packet capture flops' clock brought to pkt_clk's mean arrival
# ============================================================================

# Sign-off counts the port budgets of the packet pins from pkt_clk's mean
# arrival over its registers and holds each capture flop within 0.5 ns of
# it. port_flops.tcl gathers the eleven flops on one local subtree, which
# the tree builder then makes the shortest of pkt_clk's: in run R15 they sat
# at 1.59 ns at the slow corner against a mean of 2.27 ns. Delay cells ahead
# of the leaf buffers that clock them bring them to the mean.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The capture flops, found from the packet pads as in port_flops.tcl, through
# the buffers that repair may have put between pad and flop
set ports {pkt_valid pkt_err pkt_sop}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend ports "pkt_data\[$bit\]"
}
set capture {}
foreach name $ports {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        set pad [$iterm getInst]
        if {![[$pad getMaster] isPad]} {
            continue
        }
        set nets [list [[$pad findITerm p2c] getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "D"} {
                    lappend capture $inst
                } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
    }
}
if {[llength $capture] != [llength $ports]} {
    utl::error FLW 971 "[llength $capture] capture flops found for [llength $ports] packet pins"
}

# Every register clock pin of pkt_clk: the tree is followed from the pad
# through buffers, inverters and clock gates
proc pkt_clock_sinks {block} {
    set pad_net NULL
    foreach iterm [[[$block findBTerm pkt_clk] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            set pad_net [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    if {$pad_net eq "NULL"} {
        utl::error FLW 972 "no pad drives pkt_clk"
    }
    set sinks {}
    set nets [list $pad_net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
                if {[regexp {gcp} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {![string match sg13g2_antenna* $master]} {
                lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set sinks [pkt_clock_sinks $block]
set capture_pins [lmap inst $capture {get_pins "[$inst getName]/CLK"}]

# The leaf buffers that drive the capture flops
set leaves [dict create]
foreach inst $capture {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 973 "[$inst getName]: its clock is not driven by a tree buffer"
    }
    dict set leaves [[$driver getInst] getName] [$driver getInst]
}

set before [expr {[mean_arrival $sinks] - [mean_arrival $capture_pins]}]
set gap $before
set added 0
set round 0
while {$gap > 0.15 && $round < 6} {
    set cell [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    dict for {name leaf} $leaves {
        lassign [$leaf getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [get_pins "$name/A"] \
            -buffer_name "pkt_capture_delay_$added" -net_name "pkt_capture_delay_net_$added" \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr added
    }
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $sinks] - [mean_arrival $capture_pins]}]
    incr round
}
utl::info FLW 974 [format "%d capture flops on %d leaf buffers, %d sinks of pkt_clk: %.3f ns before the mean, now %.3f ns, %d delay cells" \
    [llength $capture] [dict size $leaves] [llength $sinks] $before $gap $added]
