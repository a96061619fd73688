# Outline of a two-flop block for scripts/check_views.py
VERSION 5.8 ;
DESIGN views_tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;
END DESIGN
