# Deliberate bad input for scripts/check_spares.py: one cell lies 400 um from
# the only spare group, and the spare inverter's input is left open.
VERSION 5.8 ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
ROW row_0 CoreSite 0 0 N DO 1250 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- spare_000_tie sg13g2_tielo + PLACED ( 10000 0 ) N ;
- spare_000_nand2_1_0 sg13g2_nand2_1 + PLACED ( 12000 0 ) N ;
- spare_000_inv_1_1 sg13g2_inv_1 + PLACED ( 16000 0 ) N ;
- near_cell sg13g2_inv_1 + PLACED ( 60000 0 ) N ;
- far_cell sg13g2_inv_1 + PLACED ( 410000 0 ) N ;
END COMPONENTS
NETS 2 ;
- spare_000_tie ( spare_000_tie L_LO ) ( spare_000_nand2_1_0 A ) ( spare_000_nand2_1_0 B ) ;
- far_net ( near_cell Y ) ( far_cell A ) ;
END NETS
END DESIGN
