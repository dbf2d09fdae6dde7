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

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after global placement; the RTL ties scan_out low"
