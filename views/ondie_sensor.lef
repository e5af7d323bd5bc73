VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ondie_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN ondie_sensor 0 0 ;
  SIZE 24.000 BY 18.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.007 0.000 2.025 0.600 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.871 0.000 2.889 0.600 ;
    END
  END enable
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.735 0.000 3.753 0.600 ;
    END
  END start
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.599 0.000 4.617 0.600 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 5.463 0.000 5.481 0.600 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.327 0.000 6.345 0.600 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 7.191 0.000 7.209 0.600 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.055 0.000 8.073 0.600 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.919 0.000 8.937 0.600 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 9.783 0.000 9.801 0.600 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 10.647 0.000 10.665 0.600 ;
    END
  END temp_code[7]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 11.511 0.000 11.529 0.600 ;
    END
  END temp_code[8]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 12.375 0.000 12.393 0.600 ;
    END
  END temp_code[9]
  PIN supply_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 13.239 0.000 13.257 0.600 ;
    END
  END supply_code[0]
  PIN supply_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 14.103 0.000 14.121 0.600 ;
    END
  END supply_code[1]
  PIN supply_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 14.967 0.000 14.985 0.600 ;
    END
  END supply_code[2]
  PIN supply_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 15.831 0.000 15.849 0.600 ;
    END
  END supply_code[3]
  PIN supply_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 16.695 0.000 16.713 0.600 ;
    END
  END supply_code[4]
  PIN supply_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 17.559 0.000 17.577 0.600 ;
    END
  END supply_code[5]
  PIN supply_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 18.423 0.000 18.441 0.600 ;
    END
  END supply_code[6]
  PIN supply_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 19.287 0.000 19.305 0.600 ;
    END
  END supply_code[7]
  PIN supply_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 20.151 0.000 20.169 0.600 ;
    END
  END supply_code[8]
  PIN supply_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 21.015 0.000 21.033 0.600 ;
    END
  END supply_code[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M3 ;
        RECT 0.963 0.000 1.197 1.000 ;
    END
  END VSS
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M3 ;
        RECT 22.779 0.000 23.013 1.000 ;
    END
  END VDD_SNS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M3 ;
      RECT 0.000 1.200 24.000 18.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 18.000 ;
  END
END ondie_sensor

END LIBRARY
