# ============================================================================
# channel_report.tcl
# Macro channel tracks, cells and antenna diodes
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHANNEL_ODB)
source $::env(FLOW_SCRIPTS)/eco_diodes.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set cut_step   [expr {round(2.0 * $dbu)}]
set mouth      [expr {round(40.0 * $dbu)}]
set channel_max [expr {round(200.0 * $dbu)}]

proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc rect {object} {
    return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# ----------------------------------------------------------------------------
# Macros and their pin edges
# ----------------------------------------------------------------------------
set patterns {
    {u_core\.u_pp_engine\.g_ebuf\[(\d+)\]\.u_ebuf\.u_macro} EB
    {u_core\.u_pp_engine\.g_coef\[(\d+)\]\.u_coef\.u_macro} CF
    {u_core\.u_ingress_fifo\.u_ram\.u_macro}                FIFO
    {u_core\.u_out_buffer\.u_ram\.u_macro}                  OBUF
}

set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        utl::error FLW 971 "macro [$inst getName] is not placed"
    }
    set name [string map {\\ {}} [$inst getName]]
    set label $name
    foreach {pattern prefix} $patterns {
        if {[regexp "^$pattern\$" $name -> index]} {
            set label "$prefix$index"
        }
    }

    # The pin edge is the long edge nearer the signal pins
    set box [rect [$inst getBBox]]
    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            set pin [$iterm getBBox]
            set total [expr {$total + ([$pin yMin] + [$pin yMax]) / 2.0}]
            incr count
        }
    }
    if {!$count} {
        continue
    }
    set middle [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    set edge [expr {$total / $count < $middle ? "bottom" : "top"}]
    dict set macros $label [dict create inst $inst box $box edge $edge]
}
if {![dict size $macros]} {
    utl::error FLW 970 "$::env(CHANNEL_ODB) holds no connected macro"
}

# ----------------------------------------------------------------------------
# Channels between facing pin edges
# ----------------------------------------------------------------------------
# A region is a box with the macros that face it. CHANNEL_BOXES (x0 y0 x1 y1
# in um, four numbers a box) replaces the channels found from the macros.
proc facing {box} {
    lassign $box x0 y0 x1 y1
    set names {}
    dict for {label macro} $::macros {
        lassign [dict get $macro box] mx0 my0 mx1 my1
        if {$mx1 <= $x0 || $mx0 >= $x1} {
            continue
        }
        set edge [dict get $macro edge]
        if {($edge eq "bottom" && abs($my0 - $y1) <= $::dbu)
            || ($edge eq "top" && abs($my1 - $y0) <= $::dbu)} {
            lappend names $label
        }
    }
    return $names
}

set regions {}
if {[info exists ::env(CHANNEL_BOXES)] && [string trim $::env(CHANNEL_BOXES)] ne ""} {
    set values $::env(CHANNEL_BOXES)
    if {[llength $values] % 4} {
        utl::error FLW 972 "CHANNEL_BOXES needs four numbers a box"
    }
    foreach {x0 y0 x1 y1} $values {
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        set names [facing $box]
        if {![llength $names]} {
            utl::error FLW 973 "box $x0 $y0 $x1 $y1 faces no macro pin edge"
        }
        lappend regions [dict create name [join $names -] box $box faces $names macros $names]
    }
} else {
    set channels {}
    dict for {upper top_macro} $macros {
        if {[dict get $top_macro edge] ne "bottom"} {
            continue
        }
        lassign [dict get $top_macro box] ux0 uy0 ux1 uy1
        dict for {lower bottom_macro} $macros {
            lassign [dict get $bottom_macro box] lx0 ly0 lx1 ly1
            set gap [expr {$uy0 - $ly1}]
            if {[dict get $bottom_macro edge] ne "top" || $gap <= 0 || $gap > $channel_max
                || $lx1 <= $ux0 || $lx0 >= $ux1} {
                continue
            }
            set box [list [expr {max($ux0, $lx0)}] $ly1 [expr {min($ux1, $lx1)}] $uy0]
            lappend channels [dict create name "$upper-$lower" box $box faces [list $upper $lower] \
                macros [list $upper $lower]]
        }
    }
    if {![llength $channels]} {
        utl::error FLW 974 "no two macro pin edges face each other within [um $channel_max] um"
    }

    # Combs are channels on the same span; each opens on the side away from
    # its own core edge
    set combs [dict create]
    foreach channel [lsort -command {apply {{a b} {
        expr {[lindex [dict get $b box] 1] - [lindex [dict get $a box] 1]}
    }}} $channels] {
        lassign [dict get $channel box] x0 y0 x1 y1
        dict lappend combs "$x0 $x1" $channel
    }
    dict for {span members} $combs {
        lassign $span x0 x1
        set bottom [lindex [dict get [lindex $members end] box] 3]
        set top    [lindex [dict get [lindex $members 0] box] 1]
        set faces {}
        foreach channel $members {
            lappend regions $channel
            lappend faces {*}[dict get $channel faces]
        }
        foreach label $faces {
            lassign [dict get $macros $label box] mx0 my0 mx1 my1
            set bottom [expr {min($bottom, $my0)}]
            set top    [expr {max($top, $my1)}]
        }
        if {$x0 - [$core xMin] < [$core xMax] - $x1} {
            set box [list $x1 $bottom [expr {$x1 + $mouth}] $top]
        } else {
            set box [list [expr {$x0 - $mouth}] $bottom $x0 $top]
        }
        lappend regions [dict create name "mouth [lindex $faces 0]-[lindex $faces end]" \
            box $box faces [list "[llength $faces] macros"] macros $faces]
    }
}

