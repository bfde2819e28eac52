# SRAM field of htp_core with u_turn/u_ram5 turned by 180 degrees (S), which the floorplan check must refuse
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN htp_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2719980 2094400 ) ;

COMPONENTS 12 ;
    - u_orbit/u_ram0/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 545100 1605960 ) N ;
    - u_orbit/u_ram1/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 545100 1122960 ) N ;
    - u_orbit/u_ram2/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 545100 639960 ) N ;
    - u_orbit/u_ram3/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 545100 156960 ) N ;
    - u_turn/u_ram0/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1268220 1605960 ) N ;
    - u_turn/u_ram1/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1268220 1122960 ) N ;
    - u_turn/u_ram2/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1268220 639960 ) N ;
    - u_turn/u_ram3/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1268220 156960 ) N ;
    - u_turn/u_ram4/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1991340 1605960 ) N ;
    - u_turn/u_ram5/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1991340 1122960 ) S ;
    - u_turn/u_ram6/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1991340 639960 ) N ;
    - u_turn/u_ram7/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1991340 156960 ) N ;
END COMPONENTS

END DESIGN
