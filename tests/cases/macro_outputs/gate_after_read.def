VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunker_rm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 4 ;
    - macro fakeregfile_64x64 + PLACED ( 20000 5000 ) N ;
    - capture_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - enable_mux AO22x1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - capture_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
END COMPONENTS
NETS 3 ;
    - read_0 ( macro rdata_out[0] ) ( capture_0 D ) ;
    - read_1 ( macro rdata_out[1] ) ( enable_mux A1 ) ;
    - mux_1 ( enable_mux Y ) ( capture_1 D ) ;
END NETS
END DESIGN
