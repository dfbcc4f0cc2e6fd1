# Process and thermal monitor for the abstract check
# Written for flow/check_abstract.tcl at the planned size, in place of the monitor's own abstract.
# The signal pins are M3 stubs on the south edge, two stub pitches east of the block's keep-out pins,
# so the check's wires must jog on their way up. VDD and VSS are M4 rails under the block's M5 straps.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pt_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pt_monitor 0 0 ;
  SIZE 58.32 BY 58.32 ;
  PIN mon_ctrl_out[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 0.432 0 0.450 0.27 ;
    END
  END mon_ctrl_out[0]
  PIN mon_ctrl_out[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 1.008 0 1.026 0.27 ;
    END
  END mon_ctrl_out[1]
  PIN mon_ctrl_out[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 1.584 0 1.602 0.27 ;
    END
  END mon_ctrl_out[2]
  PIN mon_ctrl_out[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.160 0 2.178 0.27 ;
    END
  END mon_ctrl_out[3]
  PIN mon_ctrl_out[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.736 0 2.754 0.27 ;
    END
  END mon_ctrl_out[4]
  PIN mon_ctrl_out[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.312 0 3.330 0.27 ;
    END
  END mon_ctrl_out[5]
  PIN mon_ctrl_out[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.888 0 3.906 0.27 ;
    END
  END mon_ctrl_out[6]
  PIN mon_ctrl_out[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.464 0 4.482 0.27 ;
    END
  END mon_ctrl_out[7]
  PIN mon_status_in[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 5.040 0 5.058 0.27 ;
    END
  END mon_status_in[0]
  PIN mon_status_in[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 5.616 0 5.634 0.27 ;
    END
  END mon_status_in[1]
  PIN mon_status_in[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.192 0 6.210 0.27 ;
    END
  END mon_status_in[2]
  PIN mon_status_in[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.768 0 6.786 0.27 ;
    END
  END mon_status_in[3]
  PIN mon_status_in[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 7.344 0 7.362 0.27 ;
    END
  END mon_status_in[4]
  PIN mon_status_in[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 7.920 0 7.938 0.27 ;
    END
  END mon_status_in[5]
  PIN mon_status_in[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.496 0 8.514 0.27 ;
    END
  END mon_status_in[6]
  PIN mon_status_in[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 9.072 0 9.090 0.27 ;
    END
  END mon_status_in[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.096 14.376 58.224 14.496 ;
        RECT 0.096 43.176 58.224 43.296 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.096 28.776 58.224 28.896 ;
        RECT 0.096 57.576 58.224 57.696 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 58.32 58.32 ;
    LAYER M2 ;
      RECT 0 0 58.32 58.32 ;
    LAYER M3 ;
      RECT 0 0 58.32 58.32 ;
    LAYER M4 ;
      RECT 0 0 58.32 58.32 ;
  END
END pt_monitor

END LIBRARY
