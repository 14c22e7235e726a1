VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO slaney_bnr
  FOREIGN slaney_bnr 0 0 ;
  CLASS BLOCK ;
  SIZE 418.77 BY 139.59 ;
  PIN apb_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.72 0.084 138.744 ;
    END
  END apb_addr[0]
  PIN apb_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.216 0.084 57.24 ;
    END
  END apb_addr[10]
  PIN apb_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.408 0.084 57.432 ;
    END
  END apb_addr[11]
  PIN apb_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.624 0.084 138.648 ;
    END
  END apb_addr[1]
  PIN apb_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.48 0.084 60.504 ;
    END
  END apb_addr[2]
  PIN apb_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.096 0.084 60.12 ;
    END
  END apb_addr[3]
  PIN apb_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.672 0.084 60.696 ;
    END
  END apb_addr[4]
  PIN apb_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.576 0.084 60.6 ;
    END
  END apb_addr[5]
  PIN apb_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.384 0.084 60.408 ;
    END
  END apb_addr[6]
  PIN apb_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.808 0.084 59.832 ;
    END
  END apb_addr[7]
  PIN apb_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.616 0.084 59.64 ;
    END
  END apb_addr[8]
  PIN apb_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.312 0.084 57.336 ;
    END
  END apb_addr[9]
  PIN apb_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.832 0.084 56.856 ;
    END
  END apb_enable
  PIN apb_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.2 0.084 55.224 ;
    END
  END apb_rdata[0]
  PIN apb_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.392 0.084 55.416 ;
    END
  END apb_rdata[10]
  PIN apb_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.512 0.084 52.536 ;
    END
  END apb_rdata[11]
  PIN apb_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.76 0.084 53.784 ;
    END
  END apb_rdata[12]
  PIN apb_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.336 0.084 54.36 ;
    END
  END apb_rdata[13]
  PIN apb_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.84 0.084 51.864 ;
    END
  END apb_rdata[14]
  PIN apb_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.608 0.084 52.632 ;
    END
  END apb_rdata[15]
  PIN apb_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.992 0.084 53.016 ;
    END
  END apb_rdata[16]
  PIN apb_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.744 0.084 51.768 ;
    END
  END apb_rdata[17]
  PIN apb_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.704 0.084 52.728 ;
    END
  END apb_rdata[18]
  PIN apb_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.552 0.084 51.576 ;
    END
  END apb_rdata[19]
  PIN apb_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.448 0.084 56.472 ;
    END
  END apb_rdata[1]
  PIN apb_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.016 0.084 50.04 ;
    END
  END apb_rdata[20]
  PIN apb_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.4 0.084 50.424 ;
    END
  END apb_rdata[21]
  PIN apb_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.936 0.084 51.96 ;
    END
  END apb_rdata[22]
  PIN apb_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.496 0.084 50.52 ;
    END
  END apb_rdata[23]
  PIN apb_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.976 0.084 51 ;
    END
  END apb_rdata[24]
  PIN apb_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.048 0.084 54.072 ;
    END
  END apb_rdata[25]
  PIN apb_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.912 0.084 54.936 ;
    END
  END apb_rdata[26]
  PIN apb_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.416 0.084 52.44 ;
    END
  END apb_rdata[27]
  PIN apb_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.472 0.084 53.496 ;
    END
  END apb_rdata[28]
  PIN apb_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.624 0.084 54.648 ;
    END
  END apb_rdata[29]
  PIN apb_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.72 0.084 54.744 ;
    END
  END apb_rdata[2]
  PIN apb_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.224 0.084 52.248 ;
    END
  END apb_rdata[30]
  PIN apb_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.952 0.084 53.976 ;
    END
  END apb_rdata[31]
  PIN apb_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.432 0.084 54.456 ;
    END
  END apb_rdata[3]
  PIN apb_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.68 0.084 55.704 ;
    END
  END apb_rdata[4]
  PIN apb_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.584 0.084 55.608 ;
    END
  END apb_rdata[5]
  PIN apb_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.736 0.084 56.76 ;
    END
  END apb_rdata[6]
  PIN apb_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.24 0.084 54.264 ;
    END
  END apb_rdata[7]
  PIN apb_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.104 0.084 55.128 ;
    END
  END apb_rdata[8]
  PIN apb_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.896 0.084 52.92 ;
    END
  END apb_rdata[9]
  PIN apb_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.64 0.084 56.664 ;
    END
  END apb_ready
  PIN apb_sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.928 0.084 56.952 ;
    END
  END apb_sel
  PIN apb_slverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.256 0.084 56.28 ;
    END
  END apb_slverr
  PIN apb_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.136 0.084 59.16 ;
    END
  END apb_wdata[0]
  PIN apb_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.04 0.084 59.064 ;
    END
  END apb_wdata[10]
  PIN apb_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.024 0.084 57.048 ;
    END
  END apb_wdata[11]
  PIN apb_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.272 0.084 58.296 ;
    END
  END apb_wdata[12]
  PIN apb_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.984 0.084 58.008 ;
    END
  END apb_wdata[13]
  PIN apb_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.944 0.084 58.968 ;
    END
  END apb_wdata[14]
  PIN apb_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.752 0.084 58.776 ;
    END
  END apb_wdata[15]
  PIN apb_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.848 0.084 58.872 ;
    END
  END apb_wdata[16]
  PIN apb_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.008 0.084 55.032 ;
    END
  END apb_wdata[17]
  PIN apb_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.032 0.084 52.056 ;
    END
  END apb_wdata[18]
  PIN apb_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.128 0.084 52.152 ;
    END
  END apb_wdata[19]
  PIN apb_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.08 0.084 58.104 ;
    END
  END apb_wdata[1]
  PIN apb_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.168 0.084 51.192 ;
    END
  END apb_wdata[20]
  PIN apb_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.264 0.084 51.288 ;
    END
  END apb_wdata[21]
  PIN apb_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.88 0.084 50.904 ;
    END
  END apb_wdata[22]
  PIN apb_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.072 0.084 51.096 ;
    END
  END apb_wdata[23]
  PIN apb_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.792 0.084 57.816 ;
    END
  END apb_wdata[24]
  PIN apb_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.528 0.084 138.552 ;
    END
  END apb_wdata[25]
  PIN apb_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.432 0.084 138.456 ;
    END
  END apb_wdata[26]
  PIN apb_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.336 0.084 138.36 ;
    END
  END apb_wdata[27]
  PIN apb_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.24 0.084 138.264 ;
    END
  END apb_wdata[28]
  PIN apb_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.144 0.084 138.168 ;
    END
  END apb_wdata[29]
  PIN apb_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.504 0.084 57.528 ;
    END
  END apb_wdata[2]
  PIN apb_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.048 0.084 138.072 ;
    END
  END apb_wdata[30]
  PIN apb_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.952 0.084 137.976 ;
    END
  END apb_wdata[31]
  PIN apb_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.6 0.084 57.624 ;
    END
  END apb_wdata[3]
  PIN apb_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.084 57.912 ;
    END
  END apb_wdata[4]
  PIN apb_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.696 0.084 57.72 ;
    END
  END apb_wdata[5]
  PIN apb_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.656 0.084 58.68 ;
    END
  END apb_wdata[6]
  PIN apb_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.464 0.084 58.488 ;
    END
  END apb_wdata[7]
  PIN apb_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.56 0.084 58.584 ;
    END
  END apb_wdata[8]
  PIN apb_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.176 0.084 58.2 ;
    END
  END apb_wdata[9]
  PIN apb_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.712 0.084 59.736 ;
    END
  END apb_write
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.288 0.084 48.312 ;
    END
  END bist_done
  PIN bist_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.632 0.084 49.656 ;
    END
  END bist_fail
  PIN bist_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.32 0.084 52.344 ;
    END
  END bist_mode
  PIN bist_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.776 0.084 55.8 ;
    END
  END bist_start
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.76 139.398 209.784 139.59 ;
    END
  END clk
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  296.544 0 296.568 0.084 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  313.536 0 313.56 0.084 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  311.232 0 311.256 0.084 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  309.792 0 309.816 0.084 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  311.616 0 311.64 0.084 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  307.776 0 307.8 0.084 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  304.704 0 304.728 0.084 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  300.288 0 300.312 0.084 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  301.824 0 301.848 0.084 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  298.752 0 298.776 0.084 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  297.504 0 297.528 0.084 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  299.136 0 299.16 0.084 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  295.872 0 295.896 0.084 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  276.288 0 276.312 0.084 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  277.824 0 277.848 0.084 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  276.192 0 276.216 0.084 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  277.248 0 277.272 0.084 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  279.168 0 279.192 0.084 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  278.208 0 278.232 0.084 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  277.632 0 277.656 0.084 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  276.48 0 276.504 0.084 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  278.112 0 278.136 0.084 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  303.072 0 303.096 0.084 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  278.592 0 278.616 0.084 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  291.264 0 291.288 0.084 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  301.632 0 301.656 0.084 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  305.472 0 305.496 0.084 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  307.008 0 307.032 0.084 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  308.832 0 308.856 0.084 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  310.176 0 310.2 0.084 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  312.192 0 312.216 0.084 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  314.016 0 314.04 0.084 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  289.632 0 289.656 0.084 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.472 0 209.496 0.084 ;
    END
  END m_axis_tready
  PIN m_axis_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  291.36 0 291.384 0.084 ;
    END
  END m_axis_tuser
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.376 0 209.4 0.084 ;
    END
  END m_axis_tvalid
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.088 0.084 53.112 ;
    END
  END pclk
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.528 0.084 54.552 ;
    END
  END presetn
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.752 139.398 208.776 139.59 ;
    END
  END rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.824 139.506 61.848 139.59 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.704 139.506 64.728 139.59 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.456 139.506 63.48 139.59 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.072 139.506 63.096 139.59 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.84 139.506 63.864 139.59 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.4 139.506 62.424 139.59 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.016 139.506 62.04 139.59 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.224 139.506 64.248 139.59 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.264 139.506 63.288 139.59 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.936 139.506 63.96 139.59 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.304 139.506 62.328 139.59 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.168 139.506 63.192 139.59 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.896 139.506 64.92 139.59 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.608 139.506 64.632 139.59 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.208 139.506 62.232 139.59 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.744 139.506 63.768 139.59 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.184 139.506 65.208 139.59 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.976 139.506 63 139.59 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.32 139.506 64.344 139.59 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.688 139.506 62.712 139.59 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.88 139.506 62.904 139.59 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.552 139.506 63.576 139.59 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.128 139.506 64.152 139.59 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.784 139.506 62.808 139.59 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.8 139.506 64.824 139.59 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.032 139.506 64.056 139.59 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.992 139.506 65.016 139.59 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.92 139.506 61.944 139.59 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.36 139.506 63.384 139.59 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.112 139.506 62.136 139.59 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.088 139.506 65.112 139.59 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.592 139.506 62.616 139.59 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.416 139.506 64.44 139.59 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.648 139.506 63.672 139.59 ;
    END
  END s_axis_tready
  PIN s_axis_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.512 139.506 64.536 139.59 ;
    END
  END s_axis_tuser
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.496 139.506 62.52 139.59 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.856 0.084 137.88 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.32 0.084 4.344 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.848 0.084 70.872 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.504 0.084 81.528 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.224 0.084 88.248 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.792 0.084 93.816 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.824 0.084 109.848 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.792 0.084 117.816 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.344 0.084 13.368 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.544 0.084 20.568 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.8 0.084 28.824 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.752 0.084 34.776 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.648 0.084 39.672 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.912 0.084 42.936 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.176 0.084 46.2 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.688 0.084 50.712 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.536 0.084 61.56 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.184 0.084 53.208 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.792 0.084 9.816 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.608 0.084 76.632 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.728 0.084 85.752 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.952 0.084 89.976 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.392 0.084 103.416 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.776 0.084 115.8 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.472 0.084 125.496 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.128 0.084 16.152 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.52 0.084 23.544 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.624 0.084 30.648 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.672 0.084 36.696 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.144 0.084 42.168 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.024 0.084 45.048 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.616 0.084 47.64 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.856 0.084 53.88 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.816 0.084 54.84 ;
    END
  END scan_out[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  411.44 139.55 413.04 139.59 ;
        RECT  411.44 0 413.04 0.04 ;
        RECT  411.44 0 413.04 139.59 ;
        RECT  406.04 139.55 407.64 139.59 ;
        RECT  406.04 0 407.64 0.04 ;
        RECT  406.04 0 407.64 139.59 ;
        RECT  400.64 139.55 402.24 139.59 ;
        RECT  400.64 0 402.24 0.04 ;
        RECT  400.64 0 402.24 139.59 ;
        RECT  395.24 139.55 396.84 139.59 ;
        RECT  395.24 0 396.84 0.04 ;
        RECT  395.24 0 396.84 139.59 ;
        RECT  389.84 139.55 391.44 139.59 ;
        RECT  389.84 0 391.44 0.04 ;
        RECT  389.84 0 391.44 139.59 ;
        RECT  384.44 139.55 386.04 139.59 ;
        RECT  384.44 0 386.04 0.04 ;
        RECT  384.44 0 386.04 139.59 ;
        RECT  379.04 139.55 380.64 139.59 ;
        RECT  379.04 0 380.64 0.04 ;
        RECT  379.04 0 380.64 139.59 ;
        RECT  373.64 139.55 375.24 139.59 ;
        RECT  373.64 0 375.24 0.04 ;
        RECT  373.64 0 375.24 139.59 ;
        RECT  368.24 139.55 369.84 139.59 ;
        RECT  368.24 0 369.84 0.04 ;
        RECT  368.24 0 369.84 139.59 ;
        RECT  362.84 139.55 364.44 139.59 ;
        RECT  362.84 0 364.44 0.04 ;
        RECT  362.84 0 364.44 139.59 ;
        RECT  357.44 139.55 359.04 139.59 ;
        RECT  357.44 0 359.04 0.04 ;
        RECT  357.44 0 359.04 139.59 ;
        RECT  352.04 139.55 353.64 139.59 ;
        RECT  352.04 0 353.64 0.04 ;
        RECT  352.04 0 353.64 139.59 ;
        RECT  346.64 139.55 348.24 139.59 ;
        RECT  346.64 0 348.24 0.04 ;
        RECT  346.64 0 348.24 139.59 ;
        RECT  341.24 139.55 342.84 139.59 ;
        RECT  341.24 0 342.84 0.04 ;
        RECT  341.24 0 342.84 139.59 ;
        RECT  335.84 139.55 337.44 139.59 ;
        RECT  335.84 0 337.44 0.04 ;
        RECT  335.84 0 337.44 139.59 ;
        RECT  330.44 139.55 332.04 139.59 ;
        RECT  330.44 0 332.04 0.04 ;
        RECT  330.44 0 332.04 139.59 ;
        RECT  325.04 139.55 326.64 139.59 ;
        RECT  325.04 0 326.64 0.04 ;
        RECT  325.04 0 326.64 139.59 ;
        RECT  319.64 139.55 321.24 139.59 ;
        RECT  319.64 0 321.24 0.04 ;
        RECT  319.64 0 321.24 139.59 ;
        RECT  314.24 139.55 315.84 139.59 ;
        RECT  314.24 0 315.84 0.04 ;
        RECT  314.24 0 315.84 139.59 ;
        RECT  308.84 139.55 310.44 139.59 ;
        RECT  308.84 0 310.44 0.04 ;
        RECT  308.84 0 310.44 139.59 ;
        RECT  303.44 139.55 305.04 139.59 ;
        RECT  303.44 0 305.04 0.04 ;
        RECT  303.44 0 305.04 139.59 ;
        RECT  298.04 139.55 299.64 139.59 ;
        RECT  298.04 0 299.64 0.04 ;
        RECT  298.04 0 299.64 139.59 ;
        RECT  292.64 139.55 294.24 139.59 ;
        RECT  292.64 0 294.24 0.04 ;
        RECT  292.64 0 294.24 139.59 ;
        RECT  287.24 139.55 288.84 139.59 ;
        RECT  287.24 0 288.84 0.04 ;
        RECT  287.24 0 288.84 139.59 ;
        RECT  281.84 139.55 283.44 139.59 ;
        RECT  281.84 0 283.44 0.04 ;
        RECT  281.84 0 283.44 139.59 ;
        RECT  276.44 139.55 278.04 139.59 ;
        RECT  276.44 0 278.04 0.04 ;
        RECT  276.44 0 278.04 139.59 ;
        RECT  271.04 139.55 272.64 139.59 ;
        RECT  271.04 0 272.64 0.04 ;
        RECT  271.04 0 272.64 139.59 ;
        RECT  265.64 139.55 267.24 139.59 ;
        RECT  265.64 0 267.24 0.04 ;
        RECT  265.64 0 267.24 139.59 ;
        RECT  260.24 139.55 261.84 139.59 ;
        RECT  260.24 0 261.84 0.04 ;
        RECT  260.24 0 261.84 139.59 ;
        RECT  254.84 139.55 256.44 139.59 ;
        RECT  254.84 0 256.44 0.04 ;
        RECT  254.84 0 256.44 139.59 ;
        RECT  249.44 139.55 251.04 139.59 ;
        RECT  249.44 0 251.04 0.04 ;
        RECT  249.44 0 251.04 139.59 ;
        RECT  244.04 139.55 245.64 139.59 ;
        RECT  244.04 0 245.64 0.04 ;
        RECT  244.04 0 245.64 139.59 ;
        RECT  238.64 139.55 240.24 139.59 ;
        RECT  238.64 0 240.24 0.04 ;
        RECT  238.64 0 240.24 139.59 ;
        RECT  233.24 139.55 234.84 139.59 ;
        RECT  233.24 0 234.84 0.04 ;
        RECT  233.24 0 234.84 139.59 ;
        RECT  227.84 139.55 229.44 139.59 ;
        RECT  227.84 0 229.44 0.04 ;
        RECT  227.84 0 229.44 139.59 ;
        RECT  222.44 139.55 224.04 139.59 ;
        RECT  222.44 0 224.04 0.04 ;
        RECT  222.44 0 224.04 139.59 ;
        RECT  217.04 139.55 218.64 139.59 ;
        RECT  217.04 0 218.64 0.04 ;
        RECT  217.04 0 218.64 139.59 ;
        RECT  211.64 139.55 213.24 139.59 ;
        RECT  211.64 0 213.24 0.04 ;
        RECT  211.64 0 213.24 139.59 ;
        RECT  206.24 139.55 207.84 139.59 ;
        RECT  206.24 0 207.84 0.04 ;
        RECT  206.24 0 207.84 139.59 ;
        RECT  200.84 139.55 202.44 139.59 ;
        RECT  200.84 0 202.44 0.04 ;
        RECT  200.84 0 202.44 139.59 ;
        RECT  195.44 139.55 197.04 139.59 ;
        RECT  195.44 0 197.04 0.04 ;
        RECT  195.44 0 197.04 139.59 ;
        RECT  190.04 139.55 191.64 139.59 ;
        RECT  190.04 0 191.64 0.04 ;
        RECT  190.04 0 191.64 139.59 ;
        RECT  184.64 139.55 186.24 139.59 ;
        RECT  184.64 0 186.24 0.04 ;
        RECT  184.64 0 186.24 139.59 ;
        RECT  179.24 139.55 180.84 139.59 ;
        RECT  179.24 0 180.84 0.04 ;
        RECT  179.24 0 180.84 139.59 ;
        RECT  173.84 139.55 175.44 139.59 ;
        RECT  173.84 0 175.44 0.04 ;
        RECT  173.84 0 175.44 139.59 ;
        RECT  168.44 139.55 170.04 139.59 ;
        RECT  168.44 0 170.04 0.04 ;
        RECT  168.44 0 170.04 139.59 ;
        RECT  163.04 139.55 164.64 139.59 ;
        RECT  163.04 0 164.64 0.04 ;
        RECT  163.04 0 164.64 139.59 ;
        RECT  157.64 139.55 159.24 139.59 ;
        RECT  157.64 0 159.24 0.04 ;
        RECT  157.64 0 159.24 139.59 ;
        RECT  152.24 139.55 153.84 139.59 ;
        RECT  152.24 0 153.84 0.04 ;
        RECT  152.24 0 153.84 139.59 ;
        RECT  146.84 139.55 148.44 139.59 ;
        RECT  146.84 0 148.44 0.04 ;
        RECT  146.84 0 148.44 139.59 ;
        RECT  141.44 139.55 143.04 139.59 ;
        RECT  141.44 0 143.04 0.04 ;
        RECT  141.44 0 143.04 139.59 ;
        RECT  136.04 139.55 137.64 139.59 ;
        RECT  136.04 0 137.64 0.04 ;
        RECT  136.04 0 137.64 139.59 ;
        RECT  130.64 139.55 132.24 139.59 ;
        RECT  130.64 0 132.24 0.04 ;
        RECT  130.64 0 132.24 139.59 ;
        RECT  125.24 139.55 126.84 139.59 ;
        RECT  125.24 0 126.84 0.04 ;
        RECT  125.24 0 126.84 139.59 ;
        RECT  119.84 139.55 121.44 139.59 ;
        RECT  119.84 0 121.44 0.04 ;
        RECT  119.84 0 121.44 139.59 ;
        RECT  114.44 139.55 116.04 139.59 ;
        RECT  114.44 0 116.04 0.04 ;
        RECT  114.44 0 116.04 139.59 ;
        RECT  109.04 139.55 110.64 139.59 ;
        RECT  109.04 0 110.64 0.04 ;
        RECT  109.04 0 110.64 139.59 ;
        RECT  103.64 139.55 105.24 139.59 ;
        RECT  103.64 0 105.24 0.04 ;
        RECT  103.64 0 105.24 139.59 ;
        RECT  98.24 139.55 99.84 139.59 ;
        RECT  98.24 0 99.84 0.04 ;
        RECT  98.24 0 99.84 139.59 ;
        RECT  92.84 139.55 94.44 139.59 ;
        RECT  92.84 0 94.44 0.04 ;
        RECT  92.84 0 94.44 139.59 ;
        RECT  87.44 139.55 89.04 139.59 ;
        RECT  87.44 0 89.04 0.04 ;
        RECT  87.44 0 89.04 139.59 ;
        RECT  82.04 139.55 83.64 139.59 ;
        RECT  82.04 0 83.64 0.04 ;
        RECT  82.04 0 83.64 139.59 ;
        RECT  76.64 139.55 78.24 139.59 ;
        RECT  76.64 0 78.24 0.04 ;
        RECT  76.64 0 78.24 139.59 ;
        RECT  71.24 139.55 72.84 139.59 ;
        RECT  71.24 0 72.84 0.04 ;
        RECT  71.24 0 72.84 139.59 ;
        RECT  65.84 139.55 67.44 139.59 ;
        RECT  65.84 0 67.44 0.04 ;
        RECT  65.84 0 67.44 139.59 ;
        RECT  60.44 139.55 62.04 139.59 ;
        RECT  60.44 0 62.04 0.04 ;
        RECT  60.44 0 62.04 139.59 ;
        RECT  55.04 139.55 56.64 139.59 ;
        RECT  55.04 0 56.64 0.04 ;
        RECT  55.04 0 56.64 139.59 ;
        RECT  49.64 139.55 51.24 139.59 ;
        RECT  49.64 0 51.24 0.04 ;
        RECT  49.64 0 51.24 139.59 ;
        RECT  44.24 139.55 45.84 139.59 ;
        RECT  44.24 0 45.84 0.04 ;
        RECT  44.24 0 45.84 139.59 ;
        RECT  38.84 139.55 40.44 139.59 ;
        RECT  38.84 0 40.44 0.04 ;
        RECT  38.84 0 40.44 139.59 ;
        RECT  33.44 139.55 35.04 139.59 ;
        RECT  33.44 0 35.04 0.04 ;
        RECT  33.44 0 35.04 139.59 ;
        RECT  28.04 139.55 29.64 139.59 ;
        RECT  28.04 0 29.64 0.04 ;
        RECT  28.04 0 29.64 139.59 ;
        RECT  22.64 139.55 24.24 139.59 ;
        RECT  22.64 0 24.24 0.04 ;
        RECT  22.64 0 24.24 139.59 ;
        RECT  17.24 139.55 18.84 139.59 ;
        RECT  17.24 0 18.84 0.04 ;
        RECT  17.24 0 18.84 139.59 ;
        RECT  11.84 139.55 13.44 139.59 ;
        RECT  11.84 0 13.44 0.04 ;
        RECT  11.84 0 13.44 139.59 ;
        RECT  6.44 139.55 8.04 139.59 ;
        RECT  6.44 0 8.04 0.04 ;
        RECT  6.44 0 8.04 139.59 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  413.44 139.55 415.04 139.59 ;
        RECT  413.44 0 415.04 0.04 ;
        RECT  413.44 0 415.04 139.59 ;
        RECT  408.04 139.55 409.64 139.59 ;
        RECT  408.04 0 409.64 0.04 ;
        RECT  408.04 0 409.64 139.59 ;
        RECT  402.64 139.55 404.24 139.59 ;
        RECT  402.64 0 404.24 0.04 ;
        RECT  402.64 0 404.24 139.59 ;
        RECT  397.24 139.55 398.84 139.59 ;
        RECT  397.24 0 398.84 0.04 ;
        RECT  397.24 0 398.84 139.59 ;
        RECT  391.84 139.55 393.44 139.59 ;
        RECT  391.84 0 393.44 0.04 ;
        RECT  391.84 0 393.44 139.59 ;
        RECT  386.44 139.55 388.04 139.59 ;
        RECT  386.44 0 388.04 0.04 ;
        RECT  386.44 0 388.04 139.59 ;
        RECT  381.04 139.55 382.64 139.59 ;
        RECT  381.04 0 382.64 0.04 ;
        RECT  381.04 0 382.64 139.59 ;
        RECT  375.64 139.55 377.24 139.59 ;
        RECT  375.64 0 377.24 0.04 ;
        RECT  375.64 0 377.24 139.59 ;
        RECT  370.24 139.55 371.84 139.59 ;
        RECT  370.24 0 371.84 0.04 ;
        RECT  370.24 0 371.84 139.59 ;
        RECT  364.84 139.55 366.44 139.59 ;
        RECT  364.84 0 366.44 0.04 ;
        RECT  364.84 0 366.44 139.59 ;
        RECT  359.44 139.55 361.04 139.59 ;
        RECT  359.44 0 361.04 0.04 ;
        RECT  359.44 0 361.04 139.59 ;
        RECT  354.04 139.55 355.64 139.59 ;
        RECT  354.04 0 355.64 0.04 ;
        RECT  354.04 0 355.64 139.59 ;
        RECT  348.64 139.55 350.24 139.59 ;
        RECT  348.64 0 350.24 0.04 ;
        RECT  348.64 0 350.24 139.59 ;
        RECT  343.24 139.55 344.84 139.59 ;
        RECT  343.24 0 344.84 0.04 ;
        RECT  343.24 0 344.84 139.59 ;
        RECT  337.84 139.55 339.44 139.59 ;
        RECT  337.84 0 339.44 0.04 ;
        RECT  337.84 0 339.44 139.59 ;
        RECT  332.44 139.55 334.04 139.59 ;
        RECT  332.44 0 334.04 0.04 ;
        RECT  332.44 0 334.04 139.59 ;
        RECT  327.04 139.55 328.64 139.59 ;
        RECT  327.04 0 328.64 0.04 ;
        RECT  327.04 0 328.64 139.59 ;
        RECT  321.64 139.55 323.24 139.59 ;
        RECT  321.64 0 323.24 0.04 ;
        RECT  321.64 0 323.24 139.59 ;
        RECT  316.24 139.55 317.84 139.59 ;
        RECT  316.24 0 317.84 0.04 ;
        RECT  316.24 0 317.84 139.59 ;
        RECT  310.84 139.55 312.44 139.59 ;
        RECT  310.84 0 312.44 0.04 ;
        RECT  310.84 0 312.44 139.59 ;
        RECT  305.44 139.55 307.04 139.59 ;
        RECT  305.44 0 307.04 0.04 ;
        RECT  305.44 0 307.04 139.59 ;
        RECT  300.04 139.55 301.64 139.59 ;
        RECT  300.04 0 301.64 0.04 ;
        RECT  300.04 0 301.64 139.59 ;
        RECT  294.64 139.55 296.24 139.59 ;
        RECT  294.64 0 296.24 0.04 ;
        RECT  294.64 0 296.24 139.59 ;
        RECT  289.24 139.55 290.84 139.59 ;
        RECT  289.24 0 290.84 0.04 ;
        RECT  289.24 0 290.84 139.59 ;
        RECT  283.84 139.55 285.44 139.59 ;
        RECT  283.84 0 285.44 0.04 ;
        RECT  283.84 0 285.44 139.59 ;
        RECT  278.44 139.55 280.04 139.59 ;
        RECT  278.44 0 280.04 0.04 ;
        RECT  278.44 0 280.04 139.59 ;
        RECT  273.04 139.55 274.64 139.59 ;
        RECT  273.04 0 274.64 0.04 ;
        RECT  273.04 0 274.64 139.59 ;
        RECT  267.64 139.55 269.24 139.59 ;
        RECT  267.64 0 269.24 0.04 ;
        RECT  267.64 0 269.24 139.59 ;
        RECT  262.24 139.55 263.84 139.59 ;
        RECT  262.24 0 263.84 0.04 ;
        RECT  262.24 0 263.84 139.59 ;
        RECT  256.84 139.55 258.44 139.59 ;
        RECT  256.84 0 258.44 0.04 ;
        RECT  256.84 0 258.44 139.59 ;
        RECT  251.44 139.55 253.04 139.59 ;
        RECT  251.44 0 253.04 0.04 ;
        RECT  251.44 0 253.04 139.59 ;
        RECT  246.04 139.55 247.64 139.59 ;
        RECT  246.04 0 247.64 0.04 ;
        RECT  246.04 0 247.64 139.59 ;
        RECT  240.64 139.55 242.24 139.59 ;
        RECT  240.64 0 242.24 0.04 ;
        RECT  240.64 0 242.24 139.59 ;
        RECT  235.24 139.55 236.84 139.59 ;
        RECT  235.24 0 236.84 0.04 ;
        RECT  235.24 0 236.84 139.59 ;
        RECT  229.84 139.55 231.44 139.59 ;
        RECT  229.84 0 231.44 0.04 ;
        RECT  229.84 0 231.44 139.59 ;
        RECT  224.44 139.55 226.04 139.59 ;
        RECT  224.44 0 226.04 0.04 ;
        RECT  224.44 0 226.04 139.59 ;
        RECT  219.04 139.55 220.64 139.59 ;
        RECT  219.04 0 220.64 0.04 ;
        RECT  219.04 0 220.64 139.59 ;
        RECT  213.64 139.55 215.24 139.59 ;
        RECT  213.64 0 215.24 0.04 ;
        RECT  213.64 0 215.24 139.59 ;
        RECT  208.24 139.55 209.84 139.59 ;
        RECT  208.24 0 209.84 0.04 ;
        RECT  208.24 0 209.84 139.59 ;
        RECT  202.84 139.55 204.44 139.59 ;
        RECT  202.84 0 204.44 0.04 ;
        RECT  202.84 0 204.44 139.59 ;
        RECT  197.44 139.55 199.04 139.59 ;
        RECT  197.44 0 199.04 0.04 ;
        RECT  197.44 0 199.04 139.59 ;
        RECT  192.04 139.55 193.64 139.59 ;
        RECT  192.04 0 193.64 0.04 ;
        RECT  192.04 0 193.64 139.59 ;
        RECT  186.64 139.55 188.24 139.59 ;
        RECT  186.64 0 188.24 0.04 ;
        RECT  186.64 0 188.24 139.59 ;
        RECT  181.24 139.55 182.84 139.59 ;
        RECT  181.24 0 182.84 0.04 ;
        RECT  181.24 0 182.84 139.59 ;
        RECT  175.84 139.55 177.44 139.59 ;
        RECT  175.84 0 177.44 0.04 ;
        RECT  175.84 0 177.44 139.59 ;
        RECT  170.44 139.55 172.04 139.59 ;
        RECT  170.44 0 172.04 0.04 ;
        RECT  170.44 0 172.04 139.59 ;
        RECT  165.04 139.55 166.64 139.59 ;
        RECT  165.04 0 166.64 0.04 ;
        RECT  165.04 0 166.64 139.59 ;
        RECT  159.64 139.55 161.24 139.59 ;
        RECT  159.64 0 161.24 0.04 ;
        RECT  159.64 0 161.24 139.59 ;
        RECT  154.24 139.55 155.84 139.59 ;
        RECT  154.24 0 155.84 0.04 ;
        RECT  154.24 0 155.84 139.59 ;
        RECT  148.84 139.55 150.44 139.59 ;
        RECT  148.84 0 150.44 0.04 ;
        RECT  148.84 0 150.44 139.59 ;
        RECT  143.44 139.55 145.04 139.59 ;
        RECT  143.44 0 145.04 0.04 ;
        RECT  143.44 0 145.04 139.59 ;
        RECT  138.04 139.55 139.64 139.59 ;
        RECT  138.04 0 139.64 0.04 ;
        RECT  138.04 0 139.64 139.59 ;
        RECT  132.64 139.55 134.24 139.59 ;
        RECT  132.64 0 134.24 0.04 ;
        RECT  132.64 0 134.24 139.59 ;
        RECT  127.24 139.55 128.84 139.59 ;
        RECT  127.24 0 128.84 0.04 ;
        RECT  127.24 0 128.84 139.59 ;
        RECT  121.84 139.55 123.44 139.59 ;
        RECT  121.84 0 123.44 0.04 ;
        RECT  121.84 0 123.44 139.59 ;
        RECT  116.44 139.55 118.04 139.59 ;
        RECT  116.44 0 118.04 0.04 ;
        RECT  116.44 0 118.04 139.59 ;
        RECT  111.04 139.55 112.64 139.59 ;
        RECT  111.04 0 112.64 0.04 ;
        RECT  111.04 0 112.64 139.59 ;
        RECT  105.64 139.55 107.24 139.59 ;
        RECT  105.64 0 107.24 0.04 ;
        RECT  105.64 0 107.24 139.59 ;
        RECT  100.24 139.55 101.84 139.59 ;
        RECT  100.24 0 101.84 0.04 ;
        RECT  100.24 0 101.84 139.59 ;
        RECT  94.84 139.55 96.44 139.59 ;
        RECT  94.84 0 96.44 0.04 ;
        RECT  94.84 0 96.44 139.59 ;
        RECT  89.44 139.55 91.04 139.59 ;
        RECT  89.44 0 91.04 0.04 ;
        RECT  89.44 0 91.04 139.59 ;
        RECT  84.04 139.55 85.64 139.59 ;
        RECT  84.04 0 85.64 0.04 ;
        RECT  84.04 0 85.64 139.59 ;
        RECT  78.64 139.55 80.24 139.59 ;
        RECT  78.64 0 80.24 0.04 ;
        RECT  78.64 0 80.24 139.59 ;
        RECT  73.24 139.55 74.84 139.59 ;
        RECT  73.24 0 74.84 0.04 ;
        RECT  73.24 0 74.84 139.59 ;
        RECT  67.84 139.55 69.44 139.59 ;
        RECT  67.84 0 69.44 0.04 ;
        RECT  67.84 0 69.44 139.59 ;
        RECT  62.44 139.55 64.04 139.59 ;
        RECT  62.44 0 64.04 0.04 ;
        RECT  62.44 0 64.04 139.59 ;
        RECT  57.04 139.55 58.64 139.59 ;
        RECT  57.04 0 58.64 0.04 ;
        RECT  57.04 0 58.64 139.59 ;
        RECT  51.64 139.55 53.24 139.59 ;
        RECT  51.64 0 53.24 0.04 ;
        RECT  51.64 0 53.24 139.59 ;
        RECT  46.24 139.55 47.84 139.59 ;
        RECT  46.24 0 47.84 0.04 ;
        RECT  46.24 0 47.84 139.59 ;
        RECT  40.84 139.55 42.44 139.59 ;
        RECT  40.84 0 42.44 0.04 ;
        RECT  40.84 0 42.44 139.59 ;
        RECT  35.44 139.55 37.04 139.59 ;
        RECT  35.44 0 37.04 0.04 ;
        RECT  35.44 0 37.04 139.59 ;
        RECT  30.04 139.55 31.64 139.59 ;
        RECT  30.04 0 31.64 0.04 ;
        RECT  30.04 0 31.64 139.59 ;
        RECT  24.64 139.55 26.24 139.59 ;
        RECT  24.64 0 26.24 0.04 ;
        RECT  24.64 0 26.24 139.59 ;
        RECT  19.24 139.55 20.84 139.59 ;
        RECT  19.24 0 20.84 0.04 ;
        RECT  19.24 0 20.84 139.59 ;
        RECT  13.84 139.55 15.44 139.59 ;
        RECT  13.84 0 15.44 0.04 ;
        RECT  13.84 0 15.44 139.59 ;
        RECT  8.44 139.55 10.04 139.59 ;
        RECT  8.44 0 10.04 0.04 ;
        RECT  8.44 0 10.04 139.59 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 415.53 139.59 ;
    LAYER LVTP ;
     RECT  0 0 415.53 139.59 ;
    LAYER RVTN ;
     RECT  0 0 415.53 139.59 ;
    LAYER RVTP ;
     RECT  0 0 415.53 139.59 ;
    LAYER SLVTN ;
     RECT  0 0 415.53 139.59 ;
    LAYER SLVTP ;
     RECT  0 0 415.53 139.59 ;
    LAYER M1 ;
     RECT  0 0 415.53 139.59 ;
    LAYER M2 ;
     RECT  0 0 415.53 139.59 ;
    LAYER M3 ;
     RECT  0 0 415.53 139.59 ;
    LAYER M4 ;
     RECT  0 0 415.53 139.59 ;
    LAYER M5 ;
     RECT  0 0 415.53 139.59 ;
    LAYER M6 ;
     RECT  0 0 415.53 139.59 ;
    LAYER M7 ;
     RECT  0 0 415.53 139.59 ;
    LAYER M8 ;
     RECT  0 0 415.53 139.59 ;
    LAYER M9 ;
     RECT  0 0 415.53 139.59 ;
  END
END slaney_bnr
END LIBRARY
