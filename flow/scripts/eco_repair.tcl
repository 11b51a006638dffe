# ============================================================================
# eco_repair.tcl
# Timing and electrical repair on the routed database, and its new routes
# ============================================================================
# Sourced by eco.tcl in the finish stage. It ends with the design routed
# again and its antennas repaired; fill cells and the database file are the
# caller's.

# The SDC is read with the tree built, as in the tree hook, so that port
# budgets follow the propagated clock
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(ECO_DONT_USE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::eco_start [clock seconds]

proc step_done {step} {
    puts "eco: $step done after [expr {[clock seconds] - $::eco_start}] s"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# OpenRCX extracts once with the platform's rules, and each corner reads the
# result with its capacitance scaled by ECO_CAP_SCALE, which gives the
# extraction corners that sign-off reads (max RC at the slow corner, min RC
# at the fast one).
#
# The extraction runs on a copy of the database in a process of its own
# (eco_extract.tcl), since extract_parasitics removes the detailed router's
# patches from the wires that it reads: in run R34 the ECO's last step was
# an extraction, the database was written after it, and sign-off's routing
# item found 7,950 Metal2, 1,392 Metal3 and 450 Metal4 minimum-area misses
# and 12 Metal2 spacing misses (its note: "no wire has a patch"). In the
# runs before, a detailed route had always followed the last extraction.
proc read_extraction {name} {
    set raw $::env(OBJECTS_DIR)/eco_$name.spef
    set copy $::env(OBJECTS_DIR)/eco_extract.odb
    write_db $copy
    exec env ECO_EXTRACT_ODB=$copy ECO_EXTRACT_SPEF=$raw \
        $::env(OPENROAD_EXE) -exit -no_init -no_splash $::env(FLOW_SCRIPTS)/eco_extract.tcl \
        >@ stdout 2>@ stderr
    file delete $copy

    foreach corner $::env(CORNERS) {
        if {![dict exists $::env(ECO_CAP_SCALE) $corner]} {
            error "ECO_CAP_SCALE gives no capacitance scale for corner $corner"
        }
        set scale [dict get $::env(ECO_CAP_SCALE) $corner]
        set spef $::env(OBJECTS_DIR)/eco_${name}_$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $raw > $spef
        if {[catch {exec grep -c -x "\\*C_UNIT $scale PF" $spef}]} {
            error "$spef: the capacitance unit was not scaled to $scale"
        }
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------------------
# Timing and electrical summary
# ----------------------------------------------------------------------------
# Each summary line starts with "eco:", and the violators go to a report of
# their own
proc report_eco {name} {
    set misses 0
    set ::eco_timing_misses 0
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::env(REPORTS_DIR)/eco_${name}_electrical.rpt
    foreach corner $::env(CORNERS) {
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            if {[llength $ends]} {
                set worst [sta::format_time [[lindex $ends 0] slack] 3]
            } else {
                set worst [sta::format_time [[lindex [find_timing_paths -path_delay $side -scenes $corner \
                    -sort_by_slack] 0] slack] 3]
            }
            puts "eco: $name $check $corner worst $worst ns, [llength $ends] endpoints below zero"
            incr misses [llength $ends]
            incr ::eco_timing_misses [llength $ends]
        }
    }
    puts "eco: $name slew [sta::max_slew_violation_count] capacitance\
        [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]"
    report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_${name}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_${name}_hold.rpt
    report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $::env(REPORTS_DIR)/eco_${name}_setup.rpt
    incr misses [sta::max_slew_violation_count]
    incr misses [sta::max_capacitance_violation_count]
    incr misses [sta::max_fanout_violation_count]
    return $misses
}

# ----------------------------------------------------------------------------
# Cells and nets before the repair
# ----------------------------------------------------------------------------
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set places [$inst getName] [$inst getLocation]
        }
    }
    return $places
}

