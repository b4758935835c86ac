VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_ingress.entry[0]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_ingress.entry[1]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - u_ingress.entry[1]$_DFFE_PP__copy DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - u_ingress._0001_ AND2x2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_ingress._0002_ AND2x2_ASAP7_75t_SL + PLACED ( 4320 1350 ) FS ;
    - u_ingress._0003_ INVx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_ingress._0004_ NAND2xp5_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - input1 BUFx4_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - input2 BUFx4_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9180 1350 ) FS ;
END COMPONENTS
END DESIGN
