VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_thermal_sensor
  CLASS BLOCK ;
  FOREIGN droop_thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.000 BY 8.000 ;
  SYMMETRY X Y ;
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 6.672 0.096 6.696 ;
    END
  END enable
  PIN threshold[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 6.288 0.096 6.312 ;
    END
  END threshold[5]
  PIN threshold[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 5.904 0.096 5.928 ;
    END
  END threshold[4]
  PIN threshold[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 5.520 0.096 5.544 ;
    END
  END threshold[3]
  PIN threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 5.136 0.096 5.160 ;
    END
  END threshold[2]
  PIN threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 4.752 0.096 4.776 ;
    END
  END threshold[1]
  PIN threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 4.368 0.096 4.392 ;
    END
  END threshold[0]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
      RECT 0.000 3.984 0.096 4.008 ;
    END
  END clk
  PIN test_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 3.600 0.096 3.624 ;
    END
  END test_en
  PIN atb
    DIRECTION INOUT ;
    USE ANALOG ;
    PORT
      LAYER M4 ;
      RECT 0.000 2.448 0.096 2.472 ;
    END
  END atb
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 6.672 12.000 6.696 ;
    END
  END alarm
  PIN droop_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 6.288 12.000 6.312 ;
    END
  END droop_code[5]
  PIN droop_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 5.904 12.000 5.928 ;
    END
  END droop_code[4]
  PIN droop_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 5.520 12.000 5.544 ;
    END
  END droop_code[3]
  PIN droop_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 5.136 12.000 5.160 ;
    END
  END droop_code[2]
  PIN droop_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 4.752 12.000 4.776 ;
    END
  END droop_code[1]
  PIN droop_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 4.368 12.000 4.392 ;
    END
  END droop_code[0]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 3.984 12.000 4.008 ;
    END
  END temp_code[7]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 3.600 12.000 3.624 ;
    END
  END temp_code[6]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 3.216 12.000 3.240 ;
    END
  END temp_code[5]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 2.832 12.000 2.856 ;
    END
  END temp_code[4]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 2.448 12.000 2.472 ;
    END
  END temp_code[3]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 2.064 12.000 2.088 ;
    END
  END temp_code[2]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 1.680 12.000 1.704 ;
    END
  END temp_code[1]
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.904 1.296 12.000 1.320 ;
    END
  END temp_code[0]
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.288 0.672 11.712 0.768 ;
      RECT 0.288 1.440 11.712 1.536 ;
      RECT 0.288 2.208 11.712 2.304 ;
      RECT 0.288 2.976 11.712 3.072 ;
      RECT 0.288 3.744 11.712 3.840 ;
      RECT 0.288 4.512 11.712 4.608 ;
      RECT 0.288 5.280 11.712 5.376 ;
      RECT 0.288 6.048 11.712 6.144 ;
      RECT 0.288 6.816 11.712 6.912 ;
      RECT 0.288 7.584 11.712 7.680 ;
    END
  END VDD_SNS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 0.288 0.288 11.712 0.384 ;
      RECT 0.288 1.056 11.712 1.152 ;
      RECT 0.288 1.824 11.712 1.920 ;
      RECT 0.288 2.592 11.712 2.688 ;
      RECT 0.288 3.360 11.712 3.456 ;
      RECT 0.288 4.128 11.712 4.224 ;
      RECT 0.288 4.896 11.712 4.992 ;
      RECT 0.288 5.664 11.712 5.760 ;
      RECT 0.288 6.432 11.712 6.528 ;
      RECT 0.288 7.200 11.712 7.296 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 8.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 8.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 8.000 ;
    LAYER M4 ;
      RECT 0.192 0.000 11.808 8.000 ;
      RECT 0.000 0.000 0.192 2.376 ;
      RECT 0.000 2.544 0.192 3.528 ;
      RECT 0.000 3.696 0.192 3.912 ;
      RECT 0.000 4.080 0.192 4.296 ;
      RECT 0.000 4.464 0.192 4.680 ;
      RECT 0.000 4.848 0.192 5.064 ;
      RECT 0.000 5.232 0.192 5.448 ;
      RECT 0.000 5.616 0.192 5.832 ;
      RECT 0.000 6.000 0.192 6.216 ;
      RECT 0.000 6.384 0.192 6.600 ;
      RECT 0.000 6.768 0.192 8.000 ;
      RECT 11.808 0.000 12.000 1.224 ;
      RECT 11.808 1.392 12.000 1.608 ;
      RECT 11.808 1.776 12.000 1.992 ;
      RECT 11.808 2.160 12.000 2.376 ;
      RECT 11.808 2.544 12.000 2.760 ;
      RECT 11.808 2.928 12.000 3.144 ;
      RECT 11.808 3.312 12.000 3.528 ;
      RECT 11.808 3.696 12.000 3.912 ;
      RECT 11.808 4.080 12.000 4.296 ;
      RECT 11.808 4.464 12.000 4.680 ;
      RECT 11.808 4.848 12.000 5.064 ;
      RECT 11.808 5.232 12.000 5.448 ;
      RECT 11.808 5.616 12.000 5.832 ;
      RECT 11.808 6.000 12.000 6.216 ;
      RECT 11.808 6.384 12.000 6.600 ;
      RECT 11.808 6.768 12.000 8.000 ;
  END
END droop_thermal_sensor

END LIBRARY
