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
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after global placement; the RTL ties scan_out low"
