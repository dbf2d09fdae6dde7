# ============================================================================
# ptw_top_func.sdc: functional mode constraints (ps, fF)
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_reg  -period 4000 [get_ports clk_reg]

set_clock_uncertainty -setup 35  [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]
set_clock_uncertainty -setup 100 [get_clocks clk_reg]
set_clock_uncertainty -hold  8   [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
if {![info exists ::env(SCAN_PATHS_TIMED)]} {
    # Functional use holds both test pins low. The implementation flow sets
    # SCAN_PATHS_TIMED to leave them free, so that shift paths get hold repair.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival at the port registers
# ----------------------------------------------------------------------------
set core_clock [at_mean_arrival clk_core]
set reg_clock  [at_mean_arrival clk_reg]

# West request port
set_input_delay  {*}$core_clock -max 450 [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_clock -max 450 [get_ports {req_ready req_stream_ready[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {req_ready req_stream_ready[*]}]

# East translation port
set_input_delay  {*}$core_clock -max 500 [get_ports rsp_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports rsp_ready]
set_output_delay {*}$core_clock -max 500 [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {rsp_valid rsp_data[*]}]

# South AXI4 read master
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*]
                            axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_input_delay  {*}$core_clock -max 610 $axi_inputs
set_input_delay  {*}$core_clock -min 0   $axi_inputs
set_output_delay {*}$core_clock -max 610 $axi_outputs
set_output_delay {*}$core_clock -min 0   $axi_outputs

# North register port
set_input_delay  {*}$reg_clock -max 2000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_clock -min 0    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_clock -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -min 0    [get_ports {reg_ack reg_rdata[*]}]

# North fault interrupts
set_output_delay {*}$core_clock -max 500 [get_ports {irq_guest irq_hyp}]
set_output_delay {*}$core_clock -min 0   [get_ports {irq_guest irq_hyp}]

# North scan pins. They carry nothing in functional use, but the chains
# still run through them, so they take the north outputs' 500 ps and no
# path is left untimed. Chain 0 starts with the clk_reg flops.
set_input_delay  {*}$reg_clock  -max 500 [get_ports {scan_in[0]}]
set_input_delay  {*}$reg_clock  -min 0   [get_ports {scan_in[0]}]
set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_clock -max 500 $scan_core_inputs
set_input_delay  {*}$core_clock -min 0   $scan_core_inputs
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
# The register bridge carries clk_reg requests into clk_core through
# two-flop synchronizers with held address and data, so the crossing is
# bounded to one core period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Hold across the asynchronous clk_reg to clk_core crossing has no meaning.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge and read data return from clk_core to clk_reg by the same
# handshake, so that direction is bounded to one core period as well.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold across the asynchronous clk_core to clk_reg crossing has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Each reset is asserted asynchronously and released by a reset
# synchronizer of its own domain, so only its wire is bounded.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# The reset inputs are asynchronous and have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
