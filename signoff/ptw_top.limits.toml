# ptw_top: the specification's limits
# Planned size 48,000 cells as first estimated; the ceiling is twice that,
# since synthesis settings alone move the count by half. The first
# synthesis at the smallest slot count gave about 56,000, which the
# ceiling still holds.

kind = "block"
kit  = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_128x64    = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 1.111

# Functional clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.100]

# Scan shift, both clocks from the tester
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.100]

# West request port
[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# East translation port
[[timing.port]]
name      = "rsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# South AXI4 read master
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# North register port, on clk_reg
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# North fault interrupts, on clk_core
[[timing.port]]
name      = "irq_*"
modes     = ["func"]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Scan chains in shift
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Bench figures from the workload run
[[goal]]
figure = "bench_hit_throughput_pct"
min    = 100

[[goal]]
figure = "bench_bypass_latency_cycles"
max    = 6

# Outline fixed at RTL freeze: die 244.620 x 122.310 um, twice as wide as
# tall, from 52% starting utilization of the synthesized netlist
[[goal]]
figure = "die_area_um2"
max    = 29920
