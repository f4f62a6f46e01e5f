VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rld_channel
  FOREIGN rld_channel 0 0 ;
  CLASS BLOCK ;
  SIZE 58.428 BY 115.02 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.184 114.82 29.208 115.02 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.68 114.82 25.704 115.02 ;
    END
  END core_rst_n
  PIN ctl_flush
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.008 114.82 25.032 115.02 ;
    END
  END ctl_flush
  PIN ctl_flushed
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.384 114.82 24.408 115.02 ;
    END
  END ctl_flushed
  PIN ctl_wake
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.712 114.82 23.736 115.02 ;
    END
  END ctl_wake
  PIN ev_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.568 0 29.592 0.2 ;
    END
  END ev_clk
  PIN ev_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.24 0 30.264 0.2 ;
    END
  END ev_credit
  PIN ev_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.192 0 6.216 0.2 ;
    END
  END ev_data[0]
  PIN ev_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.056 0 13.08 0.2 ;
    END
  END ev_data[10]
  PIN ev_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.728 0 13.752 0.2 ;
    END
  END ev_data[11]
  PIN ev_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.4 0 14.424 0.2 ;
    END
  END ev_data[12]
  PIN ev_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.12 0 15.144 0.2 ;
    END
  END ev_data[13]
  PIN ev_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.792 0 15.816 0.2 ;
    END
  END ev_data[14]
  PIN ev_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.464 0 16.488 0.2 ;
    END
  END ev_data[15]
  PIN ev_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.184 0 17.208 0.2 ;
    END
  END ev_data[16]
  PIN ev_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.856 0 17.88 0.2 ;
    END
  END ev_data[17]
  PIN ev_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.528 0 18.552 0.2 ;
    END
  END ev_data[18]
  PIN ev_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.248 0 19.272 0.2 ;
    END
  END ev_data[19]
  PIN ev_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.864 0 6.888 0.2 ;
    END
  END ev_data[1]
  PIN ev_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.92 0 19.944 0.2 ;
    END
  END ev_data[20]
  PIN ev_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.592 0 20.616 0.2 ;
    END
  END ev_data[21]
  PIN ev_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.312 0 21.336 0.2 ;
    END
  END ev_data[22]
  PIN ev_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.984 0 22.008 0.2 ;
    END
  END ev_data[23]
  PIN ev_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.656 0 22.68 0.2 ;
    END
  END ev_data[24]
  PIN ev_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.376 0 23.4 0.2 ;
    END
  END ev_data[25]
  PIN ev_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.048 0 24.072 0.2 ;
    END
  END ev_data[26]
  PIN ev_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.72 0 24.744 0.2 ;
    END
  END ev_data[27]
  PIN ev_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.44 0 25.464 0.2 ;
    END
  END ev_data[28]
  PIN ev_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.112 0 26.136 0.2 ;
    END
  END ev_data[29]
  PIN ev_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.536 0 7.56 0.2 ;
    END
  END ev_data[2]
  PIN ev_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.784 0 26.808 0.2 ;
    END
  END ev_data[30]
  PIN ev_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.504 0 27.528 0.2 ;
    END
  END ev_data[31]
  PIN ev_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.912 0 30.936 0.2 ;
    END
  END ev_data[32]
  PIN ev_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.584 0 31.608 0.2 ;
    END
  END ev_data[33]
  PIN ev_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.304 0 32.328 0.2 ;
    END
  END ev_data[34]
  PIN ev_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.976 0 33 0.2 ;
    END
  END ev_data[35]
  PIN ev_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.648 0 33.672 0.2 ;
    END
  END ev_data[36]
  PIN ev_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.368 0 34.392 0.2 ;
    END
  END ev_data[37]
  PIN ev_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.04 0 35.064 0.2 ;
    END
  END ev_data[38]
  PIN ev_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.712 0 35.736 0.2 ;
    END
  END ev_data[39]
  PIN ev_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.256 0 8.28 0.2 ;
    END
  END ev_data[3]
  PIN ev_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.432 0 36.456 0.2 ;
    END
  END ev_data[40]
  PIN ev_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.104 0 37.128 0.2 ;
    END
  END ev_data[41]
  PIN ev_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.776 0 37.8 0.2 ;
    END
  END ev_data[42]
  PIN ev_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.496 0 38.52 0.2 ;
    END
  END ev_data[43]
  PIN ev_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.168 0 39.192 0.2 ;
    END
  END ev_data[44]
  PIN ev_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.84 0 39.864 0.2 ;
    END
  END ev_data[45]
  PIN ev_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.56 0 40.584 0.2 ;
    END
  END ev_data[46]
  PIN ev_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.232 0 41.256 0.2 ;
    END
  END ev_data[47]
  PIN ev_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.904 0 41.928 0.2 ;
    END
  END ev_data[48]
  PIN ev_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.624 0 42.648 0.2 ;
    END
  END ev_data[49]
  PIN ev_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.928 0 8.952 0.2 ;
    END
  END ev_data[4]
  PIN ev_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.296 0 43.32 0.2 ;
    END
  END ev_data[50]
  PIN ev_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.968 0 43.992 0.2 ;
    END
  END ev_data[51]
  PIN ev_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.688 0 44.712 0.2 ;
    END
  END ev_data[52]
  PIN ev_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.36 0 45.384 0.2 ;
    END
  END ev_data[53]
  PIN ev_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.032 0 46.056 0.2 ;
    END
  END ev_data[54]
  PIN ev_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.752 0 46.776 0.2 ;
    END
  END ev_data[55]
  PIN ev_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.424 0 47.448 0.2 ;
    END
  END ev_data[56]
  PIN ev_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.096 0 48.12 0.2 ;
    END
  END ev_data[57]
  PIN ev_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.816 0 48.84 0.2 ;
    END
  END ev_data[58]
  PIN ev_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.488 0 49.512 0.2 ;
    END
  END ev_data[59]
  PIN ev_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.6 0 9.624 0.2 ;
    END
  END ev_data[5]
  PIN ev_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.16 0 50.184 0.2 ;
    END
  END ev_data[60]
  PIN ev_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.832 0 50.856 0.2 ;
    END
  END ev_data[61]
  PIN ev_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.552 0 51.576 0.2 ;
    END
  END ev_data[62]
  PIN ev_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.224 0 52.248 0.2 ;
    END
  END ev_data[63]
  PIN ev_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.32 0 10.344 0.2 ;
    END
  END ev_data[6]
  PIN ev_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.992 0 11.016 0.2 ;
    END
  END ev_data[7]
  PIN ev_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.664 0 11.688 0.2 ;
    END
  END ev_data[8]
  PIN ev_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.384 0 12.408 0.2 ;
    END
  END ev_data[9]
  PIN ev_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.848 0 28.872 0.2 ;
    END
  END ev_rst_n
  PIN ev_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.176 0 28.2 0.2 ;
    END
  END ev_valid
  PIN evict0_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.608 114.82 22.632 115.02 ;
    END
  END evict0_addr[0]
  PIN evict0_addr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.32 114.82 22.344 115.02 ;
    END
  END evict0_addr[1]
  PIN evict0_addr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.984 114.82 22.008 115.02 ;
    END
  END evict0_addr[2]
  PIN evict0_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.696 114.82 21.72 115.02 ;
    END
  END evict0_addr[3]
  PIN evict0_addr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.408 114.82 21.432 115.02 ;
    END
  END evict0_addr[4]
  PIN evict0_addr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.12 114.82 21.144 115.02 ;
    END
  END evict0_addr[5]
  PIN evict0_addr[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.784 114.82 20.808 115.02 ;
    END
  END evict0_addr[6]
  PIN evict0_addr[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.496 114.82 20.52 115.02 ;
    END
  END evict0_addr[7]
  PIN evict0_addr[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.208 114.82 20.232 115.02 ;
    END
  END evict0_addr[8]
  PIN evict0_addr[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.92 114.82 19.944 115.02 ;
    END
  END evict0_addr[9]
  PIN evict0_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.232 114.82 23.256 115.02 ;
    END
  END evict0_credit
  PIN evict0_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.584 114.82 19.608 115.02 ;
    END
  END evict0_data[0]
  PIN evict0_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.608 114.82 16.632 115.02 ;
    END
  END evict0_data[10]
  PIN evict0_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.272 114.82 16.296 115.02 ;
    END
  END evict0_data[11]
  PIN evict0_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.984 114.82 16.008 115.02 ;
    END
  END evict0_data[12]
  PIN evict0_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.696 114.82 15.72 115.02 ;
    END
  END evict0_data[13]
  PIN evict0_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.408 114.82 15.432 115.02 ;
    END
  END evict0_data[14]
  PIN evict0_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.072 114.82 15.096 115.02 ;
    END
  END evict0_data[15]
  PIN evict0_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.784 114.82 14.808 115.02 ;
    END
  END evict0_data[16]
  PIN evict0_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.496 114.82 14.52 115.02 ;
    END
  END evict0_data[17]
  PIN evict0_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.16 114.82 14.184 115.02 ;
    END
  END evict0_data[18]
  PIN evict0_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.872 114.82 13.896 115.02 ;
    END
  END evict0_data[19]
  PIN evict0_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.296 114.82 19.32 115.02 ;
    END
  END evict0_data[1]
  PIN evict0_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.584 114.82 13.608 115.02 ;
    END
  END evict0_data[20]
  PIN evict0_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.296 114.82 13.32 115.02 ;
    END
  END evict0_data[21]
  PIN evict0_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.96 114.82 12.984 115.02 ;
    END
  END evict0_data[22]
  PIN evict0_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.672 114.82 12.696 115.02 ;
    END
  END evict0_data[23]
  PIN evict0_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.384 114.82 12.408 115.02 ;
    END
  END evict0_data[24]
  PIN evict0_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.096 114.82 12.12 115.02 ;
    END
  END evict0_data[25]
  PIN evict0_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.76 114.82 11.784 115.02 ;
    END
  END evict0_data[26]
  PIN evict0_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.472 114.82 11.496 115.02 ;
    END
  END evict0_data[27]
  PIN evict0_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.184 114.82 11.208 115.02 ;
    END
  END evict0_data[28]
  PIN evict0_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.848 114.82 10.872 115.02 ;
    END
  END evict0_data[29]
  PIN evict0_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.008 114.82 19.032 115.02 ;
    END
  END evict0_data[2]
  PIN evict0_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.56 114.82 10.584 115.02 ;
    END
  END evict0_data[30]
  PIN evict0_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.272 114.82 10.296 115.02 ;
    END
  END evict0_data[31]
  PIN evict0_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.984 114.82 10.008 115.02 ;
    END
  END evict0_data[32]
  PIN evict0_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.648 114.82 9.672 115.02 ;
    END
  END evict0_data[33]
  PIN evict0_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.36 114.82 9.384 115.02 ;
    END
  END evict0_data[34]
  PIN evict0_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.072 114.82 9.096 115.02 ;
    END
  END evict0_data[35]
  PIN evict0_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.784 114.82 8.808 115.02 ;
    END
  END evict0_data[36]
  PIN evict0_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.448 114.82 8.472 115.02 ;
    END
  END evict0_data[37]
  PIN evict0_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.16 114.82 8.184 115.02 ;
    END
  END evict0_data[38]
  PIN evict0_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.872 114.82 7.896 115.02 ;
    END
  END evict0_data[39]
  PIN evict0_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.672 114.82 18.696 115.02 ;
    END
  END evict0_data[3]
  PIN evict0_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.584 114.82 7.608 115.02 ;
    END
  END evict0_data[40]
  PIN evict0_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.248 114.82 7.272 115.02 ;
    END
  END evict0_data[41]
  PIN evict0_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.96 114.82 6.984 115.02 ;
    END
  END evict0_data[42]
  PIN evict0_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.672 114.82 6.696 115.02 ;
    END
  END evict0_data[43]
  PIN evict0_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.336 114.82 6.36 115.02 ;
    END
  END evict0_data[44]
  PIN evict0_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.048 114.82 6.072 115.02 ;
    END
  END evict0_data[45]
  PIN evict0_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.76 114.82 5.784 115.02 ;
    END
  END evict0_data[46]
  PIN evict0_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.472 114.82 5.496 115.02 ;
    END
  END evict0_data[47]
  PIN evict0_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.136 114.82 5.16 115.02 ;
    END
  END evict0_data[48]
  PIN evict0_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.848 114.82 4.872 115.02 ;
    END
  END evict0_data[49]
  PIN evict0_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.384 114.82 18.408 115.02 ;
    END
  END evict0_data[4]
  PIN evict0_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.56 114.82 4.584 115.02 ;
    END
  END evict0_data[50]
  PIN evict0_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.272 114.82 4.296 115.02 ;
    END
  END evict0_data[51]
  PIN evict0_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.936 114.82 3.96 115.02 ;
    END
  END evict0_data[52]
  PIN evict0_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.648 114.82 3.672 115.02 ;
    END
  END evict0_data[53]
  PIN evict0_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.36 114.82 3.384 115.02 ;
    END
  END evict0_data[54]
  PIN evict0_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.024 114.82 3.048 115.02 ;
    END
  END evict0_data[55]
  PIN evict0_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.736 114.82 2.76 115.02 ;
    END
  END evict0_data[56]
  PIN evict0_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.448 114.82 2.472 115.02 ;
    END
  END evict0_data[57]
  PIN evict0_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.16 114.82 2.184 115.02 ;
    END
  END evict0_data[58]
  PIN evict0_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.824 114.82 1.848 115.02 ;
    END
  END evict0_data[59]
  PIN evict0_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.096 114.82 18.12 115.02 ;
    END
  END evict0_data[5]
  PIN evict0_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.536 114.82 1.56 115.02 ;
    END
  END evict0_data[60]
  PIN evict0_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.248 114.82 1.272 115.02 ;
    END
  END evict0_data[61]
  PIN evict0_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.96 114.82 0.984 115.02 ;
    END
  END evict0_data[62]
  PIN evict0_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.624 114.82 0.648 115.02 ;
    END
  END evict0_data[63]
  PIN evict0_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.808 114.82 17.832 115.02 ;
    END
  END evict0_data[6]
  PIN evict0_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.472 114.82 17.496 115.02 ;
    END
  END evict0_data[7]
  PIN evict0_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.184 114.82 17.208 115.02 ;
    END
  END evict0_data[8]
  PIN evict0_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.896 114.82 16.92 115.02 ;
    END
  END evict0_data[9]
  PIN evict0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.896 114.82 22.92 115.02 ;
    END
  END evict0_valid
  PIN evict1_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.808 114.82 35.832 115.02 ;
    END
  END evict1_addr[0]
  PIN evict1_addr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.096 114.82 36.12 115.02 ;
    END
  END evict1_addr[1]
  PIN evict1_addr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.384 114.82 36.408 115.02 ;
    END
  END evict1_addr[2]
  PIN evict1_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.72 114.82 36.744 115.02 ;
    END
  END evict1_addr[3]
  PIN evict1_addr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.008 114.82 37.032 115.02 ;
    END
  END evict1_addr[4]
  PIN evict1_addr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.296 114.82 37.32 115.02 ;
    END
  END evict1_addr[5]
  PIN evict1_addr[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.584 114.82 37.608 115.02 ;
    END
  END evict1_addr[6]
  PIN evict1_addr[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.92 114.82 37.944 115.02 ;
    END
  END evict1_addr[7]
  PIN evict1_addr[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.208 114.82 38.232 115.02 ;
    END
  END evict1_addr[8]
  PIN evict1_addr[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.496 114.82 38.52 115.02 ;
    END
  END evict1_addr[9]
  PIN evict1_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.184 114.82 35.208 115.02 ;
    END
  END evict1_credit
  PIN evict1_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.784 114.82 38.808 115.02 ;
    END
  END evict1_data[0]
  PIN evict1_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.808 114.82 41.832 115.02 ;
    END
  END evict1_data[10]
  PIN evict1_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.096 114.82 42.12 115.02 ;
    END
  END evict1_data[11]
  PIN evict1_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.432 114.82 42.456 115.02 ;
    END
  END evict1_data[12]
  PIN evict1_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.72 114.82 42.744 115.02 ;
    END
  END evict1_data[13]
  PIN evict1_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.008 114.82 43.032 115.02 ;
    END
  END evict1_data[14]
  PIN evict1_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.344 114.82 43.368 115.02 ;
    END
  END evict1_data[15]
  PIN evict1_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.632 114.82 43.656 115.02 ;
    END
  END evict1_data[16]
  PIN evict1_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.92 114.82 43.944 115.02 ;
    END
  END evict1_data[17]
  PIN evict1_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.208 114.82 44.232 115.02 ;
    END
  END evict1_data[18]
  PIN evict1_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.544 114.82 44.568 115.02 ;
    END
  END evict1_data[19]
  PIN evict1_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.12 114.82 39.144 115.02 ;
    END
  END evict1_data[1]
  PIN evict1_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.832 114.82 44.856 115.02 ;
    END
  END evict1_data[20]
  PIN evict1_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.12 114.82 45.144 115.02 ;
    END
  END evict1_data[21]
  PIN evict1_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.408 114.82 45.432 115.02 ;
    END
  END evict1_data[22]
  PIN evict1_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.744 114.82 45.768 115.02 ;
    END
  END evict1_data[23]
  PIN evict1_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.032 114.82 46.056 115.02 ;
    END
  END evict1_data[24]
  PIN evict1_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.32 114.82 46.344 115.02 ;
    END
  END evict1_data[25]
  PIN evict1_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.608 114.82 46.632 115.02 ;
    END
  END evict1_data[26]
  PIN evict1_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.944 114.82 46.968 115.02 ;
    END
  END evict1_data[27]
  PIN evict1_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.232 114.82 47.256 115.02 ;
    END
  END evict1_data[28]
  PIN evict1_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.52 114.82 47.544 115.02 ;
    END
  END evict1_data[29]
  PIN evict1_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.408 114.82 39.432 115.02 ;
    END
  END evict1_data[2]
  PIN evict1_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.856 114.82 47.88 115.02 ;
    END
  END evict1_data[30]
  PIN evict1_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.144 114.82 48.168 115.02 ;
    END
  END evict1_data[31]
  PIN evict1_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.432 114.82 48.456 115.02 ;
    END
  END evict1_data[32]
  PIN evict1_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.72 114.82 48.744 115.02 ;
    END
  END evict1_data[33]
  PIN evict1_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.056 114.82 49.08 115.02 ;
    END
  END evict1_data[34]
  PIN evict1_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.344 114.82 49.368 115.02 ;
    END
  END evict1_data[35]
  PIN evict1_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.632 114.82 49.656 115.02 ;
    END
  END evict1_data[36]
  PIN evict1_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.92 114.82 49.944 115.02 ;
    END
  END evict1_data[37]
  PIN evict1_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.256 114.82 50.28 115.02 ;
    END
  END evict1_data[38]
  PIN evict1_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.544 114.82 50.568 115.02 ;
    END
  END evict1_data[39]
  PIN evict1_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.696 114.82 39.72 115.02 ;
    END
  END evict1_data[3]
  PIN evict1_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.832 114.82 50.856 115.02 ;
    END
  END evict1_data[40]
  PIN evict1_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.168 114.82 51.192 115.02 ;
    END
  END evict1_data[41]
  PIN evict1_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.456 114.82 51.48 115.02 ;
    END
  END evict1_data[42]
  PIN evict1_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.744 114.82 51.768 115.02 ;
    END
  END evict1_data[43]
  PIN evict1_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.032 114.82 52.056 115.02 ;
    END
  END evict1_data[44]
  PIN evict1_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.368 114.82 52.392 115.02 ;
    END
  END evict1_data[45]
  PIN evict1_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.656 114.82 52.68 115.02 ;
    END
  END evict1_data[46]
  PIN evict1_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.944 114.82 52.968 115.02 ;
    END
  END evict1_data[47]
  PIN evict1_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.232 114.82 53.256 115.02 ;
    END
  END evict1_data[48]
  PIN evict1_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.568 114.82 53.592 115.02 ;
    END
  END evict1_data[49]
  PIN evict1_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.032 114.82 40.056 115.02 ;
    END
  END evict1_data[4]
  PIN evict1_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.856 114.82 53.88 115.02 ;
    END
  END evict1_data[50]
  PIN evict1_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.144 114.82 54.168 115.02 ;
    END
  END evict1_data[51]
  PIN evict1_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.432 114.82 54.456 115.02 ;
    END
  END evict1_data[52]
  PIN evict1_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.768 114.82 54.792 115.02 ;
    END
  END evict1_data[53]
  PIN evict1_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.056 114.82 55.08 115.02 ;
    END
  END evict1_data[54]
  PIN evict1_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.344 114.82 55.368 115.02 ;
    END
  END evict1_data[55]
  PIN evict1_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.68 114.82 55.704 115.02 ;
    END
  END evict1_data[56]
  PIN evict1_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.968 114.82 55.992 115.02 ;
    END
  END evict1_data[57]
  PIN evict1_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.256 114.82 56.28 115.02 ;
    END
  END evict1_data[58]
  PIN evict1_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.544 114.82 56.568 115.02 ;
    END
  END evict1_data[59]
  PIN evict1_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.32 114.82 40.344 115.02 ;
    END
  END evict1_data[5]
  PIN evict1_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.88 114.82 56.904 115.02 ;
    END
  END evict1_data[60]
  PIN evict1_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.168 114.82 57.192 115.02 ;
    END
  END evict1_data[61]
  PIN evict1_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.456 114.82 57.48 115.02 ;
    END
  END evict1_data[62]
  PIN evict1_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.744 114.82 57.768 115.02 ;
    END
  END evict1_data[63]
  PIN evict1_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.608 114.82 40.632 115.02 ;
    END
  END evict1_data[6]
  PIN evict1_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.896 114.82 40.92 115.02 ;
    END
  END evict1_data[7]
  PIN evict1_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.232 114.82 41.256 115.02 ;
    END
  END evict1_data[8]
  PIN evict1_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.52 114.82 41.544 115.02 ;
    END
  END evict1_data[9]
  PIN evict1_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.52 114.82 35.544 115.02 ;
    END
  END evict1_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.048 0.2 18.072 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.992 0.2 23.016 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.624 0.2 24.648 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.256 0.2 26.28 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.936 0.2 27.96 ;
    END
  END ring_in_data[3]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.36 0.2 21.384 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  58.228 20.688 58.428 20.712 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  58.228 22.992 58.428 23.016 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  58.228 25.296 58.428 25.32 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  58.228 27.6 58.428 27.624 ;
    END
  END ring_out_data[3]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  58.228 18.384 58.428 18.408 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.728 0.2 19.752 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.696 114.82 33.72 115.02 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.352 114.82 26.376 115.02 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.024 114.82 27.048 115.02 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.696 114.82 27.72 115.02 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.368 114.82 28.392 115.02 ;
    END
  END scan_in[3]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.608 114.82 34.632 115.02 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.144 114.82 30.168 115.02 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.056 114.82 31.08 115.02 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.92 114.82 31.944 115.02 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.832 114.82 32.856 115.02 ;
    END
  END scan_out[3]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 109.449 57.348 109.737 ;
        RECT  1.08 104.049 57.348 104.337 ;
        RECT  1.08 98.649 57.348 98.937 ;
        RECT  1.08 93.249 57.348 93.537 ;
        RECT  1.08 87.849 57.348 88.137 ;
        RECT  1.08 82.449 57.348 82.737 ;
        RECT  1.08 77.049 57.348 77.337 ;
        RECT  1.08 71.649 57.348 71.937 ;
        RECT  1.08 66.249 57.348 66.537 ;
        RECT  1.08 60.849 57.348 61.137 ;
        RECT  1.08 55.449 57.348 55.737 ;
        RECT  1.08 50.049 57.348 50.337 ;
        RECT  1.08 44.649 57.348 44.937 ;
        RECT  1.08 39.249 57.348 39.537 ;
        RECT  1.08 33.849 57.348 34.137 ;
        RECT  1.08 28.449 57.348 28.737 ;
        RECT  1.08 23.049 57.348 23.337 ;
        RECT  1.08 17.649 57.348 17.937 ;
        RECT  1.08 12.249 57.348 12.537 ;
        RECT  1.08 6.849 57.348 7.137 ;
        RECT  1.08 1.449 57.348 1.737 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 109.833 57.348 110.121 ;
        RECT  1.08 104.433 57.348 104.721 ;
        RECT  1.08 99.033 57.348 99.321 ;
        RECT  1.08 93.633 57.348 93.921 ;
        RECT  1.08 88.233 57.348 88.521 ;
        RECT  1.08 82.833 57.348 83.121 ;
        RECT  1.08 77.433 57.348 77.721 ;
        RECT  1.08 72.033 57.348 72.321 ;
        RECT  1.08 66.633 57.348 66.921 ;
        RECT  1.08 61.233 57.348 61.521 ;
        RECT  1.08 55.833 57.348 56.121 ;
        RECT  1.08 50.433 57.348 50.721 ;
        RECT  1.08 45.033 57.348 45.321 ;
        RECT  1.08 39.633 57.348 39.921 ;
        RECT  1.08 34.233 57.348 34.521 ;
        RECT  1.08 28.833 57.348 29.121 ;
        RECT  1.08 23.433 57.348 23.721 ;
        RECT  1.08 18.033 57.348 18.321 ;
        RECT  1.08 12.633 57.348 12.921 ;
        RECT  1.08 7.233 57.348 7.521 ;
        RECT  1.08 1.833 57.348 2.121 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 58.428 115.02 ;
    LAYER LVTP ;
     RECT  0 0 58.428 115.02 ;
    LAYER RVTN ;
     RECT  0 0 58.428 115.02 ;
    LAYER RVTP ;
     RECT  0 0 58.428 115.02 ;
    LAYER M1 ;
     RECT  0 0 58.428 115.02 ;
    LAYER M2 ;
     RECT  0 0 58.428 115.02 ;
    LAYER M3 ;
     RECT  0 0 58.428 115.02 ;
    LAYER M4 ;
     RECT  0 0 58.428 115.02 ;
    LAYER M5 ;
     RECT  0 0 58.428 115.02 ;
    LAYER M6 ;
     RECT  0 0 58.428 115.02 ;
  END
END rld_channel
END LIBRARY
