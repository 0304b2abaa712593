# ============================================================================
# pin_order_no_pins.def
# Deliberate bad input: a DEF without a PINS section
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hbmc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 115128 96120 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
