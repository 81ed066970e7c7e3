VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_temp_sensor
  CLASS BLOCK ;
  FOREIGN droop_temp_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.000 BY 20.000 ;
  SYMMETRY X Y ;
  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 7.200 12.000 7.224 ;
    END
  END cfg[0]
  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 7.392 12.000 7.416 ;
    END
  END cfg[1]
  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 7.584 12.000 7.608 ;
    END
  END cfg[2]
  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 7.776 12.000 7.800 ;
    END
  END cfg[3]
  PIN cfg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 7.968 12.000 7.992 ;
    END
  END cfg[4]
  PIN cfg[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 8.160 12.000 8.184 ;
    END
  END cfg[5]
  PIN cfg[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 8.352 12.000 8.376 ;
    END
  END cfg[6]
  PIN cfg[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 8.544 12.000 8.568 ;
    END
  END cfg[7]
  PIN cfg[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 8.736 12.000 8.760 ;
    END
  END cfg[8]
  PIN cfg[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 8.928 12.000 8.952 ;
    END
  END cfg[9]
  PIN cfg[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 9.120 12.000 9.144 ;
    END
  END cfg[10]
  PIN cfg[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 9.312 12.000 9.336 ;
    END
  END cfg[11]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 11.904 9.504 12.000 9.528 ;
    END
  END clk
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 9.696 12.000 9.720 ;
    END
  END alarm
  PIN droop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 9.888 12.000 9.912 ;
    END
  END droop[0]
  PIN droop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 10.080 12.000 10.104 ;
    END
  END droop[1]
  PIN droop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 10.272 12.000 10.296 ;
    END
  END droop[2]
  PIN droop[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 10.464 12.000 10.488 ;
    END
  END droop[3]
  PIN droop[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 10.656 12.000 10.680 ;
    END
  END droop[4]
  PIN droop[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 10.848 12.000 10.872 ;
    END
  END droop[5]
  PIN temp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 11.040 12.000 11.064 ;
    END
  END temp[0]
  PIN temp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 11.232 12.000 11.256 ;
    END
  END temp[1]
  PIN temp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 11.424 12.000 11.448 ;
    END
  END temp[2]
  PIN temp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 11.616 12.000 11.640 ;
    END
  END temp[3]
  PIN temp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 11.808 12.000 11.832 ;
    END
  END temp[4]
  PIN temp[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 12.000 12.000 12.024 ;
    END
  END temp[5]
  PIN temp[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 12.192 12.000 12.216 ;
    END
  END temp[6]
  PIN temp[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 12.384 12.000 12.408 ;
    END
  END temp[7]
  PIN temp[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 12.576 12.000 12.600 ;
    END
  END temp[8]
  PIN temp[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 12.768 12.000 12.792 ;
    END
  END temp[9]
  PIN VDDS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.500 5.356 11.500 5.644 ;
        RECT 0.500 11.356 11.500 11.644 ;
        RECT 0.500 17.356 11.500 17.644 ;
    END
  END VDDS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.500 2.356 11.500 2.644 ;
        RECT 0.500 8.356 11.500 8.644 ;
        RECT 0.500 14.356 11.500 14.644 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 20.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 20.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 20.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 11.856 20.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 12.000 20.000 ;
  END
END droop_temp_sensor

END LIBRARY