# Every cell that legalization moved farther than ECO_MOVE_REPORT um is
# named, so that a long move is never silent
proc report_moves {block before step} {
    set dbu [$block getDbUnitsPerMicron]
    set limit $::env(ECO_MOVE_REPORT)
    set count 0
    dict for {name place} $before {
        set inst [$block findInst $name]
        lassign $place x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        if {$distance > $limit} {
            utl::warn FLW 958 [format "%s: %s (%s) moved %.1f um from (%.1f, %.1f) to (%.1f, %.1f)" \
                $step $name [[$inst getMaster] getName] $distance \
                [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
            incr count
        }
    }
    puts "eco: $step moved $count cells farther than $limit um"
}

proc pin_list {net} {
    lsort [lmap iterm [$net getITerms] {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [pin_list $net]
        }
    }
    return $pins
}

# Loads of a net that count as fanout: its input pins but the antenna
# diodes'. OpenSTA counts a diode as a load, and sign-off does not (run R32's
# fanout11046: ten loads, two of them diodes).
proc real_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]
            && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Pins of unchanged nets that still miss their slew, capacitance or fanout
# limit, as {net pin section limit} lists, the pin being the one that the
# report names (the driver for fanout). A fanout miss counts only when the
# net's loads without its diodes exceed the limit; its limit is the
# report's, and the other sections give none.
proc missed_pins {report block pins_before} {
    set missed {}
    set section ""
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
            continue
        }
        if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)$} $line -> inst_name pin_name]} {
            continue
        }
        set limit ""
        if {$section eq "fanout"
            && ![regexp {^\S+\s+([0-9]+)\s+([0-9]+)\s+(-?[0-9]+\s+)?\(VIOLATED\)$} $line -> limit]} {
            error "$report: unparsed fanout line '$line'"
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            error "$report: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        set name [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [[[$driver getInst] getMaster] isPad]
            || ![dict exists $pins_before $name]
            || [dict get $pins_before $name] ne [pin_list $net]} {
            continue
        }
        if {$section eq "fanout" && [llength [real_loads $net]] <= $limit} {
            continue
        }
        lappend missed [list $net $iterm $section $limit]
    }
    close $file
    return $missed
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The timing pin of a database pin, named as the database names it
# (instance names with their brackets escaped, pin names without)
proc iterm_pin {iterm} {
    set name [iterm_name $iterm]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "eco: no timing pin $name"
    }
    return $pin
}

proc manhattan_um {iterm0 iterm1} {
    lassign [$iterm0 getAvgXY] ok0 x0 y0
    lassign [$iterm1 getAvgXY] ok1 x1 y1
    if {!$ok0 || !$ok1} {
        error "eco: no location for [iterm_name $iterm0] or [iterm_name $iterm1]"
    }
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
}

