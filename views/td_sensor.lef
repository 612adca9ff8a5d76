VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO td_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN td_sensor 0 0 ;
  SIZE 12.000 BY 16.000 ;
  SYMMETRY X Y ;
  PIN sample_clk
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 4.032 15.808 4.056 16.000 ;
    END
  END sample_clk
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.224 15.808 4.248 16.000 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.416 15.808 4.440 16.000 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.608 15.808 4.632 16.000 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.800 15.808 4.824 16.000 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.992 15.808 5.016 16.000 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.184 15.808 5.208 16.000 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.376 15.808 5.400 16.000 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.568 15.808 5.592 16.000 ;
    END
  END temp_code[7]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.760 15.808 5.784 16.000 ;
    END
  END temp_code[8]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.952 15.808 5.976 16.000 ;
    END
  END temp_code[9]
  PIN droop_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.144 15.808 6.168 16.000 ;
    END
  END droop_code[0]
  PIN droop_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.336 15.808 6.360 16.000 ;
    END
  END droop_code[1]
  PIN droop_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.528 15.808 6.552 16.000 ;
    END
  END droop_code[2]
  PIN droop_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.720 15.808 6.744 16.000 ;
    END
  END droop_code[3]
  PIN droop_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.912 15.808 6.936 16.000 ;
    END
  END droop_code[4]
  PIN droop_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.104 15.808 7.128 16.000 ;
    END
  END droop_code[5]
  PIN droop_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.296 15.808 7.320 16.000 ;
    END
  END droop_code[6]
  PIN droop_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.488 15.808 7.512 16.000 ;
    END
  END droop_code[7]
  PIN droop_alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.680 15.808 7.704 16.000 ;
    END
  END droop_alarm
  PIN VDDS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 0.864 0.000 1.080 16.000 ;
    END
  END VDDS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 10.944 0.000 11.160 16.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 12.000 16.000 ;
  END
END td_sensor

END LIBRARY
