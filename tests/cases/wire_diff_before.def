# wire_diff_before.def    a database's nets before an ECO route (wire_diff cases)
VERSION 5.8 ;
DESIGN wire_diff_case ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
NETS 4 ;
    - kept ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 0 ) ( 900 * ) ;
    - taken_up ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 0 ) ( 1900 * ) ;
    - eco_net ( u5 Y ) ( u6 A ) + USE SIGNAL ;
    - clock_ndr ( u7 Y ) ( u8 A ) + USE CLOCK + NONDEFAULTRULE NDR_2W
      + ROUTED M2 TAPER ( 0 500 ) ( 100 * )
      NEW M2 ( 100 500 ) ( 900 * )
      NEW M1 TAPER ( 0 500 ) VIA12 ;
END NETS
END DESIGN
