VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO views_no_antenna
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN views_no_antenna 0 0 ;
  SIZE 40 BY 20 ;
  PIN hit_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.42 LAYER Metal2 ;
    ANTENNADIFFAREA 0.61 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.22 ;
    PORT
      LAYER Metal2 ;
        RECT 0 9.5 0.2 9.7 ;
    END
  END hit_in
  PIN hit_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 39.8 9.5 40 9.7 ;
    END
  END hit_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 10 0 12 20 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 20 0 22 20 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 1 1 39 19 ;
  END
END views_no_antenna

END LIBRARY
