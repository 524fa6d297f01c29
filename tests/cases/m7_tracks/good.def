# good.def : probe for scripts/check_m7_tracks.py, written by hand
VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 128 + SHAPE STRIPE ( 320 0 ) ( 320 4000 ) ;
END SPECIALNETS
NETS 1 ;
- good_net ( a Y ) ( b A )
  + ROUTED M6 ( 100 200 ) ( 320 200 ) VIA67
  NEW M7 ( 320 200 ) ( 320 3000 ) ;
END NETS
END DESIGN