set region_count [llength $regions]
set union [dict get [lindex $regions 0] box]
foreach region $regions {
    lassign [dict get $region box] x0 y0 x1 y1
    lassign $union ux0 uy0 ux1 uy1
    set union [list [expr {min($x0, $ux0)}] [expr {min($y0, $uy0)}] \
        [expr {max($x1, $ux1)}] [expr {max($y1, $uy1)}]]
}

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------
# Kinds are taken in this order: diodes by master; clock cells by the tree
# builder's names and the clock gate masters; tie cells by master; repair
# buffers by the resizer's and the ECO's names; read registers as flops
# whose D comes from a macro output through at most four one-input cells;
# BIST as the sram_bist registers and the gates whose fanout reaches only
# those registers; everything else is other.
set kinds {read bist repair diode clock tie other}

proc is_flop {inst} {
    return [regexp {^sg13g2_(sdf|df)} [[$inst getMaster] getName]]
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc from_macro {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isBlock]} {
            return 1
        }
        set inputs [signal_inputs $driver]
        if {$depth == 0 || [llength $inputs] != 1} {
            return 0
        }
        return [from_macro [[lindex $inputs 0] getNet] [expr {$depth - 1}]]
    }
    return 0
}

proc feeds_bist_only {inst} {
    set frontier [list $inst]
    set seen [dict create]
    set found 0
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach sink [[$iterm getNet] getITerms] {
                    if {![$sink isInputSignal]} {
                        continue
                    }
                    set load [$sink getInst]
                    if {[[$load getMaster] isBlock]} {
                        return 0
                    }
                    if {[is_flop $load]} {
                        if {![string match *.u_bist.* [$load getName]]} {
                            return 0
                        }
                        set found 1
                    } elseif {![dict exists $seen [$load getId]]} {
                        dict set seen [$load getId] 1
                        lappend next $load
                    }
                }
            }
        }
        if {[dict size $seen] > 200} {
            return 0
        }
        set frontier $next
    }
    return $found
}

proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "sg13g2_antennanp"} {
        return diode
    }
    if {[regexp {^(clkbuf_|clkload|clock_balance)} $name] || [string match *lgcp* $master]} {
        return clock
    }
    if {[string match sg13g2_tie* $master]} {
        return tie
    }
    if {[regexp {^(hold|fanout|wire|load_slew|max_cap|max_length|rebuffer|split|eco_drive_|eco_drive_\d+_)\d+$} $name]} {
        return repair
    }
    if {[is_flop $inst]} {
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL" && [from_macro [$data getNet] 4]} {
            return read
        }
        if {[string match *.u_bist.* $name]} {
            return bist
        }
        return other
    }
    if {[feeds_bist_only $inst]} {
        return bist
    }
    return other
}

