VERSION 5.8 ;
DESIGN dxb_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 66096 111510 ) ;
COMPONENTS 4 ;
    - u_rob/_10_ NAND2x1_ASAP7_75t_R + PLACED ( 30000 50000 ) N ;
    - u_fq/_20_ DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 20000 ) FS ;
    - u_agen/_30_ AO21x1_ASAP7_75t_SL + PLACED ( 50000 90000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 30000 60000 ) N ;
END COMPONENTS
END DESIGN
