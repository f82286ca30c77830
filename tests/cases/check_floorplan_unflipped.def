VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 403056 322380 ) ;
ROW ROW_434 asap7sc7p5t 1080 118260 N DO 7424 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_tile_0 dbf_tile + FIXED ( 2160 204660 ) N ;
    - u_tile_1 dbf_tile + FIXED ( 57888 204660 ) N ;
    - u_tile_2 dbf_tile + FIXED ( 113616 204660 ) N ;
    - u_tile_3 dbf_tile + FIXED ( 169344 204660 ) N ;
    - u_tile_4 dbf_tile + FIXED ( 225072 204660 ) N ;
    - u_tile_5 dbf_tile + FIXED ( 280800 204660 ) N ;
    - u_tile_6 dbf_tile + FIXED ( 2160 2160 ) N ;
    - u_tile_7 dbf_tile + FIXED ( 57888 2160 ) N ;
    - u_tile_8 dbf_tile + FIXED ( 113616 2160 ) N ;
    - u_tile_9 dbf_tile + FIXED ( 169344 2160 ) N ;
    - u_tile_10 dbf_tile + FIXED ( 225072 2160 ) N ;
    - u_tile_11 dbf_tile + FIXED ( 280800 2160 ) N ;
    - egress_buffer BUFx4f_ASAP7_75t_L + PLACED ( 360000 300000 ) N ;
    - ingress_buffer BUFx4f_ASAP7_75t_L + PLACED ( 5000 160000 ) N ;
END COMPONENTS
PINS 3 ;
    - ingress_data[0] + NET ingress_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 403044 160000 ) N ;
    - egress_data[0] + NET egress_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 403044 150000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 350000 0 ) N ;
END PINS
NETS 2 ;
    - ingress_data[0] ( PIN ingress_data[0] ) ( ingress_buffer A ) + USE SIGNAL ;
    - egress_data[0] ( PIN egress_data[0] ) ( egress_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
