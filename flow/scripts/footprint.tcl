# ============================================================================
# footprint.tcl
# Pad ring of 72 pads by side
# ============================================================================

# ----------------------------------------------------------------------------
# Pad order by side
# ----------------------------------------------------------------------------
# Signal pads are named by their port and found through the port's net, supply
# pads by their instance. North and south run left to right, east and west
# bottom to top. The forwarded pkt_clk sits in the middle of its data bus, the
# core_clk pad above the spine at the middle of the north side, and the pads
# above the north-east keep-out are supply pads.
set pad_order(WEST) {
    iovdd_w0 iovss_w0
    pkt_ready pkt_sop pkt_err pkt_valid
    pkt_data[0] pkt_data[1] pkt_data[2] pkt_data[3]
    pkt_clk
    pkt_data[4] pkt_data[5] pkt_data[6] pkt_data[7]
    iovdd_w1 iovss_w1 vdd_w vss_w iovdd_w2 iovss_w2
}
set pad_order(EAST) {
    iovdd_e0 iovss_e0
    tdm_data[0] tdm_data[1] tdm_data[2] tdm_data[3]
    iovdd_e1 iovss_e1
    tdm_data[4] tdm_data[5] tdm_data[6] tdm_data[7]
    tdm_bclk tdm_fsync
    vdd_e vss_e iovdd_e2 iovss_e2
}
set pad_order(NORTH) {
    iovdd_n0 iovss_n0 vdd_n0 vss_n0
    lock[0] lock[1] lock[2] lock[3]
    core_clk
    lock[4] lock[5] lock[6] lock[7]
    vdd_n1 vss_n1 iovdd_n1 iovss_n1
}
set pad_order(SOUTH) {
    iovdd_s0 iovss_s0 vdd_s0 vss_s0
    rst_n test_mode scan_en
    spi_sclk spi_cs_n spi_mosi spi_miso irq_n
    vdd_s1 vss_s1 iovdd_s1 iovss_s1
}

# ----------------------------------------------------------------------------
# Pad lookup
# ----------------------------------------------------------------------------
# A port's pad is the pad-class instance on the port's net; a supply pad is
# u_pads.u_pad_NAME
proc find_pad {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set inst [$block findInst "u_pads.u_pad_$name"]
        if {$inst eq "NULL" || ![[$inst getMaster] isPad]} {
            utl::error FLW 901 "no pad for $name"
        }
        return $inst
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 902 "port $name reaches no pad"
}

# ----------------------------------------------------------------------------
# Supply connections of the pads
# ----------------------------------------------------------------------------
add_global_connection -net {VDD}   -pin_pattern {^vdd$}   -power
add_global_connection -net {VSS}   -pin_pattern {^vss$}   -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# Pad rows
# ----------------------------------------------------------------------------
# Rows start inside the seal ring and the bond pads
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)

make_io_sites \
    -horizontal_site IOLibSite \
    -vertical_site IOLibSite \
    -corner_site IOLibCSite \
    -offset $io_offset

# ----------------------------------------------------------------------------
# Pads, corners and fill
# ----------------------------------------------------------------------------
set all_pads {}
foreach side {NORTH EAST SOUTH WEST} {
    set pads {}
    foreach name $pad_order($side) {
        lappend pads [[find_pad $name] getName]
    }
    place_pads -row IO_$side {*}$pads
    lappend all_pads {*}$pads
}

# Every pad of the netlist must be in the order lists
set pad_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isPad]} {
        incr pad_count
    }
}
if {$pad_count != [llength $all_pads]} {
    utl::error FLW 903 "$pad_count pads in the netlist, [llength $all_pads] in the order lists"
}

place_corners sg13g2_Corner

set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side {*}$io_fill
}

connect_by_abutment

# ----------------------------------------------------------------------------
# Bond pads
# ----------------------------------------------------------------------------
set bond_y [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset "5.0 $bond_y" [string map {\\ {}} $all_pads]

remove_io_rows

# ----------------------------------------------------------------------------
# Board-side nets
# ----------------------------------------------------------------------------
# A port net joins the port to its pad's outside pin and carries the board's
# 10 pF on an output, which no buffer can take. Repair leaves these nets
# alone, because otherwise it retries them in every round (sign-off holds
# them to the pads' delay tables instead).
set port_nets 0
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        incr port_nets
    }
}
utl::info FLW 904 "$port_nets port nets kept out of repair"

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/tie_cells.tcl
