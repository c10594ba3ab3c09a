VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shire_tf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 157680 108000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2840 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 2840 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 2160 105570 FS DO 1040 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - g_bank\[0\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 60640 21840 ) FN ;
    - g_bank\[1\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 91360 21840 ) N ;
    - g_bank\[2\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 60640 63840 ) FN ;
    - g_bank\[3\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 91360 63840 ) FN ;
    - g_bank\[4\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 108080 21840 ) FN ;
    - g_bank\[5\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 138800 21840 ) N ;
    - g_bank\[6\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 108080 63840 ) FN ;
    - g_bank\[7\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 138800 63840 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -51849 ) ( 800 51849 )
        + LAYER M8 ( -148100 41460 ) ( 5260 43060 )
        + FIXED ( 150260 54000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -51849 ) ( 800 51849 )
        + LAYER M8 ( -148100 46860 ) ( 5260 48460 )
        + FIXED ( 145460 54000 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 120012 107958 ) N ;
    - miss_valid + NET miss_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40012 107958 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50012 42 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20004 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 52812 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 80012 42 ) N ;
    - tex_clk + NET tex_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 54012 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M9 1600 + SHAPE STRIPE ( 150260 2151 ) ( * 105849 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 96260 ) ( 155520 * )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M9 1600 + SHAPE STRIPE ( 145460 2151 ) ( * 105849 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 101660 ) ( 155520 * )
      + USE GROUND ;
END SPECIALNETS
END DESIGN
