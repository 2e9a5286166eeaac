# Deliberate bad input for scripts/check_decap.py: a 20 um gap in the row is
# left with plain fill where a decap cell would fit.
VERSION 5.8 ;
DESIGN decap_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
ROW row_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
- cell_a sg13g2_inv_1 + PLACED ( 0 0 ) N ;
- fill_a sg13g2_fill_8 + PLACED ( 1440 0 ) N ;
- fill_b sg13g2_fill_8 + PLACED ( 5280 0 ) N ;
- cell_b sg13g2_decap_8 + PLACED ( 9120 0 ) N ;
END COMPONENTS
END DESIGN
