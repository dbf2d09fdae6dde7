# ============================================================================
# spare_mix.tcl: contents of one spare cell island
# ============================================================================

# Logic gates, by master and count: the most used functions of release
# 1.1's netlist, each in its most used master
set ::spare_gates {
    INVx1_ASAP7_75t_R     3
    NAND2x1_ASAP7_75t_R   2
    AO21x1_ASAP7_75t_R    1
    OA211x2_ASAP7_75t_R   1
    OA21x2_ASAP7_75t_R    1
    AND2x2_ASAP7_75t_R    1
    AND3x1_ASAP7_75t_R    1
    OR3x1_ASAP7_75t_R     1
    AO22x1_ASAP7_75t_R    1
    NOR2x1_ASAP7_75t_R    1
    AO221x1_ASAP7_75t_L   1
}

# Delay cells of the hold repair: the longest chain that the repair built
# in front of a register or macro pin, for each clk_core flop
set ::spare_delays {
    BUFx2_ASAP7_75t_R     6
}

# Scan flops of every island, and those added near the register bridge
set ::spare_flop_master   SDFHx1_ASAP7_75t_L
set ::spare_core_flops    2
set ::spare_reg_flops     2
set ::spare_reg_islands   2

# Tie cell and the most inputs that one of them holds
set ::spare_tie_master    TIELOx1_ASAP7_75t_L
set ::spare_tie_fanout    12
