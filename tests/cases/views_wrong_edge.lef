# ------------------------------------------------------------------
# views_wrong_edge.lef    abstract with an R data pin on the east edge
# ------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kv_gather
  FOREIGN kv_gather 0 0 ;
  CLASS BLOCK ;
  SIZE 250.825 BY 193.932 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  125.888 193.692 125.92 193.932 ;
    END
  END clk
  PIN desc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 191.688 0.24 191.712 ;
    END
  END desc_valid
  PIN m_axi_rdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.585 2.208 250.825 2.232 ;
    END
  END m_axi_rdata[0]
  PIN m_axi_rdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.688 0.24 2.712 ;
    END
  END m_axi_rdata[1]
  PIN tile_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.585 104.448 250.825 104.472 ;
    END
  END tile_ready
  PIN s_axil_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.512 193.692 4.536 193.932 ;
    END
  END s_axil_awvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.96 2.151 11.56 191.709 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  20.76 2.151 22.36 191.709 ;
    END
  END VSS
END kv_gather

END LIBRARY
