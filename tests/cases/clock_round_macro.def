VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_round_macro ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 80000 ) ;
COMPONENTS 7 ;
    - u_macro fakeram7_256x32 + FIXED ( 20000 0 ) N ;
    - leaf_west BUFx4_ASAP7_75t_L + PLACED ( 15000 30000 ) N ;
    - load_east_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 32000 28000 ) N ;
    - load_east_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 32000 31000 ) N ;
    - leaf_over BUFx4_ASAP7_75t_L + PLACED ( 15000 10000 ) N ;
    - load_over DFFHQNx1_ASAP7_75t_L + PLACED ( 32000 10000 ) N ;
    - load_near DFFHQNx1_ASAP7_75t_L + PLACED ( 16000 60000 ) N ;
END COMPONENTS
NETS 2 ;
    - clk_round ( leaf_west Y ) ( load_east_0 CLK ) ( load_east_1 CLK ) + USE CLOCK
      + ROUTED M5 ( 15000 30000 ) ( * 50000 )
      NEW M4 ( 15000 50000 ) ( 32000 * )
      NEW M5 ( 32000 50000 ) ( * 28000 )
      NEW M4 ( 32000 31000 ) ( 32000 31000 ) ;
    - clk_over ( leaf_over Y ) ( load_over CLK ) ( load_near CLK ) + USE CLOCK
      + ROUTED M6 ( 15000 10000 ) ( 32000 * )
      NEW M5 ( 15000 10000 ) ( * 60000 )
      NEW M4 ( 15000 60000 ) ( 16000 * ) ;
END NETS
END DESIGN
