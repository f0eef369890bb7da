# ---------------------------------------------------------------------------
# pin_order_no_pins.def: top outline without a PINS section
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 958284 479142 ) ;
COMPONENTS 1 ;
    - u_lane0 scu_lane + FIXED ( 45304 284526 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
