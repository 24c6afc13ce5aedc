VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40020 24480 ) ;
ROW ROW_0 unithd 5520 10880 FS DO 63 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 13600 N DO 63 BY 1 STEP 460 0 ;
TRACKS X 230 DO 87 STEP 460 LAYER li1 ;
TRACKS Y 170 DO 72 STEP 340 LAYER li1 ;
TRACKS X 170 DO 118 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 72 STEP 340 LAYER met1 ;
TRACKS X 230 DO 87 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 53 STEP 460 LAYER met2 ;
VIAS 2 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
    - via3_4_1600_480_1_4_400_400 + VIARULE M2M3_PR + CUTSIZE 200 200  + LAYERS met2 via2 met3  + CUTSPACING 200 200  + ENCLOSURE 40 85 65 65  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 7 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 5520 10880 ) FS ;
    - spare_nand sky130_fd_sc_hd__nand2_1 + PLACED ( 16560 13600 ) N ;
    - spare_tie sky130_fd_sc_hd__conb_1 + PLACED ( 14720 13600 ) N ;
    - u_clkbuf sky130_fd_sc_hd__clkbuf_4 + PLACED ( 6440 10880 ) FS ;
    - u_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 10880 ) FS ;
    - u_inv_in sky130_fd_sc_hd__inv_1 + PLACED ( 6440 13600 ) N ;
    - u_inv_out sky130_fd_sc_hd__inv_1 + PLACED ( 20240 13600 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 2530 500 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 4370 23980 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 35650 23980 ) N ;
END PINS
SPECIALNETS 2 ;
    - VGND ( * VGND ) ( * VNB ) + USE GROUND
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 5520 10880 ) ( 34500 10880 ) ;
    - VPWR ( * VPWR ) ( * VPB ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 5520 13600 ) ( 34500 13600 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 5520 8160 ) ( 34500 8160 ) ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( u_clkbuf A ) + USE SIGNAL
      + ROUTED met2 ( 2530 500 0 ) ( * 9690 )
      NEW met1 ( 2530 9690 ) ( 6670 * )
      NEW met1 ( 2530 9690 ) M1M2_PR
      NEW li1 ( 6670 9690 ) L1M1_PR ;
    - clknet ( u_clkbuf X ) ( u_flop CLK ) + USE CLOCK
      + ROUTED met1 ( 9430 9690 ) ( 10350 * )
      NEW li1 ( 9430 9690 ) L1M1_PR
      NEW li1 ( 10350 9690 ) L1M1_PR ;
    - data_in ( PIN data_in ) ( u_inv_in A ) + USE SIGNAL
      + ROUTED met2 ( 4370 23980 0 ) ( * 14450 )
      NEW met1 ( 4370 14450 ) ( 6670 * )
      NEW met1 ( 4370 14450 ) M1M2_PR
      NEW li1 ( 6670 14450 ) L1M1_PR ;
    - data_out ( PIN data_out ) ( u_inv_out Y ) + USE SIGNAL
      + ROUTED met2 ( 35650 23980 0 ) ( * 14790 )
      NEW met1 ( 20930 14790 ) ( 35650 * )
      NEW met1 ( 35650 14790 ) M1M2_PR
      NEW li1 ( 20930 14790 ) L1M1_PR ;
    - n1 ( u_inv_in Y ) ( u_flop D ) + USE SIGNAL
      + ROUTED met2 ( 7590 10030 ) ( * 14110 )
      NEW met1 ( 7130 14110 ) ( 7590 * )
      NEW met1 ( 7590 10030 ) ( 11270 * )
      NEW li1 ( 7130 14110 ) L1M1_PR
      NEW met1 ( 7590 14110 ) M1M2_PR
      NEW met1 ( 7590 10030 ) M1M2_PR
      NEW li1 ( 11270 10030 ) L1M1_PR ;
    - n2 ( u_flop Q ) ( spare_nand A ) + USE SIGNAL
      + ROUTED met2 ( 17710 11390 ) ( * 14110 )
      NEW met1 ( 16790 11390 ) ( 17710 * )
      NEW met1 ( 17250 14110 ) ( 17710 * )
      NEW li1 ( 16790 11390 ) L1M1_PR
      NEW met1 ( 17710 11390 ) M1M2_PR
      NEW met1 ( 17710 14110 ) M1M2_PR
      NEW li1 ( 17250 14110 ) L1M1_PR ;
    - tie_hi ( spare_tie HI ) ( spare_nand B ) + USE SIGNAL
      + ROUTED met1 ( 15410 14450 ) ( 16790 * )
      NEW li1 ( 15410 14450 ) L1M1_PR
      NEW li1 ( 16790 14450 ) L1M1_PR ;
    - n3 ( spare_nand Y ) ( u_inv_out A ) + USE SIGNAL
      + ROUTED met1 ( 17710 14790 ) ( 18170 * )
      NEW met2 ( 18170 14790 ) ( * 15470 )
      NEW met3 ( 18170 15470 ) ( 19090 * )
      NEW met2 ( 19090 14110 ) ( * 15470 )
      NEW met1 ( 19090 14110 ) ( 20470 * )
      NEW li1 ( 17710 14790 ) L1M1_PR
      NEW met1 ( 18170 14790 ) via2_3_1600_480_1_5_320_320
      NEW met2 ( 18170 15470 ) via3_4_1600_480_1_4_400_400
      NEW met2 ( 19090 15470 ) via3_4_1600_480_1_4_400_400
      NEW met1 ( 19090 14110 ) M1M2_PR
      NEW li1 ( 20470 14110 ) L1M1_PR ;
END NETS
END DESIGN
