VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 50000 ) ;
COMPONENTS 7 ;
    - u_monitor aging_monitor + FIXED ( 20000 15000 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 27000 36180 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 50004 11880 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 46008 11880 ) N ;
    - PHY_EDGE_ROW_1_Left TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 48006 11880 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 49014 11880 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
    - match_valid + NET match_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 25000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 15000 10000 ) ( 45000 36000 ) ;
END BLOCKAGES
NETS 3 ;
    - n_count0 ( u_monitor count[0] ) ( u_and B ) + USE SIGNAL
      + ROUTED M5 ( 26972 30948 ) ( * 36400 )
      NEW M4 ( 26972 36400 ) ( 27200 * )
      NEW M3 ( 27200 36400 ) RECT ( -12 -28 12 -15 )
      NEW M3 ( 27200 36400 ) ( * 36450 )
      NEW M4 ( 26972 30948 ) VIA45
      NEW M4 ( 26972 36400 ) VIA45
      NEW M3 ( 27200 36400 ) VIA34
      NEW M2 ( 27200 36450 ) VIA23
      NEW M1 ( 27200 36450 ) VIA12 ;
    - n_inv ( u_inv Y ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 46500 12000 ) ( 50500 * )
      NEW M2 ( 46500 12000 ) RECT ( -20 -9 0 9 )
      NEW M2 ( 50500 12000 ) ( * 12100 )
      NEW M1 ( 46500 12000 ) VIA12
      NEW M1 ( 50500 12100 ) VIA12 ;
    - match_valid ( PIN match_valid ) ( u_and A ) + USE SIGNAL
      + ROUTED M4 ( 42 25000 ) ( 10000 * )
      NEW M5 ( 10000 25000 ) ( * 40000 )
      NEW M6 ( 10000 40000 ) ( 27100 * )
      NEW M6 ( 27100 40000 ) ( * 14000 )
      NEW M4 ( 10000 25000 ) VIA45
      NEW M5 ( 10000 40000 ) VIA56
      NEW M5 ( 27100 40000 ) VIA56 ;
END NETS
END DESIGN
