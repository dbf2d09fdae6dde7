# ============================================================================
# outline_square.def: a square outline with its pins in place
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptw_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 4400 BY 1 STEP 54 0 ;

PINS 3 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 60012 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 119800 50012 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 70012 200 ) N ;
END PINS

NETS 3 ;
    - req_valid ( PIN req_valid ) ;
    - rsp_valid ( PIN rsp_valid ) ;
    - axi_arvalid ( PIN axi_arvalid ) ;
END NETS

END DESIGN
