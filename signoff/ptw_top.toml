# ============================================================================
# ptw_top.toml: sign-off configuration of the ptw_top block
# ============================================================================
include = "signoff/ptw_top.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/asap7/ptw_top/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ptw_top/base/6_final.odb"
gds   = "build/flow/results/asap7/ptw_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/ptw_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ptw_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Memory macros: the kit's views, the project's behavioural models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macro/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets that the locked limits leave open
# ----------------------------------------------------------------------------
# Scan ports in func: held by scan_en low, timed on the north edge's budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Functional ports in shift: the tester's 2.0 ns on every pin
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Clocks, resets and test pins in func: driver and load only
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where scan chain 0 passes from the clk_reg flops to the clk_core flops"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot", "axi_arid[3]"]
reason = "every read is one 8-byte INCR beat, modifiable, unprivileged, non-secure data; 8 walk slots need 3 ID bits of 4"

[[allow]]
what   = "unread_input"
names  = ["axi_rdata[11]", "axi_rdata[52]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]", "axi_rdata[58]",
          "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]", "axi_rlast", "axi_rresp[0]"]
reason = "descriptor bits the walk does not use (nG, Contiguous, software and table attributes); single-beat reads, so rlast is always 1; EXOKAY is taken as OKAY"

# ----------------------------------------------------------------------------
# Clock-domain crossings of the register bridge and the resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.cross_request", "u_reg_bridge.core_busy", "u_reg_bridge.core_ack"]
reason = "four-phase request, busy and acknowledge levels of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.hold_write", "u_reg_bridge.hold_address", "u_reg_bridge.hold_wdata"]
to     = ["u_reg_bridge.access_write", "u_reg_bridge.access_address", "u_reg_bridge.access_wdata"]
reason = "access held in clk_reg while the request is up; copied in clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.core_rdata"]
to     = ["u_reg_bridge.reg_rdata"]
reason = "read data held in clk_core until the request falls; taken in clk_reg on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.reset_stage0", "u_core_reset_sync.reset_stage1"]
modes  = ["func"]
reason = "core reset asserted asynchronously and released after two clk_core edges"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reg_reset_sync.reset_stage0", "u_reg_reset_sync.reset_stage1"]
modes  = ["func"]
reason = "register reset asserted asynchronously and released after two clk_reg edges"

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Goals beyond the specification's limits
# ----------------------------------------------------------------------------
# Drain after east back-pressure, printed by the drain run of the bench
[[goal]]
figure = "bench_drain_rate_pct"
min    = 95

# ----------------------------------------------------------------------------
# Committed hand-off views, written by make handoff and copied by make views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/ptw_top/ptw_top.lef"
built     = "build/handoff/ptw_top/ptw_top.lef"

[[rebuilt]]
committed = "views/ptw_top/ptw_top_*.lib"
built     = "build/handoff/ptw_top/ptw_top_*.lib"

[[rebuilt]]
committed = "views/ptw_top/ptw_top_pins.txt"
built     = "build/handoff/ptw_top/ptw_top_pins.txt"

[[rebuilt]]
committed = "views/ptw_top/ptw_top_spares.txt"
built     = "build/handoff/ptw_top/ptw_top_spares.txt"
