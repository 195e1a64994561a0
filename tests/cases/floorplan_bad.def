VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hcu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117720 117990 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 115560 FS DO 2100 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_psum_buffer.g_macro\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 40000 82230 ) N ;
    - u_psum_buffer.g_macro\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 40000 48630 ) N ;
    - u_psum_buffer.g_macro\[2\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 40000 15030 ) N ;
    - u_psum_buffer.g_macro\[3\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 20000 82230 ) N ;
    - u_psum_buffer.g_macro\[4\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 64400 80000 ) FN ;
    - u_psum_buffer.g_macro\[5\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 64400 46400 ) FN ;
    - u_psum_buffer.g_macro\[6\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 64400 12800 ) FN ;
    - u_psum_buffer.g_macro\[7\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 90000 82230 ) N ;
    - u_rst_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 5400 ) N ;
    - u_rst_sync.q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 5400 ) N ;
    - chain0_flop SDFHx1_ASAP7_75t_L + PLACED ( 5400 8100 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_L + PLACED ( 8100 8100 ) N ;
    - stray_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 8100 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 55020 117948 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 105012 117948 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 105108 117948 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 105204 117948 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 105300 117948 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 105396 117948 ) N ;
    - scan_out[1] + NET stage1_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 105492 117948 ) N ;
    - link_rx_valid + NET link_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10020 117948 ) N ;
    - rtr_rx_valid + NET rtr_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -42 -12 ) ( 42 12 )
        + PLACED ( 117678 60012 ) N ;
    - node_rx_valid + NET node_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 60016 34 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44012 117948 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 30000 2160 ) ( 30000 115830 ) ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( u_rst_sync.stage1$_DFF_P_ CLK ) ( u_rst_sync.q$_DFF_P_ CLK ) ( chain0_flop CLK ) ( chain1_flop CLK ) ( stray_flop CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_rst_sync.stage1$_DFF_P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_rst_sync.stage1$_DFF_P_ SE ) ( u_rst_sync.q$_DFF_P_ SE ) ( chain0_flop SE ) ( chain1_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - chain0_qn ( chain0_flop QN ) ( u_rst_sync.q$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_rst_sync.q$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - chain1_qn ( chain1_flop QN ) ( u_rst_sync.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - stage1_qn ( u_rst_sync.stage1$_DFF_P_ QN ) ( u_rst_sync.q$_DFF_P_ D ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - link_rx_valid ( PIN link_rx_valid ) ( chain0_flop D ) + USE SIGNAL ;
    - rtr_rx_valid ( PIN rtr_rx_valid ) ( chain1_flop D ) ( stray_flop D ) + USE SIGNAL ;
    - node_rx_valid ( PIN node_rx_valid ) + USE SIGNAL ;
END NETS
END DESIGN
