VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sc_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 0 1620 N DO 200 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 0 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 0 2160 N DO 200 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 0 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 0 2700 N DO 200 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 0 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 0 3240 N DO 200 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 0 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 0 3780 N DO 200 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 0 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 0 4320 N DO 200 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 0 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 0 4860 N DO 200 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 0 5130 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 0 4320 ) N ;
    - u_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 1404 4320 ) N ;
    - u_cell2 SDFHx1_ASAP7_75t_R + PLACED ( 2808 4320 ) N ;
    - u_cell3 SDFHx1_ASAP7_75t_R + PLACED ( 4212 4320 ) N ;
END COMPONENTS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 0 0 ) ( 5400 2700 ) ;
    - PLACEMENT RECT ( 2700 0 ) ( 8100 2700 ) ;
    - PLACEMENT RECT ( 8100 4050 ) ( 12000 5400 ) ;
END BLOCKAGES
END DESIGN
