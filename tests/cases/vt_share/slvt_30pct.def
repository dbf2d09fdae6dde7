VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_30pct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 14 ;
    - slvt_inverter INVx1_ASAP7_75t_SL ;
    - slvt_nand NAND2xp5_ASAP7_75t_SL ;
    - slvt_flop DFFHQNx1_ASAP7_75t_SL ;
    - lvt_inverter INVx1_ASAP7_75t_L ;
    - lvt_buffer BUFx2_ASAP7_75t_L ;
    - lvt_nor NOR2xp33_ASAP7_75t_L ;
    - lvt_scan_flop SDFHx1_ASAP7_75t_L ;
    - rvt_inverter INVx1_ASAP7_75t_R ;
    - rvt_tie TIELOx1_ASAP7_75t_R ;
    - rvt_and AND2x2_ASAP7_75t_R ;
    - tap TAPCELL_ASAP7_75t_L ;
    - filler FILLER_ASAP7_75t_L ;
    - decap DECAPx2_ASAP7_75t_L ;
    - ram fakeram7_128x64 ;
END COMPONENTS
END DESIGN
