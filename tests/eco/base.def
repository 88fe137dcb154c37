VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20520 1350 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 380 BY 1 STEP 54 0 ;
VIAS 1 ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 55 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - clkbuf_1_0__f_clk BUFx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - clkbuf_1_1__f_clk BUFx2_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
    - output3 BUFx2_ASAP7_75t_R + PLACED ( 12960 0 ) N ;
    - output4 BUFx2_ASAP7_75t_R + PLACED ( 14040 0 ) N ;
    - u_regs.event_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - u_regs.count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - u_regs.count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4860 270 ) FS ;
    - u_regs.status_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 270 ) FS ;
    - _010_ XOR2x1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - _011_ NOR2x1_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - _013_ NOR2x1_ASAP7_75t_R + PLACED ( 5940 540 ) N ;
    - _014_ INVx1_ASAP7_75t_R + PLACED ( 7020 540 ) N ;
    - split5 BUFx2_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
    - _012_ XNOR2x1_ASAP7_75t_R + PLACED ( 9180 540 ) N ;
    - spare_a0_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 9720 810 ) FS ;
    - spare_a0_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 9936 810 ) FS ;
    - spare_a0_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 10152 810 ) FS ;
    - spare_a0_dff_1 SDFHx1_ASAP7_75t_R + PLACED ( 11556 810 ) FS ;
    - spare_a0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 12960 810 ) FS ;
    - spare_a0_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 13338 810 ) FS ;
    - spare_a0_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 13716 810 ) FS ;
    - spare_a0_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 14094 810 ) FS ;
    - spare_a0_and2_0 AND2x2_ASAP7_75t_R + PLACED ( 14472 810 ) FS ;
    - spare_a0_or2_0 OR2x2_ASAP7_75t_R + PLACED ( 14850 810 ) FS ;
    - spare_a0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 15228 810 ) FS ;
    - spare_a0_inv_1 INVx1_ASAP7_75t_R + PLACED ( 15444 810 ) FS ;
    - spare_a0_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 15660 810 ) FS ;
    - spare_a0_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 16254 810 ) FS ;
    - spare_a0_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 16848 810 ) FS ;
    - spare_a0_ao22_1 AO22x1_ASAP7_75t_R + PLACED ( 17388 810 ) FS ;
    - spare_a0_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 17928 810 ) FS ;
    - spare_a0_buf2_0 BUFx2_ASAP7_75t_R + PLACED ( 18630 810 ) FS ;
    - spare_a0_buf4_0 BUFx4_ASAP7_75t_R + PLACED ( 18954 810 ) FS ;
    - spare_a0_tielo_1 TIELOx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - spare_a0_tiehi_1 TIEHIx1_ASAP7_75t_R + PLACED ( 9936 1080 ) N ;
    - spare_a0_dff_2 SDFHx1_ASAP7_75t_R + PLACED ( 10152 1080 ) N ;
    - spare_a0_dff_3 SDFHx1_ASAP7_75t_R + PLACED ( 11556 1080 ) N ;
    - spare_a0_nand2_2 NAND2x1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - spare_a0_nand2_3 NAND2x1_ASAP7_75t_R + PLACED ( 13338 1080 ) N ;
    - spare_a0_nor2_2 NOR2x1_ASAP7_75t_R + PLACED ( 13716 1080 ) N ;
    - spare_a0_nor2_3 NOR2x1_ASAP7_75t_R + PLACED ( 14094 1080 ) N ;
    - spare_a0_and2_1 AND2x2_ASAP7_75t_R + PLACED ( 14472 1080 ) N ;
    - spare_a0_or2_1 OR2x2_ASAP7_75t_R + PLACED ( 14850 1080 ) N ;
    - spare_a0_inv_2 INVx1_ASAP7_75t_R + PLACED ( 15228 1080 ) N ;
    - spare_a0_inv_3 INVx1_ASAP7_75t_R + PLACED ( 15444 1080 ) N ;
    - spare_a0_aoi22_1 AOI22x1_ASAP7_75t_R + PLACED ( 15660 1080 ) N ;
    - spare_a0_oai22_1 OAI22x1_ASAP7_75t_R + PLACED ( 16254 1080 ) N ;
    - spare_a0_ao22_2 AO22x1_ASAP7_75t_R + PLACED ( 16848 1080 ) N ;
    - spare_a0_ao22_3 AO22x1_ASAP7_75t_R + PLACED ( 17388 1080 ) N ;
    - spare_a0_xor2_1 XOR2x1_ASAP7_75t_R + PLACED ( 17928 1080 ) N ;
    - spare_a0_buf2_1 BUFx2_ASAP7_75t_R + PLACED ( 18630 1080 ) N ;
    - spare_a0_buf4_1 BUFx4_ASAP7_75t_R + PLACED ( 18954 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -70 ) ( 12 70 )
        + PLACED ( 4392 70 ) N ;
    - event_in + NET event_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -70 ) ( 12 70 )
        + PLACED ( 600 70 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -70 ) ( 12 70 )
        + PLACED ( 1128 70 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -70 ) ( 12 70 )
        + PLACED ( 1680 70 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -70 ) ( 12 70 )
        + PLACED ( 14208 70 ) N ;
    - status_out + NET status_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -70 ) ( 12 70 )
        + PLACED ( 13128 70 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 20520 270 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 20520 810 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 20520 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20520 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 20520 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 20520 1080 ) ;
