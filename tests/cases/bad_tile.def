# A tile with planted faults for the floorplan check: utilization far below target,
# pins on the wrong edges and on M6, a signal wire on M6, unbalanced chains, a chain
# ending on a synchronizer's first stage and flip-flops off the chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eps_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 1080 2160 N DO 330 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 1080 2430 FS DO 330 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 1080 2700 N DO 330 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 1080 2970 FS DO 330 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 1080 3240 N DO 330 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 1080 3510 FS DO 330 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 1080 3780 N DO 330 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 1080 4050 FS DO 330 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 1080 4320 N DO 330 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 1080 4590 FS DO 330 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 1080 4860 N DO 330 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 1080 5130 FS DO 330 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 1080 5400 N DO 330 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 1080 5670 FS DO 330 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 1080 5940 N DO 330 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 1080 6210 FS DO 330 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 1080 6480 N DO 330 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 1080 6750 FS DO 330 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 1080 7020 N DO 330 BY 1 STEP 54 0 ;
ROW row_23 asap7sc7p5t 1080 7290 FS DO 330 BY 1 STEP 54 0 ;
ROW row_24 asap7sc7p5t 1080 7560 N DO 330 BY 1 STEP 54 0 ;
ROW row_25 asap7sc7p5t 1080 7830 FS DO 330 BY 1 STEP 54 0 ;
ROW row_26 asap7sc7p5t 1080 8100 N DO 330 BY 1 STEP 54 0 ;
ROW row_27 asap7sc7p5t 1080 8370 FS DO 330 BY 1 STEP 54 0 ;
ROW row_28 asap7sc7p5t 1080 8640 N DO 330 BY 1 STEP 54 0 ;
ROW row_29 asap7sc7p5t 1080 8910 FS DO 330 BY 1 STEP 54 0 ;
ROW row_30 asap7sc7p5t 1080 9180 N DO 330 BY 1 STEP 54 0 ;
ROW row_31 asap7sc7p5t 1080 9450 FS DO 330 BY 1 STEP 54 0 ;
ROW row_32 asap7sc7p5t 1080 9720 N DO 330 BY 1 STEP 54 0 ;
ROW row_33 asap7sc7p5t 1080 9990 FS DO 330 BY 1 STEP 54 0 ;
ROW row_34 asap7sc7p5t 1080 10260 N DO 330 BY 1 STEP 54 0 ;
ROW row_35 asap7sc7p5t 1080 10530 FS DO 330 BY 1 STEP 54 0 ;
ROW row_36 asap7sc7p5t 1080 10800 N DO 330 BY 1 STEP 54 0 ;
ROW row_37 asap7sc7p5t 1080 11070 FS DO 330 BY 1 STEP 54 0 ;
ROW row_38 asap7sc7p5t 1080 11340 N DO 330 BY 1 STEP 54 0 ;
ROW row_39 asap7sc7p5t 1080 11610 FS DO 330 BY 1 STEP 54 0 ;
ROW row_40 asap7sc7p5t 1080 11880 N DO 330 BY 1 STEP 54 0 ;
ROW row_41 asap7sc7p5t 1080 12150 FS DO 330 BY 1 STEP 54 0 ;
ROW row_42 asap7sc7p5t 1080 12420 N DO 330 BY 1 STEP 54 0 ;
ROW row_43 asap7sc7p5t 1080 12690 FS DO 330 BY 1 STEP 54 0 ;
ROW row_44 asap7sc7p5t 1080 12960 N DO 330 BY 1 STEP 54 0 ;
ROW row_45 asap7sc7p5t 1080 13230 FS DO 330 BY 1 STEP 54 0 ;
ROW row_46 asap7sc7p5t 1080 13500 N DO 330 BY 1 STEP 54 0 ;
ROW row_47 asap7sc7p5t 1080 13770 FS DO 330 BY 1 STEP 54 0 ;
ROW row_48 asap7sc7p5t 1080 14040 N DO 330 BY 1 STEP 54 0 ;
ROW row_49 asap7sc7p5t 1080 14310 FS DO 330 BY 1 STEP 54 0 ;
ROW row_50 asap7sc7p5t 1080 14580 N DO 330 BY 1 STEP 54 0 ;
ROW row_51 asap7sc7p5t 1080 14850 FS DO 330 BY 1 STEP 54 0 ;
ROW row_52 asap7sc7p5t 1080 15120 N DO 330 BY 1 STEP 54 0 ;
ROW row_53 asap7sc7p5t 1080 15390 FS DO 330 BY 1 STEP 54 0 ;
ROW row_54 asap7sc7p5t 1080 15660 N DO 330 BY 1 STEP 54 0 ;
ROW row_55 asap7sc7p5t 1080 15930 FS DO 330 BY 1 STEP 54 0 ;
ROW row_56 asap7sc7p5t 1080 16200 N DO 330 BY 1 STEP 54 0 ;
ROW row_57 asap7sc7p5t 1080 16470 FS DO 330 BY 1 STEP 54 0 ;
ROW row_58 asap7sc7p5t 1080 16740 N DO 330 BY 1 STEP 54 0 ;
ROW row_59 asap7sc7p5t 1080 17010 FS DO 330 BY 1 STEP 54 0 ;
ROW row_60 asap7sc7p5t 1080 17280 N DO 330 BY 1 STEP 54 0 ;
ROW row_61 asap7sc7p5t 1080 17550 FS DO 330 BY 1 STEP 54 0 ;
ROW row_62 asap7sc7p5t 1080 17820 N DO 330 BY 1 STEP 54 0 ;
ROW row_63 asap7sc7p5t 1080 18090 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - chain0_0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - chain0_1 SDFHx1_ASAP7_75t_L + PLACED ( 3500 1080 ) N ;
    - chain0_2 SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - chain0_3 SDFHx1_ASAP7_75t_L + PLACED ( 6500 1080 ) N ;
    - chain0_4 SDFHx1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - chain1_0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 3240 ) N ;
    - chain2_0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 5400 ) N ;
    - crossing_source DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 7560 ) N ;
    - sync_first SDFHx1_ASAP7_75t_L + PLACED ( 5000 7560 ) N ;
    - sync_second DFFHQNx1_ASAP7_75t_L + PLACED ( 8000 7560 ) N ;
    - loose DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 7560 ) N ;
