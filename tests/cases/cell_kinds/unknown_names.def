VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_4 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1296 1080 ) N ;
    - FILLER_0_5 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 1404 1080 ) N ;
    - u_table.g_sram\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 5000 5000 ) N ;
    - _000101_ AND2x2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _000102_ INVx1_ASAP7_75t_R
      + PLACED ( 2592 1080 ) N ;
    - u_input.arg_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - u_input.u_valid_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5616 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6912 1080 ) N ;
    - spare_g00_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 7344 1080 ) N ;
    - net_buffer12 BUFx4f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7776 1080 ) N ;
END COMPONENTS
END DESIGN
