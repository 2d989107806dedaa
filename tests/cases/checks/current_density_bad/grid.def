VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via1_2_6000_440_1_14_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 14  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 30000 0 ) ( 30000 100000 )
      NEW Metal1 0 + SHAPE STRIPE ( 30000 10000 ) via1_2_6000_440_1_14_410_410 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 20000 ) ( 100000 20000 )
      NEW Metal5 2400 + SHAPE STRIPE ( 0 21890 ) ( 100000 21890 ) ;
END SPECIALNETS
END DESIGN
