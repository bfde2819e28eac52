# SRAM field of htp_core on the 2,617 x 2,016 um outline with 48 and 60 um column channels and 59.56 um row channels: every macro R0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN htp_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2617400 2015520 ) ;

COMPONENTS 12 ;
    - u_orbit.u_ram0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 414000 1536960 ) N ;
    - u_orbit.u_ram1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 414000 1060860 ) N ;
    - u_orbit.u_ram2.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 414000 584760 ) N ;
    - u_orbit.u_ram3.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 414000 108660 ) N ;
    - u_turn.u_ram0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1145400 1536960 ) N ;
    - u_turn.u_ram1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1145400 1060860 ) N ;
    - u_turn.u_ram2.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1145400 584760 ) N ;
    - u_turn.u_ram3.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1145400 108660 ) N ;
    - u_turn.u_ram4.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1888760 1536960 ) N ;
    - u_turn.u_ram5.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1888760 1060860 ) N ;
    - u_turn.u_ram6.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1888760 584760 ) N ;
    - u_turn.u_ram7.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1888760 108660 ) N ;
END COMPONENTS

END DESIGN
