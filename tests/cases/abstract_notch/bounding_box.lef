# Written by tests/cases/abstract_notch/make_case.py from release 1.0's dwe_top.lef (make views, base revision)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dwe_top
  FOREIGN dwe_top 0 0 ;
  CLASS BLOCK ;
  SIZE 449.28 BY 224.64 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  291.516 160.56 291.6 160.584 ;
    END
  END ahb_haddr[0]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  291.516 177.36 291.6 177.384 ;
    END
  END ahb_hrdata[31]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  291.516 160.08 291.6 160.104 ;
    END
  END hclk
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.32 0.084 112.344 ;
    END
  END clk
  PIN mesh_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 167.616 0.084 167.64 ;
    END
  END mesh_valid
  PIN fill_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.72 0.084 12.744 ;
    END
  END fill_data[0]
  PIN pix_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.24 0 42.264 0.084 ;
    END
  END pix_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  444.06 2.151 445.66 122.12 ;
        RECT  431.56 2.151 433.16 122.12 ;
        RECT  419.06 2.151 420.66 122.12 ;
        RECT  406.56 2.151 408.16 122.12 ;
        RECT  394.06 2.151 395.66 122.12 ;
        RECT  381.56 2.151 383.16 122.12 ;
        RECT  369.06 2.151 370.66 122.12 ;
        RECT  356.56 2.151 358.16 122.12 ;
        RECT  344.06 2.151 345.66 122.12 ;
        RECT  331.56 2.151 333.16 122.12 ;
        RECT  319.06 2.151 320.66 122.12 ;
        RECT  306.56 2.151 308.16 122.12 ;
        RECT  294.06 2.151 295.66 122.12 ;
        RECT  281.56 2.151 283.16 222.489 ;
        RECT  269.06 2.151 270.66 222.489 ;
        RECT  256.56 2.151 258.16 222.489 ;
        RECT  244.06 2.151 245.66 222.489 ;
        RECT  231.56 2.151 233.16 222.489 ;
        RECT  219.06 2.151 220.66 222.489 ;
        RECT  206.56 2.151 208.16 222.489 ;
        RECT  194.06 2.151 195.66 222.489 ;
        RECT  181.56 2.151 183.16 222.489 ;
        RECT  169.06 2.151 170.66 222.489 ;
        RECT  156.56 2.151 158.16 222.489 ;
        RECT  144.06 2.151 145.66 222.489 ;
        RECT  131.56 2.151 133.16 222.489 ;
        RECT  119.06 2.151 120.66 222.489 ;
        RECT  106.56 2.151 108.16 222.489 ;
        RECT  94.06 2.151 95.66 222.489 ;
        RECT  81.56 2.151 83.16 222.489 ;
        RECT  69.06 2.151 70.66 222.489 ;
        RECT  56.56 2.151 58.16 222.489 ;
        RECT  44.06 2.151 45.66 222.489 ;
        RECT  31.56 2.151 33.16 222.489 ;
        RECT  19.06 2.151 20.66 222.489 ;
        RECT  6.56 2.151 8.16 222.489 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  440.86 2.151 442.46 122.12 ;
        RECT  428.36 2.151 429.96 122.12 ;
        RECT  415.86 2.151 417.46 122.12 ;
        RECT  403.36 2.151 404.96 122.12 ;
        RECT  390.86 2.151 392.46 122.12 ;
        RECT  378.36 2.151 379.96 122.12 ;
        RECT  365.86 2.151 367.46 122.12 ;
        RECT  353.36 2.151 354.96 122.12 ;
        RECT  340.86 2.151 342.46 122.12 ;
        RECT  328.36 2.151 329.96 122.12 ;
        RECT  315.86 2.151 317.46 122.12 ;
        RECT  303.36 2.151 304.96 122.12 ;
        RECT  290.86 2.151 292.46 122.12 ;
        RECT  278.36 2.151 279.96 222.489 ;
        RECT  265.86 2.151 267.46 222.489 ;
        RECT  253.36 2.151 254.96 222.489 ;
        RECT  240.86 2.151 242.46 222.489 ;
        RECT  228.36 2.151 229.96 222.489 ;
        RECT  215.86 2.151 217.46 222.489 ;
        RECT  203.36 2.151 204.96 222.489 ;
        RECT  190.86 2.151 192.46 222.489 ;
        RECT  178.36 2.151 179.96 222.489 ;
        RECT  165.86 2.151 167.46 222.489 ;
        RECT  153.36 2.151 154.96 222.489 ;
        RECT  140.86 2.151 142.46 222.489 ;
        RECT  128.36 2.151 129.96 222.489 ;
        RECT  115.86 2.151 117.46 222.489 ;
        RECT  103.36 2.151 104.96 222.489 ;
        RECT  90.86 2.151 92.46 222.489 ;
        RECT  78.36 2.151 79.96 222.489 ;
        RECT  65.86 2.151 67.46 222.489 ;
        RECT  53.36 2.151 54.96 222.489 ;
        RECT  40.86 2.151 42.46 222.489 ;
        RECT  28.36 2.151 29.96 222.489 ;
        RECT  15.86 2.151 17.46 222.489 ;
        RECT  3.36 2.151 4.96 222.489 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 449.28 224.64 ;
    LAYER LVTP ;
     RECT  0 0 449.28 224.64 ;
    LAYER RVTN ;
     RECT  0 0 449.28 224.64 ;
    LAYER RVTP ;
     RECT  0 0 449.28 224.64 ;
    LAYER SLVTN ;
     RECT  0 0 449.28 224.64 ;
    LAYER SLVTP ;
     RECT  0 0 449.28 224.64 ;
    LAYER nwell ;
     RECT  0 0 449.28 224.64 ;
    LAYER pwell ;
     RECT  0 0 449.28 224.64 ;
    LAYER Gate ;
     RECT  0 0 449.28 224.64 ;
    LAYER Active ;
     RECT  0 0 449.28 224.64 ;
    LAYER M1 ;
     RECT  0 0 449.28 224.64 ;
    LAYER M2 ;
     RECT  0 0 449.28 224.64 ;
    LAYER M3 ;
     RECT  0 0 449.28 224.64 ;
    LAYER M4 ;
     RECT  0 0 449.28 224.64 ;
    LAYER M5 ;
     RECT  0 0 449.28 224.64 ;
    LAYER M6 ;
     RECT  0 0 449.28 224.64 ;
    LAYER M7 ;
     RECT  0 0 449.28 224.64 ;
    LAYER M8 ;
     RECT  0 0 449.28 224.64 ;
    LAYER M9 ;
     RECT  0 0 449.28 224.64 ;
    LAYER Pad ;
     RECT  0 0 449.28 224.64 ;
  END
END dwe_top
END LIBRARY
