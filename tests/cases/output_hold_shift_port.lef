# Partition abstract for the shift-mode output hold check

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wl_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN wl_port 0 0 ;
  SIZE 10.0 BY 10.0 ;
  PIN clk_port
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.024 1.024 ;
    END
  END clk_port
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.000 0.024 2.024 ;
    END
  END scan_in
  PIN ev_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.000 0.024 3.024 ;
    END
  END ev_data
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.000 0.024 4.024 ;
    END
  END scan_out
  PIN rp_push
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.000 0.024 5.024 ;
    END
  END rp_push
  PIN throttle
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.000 0.024 6.024 ;
    END
  END throttle
  PIN lg_port_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.000 0.024 7.024 ;
    END
  END lg_port_ready
END wl_port

END LIBRARY