END COMPONENTS
PINS 14 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 10000 19916 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 4000 84 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 6000 19916 ) N ;
    - edge_valid + NET edge_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 8000 84 ) N ;
    - dac_lanes[0] + NET dac_lanes[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 84 12 )
        + FIXED ( 84 10000 ) N ;
    - load_valid + NET load_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -84 ) ( 12 84 )
        + FIXED ( 12000 19916 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 2000 19916 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 3000 19916 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 6000 19916 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 7000 19916 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 10000 19916 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 11000 19916 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 14000 19916 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 15000 19916 ) N ;
END PINS
NETS 20 ;
    - clk ( chain0_0 CLK ) ( chain0_1 CLK ) ( chain0_2 CLK ) ( chain0_3 CLK ) ( chain0_4 CLK ) ( chain1_0 CLK ) ( chain2_0 CLK ) ( sync_first CLK ) ( sync_second CLK ) ( loose CLK ) ( PIN clk ) ;
    - scan_en ( chain0_0 SE ) ( chain0_1 SE ) ( chain0_2 SE ) ( chain0_3 SE ) ( chain0_4 SE ) ( chain1_0 SE ) ( chain2_0 SE ) ( sync_first SE ) ( PIN scan_en ) ;
    - ring_clk ( crossing_source CLK ) ( PIN ring_clk ) ;
    - scan_in[0] ( chain0_0 SI ) ( PIN scan_in[0] ) ;
    - chain0_0_q ( chain0_0 QN ) ( chain0_0 D ) ( chain0_1 SI ) ;
    - chain0_1_q ( chain0_1 QN ) ( chain0_1 D ) ( chain0_2 SI ) ;
    - chain0_2_q ( chain0_2 QN ) ( chain0_2 D ) ( chain0_3 SI ) ;
    - chain0_3_q ( chain0_3 QN ) ( chain0_3 D ) ( chain0_4 SI ) ;
    - scan_out[0] ( chain0_4 QN ) ( chain0_4 D ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( chain1_0 SI ) ( PIN scan_in[1] ) ;
    - scan_out[1] ( chain1_0 QN ) ( chain1_0 D ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( chain2_0 SI ) ( PIN scan_in[2] ) ;
    - scan_out[2] ( chain2_0 QN ) ( chain2_0 D ) ( PIN scan_out[2] ) ;
    - crossing_q ( crossing_source QN ) ( crossing_source D ) ( sync_first D ) ;
    - scan_in[3] ( sync_first SI ) ( PIN scan_in[3] ) ;
    - scan_out[3] ( sync_first QN ) ( sync_second D ) ( PIN scan_out[3] ) ;
    - sync_second_q ( sync_second QN ) ( loose D ) ;
    - dac_lanes[0] ( loose QN ) ( PIN dac_lanes[0] ) ;
    - edge_valid ( PIN edge_valid ) ;
    - load_valid ( PIN load_valid )
      + ROUTED M6 ( 12000 19000 ) ( 15000 * ) ;
END NETS
END DESIGN
