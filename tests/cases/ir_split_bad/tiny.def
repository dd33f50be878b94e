VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 8 ;
    - via12 + RECT M1 ( -100 -9 ) ( 100 9 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -100 -9 ) ( 100 9 ) ;
    - via23 + RECT M2 ( -100 -9 ) ( 100 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT M3 ( -9 -100 ) ( 9 100 ) ;
    - via34 + RECT M3 ( -9 -100 ) ( 9 100 ) + RECT V3 ( -9 -9 ) ( 9 9 ) + RECT M4 ( -100 -12 ) ( 100 12 ) ;
    - via45 + RECT M4 ( -100 -12 ) ( 100 12 ) + RECT V4 ( -12 -12 ) ( 12 12 ) + RECT M5 ( -60 -100 ) ( 60 100 ) ;
    - via56 + RECT M5 ( -60 -100 ) ( 60 100 ) + RECT V5 ( -12 -12 ) ( 12 12 ) + RECT M6 ( -100 -144 ) ( 100 144 ) ;
    - via67 + RECT M6 ( -100 -144 ) ( 100 144 ) + RECT V6 ( -16 -16 ) ( 16 16 ) + RECT M7 ( -100 -136 ) ( 100 136 ) ;
    - via78 + RECT M7 ( -100 -136 ) ( 100 136 ) + RECT V7 ( -16 -16 ) ( 16 16 ) + RECT M8 ( -197 -136 ) ( 197 136 ) ;
    - via89 + RECT M8 ( -197 -136 ) ( 197 136 ) + RECT V8 ( -20 -20 ) ( 20 20 ) + RECT M9 ( -197 -136 ) ( 197 136 ) ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1000 ) ( 10000 1000 )
      NEW M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 )
      NEW M1 0 + SHAPE STRIPE ( 5000 1000 ) via12
      NEW M2 0 + SHAPE STRIPE ( 5000 1000 ) via23
      NEW M3 0 + SHAPE STRIPE ( 5000 1000 ) via34
      NEW M4 0 + SHAPE STRIPE ( 5000 1000 ) via45
      NEW M5 0 + SHAPE STRIPE ( 5000 1000 ) via56
      NEW M6 0 + SHAPE STRIPE ( 5000 1000 ) via67
      NEW M7 0 + SHAPE STRIPE ( 5000 1000 ) via78
      NEW M8 0 + SHAPE STRIPE ( 5000 1000 ) via89 ;
END SPECIALNETS
END DESIGN
