# Two cells for the tap cases of eco/hold_wires.py: only the figures that
# the script reads (size, pin direction, Metal1 rectangles of outputs).
VERSION 5.8 ;
MACRO case_drv
  CLASS CORE ;
  SIZE 2.4 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.3 1.0 0.5 2.5 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        RECT 1.5 1.0 1.7 2.5 ;
    END
  END Y
END case_drv
MACRO case_gate
  CLASS CORE ;
  SIZE 2.4 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.3 1.0 0.5 2.5 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.9 1.0 1.1 2.5 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        RECT 1.5 1.0 1.7 2.5 ;
    END
  END Y
END case_gate
END LIBRARY
