# Fiber ADC loopback source, abstract for linking the integration top
# The outline and pin positions are placeholders with no placement intent.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO fiber_adc
  CLASS BLOCK ;
  FOREIGN fiber_adc 0 0 ;
  ORIGIN 0 0 ;
  SIZE 10.08 BY 6.528 ;
  PIN rx_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.180 0.096 0.204 ;
    END
  END rx_clk
  PIN rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.372 0.096 0.396 ;
    END
  END rx_data[0]
  PIN rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.564 0.096 0.588 ;
    END
  END rx_data[1]
  PIN rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.756 0.096 0.780 ;
    END
  END rx_data[2]
  PIN rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.948 0.096 0.972 ;
    END
  END rx_data[3]
  PIN rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.140 0.096 1.164 ;
    END
  END rx_data[4]
  PIN rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.332 0.096 1.356 ;
    END
  END rx_data[5]
  PIN rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.524 0.096 1.548 ;
    END
  END rx_data[6]
  PIN rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.716 0.096 1.740 ;
    END
  END rx_data[7]
  PIN rx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.908 0.096 1.932 ;
    END
  END rx_data[8]
  PIN rx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.100 0.096 2.124 ;
    END
  END rx_data[9]
  PIN rx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.292 0.096 2.316 ;
    END
  END rx_data[10]
  PIN rx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.484 0.096 2.508 ;
    END
  END rx_data[11]
  PIN rx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.676 0.096 2.700 ;
    END
  END rx_data[12]
  PIN rx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.868 0.096 2.892 ;
    END
  END rx_data[13]
  PIN rx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.060 0.096 3.084 ;
    END
  END rx_data[14]
  PIN rx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.252 0.096 3.276 ;
    END
  END rx_data[15]
  PIN rx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.444 0.096 3.468 ;
    END
  END rx_data[16]
  PIN rx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.636 0.096 3.660 ;
    END
  END rx_data[17]
  PIN rx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.828 0.096 3.852 ;
    END
  END rx_data[18]
  PIN rx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.020 0.096 4.044 ;
    END
  END rx_data[19]
  PIN rx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.212 0.096 4.236 ;
    END
  END rx_data[20]
  PIN rx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.404 0.096 4.428 ;
    END
  END rx_data[21]
  PIN rx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.596 0.096 4.620 ;
    END
  END rx_data[22]
  PIN rx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.788 0.096 4.812 ;
    END
  END rx_data[23]
  PIN rx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.980 0.096 5.004 ;
    END
  END rx_data[24]
  PIN rx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.172 0.096 5.196 ;
    END
  END rx_data[25]
  PIN rx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.364 0.096 5.388 ;
    END
  END rx_data[26]
  PIN rx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.556 0.096 5.580 ;
    END
  END rx_data[27]
  PIN rx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.748 0.096 5.772 ;
    END
  END rx_data[28]
  PIN rx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.940 0.096 5.964 ;
    END
  END rx_data[29]
  PIN rx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.132 0.096 6.156 ;
    END
  END rx_data[30]
  PIN rx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.324 0.096 6.348 ;
    END
  END rx_data[31]
  OBS
    LAYER M4 ;
      RECT 0.200 0.000 10.080 6.528 ;
  END
END fiber_adc

END LIBRARY