# A pin that misses its slew limit at the far end of a long wire is served
# by a buffer beside it, since a stronger driver does not shorten the wire
# (run R27: g_ebuf[2] A_DIN[34] and g_ebuf[6] A_ADDR[7] came back at
# 0.61 ns against 0.595 ns after a buffer beside their drivers was routed).
# A net over its fanout limit has its loads (diodes aside) split into
# groups of at most the limit, each behind a buffer at the group's centre.
# repair_design leaves such a net alone: run R42's wire4060 drove 26 BIST
# data pins of g_ebuf[3] from placement on, through every round.
# Every other miss gets a strong buffer beside its driver. The buffers are
# kept from resizing and removal through the setup repair.
proc electrical_buffers {report block pins_before round} {
    set names {}
    set drive [dict create]
    set far [dict create]
    set split [dict create]
    foreach item [missed_pins $report $block $pins_before] {
        lassign $item net iterm section limit
        set driver [$net getFirstOutput]
        if {$section eq "fanout"} {
            dict set split [$net getName] [list $net $limit]
        } elseif {$section eq "slew" && [$iterm isInputSignal]
            && [manhattan_um $driver $iterm] > $::env(ECO_FAR_LOAD)} {
            dict lappend far [$net getName] $iterm
        } else {
            dict set drive [$net getName] $net
        }
    }
    # The group buffers of a split net serve its slew and capacitance too
    dict for {name item} $split {
        dict unset drive $name
        dict unset far $name
    }
    set groups 0
    dict for {name item} $split {
        lassign $item net limit
        set loads [real_loads $net]
        set count [expr {([llength $loads] + $limit - 1) / $limit}]
        set size  [expr {([llength $loads] + $count - 1) / $count}]
        # the loads in order along the longer side of their bounding box
        set places {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                error "eco: no location for [iterm_name $iterm]"
            }
            lappend places [list $iterm $x $y]
        }
        set xs [lmap place $places {lindex $place 1}]
        set ys [lmap place $places {lindex $place 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set places [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $places]
        for {set first 0} {$first < [llength $places]} {incr first $size} {
            set group [lrange $places $first [expr {$first + $size - 1}]]
            set n [llength $group]
            set x [expr {[::tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / double($n * $::dbu)}]
            set y [expr {[::tcl::mathop::+ {*}[lmap place $group {lindex $place 2}]] / double($n * $::dbu)}]
            set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
                            -load_pins [lmap place $group {iterm_pin [lindex $place 0]}] \
                            -buffer_name "eco_fanout_${round}_" -location [list $x $y]]
            lappend names [get_full_name $buffer]
            incr groups
        }
        puts "eco: round $round net $name: [llength $loads] loads over the fanout limit of $limit\
            split into $count groups"
    }
    dict for {name net} $drive {
        if {[dict exists $far $name]} {
            dict unset far $name
        }
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
                        -buffer_name "eco_drive_${round}_"]
        lappend names [get_full_name $buffer]
    }
    set loads 0
    dict for {name iterms} $far {
        set net [[lindex $iterms 0] getNet]
        set taken [dict create]
        foreach iterm $iterms {
            if {[dict exists $taken [iterm_name $iterm]]} {
                continue
            }
            # the pin and every other load of the net within ECO_LOAD_SPAN
            set group {}
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && ![dict exists $taken [iterm_name $other]]
                    && [manhattan_um $iterm $other] <= $::env(ECO_LOAD_SPAN)} {
                    dict set taken [iterm_name $other] 1
                    lappend group [iterm_pin $other]
                }
            }
            lassign [$iterm getAvgXY] ok x y
            set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
                            -load_pins $group -buffer_name "eco_load_${round}_" \
                            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]]
            lappend names [get_full_name $buffer]
            incr loads
        }
    }
    foreach buffer $names {
        set cell [get_cells -quiet $buffer]
        if {[llength $cell] != 1} {
            error "eco: no buffer $buffer after insert_buffer"
        }
        set_dont_touch $cell
    }
    utl::info FLW 953 "round $round: [expr {[llength $names] - $loads - $groups}] buffers beside drivers,\
        $loads beside far loads, $groups beside fanout groups"
    return $names
}

# A register clock pin whose slew at the slow corner is over
# ECO_CLOCK_PIN_SLEW gets a larger buffer ahead of it. Sign-off bounds the
# clock pin slew at the typical corner (150 ps), where run R27's pins slewed
# 1.41 to 1.74 times faster than at the slow corner, so 0.20 ns at the slow
# corner keeps each pin within 142 ps at the typical one. Run R27's one pin
# over (w_data[12], 218 ps typical, 378 ps slow) hung on a sg13g2_buf_4
# that repair_clock_nets had put on a 435 um clock wire.
proc clock_pin_drivers {round} {
    set larger [dict create sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 \
                    sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
    set resized [dict create]
    set left 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $::env(ECO_CLOCK_PIN_SLEW)} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        set cell [get_property $inst ref_name]
        if {[dict exists $resized $name]} {
            continue
        }
        if {![dict exists $larger $cell]} {
            utl::warn FLW 960 "round $round: clock pin [get_full_name $pin] slews\
                [format %.3f $slew] ns behind $name ($cell), which has no larger size"
            incr left
            continue
        }
        replace_cell $inst [dict get $larger $cell]
        dict set resized $name 1
        puts [format "eco: round %d clock pin %s slews %.3f ns, %s resized from %s to %s" \
            $round [get_full_name $pin] $slew $name $cell [dict get $larger $cell]]
    }
    utl::info FLW 961 "round $round: [dict size $resized] clock drivers resized, $left clock pins left over"
}