for {set r 0} {$r < $region_count} {incr r} {
    foreach kind $kinds {
        set cells($r,$kind) 0
    }
    set diode_sources($r) [dict create]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}
        || [string match -nocase *fill* [$master getName]]} {
        continue
    }
    lassign [rect [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {![inside $x $y $union]} {
        continue
    }
    for {set r 0} {$r < $region_count} {incr r} {
        if {[inside $x $y [dict get [lindex $regions $r] box]]} {
            set kind [cell_kind $inst]
            set kind_of([$inst getId]) $kind
            incr cells($r,$kind)
            if {$kind eq "diode"} {
                regexp {^([A-Za-z_]+?)_?\d+$} [$inst getName] -> source
                dict incr diode_sources($r) $source
            }
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Nets that leave or pass through
# ----------------------------------------------------------------------------
# A macro pin counts as inside when its shape touches the box; a cell by its
# centre. Nets that only pass through have wires in the box and no pin.
for {set r 0} {$r < $region_count} {incr r} {
    set leaving($r) 0
    set internal($r) 0
    set passing($r) 0
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend points [rect [$iterm getBBox]]
        } else {
            lassign [rect [$inst getBBox]] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            lappend points [list $x $y $x $y]
        }
    }
    set outside_terms [llength [$net getBTerms]]
    set near 0
    foreach point $points {
        if {[overlaps $point $union]} {
            set near 1
            break
        }
    }
    if {!$near} {
        continue
    }
    for {set r 0} {$r < $region_count} {incr r} {
        set box [dict get [lindex $regions $r] box]
        set in 0
        set out $outside_terms
        foreach point $points {
            if {[overlaps $point $box]} {
                incr in
            } else {
                incr out
            }
        }
        if {$in} {
            set pinned($r,[$net getId]) 1
            if {$out} {
                incr leaving($r)
            } else {
                incr internal($r)
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Track grids
# ----------------------------------------------------------------------------
# Horizontal layers are counted across vertical cuts and vertical layers
# across horizontal cuts, one cut every 2 um along the box. A track is
# blocked at a cut where a supply wire, a via of the grid, a routing
# obstruction or an obstructed macro would overlap a wire on it.
foreach name $layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        utl::error FLW 975 "$name has no track grid"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set track($name) [list $horizontal $origin $step [expr {[$layer getWidth] / 2}]]
}

proc region_geometry {r name} {
    lassign $::track($name) horizontal origin step
    lassign [dict get [lindex $::regions $r] box] x0 y0 x1 y1
    if {$horizontal} {
        set across [list $y0 $y1]
        set along  [list $x0 $x1]
    } else {
        set across [list $x0 $x1]
        set along  [list $y0 $y1]
    }
    set first [expr {int(ceil(([lindex $across 0] - $origin) / double($step)))}]
    set last  [expr {int(floor(([lindex $across 1] - $origin) / double($step)))}]
    set cuts  [expr {int(([lindex $along 1] - [lindex $along 0]) / $::cut_step)}]
    return [list $first $last [lindex $along 0] $cuts]
}

for {set r 0} {$r < $region_count} {incr r} {
    foreach name $layers {
        set geometry($r,$name) [region_geometry $r $name]
        lassign $geometry($r,$name) first last start cuts
        if {$last < $first || $cuts < 1} {
            utl::error FLW 976 "[dict get [lindex $regions $r] name] has no $name track or cut"
        }
        for {set k 0} {$k < $cuts} {incr k} {
            set blocked_count($r,$name,$k) 0
            set used_count($r,$name,$k) 0
        }
    }
}

# Marks the tracks and cuts that a rectangle on a layer covers
proc mark {kind name shape {net_id ""}} {
    lassign $::track($name) horizontal origin step half
    lassign $shape x0 y0 x1 y1
    if {$horizontal} {
        set low $y0; set high $y1; set from $x0; set to $x1
    } else {
        set low $x0; set high $x1; set from $y0; set to $y1
    }
    set low_track  [expr {int(floor(($low - $half - $origin) / double($step))) + 1}]
    set high_track [expr {int(ceil(($high + $half - $origin) / double($step))) - 1}]
    for {set r 0} {$r < $::region_count} {incr r} {
        if {![overlaps $shape [dict get [lindex $::regions $r] box]]} {
            continue
        }
        if {$net_id ne ""} {
            set ::wired($r,$net_id) 1
        }
        lassign $::geometry($r,$name) first last start cuts
        set first_k [expr {max(0, int(ceil(($from - $start) / double($::cut_step) - 0.5)))}]
        set last_k  [expr {min($cuts - 1, int(floor(($to - $start) / double($::cut_step) - 0.5)))}]
        for {set t [expr {max($first, $low_track)}]} {$t <= min($last, $high_track)} {incr t} {
            for {set k $first_k} {$k <= $last_k} {incr k} {
                set key "$r,$name,$t,$k"
                if {[info exists ::blocked_mark($key)]} {
                    continue
                }
                if {$kind eq "blocked"} {
                    set ::blocked_mark($key) 1
                    incr ::blocked_count($r,$name,$k)
                } elseif {![info exists ::used_mark($key)]} {
                    set ::used_mark($key) $net_id
                    incr ::used_count($r,$name,$k)
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set shape [rect $sbox]
            if {![overlaps $shape $union]} {
                continue
            }
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set via_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set via_layers [list [[$sbox getTechLayer] getName]]
            }
            foreach name $via_layers {
                if {$name in $layers} {
                    mark blocked $name $shape
                }
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {$name in $layers && [overlaps [rect $box] $union]} {
        mark blocked $name [rect $box]
    }
}

# Only the layers that a macro obstructs are blocked, over its whole outline
dict for {label macro} $macros {
    set shape [dict get $macro box]
    if {![overlaps $shape $union]} {
        continue
    }
    set obstructed {}
    foreach box [[[dict get $macro inst] getMaster] getObstructions] {
        set name [[$box getTechLayer] getName]
        if {$name in $layers && $name ni $obstructed} {
            lappend obstructed $name
            mark blocked $name $shape
        }
    }
}

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wired_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired_nets
    set net_of([$net getId]) $net
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set name [[$shape getTechLayer] getName]
            set box [rect $shape]
            if {$name in $layers && [overlaps $box $union]} {
                mark used $name $box [$net getId]
            }
        }
    }
}
if {!$wired_nets} {
    utl::error FLW 977 "$::env(CHANNEL_ODB) has no routed net"
}

foreach key [array names wired] {
    lassign [split $key ,] r id
    if {![info exists pinned($r,$id)]} {
        incr passing($r)
    }
}

# ----------------------------------------------------------------------------
# Region table
# ----------------------------------------------------------------------------
# Each direction is judged at its worst cut, where the free share of the
# tracks summed over its layers is smallest
proc worst_cut {r names} {
    lassign $::geometry($r,[lindex $names 0]) first last start cuts
    set worst {}
    set total_free 0.0
    for {set k 0} {$k < $cuts} {incr k} {
        set usable 0
        set used 0
        foreach name $names {
            lassign $::geometry($r,$name) first last
            incr usable [expr {$last - $first + 1 - $::blocked_count($r,$name,$k)}]
            incr used $::used_count($r,$name,$k)
        }
        set free [expr {$usable ? 100.0 * ($usable - $used) / $usable : 0.0}]
        set total_free [expr {$total_free + $free}]
        if {$worst eq "" || $free < [lindex $worst 2]} {
            set worst [list $usable $used $free $k]
        }
    }
    lappend worst [expr {$total_free / $cuts}]
    return $worst
}

# The sums leave out Metal1, which global route does not give to signals and
# the detailed router uses only for pin access
set horizontal_layers {}
set vertical_layers {}
foreach name [lrange $layers 1 end] {
    if {[lindex $track($name) 0]} {
        lappend horizontal_layers $name
    } else {
        lappend vertical_layers $name
    }
}

puts "\n==== channels of $::env(CHANNEL_ODB)"
puts "Metal2 to Metal5 tracks: usable and used at the worst cut, free share there and mean over all cuts"
puts [format "%-16s %-32s %5s %5s %5s %6s %6s %5s %5s %5s %6s %6s" \
    region "box (um)" Hsum Hused Hfree% Hmean% "" Vsum Vused Vfree% Vmean% ""]
for {set r 0} {$r < $region_count} {incr r} {
    set region [lindex $regions $r]
    lassign [dict get $region box] x0 y0 x1 y1
    lassign [worst_cut $r $horizontal_layers] h_usable h_used h_free h_cut h_mean
    lassign [worst_cut $r $vertical_layers] v_usable v_used v_free v_cut v_mean
    if {!$h_usable || !$v_usable} {
        utl::error FLW 978 "[dict get $region name] has a cut with no usable track"
    }
    puts [format "%-16s %-32s %5d %5d %5.1f %6.1f %6s %5d %5d %5.1f %6.1f" [dict get $region name] \
        "[um $x0] [um $y0] [um $x1] [um $y1]" $h_usable $h_used $h_free $h_mean "" \
        $v_usable $v_used $v_free $v_mean]
}

# Tracks at the worst horizontal cut by the nets on them: nets of the facing
# macros or of the read and BIST cells serve the channel; the rest belong to
# cells that could stand elsewhere
proc serves_channel {net faces} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            if {[string map {\\ {}} [$inst getName]] in $faces} {
                return 1
            }
        } elseif {[info exists ::kind_of([$inst getId])] && $::kind_of([$inst getId]) in {read bist}} {
            return 1
        }
    }
    return 0
}

puts "\nTracks used at the worst Metal3 and Metal5 cut, by the nets on them"
puts [format "%-16s %8s %6s %8s %6s" region "cut um" used channel other]
for {set r 0} {$r < $region_count} {incr r} {
    set region [lindex $regions $r]
    set faces {}
    foreach label [dict get $region macros] {
        lappend faces [string map {\\ {}} [[dict get $macros $label inst] getName]]
    }
    lassign [worst_cut $r $horizontal_layers] usable used free cut
    set serving 0
    set others 0
    foreach name $horizontal_layers {
        lassign $geometry($r,$name) first last start
        for {set t $first} {$t <= $last} {incr t} {
            if {[info exists used_mark($r,$name,$t,$cut)]} {
                if {[serves_channel $net_of($used_mark($r,$name,$t,$cut)) $faces]} {
                    incr serving
                } else {
                    incr others
                }
            }
        }
    }
    puts [format "%-16s %8s %6d %8d %6d" [dict get $region name] \
        [um [expr {$start + ($cut + 0.5) * $cut_step}]] $used $serving $others]
}

puts "\nTracks by layer at each layer's worst cut"
puts [format "%-16s %-7s %6s %6s %6s %6s %7s" region layer tracks usable used free% "cut um"]
for {set r 0} {$r < $region_count} {incr r} {
    lassign [dict get [lindex $regions $r] box] x0 y0 x1 y1
    foreach name $layers {
        lassign [worst_cut $r [list $name]] usable used free cut mean
        lassign $geometry($r,$name) first last start
        set position [um [expr {$start + ($cut + 0.5) * $cut_step}]]
        puts [format "%-16s %-7s %6d %6d %6d %6.1f %7s" [dict get [lindex $regions $r] name] $name \
            [expr {$last - $first + 1}] $usable $used $free $position]
    }
}

puts "\nNets and cells"
puts [format "%-16s %-12s %6s %6s %6s %5s %5s %6s %6s %6s %5s %6s %6s" \
    region faces leave inside pass read bist repair diode clock tie other total]
for {set r 0} {$r < $region_count} {incr r} {
    set region [lindex $regions $r]
    set total 0
    foreach kind $kinds {
        incr total $cells($r,$kind)
    }
    if {!$total || !$leaving($r)} {
        utl::error FLW 979 "[dict get $region name] holds no cell or no net that leaves it"
    }
    set row [format "%-16s %-12s %6d %6d %6d" [dict get $region name] [join [dict get $region faces] ,] \
        $leaving($r) $internal($r) $passing($r)]
    foreach kind $kinds {
        append row [format " %5d" $cells($r,$kind)]
    }
    puts "$row [format %6d $total]"
}

puts "\nDiodes by the name of their source"
for {set r 0} {$r < $region_count} {incr r} {
    puts [format "%-16s %s" [dict get [lindex $regions $r] name] [dict get $diode_sources($r)]]
}

# ----------------------------------------------------------------------------
# Macro-pin diodes
# ----------------------------------------------------------------------------
# global_route_setup.tcl names its diodes antenna_macro_N; each must sit on a
# net that reaches a macro pin, or the names mean something else here
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set macro_diodes {}
set macro_diode_names [dict create]
set stray 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $diode_master || ![regexp {^antenna_macro_\d+$} [$inst getName]]} {
        continue
    }
    lappend macro_diodes $inst
    dict set macro_diode_names [$inst getName] 1
    set net [[$inst findITerm A] getNet]
    set at_macro 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set at_macro 1
            }
        }
    }
    if {!$at_macro} {
        incr stray
    }
}
if {![llength $macro_diodes]} {
    utl::error FLW 980 "no antenna_macro_N diode in $::env(CHANNEL_ODB)"
}
puts "\n==== macro-pin diodes"
puts "[llength $macro_diodes] antenna_macro_N cells of sg13g2_antennanp, $stray of them on a net without a macro pin"

