# Fiber DAC lane receiver, abstract for linking the integration top
# The outline and pin positions are placeholders with no placement intent.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO fiber_dac
  CLASS BLOCK ;
  FOREIGN fiber_dac 0 0 ;
  ORIGIN 0 0 ;
  SIZE 10.08 BY 13.248 ;
  PIN tx_fclk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.180 0.096 0.204 ;
    END
  END tx_fclk0
  PIN tx0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.372 0.096 0.396 ;
    END
  END tx0_data[0]
  PIN tx0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.564 0.096 0.588 ;
    END
  END tx0_data[1]
  PIN tx0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.756 0.096 0.780 ;
    END
  END tx0_data[2]
  PIN tx0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.948 0.096 0.972 ;
    END
  END tx0_data[3]
  PIN tx0_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.140 0.096 1.164 ;
    END
  END tx0_data[4]
  PIN tx0_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.332 0.096 1.356 ;
    END
  END tx0_data[5]
  PIN tx0_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.524 0.096 1.548 ;
    END
  END tx0_data[6]
  PIN tx0_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.716 0.096 1.740 ;
    END
  END tx0_data[7]
  PIN tx0_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.908 0.096 1.932 ;
    END
  END tx0_data[8]
  PIN tx0_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.100 0.096 2.124 ;
    END
  END tx0_data[9]
  PIN tx0_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.292 0.096 2.316 ;
    END
  END tx0_data[10]
  PIN tx0_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.484 0.096 2.508 ;
    END
  END tx0_data[11]
  PIN tx0_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.676 0.096 2.700 ;
    END
  END tx0_data[12]
  PIN tx0_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.868 0.096 2.892 ;
    END
  END tx0_data[13]
  PIN tx0_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.060 0.096 3.084 ;
    END
  END tx0_data[14]
  PIN tx0_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.252 0.096 3.276 ;
    END
  END tx0_data[15]
  PIN tx0_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.444 0.096 3.468 ;
    END
  END tx0_data[16]
  PIN tx0_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.636 0.096 3.660 ;
    END
  END tx0_data[17]
  PIN tx0_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.828 0.096 3.852 ;
    END
  END tx0_data[18]
  PIN tx0_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.020 0.096 4.044 ;
    END
  END tx0_data[19]
  PIN tx0_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.212 0.096 4.236 ;
    END
  END tx0_data[20]
  PIN tx0_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.404 0.096 4.428 ;
    END
  END tx0_data[21]
  PIN tx0_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.596 0.096 4.620 ;
    END
  END tx0_data[22]
  PIN tx0_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.788 0.096 4.812 ;
    END
  END tx0_data[23]
  PIN tx0_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.980 0.096 5.004 ;
    END
  END tx0_data[24]
  PIN tx0_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.172 0.096 5.196 ;
    END
  END tx0_data[25]
  PIN tx0_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.364 0.096 5.388 ;
    END
  END tx0_data[26]
  PIN tx0_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.556 0.096 5.580 ;
    END
  END tx0_data[27]
  PIN tx0_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.748 0.096 5.772 ;
    END
  END tx0_data[28]
  PIN tx0_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.940 0.096 5.964 ;
    END
  END tx0_data[29]
  PIN tx0_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.132 0.096 6.156 ;
    END
  END tx0_data[30]
  PIN tx0_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.324 0.096 6.348 ;
    END
  END tx0_data[31]
  PIN tx0_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.516 0.096 6.540 ;
    END
  END tx0_frame
  PIN tx_fclk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.708 0.096 6.732 ;
    END
  END tx_fclk1
  PIN tx1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.900 0.096 6.924 ;
    END
  END tx1_data[0]
  PIN tx1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.092 0.096 7.116 ;
    END
  END tx1_data[1]
  PIN tx1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.284 0.096 7.308 ;
    END
  END tx1_data[2]
  PIN tx1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.476 0.096 7.500 ;
    END
  END tx1_data[3]
  PIN tx1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.668 0.096 7.692 ;
    END
  END tx1_data[4]
  PIN tx1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.860 0.096 7.884 ;
    END
  END tx1_data[5]
  PIN tx1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.052 0.096 8.076 ;
    END
  END tx1_data[6]
  PIN tx1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.244 0.096 8.268 ;
    END
  END tx1_data[7]
  PIN tx1_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.436 0.096 8.460 ;
    END
  END tx1_data[8]
  PIN tx1_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.628 0.096 8.652 ;
    END
  END tx1_data[9]
  PIN tx1_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.820 0.096 8.844 ;
    END
  END tx1_data[10]
  PIN tx1_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.012 0.096 9.036 ;
    END
  END tx1_data[11]
  PIN tx1_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.204 0.096 9.228 ;
    END
  END tx1_data[12]
  PIN tx1_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.396 0.096 9.420 ;
    END
  END tx1_data[13]
  PIN tx1_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.588 0.096 9.612 ;
    END
  END tx1_data[14]
  PIN tx1_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.780 0.096 9.804 ;
    END
  END tx1_data[15]
  PIN tx1_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.972 0.096 9.996 ;
    END
  END tx1_data[16]
  PIN tx1_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.164 0.096 10.188 ;
    END
  END tx1_data[17]
  PIN tx1_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.356 0.096 10.380 ;
    END
  END tx1_data[18]
  PIN tx1_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.548 0.096 10.572 ;
    END
  END tx1_data[19]
  PIN tx1_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.740 0.096 10.764 ;
    END
  END tx1_data[20]
  PIN tx1_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.932 0.096 10.956 ;
    END
  END tx1_data[21]
  PIN tx1_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.124 0.096 11.148 ;
    END
  END tx1_data[22]
  PIN tx1_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.316 0.096 11.340 ;
    END
  END tx1_data[23]
  PIN tx1_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.508 0.096 11.532 ;
    END
  END tx1_data[24]
  PIN tx1_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.700 0.096 11.724 ;
    END
  END tx1_data[25]
  PIN tx1_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.892 0.096 11.916 ;
    END
  END tx1_data[26]
  PIN tx1_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.084 0.096 12.108 ;
    END
  END tx1_data[27]
  PIN tx1_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.276 0.096 12.300 ;
    END
  END tx1_data[28]
  PIN tx1_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.468 0.096 12.492 ;
    END
  END tx1_data[29]
  PIN tx1_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.660 0.096 12.684 ;
    END
  END tx1_data[30]
  PIN tx1_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.852 0.096 12.876 ;
    END
  END tx1_data[31]
  PIN tx1_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.044 0.096 13.068 ;
    END
  END tx1_frame
  OBS
    LAYER M4 ;
      RECT 0.200 0.000 10.080 13.248 ;
  END
END fiber_dac

END LIBRARY
