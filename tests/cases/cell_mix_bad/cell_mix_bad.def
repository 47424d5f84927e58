# ==============================================================================
# cell_mix_bad.def : SLVT cells and hold buffers over their shares
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - u_logic.and0 AND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_logic.and1 AND2x2_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
    - u_logic.or0 OR2x2_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_logic.inv0 INVx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - u_logic.q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - hold12 BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - hold13 BUFx2_ASAP7_75t_R + PLACED ( 1000 270 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