# An endpoint below ECO_HOLD_CELL_BELOW ns for hold gets a delay cell
# (ECO_HOLD_CELL) ahead of its pin, provided that its worst setup slack is at
# least ECO_HOLD_CELL_SETUP ns. repair_round calls it after hold repair in a full
# round and ahead of it in a closing round. In run R34, repair_timing -hold named
# u_core.u_pp_engine.w_addr[7]'s scan input (SCD) at -0.002 ns at the fast
# corner in its last three rounds, inserted nothing on its path and reported
# every endpoint fixed, and sign-off read the path at -0.002891 ns in shift
# mode.
proc hold_delay_cells {round} {
    # The endpoints are read before any cell goes in, since the path objects
    # of the timer do not outlive a change of the netlist
    set ends [dict create]
    foreach corner $::env(CORNERS) {
        foreach end [find_timing_paths -path_delay min -scenes $corner -sort_by_slack \
                         -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_CELL_BELOW)] {
            set name [get_full_name [[$end path] pin]]
            if {![dict exists $ends $name]} {
                dict set ends $name [list $corner [expr {[$end slack] * 1e9}]]
            }
        }
    }
    set cells {}
    dict for {name end} $ends {
        lassign $end corner hold
        set pin [get_pins $name]
        set setup 1e30
        foreach path [find_timing_paths -path_delay max -to $pin -sort_by_slack] {
            set setup [expr {min($setup, [$path slack] * 1e9)}]
        }
        if {$setup < $::env(ECO_HOLD_CELL_SETUP)} {
            utl::warn FLW 962 [format "round %s: %s at %.3f ns for hold, but its setup slack of %.3f ns\
                is less than ECO_HOLD_CELL_SETUP; no delay cell" $round $name $hold $setup]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            error "eco: no location for $name"
        }
        set cell [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -net [get_nets -of_objects $pin] \
                      -load_pins [list $pin] -buffer_name "eco_hold_${round}_" \
                      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]]
        set setup [expr {$setup < 1e29 ? [format "setup slack %.3f ns" $setup] : "no setup path"}]
        puts [format "eco: round %s: %s at %.3f ns for hold at the %s corner, %s, gets %s (%s)" \
            $round $name $hold $corner $setup [get_full_name $cell] $::env(ECO_HOLD_CELL)]
        lappend cells $cell
    }
    utl::info FLW 963 "round $round: [llength $cells] delay cells ahead of hold endpoints below $::env(ECO_HOLD_CELL_BELOW) ns"
}

# Nets whose wires no longer fit their pins: every net on a cell that is
# new, resized or moved, and every net whose pins changed
proc changed_nets {block cells_before pins_before} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && !([dict exists $pins_before $name]
                                   && [dict get $pins_before $name] eq [pin_list $net])} {
            dict set nets $name $net
        }
    }
    return [dict values $nets]
}

proc remove_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# Misses that a round can repair: the pins of the electrical report whose
# driver is not a pad (the pads' limits are the board's, which sign-off
# judges by its own rule), the drivers over their fanout limit with the
# antenna diodes left out of the count, and setup and hold endpoints below
# zero.
proc core_misses {name} {
    global block
    set pins [llength [missed_pins $::env(REPORTS_DIR)/eco_${name}_electrical.rpt $block [net_pins $block]]]
    puts "eco: $name: $pins core pins over their slew, capacitance or fanout limit,\
        $::eco_timing_misses timing endpoints below zero"
    return [expr {$pins + $::eco_timing_misses}]
}

read_extraction input
report_eco input
set misses [core_misses input]
step_done "input extraction"

