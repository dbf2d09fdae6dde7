# ============================================================================
# ptw_top_shift.sdc: scan shift mode constraints (ps, fF)
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock pins from its one 100 MHz clock, in phase.
# The pins keep their functional clock names, so that each port budget
# below counts from the registers of its own tree, but they are one clock
# to the timer: the same period and edges, no clock groups, and every path
# between the two trees is checked for setup and hold.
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
# and selects the scan input of every chained flop. The implementation
# flow sets SCAN_PATHS_TIMED to leave them free, as the functional
# constraints do, since OpenSTA passes no clock edge through a clock gate
# whose test enable is held high.
if {![info exists ::env(SCAN_PATHS_TIMED)]} {
    set_case_analysis 1 [get_ports {test_mode scan_en}]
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
# The request synchronizer's first stage is on no chain, and the second
# stage, which alone reads it, loads its scan input in shift. Its value in
# shift is never used, so the clk_reg wire into it keeps the functional
# bound without a hold check.
set request_stage0 [get_pins u_reg_bridge/u_request_sync/sync_stage0*/D]
set_max_delay 1111 -ignore_clock_latency -to $request_stage0
set_false_path -hold -to $request_stage0

# The clk_core copies of the held access are scan flops, which load SI
# and never sample D while scan_en is high. Their Liberty still keeps the
# hold check on D, which the earlier clk_reg tree would miss, so the paths
# from the hold registers keep the functional bound without a hold check.
set access_held   [get_pins u_reg_bridge/hold_*/CLK]
set access_copies [get_pins {u_reg_bridge/access_write*/D u_reg_bridge/access_address*/D
                             u_reg_bridge/access_wdata*/D}]
set_max_delay 1111 -ignore_clock_latency -from $access_held -to $access_copies
set_false_path -hold -from $access_held -to $access_copies

# The chain step from clk_reg to clk_core through its lockup latch, the
# busy and acknowledge synchronizers and the read data into clk_reg are
# timed as they are. The latch holds its data for half a period, and
# clk_reg's tree is the earlier one, so hold into clk_reg gains the
# difference.

# Each reset is asserted asynchronously and released by a reset
# synchronizer of its own domain, so only its wire is bounded.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# The reset inputs are asynchronous and have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
