VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bermuda_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - u_load0/hit_reg SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_load0/_101_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_load0/_102_ AOI22xp5_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_load0/_103_ INVx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_load0/_104_ BUFx4_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
    - u_way0_data fakeram_256x128 + FIXED ( 6000 0 ) N ;
END COMPONENTS
END DESIGN