# Fill cells alone are removed, because remove_fillers would take the decap
# that was placed ahead of detailed routing as well
set fills 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fills
    }
}
utl::info FLW 998 "$fills fill cells removed"

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Each round repairs on the extracted nets, reroutes the nets that it
# changed and extracts again. Nets that a round changed are estimated from
# Steiner trees until routed, and some come back longer, so a later round
# repairs them on their routed parasitics.
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
proc repair_round {round previous full} {
    global block dbu route_args
    set cells_before [cell_states $block]
    set pins_before  [net_pins $block]

    # ------------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------------
    # Unchanged nets keep their extracted parasitics. The resizer estimates
    # the nets that it changes from their Steiner trees, with the wire
    # capacitance fitted to sign-off's extraction (layer_rc.tcl).
    est::set_parasitics_src placement
    global_route -start_incremental

    # From the second round on, the pins that the last routed extraction
    # (report $previous) read over their limits get their buffers
    # (electrical_buffers) before the electrical repair. In run R31 that repair buffered A_BIST_EN of the west
    # comb's macros on its estimate in every round, which kept the net out of
    # the buffers after it, and each route brought its four pins back over
    # their 1.0 ns slew limit (1.68 ns at the slow corner). On R31's final
    # database the buffers alone cleared its four slew and two capacitance
    # misses on the estimate with setup and hold unchanged (trial E2).
    set routed_buffers {}
    if {$previous ne ""} {
        set routed_buffers [electrical_buffers \
            $::env(REPORTS_DIR)/eco_${previous}_electrical.rpt $block $pins_before ${round}a]
    }

    # A closing round (full = 0) adds only those buffers, larger clock
    # drivers and hold repair, so that no net is new to the router but the
    # ones beside its buffers
    if {!$full} {
        set drive_buffers $routed_buffers
        clock_pin_drivers $round
        report_eco r${round}_drive
    } else {
        repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
        report_eco r${round}_design
        step_done "round $round design repair"

        # A routed net beside long parallel wires carries several times the
        # capacitance of its Steiner estimate, so repair_design sees no need to
        # buffer it. Every unchanged net that still misses its slew or
        # capacitance limit gets a buffer (electrical_buffers), and every
        # register clock pin over its bound a larger driver.
        set drive_buffers [concat $routed_buffers \
            [electrical_buffers $::env(REPORTS_DIR)/eco_r${round}_design_electrical.rpt \
                 $block $pins_before $round]]
        clock_pin_drivers $round
        report_eco r${round}_drive

        # Removing a buffer merges the global routes of its two nets, which a
        # routed net does not have, and stops the router with GRT-0703.
        #
        # Setup repair here sizes, swaps pins and clones, and inserts no buffer.
        # In run R26's first round it inserted one buffer an iteration for 100
        # iterations on the loop's carry paths (56 kept) while the worst slack
        # moved from -0.599 to -0.564 ns, and once routed the round read
        # -1.873 ns at work_sum[17], the endpoint whose path T12 had held behind
        # a chain of 49 such buffers. Unlike the stages before routing, the ECO
        # cannot take such a chain out again (GRT-0703 above). The electrical
        # repair and the drive buffers ahead of this step still buffer nets.
        repair_timing -setup -skip_buffer_removal -skip_buffering -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
        report_eco r${round}_setup
        step_done "round $round setup repair"
    }

    # The buffers are released before hold repair: in run R30 hold repair
    # stopped with RSZ-3009 ("insertBufferBeforeLoads: no loads specified")
    # on a net whose one load was a held buffer
    foreach name $drive_buffers {
        unset_dont_touch [get_cells $name]
    }
    # In a closing round the delay cells go in ahead of hold repair, while
    # the unchanged nets still carry their routed parasitics (run R36: after
    # repair_timing -hold the path of w_addr[7]'s scan input read within its
    # margin with nothing inserted on it, and routed it read -0.000207 ns at
    # sign-off)
    if {!$full} {
        hold_delay_cells $round
    }
    repair_timing -hold -setup_margin 0.0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    if {$full} {
        hold_delay_cells $round
    }
    report_eco r${round}_hold
    step_done "round $round hold repair"

    # ------------------------------------------------------------------------
    # Legalization
    # ------------------------------------------------------------------------
    # Cells that the repair left alone are locked, so that only new and
    # resized cells move; their status is restored afterwards
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # A new cell in a full row has no site to go to while its neighbours are
    # locked (DPL-0036 on 46 buffers of run R15), so the cells within 15 um
    # of each new or resized cell are freed as well.
    #
    # Antenna diodes are never freed, because each protects the pin beside
    # which it stands. Freed, they were the cells that the legalizer gave up
    # first: in run R23, 561 of them went 50 to 279 um along the full macro
    # channels, out of reach of the macro pins that they protect.
    set window [expr {round(15.0 * $dbu)}]
    set bin    [expr {round(30.0 * $dbu)}]
    array unset bins
    array set bins {}
    foreach inst $locked {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        set box [$inst getBBox]
        lappend bins([expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]) $inst
    }
    set changed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]
            && ![[$inst getMaster] isPad]} {
            lappend changed $inst
        }
    }
    set freed 0
    foreach inst $changed {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $window}]
        set x1 [expr {[$box xMax] + $window}]
        set y0 [expr {[$box yMin] - $window}]
        set y1 [expr {[$box yMax] + $window}]
        for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
                if {![info exists bins($bx,$by)]} {
                    continue
                }
                foreach near $bins($bx,$by) {
                    if {[$near getPlacementStatus] ne "LOCKED"} {
                        continue
                    }
                    set nbox [$near getBBox]
                    if {[$nbox xMax] >= $x0 && [$nbox xMin] <= $x1
                        && [$nbox yMax] >= $y0 && [$nbox yMin] <= $y1} {
                        $near setPlacementStatus PLACED
                        incr freed
                    }
                }
            }
        }
    }
    utl::info FLW 954 "round $round: $freed locked cells freed beside [llength $changed] new and resized cells"

    # Should a cell still find no site, every cell but the diodes is freed
    # and legalized again
    set places [cell_places $block]
    if {[catch {detailed_placement -max_displacement $::env(ECO_LEGALIZE_REACH)} message]} {
        utl::warn FLW 955 "legalization with locked cells failed ($message); every cell freed"
        foreach inst $locked {
            if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
                $inst setPlacementStatus PLACED
            }
        }
        set places [cell_places $block]
        if {[catch {detailed_placement -max_displacement $::env(ECO_LEGALIZE_REACH)} message]} {
            # A failed legalization here would lose the whole run, so the
            # reach is widened fourfold once; report_moves names every long move
            set wide [lmap value $::env(ECO_LEGALIZE_REACH) {expr {4 * $value}}]
            utl::warn FLW 957 "legalization of every cell failed ($message); reach widened to $wide"
            detailed_placement -max_displacement $wide
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    report_moves $block $places "round $round legalization"
    check_placement -verbose
    global_connect
    step_done "round $round legalization"

    # ------------------------------------------------------------------------
    # Wires
    # ------------------------------------------------------------------------
    # The nets on new, resized or moved cells lose their wires, and the
    # incremental global route has renewed their guides. In later rounds
    # every other net keeps its wire and its extracted parasitics.
    #
    # The first round removes every signal wire. The detailed router stops
    # with DRT-1010 (a non-orthogonal segment) on wires at the macro pins as
    # they are read back from the routed database (trial T10 on R24's
    # database), while the wires that it has routed in this session are
    # taken up again, as the diode rounds below have shown since run R23.
    set nets [changed_nets $block $cells_before $pins_before]
    global_route -end_incremental
    if {$round eq "1"} {
        set nets {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                lappend nets $net
            }
        }
    }
    set unrouted [remove_wires $nets]
    utl::info FLW 952 "round $round: wires of $unrouted of [llength $nets] nets removed"
    step_done "round $round incremental global route"

    # ------------------------------------------------------------------------
    # Detailed route
    # ------------------------------------------------------------------------
    # Should the router still stop on the kept wires, every signal wire is
    # removed and the design is routed again from its global routes
    if {[catch {detailed_route {*}$route_args} message]} {
        utl::warn FLW 959 "round $round: detailed route with kept wires failed ($message); every net rerouted"
        set all {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                lappend all $net
            }
        }
        remove_wires $all
        detailed_route {*}$route_args
    }
    step_done "round $round detailed route"

    read_extraction r${round}
    report_eco r${round}
    step_done "round $round extraction"
    return [core_misses r${round}]
}

