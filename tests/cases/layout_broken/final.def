# Three buffers: n_good routed, n_short stops before u3/A, n_open has no wires, which the layout check must refuse
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN htp_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - u1 sky130_fd_sc_hd__buf_1 + PLACED ( 1000 2720 ) N ;
    - u2 sky130_fd_sc_hd__buf_1 + PLACED ( 6000 2720 ) N ;
    - u3 sky130_fd_sc_hd__buf_1 + PLACED ( 12000 2720 ) N ;
END COMPONENTS
PINS 1 ;
    - out + NET n_open + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -400 ) ( 150 400 )
        + PLACED ( 19000 9600 ) N ;
END PINS
NETS 3 ;
    - n_good ( u1 X ) ( u2 A ) + USE SIGNAL
      + ROUTED met1 ( 2200 4000 ) ( 6300 * )
      NEW li1 ( 2200 4000 ) L1M1_PR
      NEW li1 ( 6300 4000 ) L1M1_PR ;
    - n_short ( u2 X ) ( u3 A ) + USE SIGNAL
      + ROUTED met1 ( 7200 4000 ) ( 10000 * )
      NEW li1 ( 7200 4000 ) L1M1_PR ;
    - n_open ( u3 X ) ( PIN out ) + USE SIGNAL ;
END NETS
END DESIGN
