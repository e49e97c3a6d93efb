VERSION 5.8 ;
DESIGN dcr_engine ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - _093423_ AO21x1_ASAP7_75t_R + PLACED ( 60318 82620 ) FN ;
    - _093441_ AO21x1_ASAP7_75t_R + PLACED ( 57834 85860 ) N ;
END COMPONENTS
END DESIGN