# ----------------------------------------------------------------------------
# Gate diodes
# ----------------------------------------------------------------------------
# repair_antennas is not used here. Its diodes found no site in the full
# macro channels (DPL-0036), and run R20 kept the same 67 nets over their
# ratio through five of its rounds.
source $::env(FLOW_SCRIPTS)/eco_diodes.tcl
proc diode_rounds {pass} {
    global block route_args
    set antenna_report $::env(REPORTS_DIR)/eco_antennas_$pass.log
    set round 0
    while {[set antenna_nets [check_antennas -report_file $antenna_report]] > 0
           && $round < $::env(ECO_DIODE_ROUNDS)} {
        incr round
        global_route -start_incremental
        set diodes [add_gate_diodes $block $antenna_report]
        utl::info FLW 956 "[llength $diodes] diodes beside gates over their antenna ratio"
        global_connect

        # Only the new diodes move
        set new [dict create]
        foreach name $diodes {
            dict set new $name 1
        }
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        set places [cell_places $block]
        set failed [catch {detailed_placement -max_displacement $::env(ECO_LEGALIZE_REACH)} message]
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        if {$failed} {
            utl::warn FLW 957 "gate diodes of round $round found no site ($message); removed"
            remove_gate_diodes $block $diodes
            global_route -end_incremental
            break
        }
        report_moves $block $places "diode round $round"
        check_placement -verbose
        global_route -end_incremental
        detailed_route {*}$route_args
        step_done "gate diode round $round"
    }
    puts "eco: $antenna_nets nets over their antenna ratio after $round gate diode rounds ($pass)"
    return $round
}

