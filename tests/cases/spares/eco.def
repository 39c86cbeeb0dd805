VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 43 ;
    - spare_0_dff_0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - spare_0_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 3404 1080 ) N ;
    - spare_0_nor_0 NOR2x1_ASAP7_75t_L + PLACED ( 3782 1080 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + PLACED ( 4160 1080 ) N ;
    - spare_0_and AND2x2_ASAP7_75t_L + PLACED ( 4430 1080 ) N ;
    - spare_0_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 4808 1080 ) N ;
    - spare_0_dff_1 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1350 ) FS ;
    - spare_0_nand_1 NAND2x1_ASAP7_75t_L + PLACED ( 3404 1350 ) FS ;
    - spare_0_nor_1 NOR2x1_ASAP7_75t_L + PLACED ( 3782 1350 ) FS ;
    - spare_0_inv_1 INVx1_ASAP7_75t_L + PLACED ( 4160 1350 ) FS ;
    - spare_0_or OR2x2_ASAP7_75t_L + PLACED ( 4430 1350 ) FS ;
    - spare_0_buf_1 BUFx4_ASAP7_75t_L + PLACED ( 4808 1350 ) FS ;
    - spare_0_xor XOR2x1_ASAP7_75t_L + PLACED ( 2000 1620 ) N ;
    - spare_0_aoi AOI22x1_ASAP7_75t_L + PLACED ( 2648 1620 ) N ;
    - spare_0_oai OAI22x1_ASAP7_75t_L + PLACED ( 3296 1620 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 3944 1620 ) N ;
    - spare_1_dff_0 SDFHx1_ASAP7_75t_L + PLACED ( 22000 1080 ) N ;
    - spare_1_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 23404 1080 ) N ;
    - spare_1_nor_0 NOR2x1_ASAP7_75t_L + PLACED ( 23782 1080 ) N ;
    - spare_1_inv_0 INVx1_ASAP7_75t_L + PLACED ( 24160 1080 ) N ;
    - spare_1_and AND2x2_ASAP7_75t_L + PLACED ( 24430 1080 ) N ;
    - spare_1_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 24808 1080 ) N ;
    - spare_1_dff_1 SDFHx1_ASAP7_75t_L + PLACED ( 22000 1350 ) FS ;
    - spare_1_nand_1 NAND2x1_ASAP7_75t_L + PLACED ( 23404 1350 ) FS ;
    - spare_1_nor_1 NOR2x1_ASAP7_75t_L + PLACED ( 23782 1350 ) FS ;
    - spare_1_inv_1 INVx1_ASAP7_75t_L + PLACED ( 24160 1350 ) FS ;
    - spare_1_or OR2x2_ASAP7_75t_L + PLACED ( 24430 1350 ) FS ;
    - spare_1_buf_1 BUFx4_ASAP7_75t_L + PLACED ( 24808 1350 ) FS ;
    - spare_1_xor XOR2x1_ASAP7_75t_L + PLACED ( 22000 1620 ) N ;
    - spare_1_aoi AOI22x1_ASAP7_75t_L + PLACED ( 22648 1620 ) N ;
    - spare_1_oai OAI22x1_ASAP7_75t_L + PLACED ( 23296 1620 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_L + PLACED ( 23944 1620 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 12000 1080 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 8000 2700 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 16000 4320 ) N ;
    - u_data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 10000 2700 ) N ;
    - u_gated_q SDFHx1_ASAP7_75t_L + PLACED ( 17000 2700 ) N ;
    - u_logic NAND2x1_ASAP7_75t_L + PLACED ( 14000 3240 ) N ;
    - u_enable INVx1_ASAP7_75t_L + PLACED ( 15000 3240 ) FS ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 39000 18900 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 38000 18900 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 8000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40000 8000 ) N ;
