# ============================================================================
# pins.tcl: block pins by edge, facing each neighbour
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# The bits of a bus, lowest first
proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "${name}\[$i\]"
    }
    return $bits
}

# Pins spread evenly from one point to another along an edge, on the
# layer's track grid (M4 and M5 tracks: 0.048 um pitch, 0.012 um offset)
proc place_along {pins edge first last} {
    set block      [ord::get_db_block]
    set dbu        [$block getDbUnitsPerMicron]
    set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set count [llength $pins]
    set step  [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0.0}]
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {round(($first + $i * $step - 0.012) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            west  { set layer M4; set location [list 0.0 $along];          set size {0.4 0.024} }
            east  { set layer M4; set location [list $die_width $along];   set size {0.4 0.024} }
            south { set layer M5; set location [list $along 0.0];          set size {0.024 0.4} }
            north { set layer M5; set location [list $along $die_height];  set size {0.024 0.4} }
        }
        place_pin -pin_name [lindex $pins $i] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------------
# West: request port, below the syndrome log macros in the north-west corner
# ----------------------------------------------------------------------------
set log_height [expr {[[[ord::get_db] findMaster fakeram7_128x64] getHeight] / double($dbu)}]
set west_pins  [concat [bus_bits req_data 64] req_valid req_ready [bus_bits req_stream_ready 16]]
place_along $west_pins west [expr {$core_bottom + 0.08 * $core_height}] \
    [expr {$core_bottom + $core_height - $log_height - 4.32}]

# ----------------------------------------------------------------------------
# East: translation port
# ----------------------------------------------------------------------------
set east_pins [concat [bus_bits rsp_data 80] rsp_valid rsp_ready]
place_along $east_pins east [expr {$core_bottom + 0.08 * $core_height}] \
    [expr {$core_bottom + 0.92 * $core_height}]

# ----------------------------------------------------------------------------
# South: AXI4 read master, facing the interconnect
# ----------------------------------------------------------------------------
# The address channel lies west, the data channel east.
set south_pins [concat axi_arvalid axi_arready [bus_bits axi_arid 4] [bus_bits axi_araddr 48] \
                    [bus_bits axi_arlen 8] [bus_bits axi_arsize 3] [bus_bits axi_arburst 2] \
                    [bus_bits axi_arcache 4] [bus_bits axi_arprot 3] \
                    axi_rvalid axi_rready [bus_bits axi_rid 4] [bus_bits axi_rresp 2] axi_rlast \
                    [bus_bits axi_rdata 64]]
place_along $south_pins south [expr {$core_left + 60.5}] [expr {$core_left + 179.5}]

# ----------------------------------------------------------------------------
# North: register port west of the middle, then clocks, resets, interrupts
# and test east of it
# ----------------------------------------------------------------------------
set register_pins [concat reg_req reg_ack reg_write [bus_bits reg_addr 8] \
                       [bus_bits reg_wdata 32] [bus_bits reg_rdata 32]]
place_along $register_pins north [expr {$core_left + 0.24 * $core_width}] \
    [expr {$core_left + 0.47 * $core_width}]

set test_pins {}
foreach scan_in [bus_bits scan_in 8] scan_out [bus_bits scan_out 8] {
    lappend test_pins $scan_in $scan_out
}
set north_pins [concat clk_core clk_reg rst_core_n rst_reg_n irq_guest irq_hyp \
                    test_mode scan_en $test_pins]
place_along $north_pins north [expr {$core_left + 0.52 * $core_width}] \
    [expr {$core_left + 0.66 * $core_width}]
