VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dunker_rm
  FOREIGN dunker_rm 0 0 ;
  CLASS BLOCK ;
  SIZE 204.66 BY 103.68 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.376 0 107.4 0.084 ;
    END
  END clk_core
  PIN exp_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  51.328 103.61 51.36 103.68 ;
    END
  END exp_data[101]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  109.888 0 109.92 0.07 ;
    END
  END reg_rdata[0]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.576 47.424 204.66 47.448 ;
    END
  END res_valid
  PIN rsp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64 0.07 64.032 ;
    END
  END rsp_data[5]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  7.872 0 7.904 0.07 ;
    END
  END scan_out[0]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  195.48 1.071 197.48 102.609 ;
        RECT  188.28 1.071 190.28 102.609 ;
        RECT  181.08 1.071 183.08 102.609 ;
        RECT  173.88 1.071 175.88 102.609 ;
        RECT  166.68 1.071 168.68 102.609 ;
        RECT  159.48 1.071 161.48 102.609 ;
        RECT  152.28 1.071 154.28 102.609 ;
        RECT  145.08 1.071 147.08 102.609 ;
        RECT  137.88 1.071 139.88 102.609 ;
        RECT  130.68 1.071 132.68 102.609 ;
        RECT  123.48 1.071 125.48 102.609 ;
        RECT  116.28 1.071 118.28 102.609 ;
        RECT  109.08 1.071 111.08 102.609 ;
        RECT  101.88 1.071 103.88 102.609 ;
        RECT  94.68 1.071 96.68 102.609 ;
        RECT  87.48 1.071 89.48 102.609 ;
        RECT  80.28 1.071 82.28 102.609 ;
        RECT  73.08 1.071 75.08 102.609 ;
        RECT  65.88 1.071 67.88 102.609 ;
        RECT  58.68 1.071 60.68 102.609 ;
        RECT  51.48 1.071 53.48 102.609 ;
        RECT  44.28 1.071 46.28 102.609 ;
        RECT  37.08 1.071 39.08 102.609 ;
        RECT  29.88 1.071 31.88 102.609 ;
        RECT  22.68 1.071 24.68 102.609 ;
        RECT  15.48 1.071 17.48 102.609 ;
        RECT  8.28 1.071 10.28 102.609 ;
        RECT  1.08 1.071 3.08 102.609 ;
      LAYER M8 ;
        RECT  1.08 94.68 203.58 96.68 ;
        RECT  1.08 87.48 203.58 89.48 ;
        RECT  1.08 80.28 203.58 82.28 ;
        RECT  1.08 73.08 203.58 75.08 ;
        RECT  1.08 65.88 203.58 67.88 ;
        RECT  1.08 58.68 203.58 60.68 ;
        RECT  1.08 51.48 203.58 53.48 ;
        RECT  1.08 44.28 203.58 46.28 ;
        RECT  1.08 37.08 203.58 39.08 ;
        RECT  1.08 29.88 203.58 31.88 ;
        RECT  1.08 22.68 203.58 24.68 ;
        RECT  1.08 15.48 203.58 17.48 ;
        RECT  1.08 8.28 203.58 10.28 ;
        RECT  1.08 1.08 203.58 3.08 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 204.66 103.68 ;
    LAYER LVTP ;
     RECT  0 0 204.66 103.68 ;
    LAYER RVTN ;
     RECT  0 0 204.66 103.68 ;
    LAYER RVTP ;
     RECT  0 0 204.66 103.68 ;
    LAYER SLVTN ;
     RECT  0 0 204.66 103.68 ;
    LAYER SLVTP ;
     RECT  0 0 204.66 103.68 ;
    LAYER M1 ;
     RECT  0 0 204.66 103.68 ;
    LAYER M2 ;
     RECT  0 0 204.66 103.68 ;
    LAYER M3 ;
     RECT  0 0 204.66 103.68 ;
    LAYER M4 ;
     RECT  0 0 204.66 103.68 ;
    LAYER M5 ;
     RECT  0 0 204.66 103.68 ;
    LAYER M6 ;
     RECT  0 0 204.66 103.68 ;
    LAYER M7 ;
     RECT  0 0 204.66 103.68 ;
    LAYER M8 ;
     RECT  0 0 204.66 103.68 ;
    LAYER M9 ;
     RECT  0 0 204.66 103.68 ;
  END
END dunker_rm
END LIBRARY
