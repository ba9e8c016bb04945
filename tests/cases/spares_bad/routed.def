VERSION 5.8 ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 109080 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 30 ;
- spare_core00_nand NAND2x1_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
- spare_core00_nor NOR2x1_ASAP7_75t_R + PLACED ( 2324 540 ) N ;
- spare_core00_inv INVx1_ASAP7_75t_R + PLACED ( 2648 540 ) N ;
- spare_core00_buf BUFx2_ASAP7_75t_R + PLACED ( 2810 540 ) N ;
- spare_core00_ao21 AO21x1_ASAP7_75t_R + PLACED ( 3080 540 ) N ;
- spare_core00_hold HB1xp67_ASAP7_75t_R + PLACED ( 3404 540 ) N ;
- spare_core00_xor XOR2x1_ASAP7_75t_R + PLACED ( 2000 810 ) FS ;
- spare_core00_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2648 810 ) FS ;
- spare_core00_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 3728 810 ) FS ;
- spare_core00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 3890 810 ) FS ;
- spare_core01_nand NAND2x1_ASAP7_75t_R + PLACED ( 40000 540 ) N ;
- spare_core01_nor NOR2x1_ASAP7_75t_R + PLACED ( 40324 540 ) N ;
- spare_core01_inv INVx1_ASAP7_75t_R + PLACED ( 40648 540 ) N ;
- spare_core01_buf BUFx2_ASAP7_75t_R + PLACED ( 40810 540 ) N ;
- spare_core01_ao21 AO21x1_ASAP7_75t_R + PLACED ( 41080 540 ) N ;
- spare_core01_hold BUFx2_ASAP7_75t_R + PLACED ( 41404 540 ) N ;
- spare_core01_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 40648 810 ) FS ;
- spare_core01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 41728 810 ) FS ;
- spare_core01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 41890 810 ) FS ;
- spare_core02_nand NAND2x1_ASAP7_75t_R + PLACED ( 20000 540 ) N ;
- spare_core02_nor NOR2x1_ASAP7_75t_R + PLACED ( 20324 540 ) N ;
- spare_core02_inv INVx1_ASAP7_75t_R + PLACED ( 20648 540 ) N ;
- spare_core02_buf BUFx2_ASAP7_75t_R + PLACED ( 20810 540 ) N ;
- spare_core02_ao21 AO21x1_ASAP7_75t_R + PLACED ( 21080 540 ) N ;
- spare_core02_xor XOR2x1_ASAP7_75t_R + PLACED ( 20000 810 ) FS ;
- spare_core02_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 20648 810 ) FS ;
- spare_core02_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 21728 810 ) FS ;
- spare_core02_tielo TIELOx1_ASAP7_75t_R + PLACED ( 21890 810 ) FS ;
- u_logic_near NAND2x1_ASAP7_75t_R + PLACED ( 10000 540 ) N ;
- u_logic_far NAND2x1_ASAP7_75t_R + PLACED ( 100000 540 ) N ;
END COMPONENTS
NETS 1 ;
- clk ( spare_core00_flop CLK ) ( spare_core02_flop CLK ) ;
END NETS
END DESIGN
