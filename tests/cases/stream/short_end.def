VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 2000 ) ;
NETS 2 ;
    - short_end
      + ROUTED M2 ( 1000 1017 ) ( 1429 * ) ( 1432 * 0 ) ;
    - short_begin
      + ROUTED M2 ( 3032 1233 0 ) ( 3029 * ) ( 2600 * ) ;
END NETS
END DESIGN
