VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bermuda_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 164323 244325 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 471 BY 1 STEP 54 0 ;
ROW ROW_887_5 asap7sc7p5t 136728 241650 FS DO 471 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - g_way\[0\].u_data.u_ram fakeram_256x128 + FIXED ( 28721 157944 ) S + HALO 1080 1080 1080 1080 ;
    - g_way\[0\].u_tag.u_high fakeram7_64x21 + FIXED ( 65741 133440 ) N + HALO 1080 1080 1080 1080 ;
    - g_way\[0\].u_tag.u_low fakeram7_64x21 + FIXED ( 71251 133440 ) FN + HALO 1080 1080 1080 1080 ;
    - g_way\[1\].u_data.u_ram fakeram_256x128 + FIXED ( 65441 157944 ) N + HALO 1080 1080 1080 1080 ;
    - g_way\[1\].u_tag.u_high fakeram7_64x21 + FIXED ( 65741 122064 ) N + HALO 1080 1080 1080 1080 ;
    - g_way\[1\].u_tag.u_low fakeram7_64x21 + FIXED ( 71251 122064 ) FN + HALO 1080 1080 1080 1080 ;
    - g_way\[2\].u_data.u_ram fakeram_256x128 + FIXED ( 82161 157944 ) S + HALO 1080 1080 1080 1080 ;
    - g_way\[2\].u_tag.u_high fakeram7_64x21 + FIXED ( 87561 133440 ) N + HALO 1080 1080 1080 1080 ;
    - g_way\[2\].u_tag.u_low fakeram7_64x21 + FIXED ( 93071 133440 ) FN + HALO 1080 1080 1080 1080 ;
    - g_way\[3\].u_data.u_ram fakeram_256x128 + FIXED ( 118881 157944 ) FS + HALO 1080 1080 1080 1080 ;
    - g_way\[3\].u_tag.u_high fakeram7_64x21 + FIXED ( 87561 122064 ) N + HALO 1080 1080 1080 1080 ;
    - g_way\[3\].u_tag.u_low fakeram7_64x21 + FIXED ( 93071 122064 ) FN + HALO 1080 1080 1080 1080 ;
    - g_way\[4\].u_data.u_ram fakeram_256x128 + FIXED ( 28721 2160 ) FN + HALO 1080 1080 1080 1080 ;
    - g_way\[4\].u_tag.u_high fakeram7_64x21 + FIXED ( 65741 110640 ) N + HALO 1080 1080 1080 1080 ;
    - g_way\[4\].u_tag.u_low fakeram7_64x21 + FIXED ( 71251 110640 ) FN + HALO 1080 1080 1080 1080 ;
    - g_way\[5\].u_data.u_ram fakeram_256x128 + FIXED ( 65441 2160 ) N + HALO 1080 1080 1080 1080 ;
    - g_way\[5\].u_tag.u_high fakeram7_64x21 + FIXED ( 65741 99264 ) N + HALO 1080 1080 1080 1080 ;
    - g_way\[5\].u_tag.u_low fakeram7_64x21 + FIXED ( 71251 99264 ) FN + HALO 1080 1080 1080 1080 ;
    - g_way\[6\].u_data.u_ram fakeram_256x128 + FIXED ( 82161 2160 ) FN + HALO 1080 1080 1080 1080 ;
    - g_way\[6\].u_tag.u_high fakeram7_64x21 + FIXED ( 87561 110640 ) N + HALO 1080 1080 1080 1080 ;
    - g_way\[6\].u_tag.u_low fakeram7_64x21 + FIXED ( 93071 110640 ) FN + HALO 1080 1080 1080 1080 ;
    - g_way\[7\].u_data.u_ram fakeram_256x128 + FIXED ( 118881 2160 ) N + HALO 1080 1080 1080 1080 ;
    - g_way\[7\].u_tag.u_high fakeram7_64x21 + FIXED ( 87561 99264 ) N + HALO 1080 1080 1080 1080 ;
    - g_way\[7\].u_tag.u_low fakeram7_64x21 + FIXED ( 93071 99264 ) FN + HALO 1080 1080 1080 1080 ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -119889 ) ( 800 119889 )
        + LAYER M9 ( -22400 -119889 ) ( -20800 119889 )
        + FIXED ( 160280 122040 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -119889 ) ( 800 119889 )
        + LAYER M9 ( -22400 -119889 ) ( -20800 119889 )
        + FIXED ( 157680 122040 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 82140 244283 ) N ;
    - l2_fill_valid + NET l2_fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 164281 116748 ) N ;
    - ld0_req_valid + NET ld0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 144684 ) N ;
    - rp_req + NET rp_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 117264 244290 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7020 244283 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7980 244283 ) N ;
    - st_valid + NET st_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 151308 ) N ;
    - tlb_fill_valid + NET tlb_fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100140 244283 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + SOFT RECT ( 45441 78160 ) ( 65441 92160 ) ;
    - PLACEMENT + SOFT RECT ( 45441 151944 ) ( 65441 165944 ) ;
    - PLACEMENT + SOFT RECT ( 98881 78160 ) ( 118881 92160 ) ;
    - PLACEMENT + SOFT RECT ( 98881 151944 ) ( 118881 165944 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 4720 225080 ) ( 161080 225080 )
      NEW M9 1600 + SHAPE STRIPE ( 160280 2151 ) ( 160280 241929 )
      + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 4048 222480 ) ( 158480 222480 )
      NEW M9 1600 + SHAPE STRIPE ( 157680 2151 ) ( 157680 241929 )
      + USE GROUND ;
END SPECIALNETS
END DESIGN
