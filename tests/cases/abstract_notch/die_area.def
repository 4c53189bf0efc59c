# Written by tests/cases/abstract_notch/make_case.py from release 1.0's 6_final.def of dwe_top (base revision)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dwe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 224640 ) ( 291600 224640 ) ( 291600 123120 ) ( 449280 123120 ) ( 449280 0 ) ;
END DESIGN
