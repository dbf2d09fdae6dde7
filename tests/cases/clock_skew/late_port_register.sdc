# ============================================================================
# late_port_register.sdc: clocks and port delays of the skew case (ps)
# ============================================================================
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_reg  -period 4000 [get_ports clk_reg]

set_input_delay  -clock clk_core 450  [get_ports req_valid]
set_output_delay -clock clk_core 500  [get_ports rsp_valid]
set_input_delay  -clock clk_reg  2000 [get_ports reg_req]
set_output_delay -clock clk_reg  2000 [get_ports reg_ack]
