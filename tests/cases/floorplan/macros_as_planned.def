VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pilaster_icu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 201312 162000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3648 BY 1 STEP 54 0 ;
ROW ROW_583 asap7sc7p5t 2160 159570 N DO 3648 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_atom.u_ram.u_macro fakeram7_256x256 + FIXED ( 2160 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - g_bank\[0\].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 70038 126240 ) FN + HALO 2000 2000 2000 2000 ;
    - g_bank\[1\].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 92394 126240 ) N + HALO 2000 2000 2000 2000 ;
    - g_bank\[2\].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 145854 126240 ) FN + HALO 2000 2000 2000 2000 ;
    - g_bank\[3\].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 168210 126240 ) N + HALO 2000 2000 2000 2000 ;
    - g_bank\[4\].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 70038 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - g_bank\[5\].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 92394 2160 ) N + HALO 2000 2000 2000 2000 ;
    - g_bank\[6\].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 145854 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - g_bank\[7\].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 168210 2160 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS
END DESIGN
