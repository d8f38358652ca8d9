# ==========================================================================
# sad_thermal_sensor.lef
# Thermal sensor abstract for placement and routing
# ==========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# The 2 um placement keep-out around the body is a halo set by the
# floorplan, so it is not drawn here.

MACRO sad_thermal_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN sad_thermal_sensor 0 0 ;
  SIZE 10.080 BY 8.064 ;
  SYMMETRY X Y ;

  # Signal pins, west edge
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.128 0.096 4.152 ;
    END
  END clk

  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.224 0.096 4.248 ;
    END
  END start

  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.320 0.096 4.344 ;
    END
  END trim[0]

  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.416 0.096 4.440 ;
    END
  END trim[1]

  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.512 0.096 4.536 ;
    END
  END trim[2]

  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.608 0.096 4.632 ;
    END
  END trim[3]

  PIN trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.704 0.096 4.728 ;
    END
  END trim[4]

  PIN trim[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.800 0.096 4.824 ;
    END
  END trim[5]

  PIN trim[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.896 0.096 4.920 ;
    END
  END trim[6]

  PIN trim[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.992 0.096 5.016 ;
    END
  END trim[7]

  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.072 0.096 3.096 ;
    END
  END code[0]

  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.168 0.096 3.192 ;
    END
  END code[1]

  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.264 0.096 3.288 ;
    END
  END code[2]

  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.360 0.096 3.384 ;
    END
  END code[3]

  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.456 0.096 3.480 ;
    END
  END code[4]

  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.552 0.096 3.576 ;
    END
  END code[5]

  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.648 0.096 3.672 ;
    END
  END code[6]

  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.744 0.096 3.768 ;
    END
  END code[7]

  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.840 0.096 3.864 ;
    END
  END code[8]

  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.936 0.096 3.960 ;
    END
  END code[9]

  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.032 0.096 4.056 ;
    END
  END done

  # Supply stripes, M5, landing points for the M6 straps
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.296 0.048 1.416 8.016 ;
        RECT 3.696 0.048 3.816 8.016 ;
        RECT 6.096 0.048 6.216 8.016 ;
        RECT 8.496 0.048 8.616 8.016 ;
    END
  END VDD

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 1.488 0.048 1.608 8.016 ;
        RECT 3.888 0.048 4.008 8.016 ;
        RECT 6.288 0.048 6.408 8.016 ;
        RECT 8.688 0.048 8.808 8.016 ;
    END
  END VSS

  # No signal routing on M1 to M4 over the body
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.080 8.064 ;
    LAYER M2 ;
      RECT 0.000 0.000 10.080 8.064 ;
    LAYER M3 ;
      RECT 0.000 0.000 10.080 8.064 ;
    # M4 is open only around each pin, one spacing wide, so the router
    # can reach the pins from the west but cannot run along the edge
    LAYER M4 ;
      RECT 0.144 0.000 10.080 8.064 ;
      RECT 0.000 0.000 0.144 3.048 ;
      RECT 0.000 3.120 0.144 3.144 ;
      RECT 0.000 3.216 0.144 3.240 ;
      RECT 0.000 3.312 0.144 3.336 ;
      RECT 0.000 3.408 0.144 3.432 ;
      RECT 0.000 3.504 0.144 3.528 ;
      RECT 0.000 3.600 0.144 3.624 ;
      RECT 0.000 3.696 0.144 3.720 ;
      RECT 0.000 3.792 0.144 3.816 ;
      RECT 0.000 3.888 0.144 3.912 ;
      RECT 0.000 3.984 0.144 4.008 ;
      RECT 0.000 4.080 0.144 4.104 ;
      RECT 0.000 4.176 0.144 4.200 ;
      RECT 0.000 4.272 0.144 4.296 ;
      RECT 0.000 4.368 0.144 4.392 ;
      RECT 0.000 4.464 0.144 4.488 ;
      RECT 0.000 4.560 0.144 4.584 ;
      RECT 0.000 4.656 0.144 4.680 ;
      RECT 0.000 4.752 0.144 4.776 ;
      RECT 0.000 4.848 0.144 4.872 ;
      RECT 0.000 4.944 0.144 4.968 ;
      RECT 0.000 5.040 0.144 8.064 ;
  END
END sad_thermal_sensor

END LIBRARY
