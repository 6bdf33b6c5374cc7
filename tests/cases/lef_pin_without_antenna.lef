VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tpg_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
  PIN link_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.2 LAYER Metal3 ;
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0 10 0.72 10.2 ;
    END
  END link_valid[0]
  PIN link_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 20 0.72 20.2 ;
    END
  END link_valid[1]
  PIN stream_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.5 LAYER Metal3 ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 99.28 10 100 10.2 ;
    END
  END stream_valid[0]
END tpg_top

END LIBRARY
