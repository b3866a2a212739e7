# ============================================================================
# slvt_limit.def : placed cells at exactly the SLVT limit
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;

COMPONENTS 10 ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_nand NAND2xp33_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R
      + PLACED ( 4000 1080 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - u_fill0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 5000 1080 ) N ;
    - u_fill1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6000 1080 ) N ;
    - u_decap0 DECAPx4_ASAP7_75t_SL + SOURCE DIST + PLACED ( 7000 1080 ) N ;
    - u_decap1 DECAPx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 8000 1080 ) N ;
    - u_ram fakeram7_256x32 + FIXED ( 0 2160 ) N ;
END COMPONENTS

END DESIGN
