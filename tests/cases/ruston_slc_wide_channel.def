VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ruston_slc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 545400 272700 ) ;
COMPONENTS 8 ;
    - u_line0 slc_line + FIXED ( 12000 2160 ) N ;
    - u_line1 slc_line + FIXED ( 12000 67716 ) FS ;
    - u_line2 slc_line + FIXED ( 12000 133200 ) N ;
    - u_line3 slc_line + FIXED ( 12000 198756 ) FS ;
    - u_line4 slc_line + FIXED ( 280200 2160 ) N ;
    - u_line5 slc_line + FIXED ( 277680 67716 ) FS ;
    - u_line6 slc_line + FIXED ( 277680 133200 ) N ;
    - u_line7 slc_line + FIXED ( 277680 198756 ) FS ;
END COMPONENTS
END DESIGN
