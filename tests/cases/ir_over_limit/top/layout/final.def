VERSION 5.8 ;
DESIGN dxb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 590000 186300 ) ;
COMPONENTS 11 ;
    - u_tile0 dxb_tile + FIXED ( 10368 4050 ) N ;
    - u_tile1 dxb_tile + FIXED ( 82368 4050 ) N ;
    - u_tile2 dxb_tile + FIXED ( 154368 4050 ) N ;
    - u_tile3 dxb_tile + FIXED ( 226368 4050 ) N ;
    - u_tile4 dxb_tile + FIXED ( 298368 4050 ) N ;
    - u_tile5 dxb_tile + FIXED ( 370368 4050 ) N ;
    - u_tile6 dxb_tile + FIXED ( 442368 4050 ) N ;
    - u_tile7 dxb_tile + FIXED ( 514368 4050 ) N ;
    - u_regs/_100_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 150000 ) N ;
    - u_xbar_fwd/_200_ INVx1_ASAP7_75t_R + PLACED ( 300000 150000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 300000 120000 ) N ;
END COMPONENTS
END DESIGN
