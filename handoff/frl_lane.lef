VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO frl_lane
  FOREIGN frl_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 127.008 BY 63.36 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 3.744 127.008 3.768 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 48.288 127.008 48.312 ;
    END
  END core_rst_n
  PIN frl_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.672 0.084 60.696 ;
    END
  END frl_data[0]
  PIN frl_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.672 0.084 36.696 ;
    END
  END frl_data[10]
  PIN frl_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.056 0.084 37.08 ;
    END
  END frl_data[11]
  PIN frl_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.344 0.084 37.368 ;
    END
  END frl_data[12]
  PIN frl_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.44 0.084 37.464 ;
    END
  END frl_data[13]
  PIN frl_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.4 0.084 38.424 ;
    END
  END frl_data[14]
  PIN frl_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.072 0.084 39.096 ;
    END
  END frl_data[15]
  PIN frl_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.592 0.084 38.616 ;
    END
  END frl_data[16]
  PIN frl_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.016 0.084 38.04 ;
    END
  END frl_data[17]
  PIN frl_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.632 0.084 37.656 ;
    END
  END frl_data[18]
  PIN frl_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.76 0.084 41.784 ;
    END
  END frl_data[19]
  PIN frl_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.52 0.084 47.544 ;
    END
  END frl_data[1]
  PIN frl_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.664 0.084 41.688 ;
    END
  END frl_data[20]
  PIN frl_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.04 0.084 47.064 ;
    END
  END frl_data[21]
  PIN frl_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.456 0.084 39.48 ;
    END
  END frl_data[22]
  PIN frl_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.552 0.084 39.576 ;
    END
  END frl_data[23]
  PIN frl_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.152 0.084 37.176 ;
    END
  END frl_data[24]
  PIN frl_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.192 0.084 48.216 ;
    END
  END frl_data[25]
  PIN frl_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.064 0.084 44.088 ;
    END
  END frl_data[26]
  PIN frl_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.048 0.084 42.072 ;
    END
  END frl_data[27]
  PIN frl_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.608 0.084 40.632 ;
    END
  END frl_data[28]
  PIN frl_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.568 0.084 41.592 ;
    END
  END frl_data[29]
  PIN frl_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.768 0.084 48.792 ;
    END
  END frl_data[2]
  PIN frl_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.184 0.084 41.208 ;
    END
  END frl_data[30]
  PIN frl_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.448 0.084 44.472 ;
    END
  END frl_data[31]
  PIN frl_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.168 0.084 39.192 ;
    END
  END frl_data[32]
  PIN frl_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.224 0.084 40.248 ;
    END
  END frl_data[33]
  PIN frl_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.96 0.084 36.984 ;
    END
  END frl_data[34]
  PIN frl_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.264 0.084 39.288 ;
    END
  END frl_data[35]
  PIN frl_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.256 0.084 44.28 ;
    END
  END frl_data[36]
  PIN frl_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.208 0.084 38.232 ;
    END
  END frl_data[37]
  PIN frl_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.416 0.084 40.44 ;
    END
  END frl_data[38]
  PIN frl_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.32 0.084 40.344 ;
    END
  END frl_data[39]
  PIN frl_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.592 0.084 50.616 ;
    END
  END frl_data[3]
  PIN frl_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.688 0.084 38.712 ;
    END
  END frl_data[40]
  PIN frl_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.92 0.084 37.944 ;
    END
  END frl_data[41]
  PIN frl_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.864 0.084 36.888 ;
    END
  END frl_data[42]
  PIN frl_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.824 0.084 37.848 ;
    END
  END frl_data[43]
  PIN frl_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.112 0.084 38.136 ;
    END
  END frl_data[44]
  PIN frl_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.88 0.084 38.904 ;
    END
  END frl_data[45]
  PIN frl_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.088 0.084 41.112 ;
    END
  END frl_data[46]
  PIN frl_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.144 0.084 42.168 ;
    END
  END frl_data[47]
  PIN frl_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.2 0.084 43.224 ;
    END
  END frl_data[48]
  PIN frl_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48 0.084 48.024 ;
    END
  END frl_data[49]
  PIN frl_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.656 0.084 46.68 ;
    END
  END frl_data[4]
  PIN frl_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.704 0.084 40.728 ;
    END
  END frl_data[50]
  PIN frl_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.976 0.084 39 ;
    END
  END frl_data[51]
  PIN frl_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.496 0.084 38.52 ;
    END
  END frl_data[52]
  PIN frl_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.16 0.084 44.184 ;
    END
  END frl_data[53]
  PIN frl_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.992 0.084 41.016 ;
    END
  END frl_data[54]
  PIN frl_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.84 0.084 39.864 ;
    END
  END frl_data[55]
  PIN frl_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.128 0.084 40.152 ;
    END
  END frl_data[56]
  PIN frl_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.784 0.084 38.808 ;
    END
  END frl_data[57]
  PIN frl_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.536 0.084 37.56 ;
    END
  END frl_data[58]
  PIN frl_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.648 0.084 39.672 ;
    END
  END frl_data[59]
  PIN frl_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.888 0.084 45.912 ;
    END
  END frl_data[5]
  PIN frl_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.304 0.084 38.328 ;
    END
  END frl_data[60]
  PIN frl_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.768 0.084 36.792 ;
    END
  END frl_data[61]
  PIN frl_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.36 0.084 39.384 ;
    END
  END frl_data[62]
  PIN frl_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.744 0.084 39.768 ;
    END
  END frl_data[63]
  PIN frl_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.376 0.084 41.4 ;
    END
  END frl_data[64]
  PIN frl_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.28 0.084 41.304 ;
    END
  END frl_data[65]
  PIN frl_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.8 0.084 40.824 ;
    END
  END frl_data[66]
  PIN frl_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.896 0.084 40.92 ;
    END
  END frl_data[67]
  PIN frl_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.512 0.084 40.536 ;
    END
  END frl_data[68]
  PIN frl_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.936 0.084 39.96 ;
    END
  END frl_data[69]
  PIN frl_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.312 0.084 45.336 ;
    END
  END frl_data[6]
  PIN frl_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.032 0.084 40.056 ;
    END
  END frl_data[70]
  PIN frl_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.472 0.084 41.496 ;
    END
  END frl_data[71]
  PIN frl_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.624 0.084 42.648 ;
    END
  END frl_data[7]
  PIN frl_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.728 0.084 37.752 ;
    END
  END frl_data[8]
  PIN frl_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.248 0.084 37.272 ;
    END
  END frl_data[9]
  PIN lane_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.344 0 1.368 0.084 ;
    END
  END lane_clk
  PIN lane_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 39.072 127.008 39.096 ;
    END
  END lane_id[0]
  PIN lane_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 39.168 127.008 39.192 ;
    END
  END lane_id[1]
  PIN lane_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.6 0 45.624 0.084 ;
    END
  END lane_rst_n
  PIN lane_up
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 59.232 127.008 59.256 ;
    END
  END lane_up
  PIN rd_ctrl[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 5.568 127.008 5.592 ;
    END
  END rd_ctrl[0]
  PIN rd_ctrl[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 7.584 127.008 7.608 ;
    END
  END rd_ctrl[1]
  PIN rd_ctrl[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 19.488 127.008 19.512 ;
    END
  END rd_ctrl[2]
  PIN rd_ctrl[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 28.224 127.008 28.248 ;
    END
  END rd_ctrl[3]
  PIN rd_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 2.4 127.008 2.424 ;
    END
  END rd_data[0]
  PIN rd_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 4.992 127.008 5.016 ;
    END
  END rd_data[10]
  PIN rd_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 3.648 127.008 3.672 ;
    END
  END rd_data[11]
  PIN rd_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 3.072 127.008 3.096 ;
    END
  END rd_data[12]
  PIN rd_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 1.248 127.008 1.272 ;
    END
  END rd_data[13]
  PIN rd_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 4.608 127.008 4.632 ;
    END
  END rd_data[14]
  PIN rd_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 4.032 127.008 4.056 ;
    END
  END rd_data[15]
  PIN rd_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 5.952 127.008 5.976 ;
    END
  END rd_data[16]
  PIN rd_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 6.144 127.008 6.168 ;
    END
  END rd_data[17]
  PIN rd_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 8.544 127.008 8.568 ;
    END
  END rd_data[18]
  PIN rd_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 12.384 127.008 12.408 ;
    END
  END rd_data[19]
  PIN rd_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 1.152 127.008 1.176 ;
    END
  END rd_data[1]
  PIN rd_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 7.104 127.008 7.128 ;
    END
  END rd_data[20]
  PIN rd_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 8.928 127.008 8.952 ;
    END
  END rd_data[21]
  PIN rd_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 8.16 127.008 8.184 ;
    END
  END rd_data[22]
  PIN rd_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 6.912 127.008 6.936 ;
    END
  END rd_data[23]
  PIN rd_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 11.712 127.008 11.736 ;
    END
  END rd_data[24]
  PIN rd_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 6.432 127.008 6.456 ;
    END
  END rd_data[25]
  PIN rd_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 9.408 127.008 9.432 ;
    END
  END rd_data[26]
  PIN rd_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 11.04 127.008 11.064 ;
    END
  END rd_data[27]
  PIN rd_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 11.136 127.008 11.16 ;
    END
  END rd_data[28]
  PIN rd_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 7.68 127.008 7.704 ;
    END
  END rd_data[29]
  PIN rd_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 1.536 127.008 1.56 ;
    END
  END rd_data[2]
  PIN rd_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 8.256 127.008 8.28 ;
    END
  END rd_data[30]
  PIN rd_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 9.312 127.008 9.336 ;
    END
  END rd_data[31]
  PIN rd_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 13.632 127.008 13.656 ;
    END
  END rd_data[32]
  PIN rd_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 15.264 127.008 15.288 ;
    END
  END rd_data[33]
  PIN rd_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 17.28 127.008 17.304 ;
    END
  END rd_data[34]
  PIN rd_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 18.528 127.008 18.552 ;
    END
  END rd_data[35]
  PIN rd_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 17.184 127.008 17.208 ;
    END
  END rd_data[36]
  PIN rd_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 18.816 127.008 18.84 ;
    END
  END rd_data[37]
  PIN rd_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 17.568 127.008 17.592 ;
    END
  END rd_data[38]
  PIN rd_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 19.776 127.008 19.8 ;
    END
  END rd_data[39]
  PIN rd_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 2.016 127.008 2.04 ;
    END
  END rd_data[3]
  PIN rd_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 17.856 127.008 17.88 ;
    END
  END rd_data[40]
  PIN rd_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 16.224 127.008 16.248 ;
    END
  END rd_data[41]
  PIN rd_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 20.352 127.008 20.376 ;
    END
  END rd_data[42]
  PIN rd_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 18.912 127.008 18.936 ;
    END
  END rd_data[43]
  PIN rd_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 18.432 127.008 18.456 ;
    END
  END rd_data[44]
  PIN rd_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 17.664 127.008 17.688 ;
    END
  END rd_data[45]
  PIN rd_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 21.024 127.008 21.048 ;
    END
  END rd_data[46]
  PIN rd_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 19.68 127.008 19.704 ;
    END
  END rd_data[47]
  PIN rd_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 21.792 127.008 21.816 ;
    END
  END rd_data[48]
  PIN rd_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 23.424 127.008 23.448 ;
    END
  END rd_data[49]
  PIN rd_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 1.344 127.008 1.368 ;
    END
  END rd_data[4]
  PIN rd_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 22.848 127.008 22.872 ;
    END
  END rd_data[50]
  PIN rd_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 24.288 127.008 24.312 ;
    END
  END rd_data[51]
  PIN rd_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 25.056 127.008 25.08 ;
    END
  END rd_data[52]
  PIN rd_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 25.152 127.008 25.176 ;
    END
  END rd_data[53]
  PIN rd_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 24.576 127.008 24.6 ;
    END
  END rd_data[54]
  PIN rd_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 29.664 127.008 29.688 ;
    END
  END rd_data[55]
  PIN rd_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 29.568 127.008 29.592 ;
    END
  END rd_data[56]
  PIN rd_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 25.344 127.008 25.368 ;
    END
  END rd_data[57]
  PIN rd_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 27.84 127.008 27.864 ;
    END
  END rd_data[58]
  PIN rd_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 25.824 127.008 25.848 ;
    END
  END rd_data[59]
  PIN rd_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 1.92 127.008 1.944 ;
    END
  END rd_data[5]
  PIN rd_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 28.704 127.008 28.728 ;
    END
  END rd_data[60]
  PIN rd_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 26.016 127.008 26.04 ;
    END
  END rd_data[61]
  PIN rd_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 27.552 127.008 27.576 ;
    END
  END rd_data[62]
  PIN rd_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 25.248 127.008 25.272 ;
    END
  END rd_data[63]
  PIN rd_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 0.768 127.008 0.792 ;
    END
  END rd_data[6]
  PIN rd_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 2.496 127.008 2.52 ;
    END
  END rd_data[7]
  PIN rd_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 2.688 127.008 2.712 ;
    END
  END rd_data[8]
  PIN rd_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 1.824 127.008 1.848 ;
    END
  END rd_data[9]
  PIN rd_mark[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 7.776 127.008 7.8 ;
    END
  END rd_mark[0]
  PIN rd_mark[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 10.368 127.008 10.392 ;
    END
  END rd_mark[1]
  PIN rd_mark[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 20.736 127.008 20.76 ;
    END
  END rd_mark[2]
  PIN rd_mark[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 26.112 127.008 26.136 ;
    END
  END rd_mark[3]
  PIN rd_marker
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 28.608 127.008 28.632 ;
    END
  END rd_marker
  PIN rd_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 31.008 127.008 31.032 ;
    END
  END rd_ready
  PIN rd_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 31.392 127.008 31.416 ;
    END
  END rd_req
  PIN rd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 38.208 127.008 38.232 ;
    END
  END rd_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 2.976 127.008 3 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 4.128 127.008 4.152 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 4.224 127.008 4.248 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 3.264 127.008 3.288 ;
    END
  END scan_in[11]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 2.592 127.008 2.616 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 4.32 127.008 4.344 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 3.936 127.008 3.96 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 3.84 127.008 3.864 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 3.456 127.008 3.48 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 3.552 127.008 3.576 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 3.168 127.008 3.192 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 2.784 127.008 2.808 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 3.36 127.008 3.384 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 2.112 127.008 2.136 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 1.632 127.008 1.656 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 0.96 127.008 0.984 ;
    END
  END scan_out[11]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 2.208 127.008 2.232 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 8.064 127.008 8.088 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 0.864 127.008 0.888 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 8.64 127.008 8.664 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 1.056 127.008 1.08 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 1.44 127.008 1.464 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 2.88 127.008 2.904 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 2.304 127.008 2.328 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 1.728 127.008 1.752 ;
    END
  END scan_out[9]
  PIN st_clear
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 59.616 127.008 59.64 ;
    END
  END st_clear
  PIN st_code_err[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 58.944 127.008 58.968 ;
    END
  END st_code_err[0]
  PIN st_code_err[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 61.344 127.008 61.368 ;
    END
  END st_code_err[10]
  PIN st_code_err[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 60.864 127.008 60.888 ;
    END
  END st_code_err[11]
  PIN st_code_err[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 62.208 127.008 62.232 ;
    END
  END st_code_err[12]
  PIN st_code_err[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 61.92 127.008 61.944 ;
    END
  END st_code_err[13]
  PIN st_code_err[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 61.824 127.008 61.848 ;
    END
  END st_code_err[14]
  PIN st_code_err[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 62.016 127.008 62.04 ;
    END
  END st_code_err[15]
  PIN st_code_err[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 58.656 127.008 58.68 ;
    END
  END st_code_err[1]
  PIN st_code_err[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 58.464 127.008 58.488 ;
    END
  END st_code_err[2]
  PIN st_code_err[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 60.96 127.008 60.984 ;
    END
  END st_code_err[3]
  PIN st_code_err[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 60.768 127.008 60.792 ;
    END
  END st_code_err[4]
  PIN st_code_err[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 61.152 127.008 61.176 ;
    END
  END st_code_err[5]
  PIN st_code_err[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 61.536 127.008 61.56 ;
    END
  END st_code_err[6]
  PIN st_code_err[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 62.304 127.008 62.328 ;
    END
  END st_code_err[7]
  PIN st_code_err[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 61.44 127.008 61.464 ;
    END
  END st_code_err[8]
  PIN st_code_err[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 62.496 127.008 62.52 ;
    END
  END st_code_err[9]
  PIN st_corrected[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 59.712 127.008 59.736 ;
    END
  END st_corrected[0]
  PIN st_corrected[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 60.576 127.008 60.6 ;
    END
  END st_corrected[1]
  PIN st_corrected[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 60.192 127.008 60.216 ;
    END
  END st_corrected[2]
  PIN st_corrected[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 60.672 127.008 60.696 ;
    END
  END st_corrected[3]
  PIN st_corrected[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 61.728 127.008 61.752 ;
    END
  END st_corrected[4]
  PIN st_corrected[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 62.112 127.008 62.136 ;
    END
  END st_corrected[5]
  PIN st_corrected[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 62.4 127.008 62.424 ;
    END
  END st_corrected[6]
  PIN st_corrected[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 61.632 127.008 61.656 ;
    END
  END st_corrected[7]
  PIN st_overflow[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 60.096 127.008 60.12 ;
    END
  END st_overflow[0]
  PIN st_overflow[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 60 127.008 60.024 ;
    END
  END st_overflow[1]
  PIN st_overflow[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 59.04 127.008 59.064 ;
    END
  END st_overflow[2]
  PIN st_overflow[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 60.384 127.008 60.408 ;
    END
  END st_overflow[3]
  PIN st_overflow[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 60.48 127.008 60.504 ;
    END
  END st_overflow[4]
  PIN st_overflow[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 61.056 127.008 61.08 ;
    END
  END st_overflow[5]
  PIN st_peak[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 58.848 127.008 58.872 ;
    END
  END st_peak[0]
  PIN st_peak[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 58.752 127.008 58.776 ;
    END
  END st_peak[1]
  PIN st_peak[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 58.368 127.008 58.392 ;
    END
  END st_peak[2]
  PIN st_peak[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 59.424 127.008 59.448 ;
    END
  END st_peak[3]
  PIN st_peak[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 59.328 127.008 59.352 ;
    END
  END st_peak[4]
  PIN st_peak[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 59.52 127.008 59.544 ;
    END
  END st_peak[5]
  PIN st_peak[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 59.136 127.008 59.16 ;
    END
  END st_peak[6]
  PIN st_peak[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 58.56 127.008 58.584 ;
    END
  END st_peak[7]
  PIN st_uncorr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 59.904 127.008 59.928 ;
    END
  END st_uncorr[0]
  PIN st_uncorr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 59.808 127.008 59.832 ;
    END
  END st_uncorr[1]
  PIN st_uncorr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 60.288 127.008 60.312 ;
    END
  END st_uncorr[2]
  PIN st_uncorr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 61.248 127.008 61.272 ;
    END
  END st_uncorr[3]
  PIN st_uncorr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 57.984 127.008 58.008 ;
    END
  END st_uncorr[4]
  PIN st_uncorr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 58.272 127.008 58.296 ;
    END
  END st_uncorr[5]
  PIN st_uncorr[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 58.176 127.008 58.2 ;
    END
  END st_uncorr[6]
  PIN st_uncorr[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 58.08 127.008 58.104 ;
    END
  END st_uncorr[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  126.924 47.904 127.008 47.928 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 58.416 125.928 58.704 ;
        RECT  1.08 52.656 125.928 52.944 ;
        RECT  1.08 46.896 125.928 47.184 ;
        RECT  1.08 41.136 125.928 41.424 ;
        RECT  1.08 35.376 125.928 35.664 ;
        RECT  1.08 29.616 125.928 29.904 ;
        RECT  1.08 23.856 125.928 24.144 ;
        RECT  1.08 18.096 125.928 18.384 ;
        RECT  1.08 12.336 125.928 12.624 ;
        RECT  1.08 6.576 125.928 6.864 ;
        RECT  1.08 0.816 125.928 1.104 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 60.336 125.928 60.624 ;
        RECT  1.08 54.576 125.928 54.864 ;
        RECT  1.08 48.816 125.928 49.104 ;
        RECT  1.08 43.056 125.928 43.344 ;
        RECT  1.08 37.296 125.928 37.584 ;
        RECT  1.08 31.536 125.928 31.824 ;
        RECT  1.08 25.776 125.928 26.064 ;
        RECT  1.08 20.016 125.928 20.304 ;
        RECT  1.08 14.256 125.928 14.544 ;
        RECT  1.08 8.496 125.928 8.784 ;
        RECT  1.08 2.736 125.928 3.024 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 127.008 63.36 ;
    LAYER LVTP ;
     RECT  0 0 127.008 63.36 ;
    LAYER RVTN ;
     RECT  0 0 127.008 63.36 ;
    LAYER RVTP ;
     RECT  0 0 127.008 63.36 ;
    LAYER SLVTN ;
     RECT  0 0 127.008 63.36 ;
    LAYER SLVTP ;
     RECT  0 0 127.008 63.36 ;
    LAYER M1 ;
     RECT  0 0 127.008 63.36 ;
    LAYER M2 ;
     RECT  0 0 127.008 63.36 ;
    LAYER M3 ;
     RECT  0 0 127.008 63.36 ;
    LAYER M4 ;
     RECT  0 0 127.008 63.36 ;
    LAYER M5 ;
     RECT  0 0 127.008 63.36 ;
    LAYER M6 ;
     RECT  0 0 127.008 3.84 ;
     RECT  0 3.84 127.008 5.76 ;
     RECT  0 5.76 127.008 9.6 ;
     RECT  0 9.6 127.008 11.52 ;
     RECT  0 11.52 127.008 15.36 ;
     RECT  0 15.36 127.008 17.28 ;
     RECT  0 17.28 127.008 21.12 ;
     RECT  0 21.12 127.008 23.04 ;
     RECT  0 23.04 127.008 26.88 ;
     RECT  0 26.88 127.008 28.8 ;
     RECT  0 28.8 127.008 32.64 ;
     RECT  0 32.64 127.008 34.56 ;
     RECT  0 34.56 127.008 38.4 ;
     RECT  0 38.4 127.008 40.32 ;
     RECT  0 40.32 127.008 44.16 ;
     RECT  0 44.16 127.008 46.08 ;
     RECT  0 46.08 127.008 49.92 ;
     RECT  0 49.92 127.008 51.84 ;
     RECT  0 51.84 127.008 55.68 ;
     RECT  0 55.68 127.008 57.6 ;
     RECT  0 57.6 127.008 61.44 ;
     RECT  0 61.44 127.008 63.36 ;
  END
END frl_lane
END LIBRARY