END PINS
NETS 20 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_leaf_0_clk A ) ( u_gate.u_icg CLK ) + USE CLOCK ;
    - clknet_leaf_0_clk ( spare_0_dff_0 CLK ) ( spare_0_dff_1 CLK ) ( spare_1_dff_0 CLK )
      ( spare_1_dff_1 CLK ) ( clkbuf_leaf_0_clk Y ) ( u_data_q\[0\] CLK ) + USE CLOCK ;
    - gated_clk ( u_gate.u_icg GCLK ) ( u_gated_q CLK ) + USE CLOCK ;
    - n_eco ( spare_1_nand_0 Y ) ( u_gate.u_icg ENA ) + USE SIGNAL ;
    - n_enable ( u_enable Y ) + USE SIGNAL ;
    - n_gated_q ( spare_0_dff_0 SI ) ( spare_1_nand_0 A ) ( u_gated_q QN ) ( u_logic A ) + USE SIGNAL ;
    - n_logic ( u_data_q\[0\] D ) ( u_logic Y ) ( u_enable A ) + USE SIGNAL ;
    - n_reg_q ( spare_1_nand_0 B ) ( u_data_q\[0\] QN ) ( u_gated_q D ) ( u_gated_q SI )
      ( u_logic B ) + USE SIGNAL ;
    - net1 ( spare_0_dff_0 SE ) ( spare_0_dff_1 SE ) ( spare_1_dff_0 SE ) ( spare_1_dff_1 SE )
      ( input1 Y ) ( u_gate.u_icg SE ) ( u_data_q\[0\] SE ) ( u_gated_q SE ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( input1 A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_data_q\[0\] SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( hold1 Y ) + USE SIGNAL ;
    - spare_0_dff_0_scan_q ( spare_0_dff_0 QN ) ( spare_0_dff_1 SI ) + USE SIGNAL ;
    - spare_0_dff_1_scan_q ( spare_0_dff_1 QN ) ( spare_1_dff_0 SI ) + USE SIGNAL ;
    - spare_0_nor_1_y ( spare_0_nor_1 Y ) + USE SIGNAL ;
    - spare_0_tie_lo ( spare_0_dff_0 D ) ( spare_0_nand_0 A ) ( spare_0_nand_0 B )
      ( spare_0_nor_0 A ) ( spare_0_nor_0 B ) ( spare_0_inv_0 A ) ( spare_0_and A ) ( spare_0_and B )
      ( spare_0_buf_0 A ) ( spare_0_dff_1 D ) ( spare_0_nand_1 A ) ( spare_0_nand_1 B )
      ( spare_0_nor_1 A ) ( spare_0_nor_1 B ) ( spare_0_inv_1 A ) ( spare_0_or A ) ( spare_0_or B )
      ( spare_0_buf_1 A ) ( spare_0_xor A ) ( spare_0_xor B ) ( spare_0_aoi A1 ) ( spare_0_aoi A2 )
      ( spare_0_aoi B1 ) ( spare_0_aoi B2 ) ( spare_0_oai A1 ) ( spare_0_oai A2 ) ( spare_0_oai B1 )
      ( spare_0_oai B2 ) ( spare_0_tie L ) + USE SIGNAL ;
    - spare_1_dff_0_scan_q ( spare_1_dff_0 QN ) ( spare_1_dff_1 SI ) + USE SIGNAL ;
    - spare_1_dff_1_scan_q ( spare_1_dff_1 QN ) ( hold1 A ) + USE SIGNAL ;
    - spare_1_tie_lo ( spare_1_dff_0 D ) ( spare_1_nor_0 A ) ( spare_1_nor_0 B ) ( spare_1_inv_0 A )
      ( spare_1_and A ) ( spare_1_and B ) ( spare_1_buf_0 A ) ( spare_1_dff_1 D )
      ( spare_1_nand_1 A ) ( spare_1_nand_1 B ) ( spare_1_nor_1 A ) ( spare_1_nor_1 B )
      ( spare_1_inv_1 A ) ( spare_1_or A ) ( spare_1_or B ) ( spare_1_buf_1 A ) ( spare_1_xor A )
      ( spare_1_xor B ) ( spare_1_aoi A1 ) ( spare_1_aoi A2 ) ( spare_1_aoi B1 ) ( spare_1_aoi B2 )
      ( spare_1_oai A1 ) ( spare_1_oai A2 ) ( spare_1_oai B1 ) ( spare_1_oai B2 ) ( spare_1_tie L ) + USE SIGNAL ;
END NETS
END DESIGN