# ----------------------------------------------------------------------------
# Sequence
# ----------------------------------------------------------------------------
# The repair rounds but the last, gate diodes, the last repair round and gate
# diodes again for the nets that it rerouted. The diodes and their routes
# move loads too: in run R27, whose diodes came after every repair round,
# w_data[3] went over its capacitance limit (315 fF against 300 fF) in the
# diode rounds, after the last round's extraction had it within. Each round
# after the first takes its buffers from the routed extraction just before
# it, the diodes' routes included.
#
# Closing rounds follow while a pin is left over its limit, up to
# ECO_CLOSING_ROUNDS. Run R32's last round left one slew and three
# capacitance misses at the slow corner: its own electrical repair had put a
# sg13g2_buf_1 on a net whose routed capacitance came out 2.5 times its
# estimate (fanout11046, 346 fF against 300 fF), and the next repair round,
# which would have buffered it, never came. A closing round repairs on the
# routed report alone and adds no estimated net but its buffers' own.
set round 0
set previous ""
while {$misses > 0 && $round < $::env(ECO_ROUNDS) - 1} {
    incr round
    set misses [repair_round $round $previous 1]
    set previous r$round
}
if {[diode_rounds first] > 0} {
    read_extraction first_diodes
    report_eco first_diodes
    set misses [core_misses first_diodes]
    set previous first_diodes
}
if {$misses > 0 && $round < $::env(ECO_ROUNDS)} {
    incr round
    set misses [repair_round $round $previous 1]
    set previous r$round
}
puts "eco: $misses misses left after $round repair rounds"
if {[diode_rounds last] > 0} {
    read_extraction last_diodes
    report_eco last_diodes
    set misses [core_misses last_diodes]
    set previous last_diodes
}
set closing 0
while {$misses > 0 && $closing < $::env(ECO_CLOSING_ROUNDS)} {
    incr closing
    set misses [repair_round c$closing $previous 0]
    set previous rc$closing
    if {[diode_rounds closing$closing] > 0} {
        read_extraction c${closing}_diodes
        report_eco c${closing}_diodes
        set misses [core_misses c${closing}_diodes]
        set previous c${closing}_diodes
    }
}
puts "eco: $misses misses left after $closing closing rounds"
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
