# Abstract of noia_rake cut to one pin of each pattern. sym_valid is moved to the west edge, scan_out[0] is on met3, VGND lacks its met4 straps and the obstructions lack met5.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO noia_rake
  FOREIGN noia_rake 0 0 ;
  CLASS BLOCK ;
  SIZE 2069.08 BY 1487.84 ;
  PIN clk_adc
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 458.51 0.8 458.81 ;
    END
  END clk_adc
  PIN rst_adc_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 170.19 0.8 170.49 ;
    END
  END rst_adc_n
  PIN adc_sample[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 595.87 0.8 596.17 ;
    END
  END adc_sample[0]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  335.96 1487.355 336.1 1487.84 ;
    END
  END hclk
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  416.92 1487.355 417.06 1487.84 ;
    END
  END hresetn
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  586.2 1487.355 586.34 1487.84 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  588.96 1487.355 589.1 1487.84 ;
    END
  END ahb_hrdata[0]
  PIN srch_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2068.28 514.27 2069.08 514.57 ;
    END
  END srch_data[0]
  PIN sym_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2068.28 493.87 2069.08 494.17 ;
    END
  END sym_data[0]
  PIN sym_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 450.35 0.8 450.65 ;
    END
  END sym_valid
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  305.6 0 305.74 0.485 ;
    END
  END clk_core
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  287.2 0 287.34 0.485 ;
    END
  END rst_core_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  307.44 0 307.58 0.485 ;
    END
  END scan_clk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  367.24 0 367.38 0.485 ;
    END
  END test_mode
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  558.6 0 558.74 0.485 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  370 0 370.14 0.485 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  370.92 0 371.06 0.485 ;
    END
  END scan_out[0]
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  2067.48 1451.68 2069.08 1453.28 ;
        RECT  0 1451.68 1.6 1453.28 ;
    END
    PORT
      LAYER met4 ;
        RECT  2044.82 962.08 2046.42 1045.28 ;
        RECT  2044.82 445.28 2046.42 536.08 ;
    END
  END VPWR
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  2067.48 1465.28 2069.08 1466.88 ;
        RECT  0 1465.28 1.6 1466.88 ;
    END
  END VGND
  OBS
    LAYER nwell ;
     RECT  555.98 12.185 627.63 12.315 ;
     RECT  9.93 12.185 553.665 12.315 ;
    LAYER pwell ;
     RECT  13.93 10.76 14.15 10.93 ;
     RECT  10.25 10.76 10.47 10.93 ;
    LAYER li1 ;
     RECT  1320.66 10.795 1370.8 448.715 ;
     RECT  10.12 10.795 627.44 448.715 ;
    LAYER met1 ;
     RECT  0.53 458.02 0.85 458.28 ;
     RECT  0.53 477.06 0.85 477.32 ;
    LAYER met2 ;
     RECT  307.37 0.155 307.65 0.27 ;
     RECT  373.61 0.155 373.89 0.27 ;
    LAYER met3 ;
     RECT  0.27 489.78 0.31 490.1 ;
     RECT  0.27 527.86 0.31 530.22 ;
    LAYER met4 ;
     RECT  305.735 0.175 306.065 10.64 ;
     RECT  464.895 0.175 465.225 10.64 ;
  END
END noia_rake
END LIBRARY
