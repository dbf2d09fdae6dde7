# ============================================================================
# ptw_top_shift.sdc: scan shift mode constraints (ps, fF)
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock pins at 100 MHz in phase
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 100 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Shift holds test mode and scan enable high, which opens every clock gate
# and selects the scan input of every chained flop.
set_case_analysis 1 [get_ports {test_mode scan_en}]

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
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------
set core_clock [at_mean_arrival clk_core]
set reg_clock  [at_mean_arrival clk_reg]

# Scan chains, of which chain 0 starts with the clk_reg flops
set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$reg_clock  -max 2000 [get_ports {scan_in[0]}]
set_input_delay  {*}$reg_clock  -min 0    [get_ports {scan_in[0]}]
set_input_delay  {*}$core_clock -max 2000 $scan_core_inputs
set_input_delay  {*}$core_clock -min 0    $scan_core_inputs
set_output_delay {*}$core_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0    [get_ports {scan_out[*]}]

# Functional ports, strobed by the tester
set core_inputs  [get_ports {req_valid req_data[*] rsp_ready axi_arready axi_rvalid axi_rid[*]
                             axi_rdata[*] axi_rresp[*] axi_rlast}]
set core_outputs [get_ports {req_ready req_stream_ready[*] rsp_valid rsp_data[*] axi_arvalid
                             axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
                             axi_arcache[*] axi_arprot[*] axi_rready irq_guest irq_hyp}]
set reg_inputs   [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs  [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$core_clock -max 2000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs
set_input_delay  {*}$reg_clock  -max 2000 $reg_inputs
set_input_delay  {*}$reg_clock  -min 0    $reg_inputs
set_output_delay {*}$reg_clock  -max 2000 $reg_outputs
set_output_delay {*}$reg_clock  -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
# The synchronizer first stages stay out of the chains and still sample
# the other domain in shift, so that crossing keeps its functional bound.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The one chain step from clk_reg to clk_core passes a lockup latch that
# holds for half a period, and the synchronizers need no hold check.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The core side answers through synchronizers in clk_reg, bounded alike.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No chain passes from clk_core to clk_reg, and the synchronizers need no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Each reset is asserted asynchronously and released by a reset
# synchronizer of its own domain, so only its wire is bounded.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# The reset inputs are asynchronous and have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