# ----------------------------------------------------------------------------
# Diode load on the macro outputs
# ----------------------------------------------------------------------------
read_spef -corner slow $::env(CHANNEL_SPEF)
set scene [sta::find_scene slow]

set diode_port [get_lib_pins sg13g2_stdcell_slow_1p08V_125C/sg13g2_antennanp/A]
set diode_ff [expr {[$diode_port capacitance $scene max] * 1e15}]

# The output limit is the macro Liberty's max_capacitance on its DOUT buses
set limit_ff ""
foreach file $::env(SLOW_LIB_FILES) {
    if {[string match *RM_IHPSG13* $file]} {
        set text [read [set handle [open $file]]]
        close $handle
        if {[regexp {bus\s*\(A_DOUT\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.]+)} $text -> value]} {
            set limit_ff [expr {$value * 1e3}]
        }
    }
}
if {$limit_ff eq ""} {
    utl::error FLW 981 "no max_capacitance on A_DOUT in the slow macro Liberty"
}

puts [format "sg13g2_antennanp pin A %.2f fF, DOUT limit %.1f fF, slow corner from %s" \
    $diode_ff $limit_ff $::env(CHANNEL_SPEF)]
puts [format "%-58s %6s %7s %7s %7s %8s %8s" pin diodes "diode" wire pins total "without"]

