# spare_1 belongs beside cand_valid_q and was moved to the south-west corner
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100008 ) ;
COMPONENTS 12 ;
    - op_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 10044 10260 ) N ;
    - cand_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 80028 80190 ) FS ;
    - u_hit_and AO22x1_ASAP7_75t_R + PLACED ( 14040 10260 ) N ;
    - u_valid_inv INVx1_ASAP7_75t_R + PLACED ( 78030 80190 ) FS ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 12042 11070 ) N ;
    - spare_0_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 12474 11070 ) N ;
    - spare_0_invx1_1 INVx1_ASAP7_75t_R + PLACED ( 13014 11070 ) N ;
    - spare_0_sdfhx1_2 SDFHx1_ASAP7_75t_R + PLACED ( 12042 11340 ) FS ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 16038 12150 ) N ;
    - spare_1_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 16470 12150 ) N ;
    - spare_1_invx1_1 INVx1_ASAP7_75t_R + PLACED ( 17010 12150 ) N ;
    - spare_1_sdfhx1_2 SDFHx1_ASAP7_75t_R + PLACED ( 16038 12420 ) FS ;
END COMPONENTS
END DESIGN