END SPECIALNETS
NETS 26 ;
    - _001_ ( u_regs.event_q$_DFF_P_ QN ) ( u_regs.count_q\[0\]$_DFF_P_ SI ) ( _010_ A ) ( _011_ A ) + USE SIGNAL
      + ROUTED M2 ( 2781 441 ) ( 3381 * )
      NEW M3 ( 2817 441 ) ( * 675 )
      NEW M2 ( 2259 675 ) ( 3861 * )
      NEW M2 ( 2817 441 ) VIA23
      NEW M2 ( 2817 675 ) VIA23
      NEW M1 ( 2781 441 ) VIA12
      NEW M1 ( 3381 441 ) VIA12
      NEW M1 ( 2259 675 ) VIA12
      NEW M1 ( 3861 675 ) VIA12 ;
    - _002_ ( u_regs.count_q\[0\]$_DFF_P_ QN ) ( u_regs.count_q\[1\]$_DFF_P_ SI ) ( _010_ B ) ( _011_ B ) ( _013_ A ) + USE SIGNAL
      + ROUTED M2 ( 4401 369 ) ( 5001 * )
      NEW M3 ( 4437 369 ) ( * 711 )
      NEW M2 ( 2403 711 ) ( 4437 * )
      NEW M4 ( 4437 567 ) ( 5985 * )
      NEW M3 ( 5985 567 ) ( * 639 )
      NEW M2 ( 4437 369 ) VIA23
      NEW M2 ( 4437 711 ) VIA23
      NEW M3 ( 4437 567 ) VIA34_1_2_58_52
      NEW M3 ( 5985 567 ) VIA34_1_2_58_52
      NEW M2 ( 5985 639 ) VIA23
      NEW M1 ( 4401 369 ) VIA12
      NEW M1 ( 5001 369 ) VIA12
      NEW M1 ( 2403 711 ) VIA12
      NEW M1 ( 3969 711 ) VIA12
      NEW M1 ( 5985 639 ) VIA12 ;
    - _003_ ( u_regs.count_q\[1\]$_DFF_P_ QN ) ( u_regs.status_q$_DFF_P_ SI ) ( _012_ A ) ( _013_ B ) + USE SIGNAL
      + ROUTED M2 ( 6021 441 ) ( 7047 * )
      NEW M3 ( 6093 441 ) ( * 639 )
      NEW M2 ( 6093 639 ) ( 9315 * )
      NEW M2 ( 6093 441 ) VIA23
      NEW M2 ( 6093 639 ) VIA23
      NEW M1 ( 6021 441 ) VIA12
      NEW M1 ( 7047 441 ) VIA12
      NEW M1 ( 6093 639 ) VIA12
      NEW M1 ( 9315 639 ) VIA12 ;
    - _004_ ( u_regs.status_q$_DFF_P_ QN ) ( _014_ A ) ( spare_a0_dff_0 SI ) + USE SIGNAL ;
    - _005_ ( _010_ Y ) ( u_regs.count_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _006_ ( _011_ Y ) ( split5 A ) + USE SIGNAL
      + ROUTED M2 ( 3969 603 ) ( 8721 * )
      NEW M1 ( 3969 603 ) VIA12
      NEW M1 ( 8721 603 ) VIA12 ;
    - _007_ ( _012_ Y ) ( u_regs.count_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _008_ ( _013_ Y ) ( u_regs.status_q$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 6156 675 ) ( 6201 * )
      NEW M3 ( 6201 603 ) ( * 675 )
      NEW M4 ( 6201 603 ) ( 6687 * )
      NEW M3 ( 6687 405 ) ( * 603 )
      NEW M2 ( 6687 405 ) ( 6723 * )
      NEW M1 ( 6156 675 ) VIA12
      NEW M2 ( 6201 675 ) VIA23
      NEW M3 ( 6201 603 ) VIA34_1_2_58_52
      NEW M3 ( 6687 603 ) VIA34_1_2_58_52
      NEW M2 ( 6687 405 ) VIA23
      NEW M1 ( 6723 405 ) VIA12 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0__f_clk A ) ( clkbuf_1_1__f_clk A ) + USE CLOCK ;
    - clknet_1_0__leaf_clk ( clkbuf_1_0__f_clk Y ) ( u_regs.event_q$_DFF_P_ CLK ) ( u_regs.count_q\[0\]$_DFF_P_ CLK ) ( u_regs.count_q\[1\]$_DFF_P_ CLK ) ( u_regs.status_q$_DFF_P_ CLK ) + USE CLOCK ;
    - clknet_1_1__leaf_clk ( clkbuf_1_1__f_clk Y ) ( spare_a0_dff_0 CLK ) ( spare_a0_dff_1 CLK ) ( spare_a0_dff_2 CLK ) ( spare_a0_dff_3 CLK ) + USE CLOCK ;
    - event_in ( PIN event_in ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_regs.event_q$_DFF_P_ D ) + USE SIGNAL ;
    - net2 ( input2 Y ) ( u_regs.event_q$_DFF_P_ SE ) ( u_regs.count_q\[0\]$_DFF_P_ SE ) ( u_regs.count_q\[1\]$_DFF_P_ SE ) ( u_regs.status_q$_DFF_P_ SE ) ( spare_a0_dff_0 SE ) ( spare_a0_dff_1 SE ) ( spare_a0_dff_2 SE ) ( spare_a0_dff_3 SE ) + USE SIGNAL ;
    - net3 ( _014_ Y ) ( output3 A ) + USE SIGNAL ;
    - net4 ( spare_a0_dff_3 QN ) ( output4 A ) + USE SIGNAL ;
    - net5 ( split5 Y ) ( _012_ B ) + USE SIGNAL
      + ROUTED M2 ( 8856 567 ) ( 9531 * )
      NEW M1 ( 8856 567 ) VIA12
      NEW M1 ( 9531 567 ) VIA12 ;
    - scan_chain_0_spare_a0_dff_0 ( spare_a0_dff_0 QN ) ( spare_a0_dff_1 SI ) + USE SIGNAL
      + ROUTED M2 ( 11421 981 ) ( 11718 * )
      NEW M1 ( 11421 981 ) VIA12
      NEW M1 ( 11718 981 ) VIA12 ;
    - scan_chain_0_spare_a0_dff_1 ( spare_a0_dff_1 QN ) ( spare_a0_dff_2 SI ) + USE SIGNAL ;
    - scan_chain_0_spare_a0_dff_2 ( spare_a0_dff_2 QN ) ( spare_a0_dff_3 SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( input2 A ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_regs.event_q$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( output4 Y ) + USE SIGNAL ;
    - spare_a0_low ( spare_a0_tielo_0 L ) ( spare_a0_dff_0 D ) ( spare_a0_dff_1 D ) ( spare_a0_dff_2 D ) ( spare_a0_dff_3 D ) ( spare_a0_nand2_0 A ) ( spare_a0_nand2_0 B ) ( spare_a0_nand2_1 A ) ( spare_a0_nand2_1 B ) ( spare_a0_nand2_2 A ) ( spare_a0_nand2_2 B ) ( spare_a0_nand2_3 A ) ( spare_a0_nand2_3 B ) ( spare_a0_nor2_0 A ) ( spare_a0_nor2_0 B ) ( spare_a0_nor2_1 A ) ( spare_a0_nor2_1 B ) ( spare_a0_nor2_2 A ) ( spare_a0_nor2_2 B ) ( spare_a0_nor2_3 A ) ( spare_a0_nor2_3 B ) ( spare_a0_and2_0 A ) ( spare_a0_and2_0 B ) ( spare_a0_and2_1 A ) ( spare_a0_and2_1 B ) ( spare_a0_or2_0 A ) ( spare_a0_or2_0 B ) ( spare_a0_or2_1 A ) ( spare_a0_or2_1 B ) ( spare_a0_inv_0 A ) ( spare_a0_inv_1 A ) ( spare_a0_inv_2 A ) ( spare_a0_inv_3 A ) ( spare_a0_aoi22_0 A1 ) ( spare_a0_aoi22_0 A2 ) ( spare_a0_aoi22_0 B1 ) ( spare_a0_aoi22_0 B2 ) ( spare_a0_aoi22_1 A1 ) ( spare_a0_aoi22_1 A2 ) ( spare_a0_aoi22_1 B1 ) ( spare_a0_aoi22_1 B2 ) ( spare_a0_oai22_0 A1 ) ( spare_a0_oai22_0 A2 ) ( spare_a0_oai22_0 B1 ) ( spare_a0_oai22_0 B2 ) ( spare_a0_oai22_1 A1 ) ( spare_a0_oai22_1 A2 ) ( spare_a0_oai22_1 B1 ) ( spare_a0_oai22_1 B2 ) ( spare_a0_ao22_0 A1 ) ( spare_a0_ao22_0 A2 ) ( spare_a0_ao22_0 B1 ) ( spare_a0_ao22_0 B2 ) ( spare_a0_ao22_1 A1 ) ( spare_a0_ao22_1 A2 ) ( spare_a0_ao22_1 B1 ) ( spare_a0_ao22_1 B2 ) ( spare_a0_ao22_2 A1 ) ( spare_a0_ao22_2 A2 ) ( spare_a0_ao22_2 B1 ) ( spare_a0_ao22_2 B2 ) ( spare_a0_ao22_3 A1 ) ( spare_a0_ao22_3 A2 ) ( spare_a0_ao22_3 B1 ) ( spare_a0_ao22_3 B2 ) ( spare_a0_xor2_0 A ) ( spare_a0_xor2_0 B ) ( spare_a0_xor2_1 A ) ( spare_a0_xor2_1 B ) ( spare_a0_buf2_0 A ) ( spare_a0_buf2_1 A ) ( spare_a0_buf4_0 A ) ( spare_a0_buf4_1 A ) + USE SIGNAL
      + ROUTED M2 ( 9801 1017 ) ( 19035 * )
      NEW M2 ( 10233 1161 ) ( 19035 * )
      NEW M3 ( 10305 1017 ) ( * 1161 )
      NEW M2 ( 10305 1017 ) VIA23
      NEW M2 ( 10305 1161 ) VIA23
      NEW M1 ( 9801 1017 ) VIA12
      NEW M1 ( 10233 1017 ) VIA12
      NEW M1 ( 11637 1017 ) VIA12
      NEW M1 ( 13041 1017 ) VIA12
      NEW M1 ( 13419 1017 ) VIA12
      NEW M1 ( 13797 1017 ) VIA12
      NEW M1 ( 14175 1017 ) VIA12
      NEW M1 ( 14553 1017 ) VIA12
      NEW M1 ( 14931 1017 ) VIA12
      NEW M1 ( 15309 1017 ) VIA12
      NEW M1 ( 15525 1017 ) VIA12
      NEW M1 ( 15741 1017 ) VIA12
      NEW M1 ( 16335 1017 ) VIA12
      NEW M1 ( 16929 1017 ) VIA12
      NEW M1 ( 17469 1017 ) VIA12
      NEW M1 ( 18009 1017 ) VIA12
      NEW M1 ( 18711 1017 ) VIA12
      NEW M1 ( 19035 1017 ) VIA12
      NEW M1 ( 10233 1161 ) VIA12
      NEW M1 ( 11637 1161 ) VIA12
      NEW M1 ( 13041 1161 ) VIA12
      NEW M1 ( 13419 1161 ) VIA12
      NEW M1 ( 13797 1161 ) VIA12
      NEW M1 ( 14175 1161 ) VIA12
      NEW M1 ( 14553 1161 ) VIA12
      NEW M1 ( 14931 1161 ) VIA12
      NEW M1 ( 15309 1161 ) VIA12
      NEW M1 ( 15525 1161 ) VIA12
      NEW M1 ( 15741 1161 ) VIA12
      NEW M1 ( 16335 1161 ) VIA12
      NEW M1 ( 16929 1161 ) VIA12
      NEW M1 ( 17469 1161 ) VIA12
      NEW M1 ( 18009 1161 ) VIA12
      NEW M1 ( 18711 1161 ) VIA12
      NEW M1 ( 19035 1161 ) VIA12 ;
    - status_out ( PIN status_out ) ( output3 Y ) + USE SIGNAL ;
END NETS
END DESIGN
