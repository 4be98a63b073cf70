VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_pins_open ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - u_tag fakeram7_64x21 + FIXED ( 10000 10000 ) N ;
    - u_drive0 BUFx2_ASAP7_75t_R + PLACED ( 2000 18900 ) N ;
    - u_drive1 BUFx2_ASAP7_75t_R + PLACED ( 2000 18000 ) N ;
END COMPONENTS
NETS 2 ;
    - address0 ( u_tag addr_in[0] ) ( u_drive0 Y ) + USE SIGNAL
      + ROUTED M4 ( 2500 18988 ) ( 10012 * )
      NEW M3 ( 2500 18988 ) VIA34 ;
    - address1 ( u_tag addr_in[1] ) ( u_drive1 Y ) + USE SIGNAL
      + ROUTED M4 ( 2500 19180 ) ( 9900 * )
      NEW M3 ( 2500 19180 ) VIA34 ;
END NETS
END DESIGN