set outputs 0
set with_diodes 0
set over 0
set over_without 0
set largest_share 0.0
foreach label [lsort -dictionary [dict keys $macros]] {
    set inst [dict get $macros $label inst]
    foreach iterm [$inst getITerms] {
        set term [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![regexp {^[AB]_DOUT} $term] || $net eq "NULL"} {
            continue
        }
        set count 0
        foreach sink [$net getITerms] {
            if {[dict exists $macro_diode_names [[$sink getInst] getName]]} {
                incr count
            }
        }
        set pin [get_pins "[$inst getName]/$term"]
        set sta_net [$pin net]
        set wire_ff  [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
        set pins_ff  [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
        set total_ff [expr {$wire_ff + $pins_ff}]
        set added_ff [expr {$count * $diode_ff}]
        set without_ff [expr {$total_ff - $added_ff}]
        incr outputs
        if {$count} {
            incr with_diodes
        }
        if {$total_ff > $limit_ff} {
            incr over
        }
        if {$without_ff > $limit_ff} {
            incr over_without
        }
        set largest_share [expr {max($largest_share, $added_ff / $total_ff)}]
        puts [format "%-58s %6d %7.2f %7.2f %7.2f %8.2f %8.2f" "$label/$term" $count $added_ff \
            $wire_ff $pins_ff $total_ff $without_ff]
    }
}
if {!$outputs || !$with_diodes} {
    utl::error FLW 982 "no macro DOUT net carries a macro-pin diode"
}
puts [format "%d DOUT nets, %d with a macro-pin diode; %d over %.0f fF, %d without the diodes; largest diode share %.1f%%" \
    $outputs $with_diodes $over $limit_ff $over_without [expr {100.0 * $largest_share}]]

# ----------------------------------------------------------------------------
# Antenna check without the macro-pin diodes
# ----------------------------------------------------------------------------
# The database is changed in this session only and never written. The
# diodes' own wires stay, so each gate keeps exactly the metal it had.
set scratch $::env(CHANNEL_SCRATCH)
file mkdir $scratch
check_antennas -report_file $scratch/antenna_with_diodes.rpt
set before [llength [antenna_violations $scratch/antenna_with_diodes.rpt]]

set diode_nets [dict create]
foreach inst $macro_diodes {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
        dict lappend diode_nets [$net getName] [$inst getName]
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
}
check_antennas -report_file $scratch/antenna_without_diodes.rpt
set after [llength [antenna_violations $scratch/antenna_without_diodes.rpt]]

puts "\n==== antenna check without the macro-pin diodes"
puts "check_antennas: $before pin violations with the diodes, $after without"
set broken [dict create]
foreach item [antenna_violations $scratch/antenna_without_diodes.rpt] {
    lassign $item net_name inst_name term
    dict lappend broken $net_name "$inst_name/$term"
}
set needed 0
puts [format "%-60s %6s %s" net diodes "gate pins over the ratio"]
dict for {net_name pins} $broken {
    set names [expr {[dict exists $diode_nets $net_name] ? [dict get $diode_nets $net_name] : {}}]
    incr needed [llength $names]
    puts [format "%-60s %6d %s" $net_name [llength $names] [join [lsort -unique $pins] " "]]
}
puts "[dict size $broken] nets break the rule without the diodes; they carry $needed of the [llength $macro_diodes] macro-pin diodes"
