# A placed block whose cells are mostly SLVT, for the SLVT share check
VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
- u0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u1 INVx1_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
- u2 NAND2xp5_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
- u3 INVx1_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
- tap0 TAPCELL_ASAP7_75t_L + PLACED ( 1944 1080 ) N ;
- fill0 FILLERxp5_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
