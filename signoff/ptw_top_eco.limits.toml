# ptw_top_eco: the late change keeps every limit of the frozen block
include = "signoff/ptw_top.limits.toml"
