# GDS merge fault: u_missing names a cell that neither the LEFs nor the cell libraries hold, so flow/gds.py must exit non-zero
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_unknown_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
COMPONENTS 2 ;
    - u_known INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_missing INVx1_ASAP7_75t_X + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
