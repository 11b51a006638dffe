# ============================================================================
# flow.sdc
# Implementation constraints, functional clocks with test pins free
# ============================================================================

source constraints/board.sdc

# test_mode and scan_en stay free so that repair also sees the shift paths.
# Both change only between scan loads at the 25 MHz shift clock, so they are
# bounded to half a shift period and do not compete with core_clk paths
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay -clock core_clk 0.0 $test_inputs
set_max_delay 20.0 -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs

# Shift paths into the scan data pins keep their hold checks here, so that
# repair fixes them, while their setup is judged in shift mode at 25 MHz.
# Lockup latches make some of them half-period paths, which the 8.333 ns
# period would otherwise hold repair to.
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data]} {
    set_false_path -setup -to $scan_data
}

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------
# In shift, pkt_data[k] reaches the head of chain k with no minimum delay
# against the head's clock, which arrives some 4 to 7 ns after the pin. The
# flow times that hold, so that repair delays the scan input at the head,
# within a setup bound of half the shift period. The core_clk and tdm_bclk
# minimum delays are cut from the packet domain's flops, which take the
# same pins in function.
#
# Shift mode also times every packet pin into its pkt_clk capture flop with
# no minimum delay (run R15: -0.87 ns at the slow corner on 13 D pins). The
# pkt_clk minimum of the packet port is therefore lowered from 1.0 to 0.0 ns,
# so that hold repair delays each pin at its capture flops.
if {[llength $scan_data]} {
    set core_scan_in [get_ports {pkt_data[0] pkt_data[1] pkt_data[2] pkt_data[3] pkt_data[4] pkt_data[5]}]
    set_input_delay -clock core_clk -min 0.0 -add_delay $core_scan_in
    set_input_delay -clock tdm_bclk -min 0.0 -add_delay [get_ports {pkt_data[7]}]
    set_input_delay -clock pkt_clk  -min 0.0 -add_delay [get_ports {pkt_data[*] pkt_valid pkt_err pkt_sop}]
    set_false_path -hold -from [get_clocks core_clk] -through $core_scan_in -to [get_clocks pkt_clk]
    set_false_path -hold -from [get_clocks tdm_bclk] -through [get_ports {pkt_data[7]}] -to [get_clocks pkt_clk]
}

source constraints/crossings.sdc

