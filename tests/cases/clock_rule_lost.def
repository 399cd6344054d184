VERSION 5.8 ;
DESIGN clock_rule_lost ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - root BUFx24_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - branch BUFx12f_ASAP7_75t_L + PLACED ( 40000 0 ) N ;
    - leaf BUFx12f_ASAP7_75t_L + PLACED ( 80000 0 ) N ;
    - flop DFFHQNx1_ASAP7_75t_L + PLACED ( 90000 0 ) N ;
END COMPONENTS
NETS 3 ;
    - ruled_trunk ( branch A ) ( root Y ) + USE CLOCK + NONDEFAULTRULE clock_double
      + ROUTED M5 ( 0 0 ) ( 40000 * )
      NEW M5 TAPER ( 40000 0 ) ( 40100 * ) ;
    - dropped_rule ( leaf A ) ( branch Y ) + USE CLOCK
      + ROUTED M5 ( 40000 0 ) ( 80000 * ) ;
    - tapered_trunk ( leaf A ) ( root Y ) + USE CLOCK + NONDEFAULTRULE clock_double
      + ROUTED M5 TAPER ( 0 0 ) ( 30000 * )
      NEW M5 ( 30000 0 ) ( 31000 * ) ;
END NETS
END DESIGN
