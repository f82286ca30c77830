VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_b2_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 293760 234900 ) ;
ROW ROW_324 asap7sc7p5t 1080 87480 N DO 5400 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - u_tile_0 dbf_b2_tile + FIXED ( 2160 147420 ) N ;
    - u_tile_1 dbf_b2_tile + FIXED ( 38016 147420 ) N ;
    - u_tile_2 dbf_b2_tile + FIXED ( 73872 147420 ) N ;
    - u_tile_3 dbf_b2_tile + FIXED ( 109728 147420 ) N ;
    - u_tile_4 dbf_b2_tile + FIXED ( 145584 147420 ) N ;
    - u_tile_5 dbf_b2_tile + FIXED ( 181440 147420 ) N ;
    - u_tile_6 dbf_b2_tile + FIXED ( 2160 1620 ) FS ;
    - u_tile_7 dbf_b2_tile + FIXED ( 38016 1620 ) FS ;
    - u_tile_8 dbf_b2_tile + FIXED ( 73872 1620 ) FS ;
    - u_tile_9 dbf_b2_tile + FIXED ( 109728 1620 ) FS ;
    - u_tile_10 dbf_b2_tile + FIXED ( 145584 1620 ) FS ;
    - u_tile_11 dbf_b2_tile + FIXED ( 181440 1620 ) FS ;
    - gen_delay_line\[0\].u_delay_line.gen_port\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 2700 103496 ) S ;
    - gen_delay_line\[1\].u_delay_line.gen_port\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 38556 119616 ) S ;
    - gen_delay_line\[2\].u_delay_line.gen_port\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 74412 103496 ) S ;
    - gen_delay_line\[3\].u_delay_line.gen_port\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 110268 103496 ) S ;
    - gen_delay_line\[4\].u_delay_line.gen_port\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 146124 103496 ) S ;
    - gen_delay_line\[5\].u_delay_line.gen_port\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 181980 103496 ) S ;
    - gen_delay_line\[6\].u_delay_line.gen_port\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 27604 103488 ) N ;
    - gen_delay_line\[7\].u_delay_line.gen_port\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 63460 103488 ) S ;
    - gen_delay_line\[8\].u_delay_line.gen_port\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 99316 103488 ) N ;
    - gen_delay_line\[9\].u_delay_line.gen_port\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 135172 103488 ) N ;
    - gen_delay_line\[10\].u_delay_line.gen_port\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 171028 103488 ) N ;
    - gen_delay_line\[11\].u_delay_line.gen_port\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 206884 103488 ) N ;
    - channel_buffer BUFx4f_ASAP7_75t_L + PLACED ( 36600 160000 ) N ;
    - ingress_buffer BUFx4f_ASAP7_75t_L + PLACED ( 5000 120000 ) N ;
END COMPONENTS
PINS 3 ;
    - ingress_data[0] + NET ingress_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 12 120000 ) N ;
    - egress_data[0] + NET egress_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 150000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 250000 0 ) N ;
END PINS
NETS 2 ;
    - ingress_data[0] ( PIN ingress_data[0] ) ( ingress_buffer A ) + USE SIGNAL ;
    - egress_data[0] ( PIN egress_data[0] ) ( channel_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
