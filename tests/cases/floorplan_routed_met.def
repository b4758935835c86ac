VERSION 5.8 ;
DESIGN rxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 78462 93690 ) ;
ROW ROW_0 asap7sc7p5t 1080 1350 FS DO 1413 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1620 N DO 1413 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 1080 92070 FS DO 1413 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_planted.u_ram_0.g_macro.u_macro rxe_sp_256x64 + FIXED ( 1080 1350 ) N + HALO 2000 2000 2000 2000 ;
    - u_planted.u_ram_1.g_macro.u_macro rxe_sp_256x64 + FIXED ( 17820 1350 ) N + HALO 2000 2000 2000 2000 ;
    - u_planted.u_ram_2.g_macro.u_macro rxe_sp_256x64 + FIXED ( 34560 1350 ) N + HALO 2000 2000 2000 2000 ;
    - u_planted.u_ram_3.g_macro.u_macro rxe_sp_256x64 + FIXED ( 1080 44550 ) N + HALO 2000 2000 2000 2000 ;
    - u_planted.u_ram_4.g_macro.u_macro rxe_sp_256x64 + FIXED ( 17820 44550 ) N + HALO 2000 2000 2000 2000 ;
    - u_planted.u_ram_5.g_macro.u_macro rxe_sp_256x64 + FIXED ( 34560 44550 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS
END DESIGN
