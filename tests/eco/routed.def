# Stand-in for the router's DEF of the self-test case: the new wiring of the changed nets, drawn by hand
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20520 1350 ) ;
VIAS 2 ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA12_1_2_36_36 + RECT M1 ( -9 -29 ) ( 9 29 ) + RECT M2 ( -14 -27 ) ( 14 27 ) + RECT V1 ( -9 -27 ) ( 9 -9 ) + RECT V1 ( -9 9 ) ( 9 27 ) ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 12 ;
    - _001_ ( spare_a0_oai22_0 A2 ) ( _011_ A ) + USE SIGNAL
      + ROUTED M2 ( 3861 783 ) ( 16425 * )
      NEW M3 ( 16425 783 ) ( * 909 )
      NEW M2 ( 16425 783 ) VIA23
      NEW M2 ( 16425 909 ) VIA23
      NEW M1 ( 3861 783 ) VIA12
      NEW M1 ( 16425 909 ) VIA12 ;
    - _002_ ( spare_a0_oai22_0 B1 ) ( _013_ A ) + USE SIGNAL
      + ROUTED M2 ( 5985 747 ) ( 6021 * )
      NEW M3 ( 6021 747 ) ( * 1125 )
      NEW M2 ( 6021 1125 ) ( 16533 * )
      NEW M3 ( 16533 945 ) ( * 1125 )
      NEW M2 ( 6021 747 ) VIA23
      NEW M2 ( 6021 1125 ) VIA23
      NEW M2 ( 16533 1125 ) VIA23
      NEW M2 ( 16533 945 ) VIA23
      NEW M1 ( 5985 747 ) VIA12
      NEW M1 ( 16533 945 ) VIA12 ;
    - _003_ ( spare_a0_oai22_0 B2 ) ( spare_a0_or2_0 A ) ( _012_ A ) + USE SIGNAL
      + ROUTED M2 ( 9315 747 ) ( 9387 * )
      NEW M3 ( 9387 747 ) ( * 1197 )
      NEW M2 ( 9387 1197 ) ( 16641 * )
      NEW M3 ( 14904 945 ) ( * 1197 )
      NEW M3 ( 16641 945 ) ( * 1197 )
      NEW M2 ( 9387 747 ) VIA23
      NEW M2 ( 9387 1197 ) VIA23
      NEW M2 ( 14904 1197 ) VIA23
      NEW M2 ( 14904 945 ) VIA23
      NEW M2 ( 16641 1197 ) VIA23
      NEW M2 ( 16641 945 ) VIA23
      NEW M1 ( 9315 747 ) VIA12
      NEW M1 ( 14904 945 ) VIA12
      NEW M1 ( 16641 945 ) VIA12 ;
    - _008_ ( _013_ Y ) + USE SIGNAL ;
    - eco_net_0 ( spare_a0_inv_0 Y ) ( spare_a0_oai22_0 A1 ) + USE SIGNAL
      + ROUTED M2 ( 15336 909 ) ( 16317 * )
      NEW M1 ( 15336 909 ) VIA12
      NEW M1 ( 16317 909 ) VIA12 ;
    - eco_net_1 ( spare_a0_oai22_0 Y ) ( u_regs.status_q$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 6777 837 ) ( 16749 * )
      NEW M3 ( 6777 405 ) ( * 837 )
      NEW M2 ( 6723 405 ) ( 6777 * )
      NEW M2 ( 6777 837 ) VIA23
      NEW M2 ( 6777 405 ) VIA23
      NEW M1 ( 16749 837 ) VIA12
      NEW M1 ( 6723 405 ) VIA12 ;
    - eco_net_2 ( spare_a0_inv_2 Y ) ( spare_a0_or2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 15057 1269 ) ( 15336 * )
      NEW M3 ( 15057 981 ) ( * 1269 )
      NEW M2 ( 15012 981 ) ( 15057 * )
      NEW M2 ( 15057 1269 ) VIA23
      NEW M2 ( 15057 981 ) VIA23
      NEW M1 ( 15336 1269 ) VIA12
      NEW M1 ( 15012 981 ) VIA12 ;
    - eco_net_3 ( spare_a0_nand2_0 B ) ( spare_a0_or2_0 Y ) + USE SIGNAL
      + ROUTED M2 ( 13122 1053 ) ( 15120 * )
      NEW M1 ( 13122 1053 ) VIA12
      NEW M1 ( 15120 1053 ) VIA12 ;
    - eco_net_4 ( spare_a0_dff_0 D ) ( spare_a0_nand2_0 Y ) + USE SIGNAL
      + ROUTED M2 ( 10400 909 ) ( 13230 * )
      NEW M1 ( 10400 909 ) VIA12_1_2_36_36
      NEW M1 ( 13230 909 ) VIA12 ;
    - net5 ( spare_a0_inv_2 A ) ( _012_ B ) + USE SIGNAL
      + ROUTED M2 ( 9531 711 ) ( 9603 * )
      NEW M3 ( 9603 711 ) ( * 1233 )
      NEW M2 ( 9603 1233 ) ( 15282 * )
      NEW M2 ( 9603 711 ) VIA23
      NEW M2 ( 9603 1233 ) VIA23
      NEW M1 ( 9531 711 ) VIA12
      NEW M1 ( 15282 1233 ) VIA12 ;
    - scan_chain_0_spare_a0_dff_0 ( spare_a0_inv_0 A ) ( spare_a0_nand2_0 A ) ( spare_a0_dff_1 SI ) + USE SIGNAL
      + ROUTED M2 ( 11718 873 ) ( 15282 * )
      NEW M1 ( 11718 873 ) VIA12
      NEW M1 ( 13014 873 ) VIA12
      NEW M1 ( 15282 873 ) VIA12 ;
    - spare_a0_low ( spare_a0_tielo_0 L ) ( spare_a0_dff_1 D ) ( spare_a0_dff_2 D ) ( spare_a0_dff_3 D ) ( spare_a0_nand2_1 A ) ( spare_a0_nand2_1 B ) ( spare_a0_nand2_2 A ) ( spare_a0_nand2_2 B ) ( spare_a0_nand2_3 A ) ( spare_a0_nand2_3 B ) ( spare_a0_nor2_0 A ) ( spare_a0_nor2_0 B ) ( spare_a0_nor2_1 A ) ( spare_a0_nor2_1 B ) ( spare_a0_nor2_2 A ) ( spare_a0_nor2_2 B ) ( spare_a0_nor2_3 A ) ( spare_a0_nor2_3 B ) ( spare_a0_and2_0 A ) ( spare_a0_and2_0 B ) ( spare_a0_and2_1 A ) ( spare_a0_and2_1 B ) ( spare_a0_or2_1 A ) ( spare_a0_or2_1 B ) ( spare_a0_inv_1 A ) ( spare_a0_inv_3 A ) ( spare_a0_aoi22_0 A1 ) ( spare_a0_aoi22_0 A2 ) ( spare_a0_aoi22_0 B1 ) ( spare_a0_aoi22_0 B2 ) ( spare_a0_aoi22_1 A1 ) ( spare_a0_aoi22_1 A2 ) ( spare_a0_aoi22_1 B1 ) ( spare_a0_aoi22_1 B2 ) ( spare_a0_oai22_1 A1 ) ( spare_a0_oai22_1 A2 ) ( spare_a0_oai22_1 B1 ) ( spare_a0_oai22_1 B2 ) ( spare_a0_ao22_0 A1 ) ( spare_a0_ao22_0 A2 ) ( spare_a0_ao22_0 B1 ) ( spare_a0_ao22_0 B2 ) ( spare_a0_ao22_1 A1 ) ( spare_a0_ao22_1 A2 ) ( spare_a0_ao22_1 B1 ) ( spare_a0_ao22_1 B2 ) ( spare_a0_ao22_2 A1 ) ( spare_a0_ao22_2 A2 ) ( spare_a0_ao22_2 B1 ) ( spare_a0_ao22_2 B2 ) ( spare_a0_ao22_3 A1 ) ( spare_a0_ao22_3 A2 ) ( spare_a0_ao22_3 B1 ) ( spare_a0_ao22_3 B2 ) ( spare_a0_xor2_0 A ) ( spare_a0_xor2_0 B ) ( spare_a0_xor2_1 A ) ( spare_a0_xor2_1 B ) ( spare_a0_buf2_0 A ) ( spare_a0_buf2_1 A ) ( spare_a0_buf4_0 A ) ( spare_a0_buf4_1 A ) + USE SIGNAL
      + ROUTED M2 ( 9801 1017 ) ( 19035 * )
      NEW M2 ( 10233 1161 ) ( 19035 * )
      NEW M3 ( 10341 1017 ) ( * 1161 )
      NEW M2 ( 10341 1017 ) VIA23
      NEW M2 ( 10341 1161 ) VIA23
      NEW M1 ( 9801 1017 ) VIA12
      NEW M1 ( 11637 1017 ) VIA12
      NEW M1 ( 13419 1017 ) VIA12
      NEW M1 ( 13797 1017 ) VIA12
      NEW M1 ( 14175 1017 ) VIA12
      NEW M1 ( 14553 1017 ) VIA12
      NEW M1 ( 15525 1017 ) VIA12
      NEW M1 ( 15741 1017 ) VIA12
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
      NEW M1 ( 15525 1161 ) VIA12
      NEW M1 ( 15741 1161 ) VIA12
      NEW M1 ( 16335 1161 ) VIA12
      NEW M1 ( 16929 1161 ) VIA12
      NEW M1 ( 17469 1161 ) VIA12
      NEW M1 ( 18009 1161 ) VIA12
      NEW M1 ( 18711 1161 ) VIA12
      NEW M1 ( 19035 1161 ) VIA12 ;
END NETS
END DESIGN
