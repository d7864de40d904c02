VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pvt_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pvt_sensor 0 0 ;
  SIZE 14.000 BY 10.000 ;
  SYMMETRY X Y ;
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 2.400 14.000 2.424 ;
    END
  END alarm
  PIN code_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 2.592 14.000 2.616 ;
    END
  END code_valid
  PIN volt_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 2.784 14.000 2.808 ;
    END
  END volt_code[0]
  PIN volt_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 2.976 14.000 3.000 ;
    END
  END volt_code[1]
  PIN volt_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 3.168 14.000 3.192 ;
    END
  END volt_code[2]
  PIN volt_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 3.360 14.000 3.384 ;
    END
  END volt_code[3]
  PIN volt_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 3.552 14.000 3.576 ;
    END
  END volt_code[4]
  PIN volt_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 3.744 14.000 3.768 ;
    END
  END volt_code[5]
  PIN volt_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 3.936 14.000 3.960 ;
    END
  END volt_code[6]
  PIN volt_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 4.128 14.000 4.152 ;
    END
  END volt_code[7]
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 4.320 14.000 4.344 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 4.512 14.000 4.536 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 4.704 14.000 4.728 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 4.896 14.000 4.920 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 5.088 14.000 5.112 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 5.280 14.000 5.304 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 5.472 14.000 5.496 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 5.664 14.000 5.688 ;
    END
  END temp_code[7]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 5.856 14.000 5.880 ;
    END
  END temp_code[8]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 6.048 14.000 6.072 ;
    END
  END temp_code[9]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 13.760 6.240 14.000 6.264 ;
    END
  END clk
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 6.432 14.000 6.456 ;
    END
  END en
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 6.624 14.000 6.648 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 6.816 14.000 6.840 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 7.008 14.000 7.032 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 7.200 14.000 7.224 ;
    END
  END trim[3]
  PIN trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 7.392 14.000 7.416 ;
    END
  END trim[4]
  PIN trim[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 7.584 14.000 7.608 ;
    END
  END trim[5]
  PIN VDDS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.200 0.048 1.704 9.952 ;
        RECT 5.232 0.048 5.736 9.952 ;
        RECT 9.264 0.048 9.768 9.952 ;
    END
  END VDDS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 3.216 0.048 3.720 9.952 ;
        RECT 7.248 0.048 7.752 9.952 ;
        RECT 11.280 0.048 11.784 9.952 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 14.000 10.000 ;
  END
END pvt_sensor

END LIBRARY
