VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO s2ac_bank
  FOREIGN s2ac_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 103.95 BY 98.28 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.008 0 19.032 0.084 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.28 0 53.304 0.084 ;
    END
  END core_rst_n
  PIN op_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.392 0.084 31.416 ;
    END
  END op_data[0]
  PIN op_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.032 0.084 40.056 ;
    END
  END op_data[10]
  PIN op_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.048 0.084 42.072 ;
    END
  END op_data[11]
  PIN op_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.384 0.084 48.408 ;
    END
  END op_data[12]
  PIN op_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.232 0.084 47.256 ;
    END
  END op_data[13]
  PIN op_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.76 0.084 41.784 ;
    END
  END op_data[14]
  PIN op_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.424 0.084 35.448 ;
    END
  END op_data[15]
  PIN op_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.832 0.084 32.856 ;
    END
  END op_data[16]
  PIN op_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.472 0.084 41.496 ;
    END
  END op_data[17]
  PIN op_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.504 0.084 45.528 ;
    END
  END op_data[18]
  PIN op_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.968 0.084 31.992 ;
    END
  END op_data[19]
  PIN op_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.184 0.084 41.208 ;
    END
  END op_data[1]
  PIN op_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.68 0.084 31.704 ;
    END
  END op_data[20]
  PIN op_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.136 0.084 35.16 ;
    END
  END op_data[21]
  PIN op_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.896 0.084 40.92 ;
    END
  END op_data[22]
  PIN op_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.216 0.084 45.24 ;
    END
  END op_data[23]
  PIN op_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.56 0.084 34.584 ;
    END
  END op_data[24]
  PIN op_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.608 0.084 40.632 ;
    END
  END op_data[25]
  PIN op_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.848 0.084 34.872 ;
    END
  END op_data[26]
  PIN op_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.808 0.084 47.832 ;
    END
  END op_data[27]
  PIN op_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.32 0.084 40.344 ;
    END
  END op_data[28]
  PIN op_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.64 0.084 44.664 ;
    END
  END op_data[29]
  PIN op_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.976 0.084 51 ;
    END
  END op_data[2]
  PIN op_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.544 0.084 32.568 ;
    END
  END op_data[30]
  PIN op_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.944 0.084 46.968 ;
    END
  END op_data[31]
  PIN op_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.4 0.084 50.424 ;
    END
  END op_data[32]
  PIN op_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.744 0.084 39.768 ;
    END
  END op_data[33]
  PIN op_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.064 0.084 44.088 ;
    END
  END op_data[34]
  PIN op_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.272 0.084 34.296 ;
    END
  END op_data[35]
  PIN op_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.456 0.084 39.48 ;
    END
  END op_data[36]
  PIN op_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.688 0.084 50.712 ;
    END
  END op_data[37]
  PIN op_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.792 0.084 45.816 ;
    END
  END op_data[38]
  PIN op_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.168 0.084 39.192 ;
    END
  END op_data[39]
  PIN op_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.776 0.084 43.8 ;
    END
  END op_data[3]
  PIN op_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.656 0.084 46.68 ;
    END
  END op_data[40]
  PIN op_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.88 0.084 38.904 ;
    END
  END op_data[41]
  PIN op_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.536 0.084 49.56 ;
    END
  END op_data[42]
  PIN op_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.552 0.084 51.576 ;
    END
  END op_data[43]
  PIN op_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.592 0.084 38.616 ;
    END
  END op_data[44]
  PIN op_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.368 0.084 46.392 ;
    END
  END op_data[45]
  PIN op_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.84 0.084 51.864 ;
    END
  END op_data[46]
  PIN op_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.304 0.084 38.328 ;
    END
  END op_data[47]
  PIN op_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.264 0.084 51.288 ;
    END
  END op_data[48]
  PIN op_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.08 0.084 46.104 ;
    END
  END op_data[49]
  PIN op_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.016 0.084 38.04 ;
    END
  END op_data[4]
  PIN op_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.336 0.084 42.36 ;
    END
  END op_data[50]
  PIN op_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.984 0.084 34.008 ;
    END
  END op_data[51]
  PIN op_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.728 0.084 37.752 ;
    END
  END op_data[52]
  PIN op_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.112 0.084 50.136 ;
    END
  END op_data[53]
  PIN op_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.672 0.084 48.696 ;
    END
  END op_data[54]
  PIN op_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.128 0.084 52.152 ;
    END
  END op_data[55]
  PIN op_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.44 0.084 37.464 ;
    END
  END op_data[56]
  PIN op_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.704 0.084 52.728 ;
    END
  END op_data[57]
  PIN op_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.696 0.084 33.72 ;
    END
  END op_data[58]
  PIN op_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.52 0.084 47.544 ;
    END
  END op_data[59]
  PIN op_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.152 0.084 37.176 ;
    END
  END op_data[5]
  PIN op_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.416 0.084 52.44 ;
    END
  END op_data[60]
  PIN op_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.928 0.084 44.952 ;
    END
  END op_data[61]
  PIN op_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.824 0.084 49.848 ;
    END
  END op_data[62]
  PIN op_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.864 0.084 36.888 ;
    END
  END op_data[63]
  PIN op_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.248 0.084 49.272 ;
    END
  END op_data[64]
  PIN op_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.256 0.084 32.28 ;
    END
  END op_data[65]
  PIN op_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.992 0.084 53.016 ;
    END
  END op_data[66]
  PIN op_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.576 0.084 36.6 ;
    END
  END op_data[67]
  PIN op_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.352 0.084 44.376 ;
    END
  END op_data[68]
  PIN op_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.408 0.084 33.432 ;
    END
  END op_data[69]
  PIN op_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.712 0.084 35.736 ;
    END
  END op_data[6]
  PIN op_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.488 0.084 43.512 ;
    END
  END op_data[70]
  PIN op_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.288 0.084 36.312 ;
    END
  END op_data[71]
  PIN op_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.2 0.084 43.224 ;
    END
  END op_data[7]
  PIN op_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.096 0.084 48.12 ;
    END
  END op_data[8]
  PIN op_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.912 0.084 42.936 ;
    END
  END op_data[9]
  PIN op_kind[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36 0.084 36.024 ;
    END
  END op_kind[0]
  PIN op_kind[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.624 0.084 42.648 ;
    END
  END op_kind[1]
  PIN op_kind[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.96 0.084 48.984 ;
    END
  END op_kind[2]
  PIN op_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.12 0.084 33.144 ;
    END
  END op_valid
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 31.68 103.95 31.704 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 49.248 103.95 49.272 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 48.96 103.95 48.984 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 48.672 103.95 48.696 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 48.384 103.95 48.408 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 49.536 103.95 49.56 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 48.096 103.95 48.12 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 47.808 103.95 47.832 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 47.52 103.95 47.544 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 49.824 103.95 49.848 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 47.232 103.95 47.256 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 46.944 103.95 46.968 ;
    END
  END res_data[1]
  PIN res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 46.656 103.95 46.68 ;
    END
  END res_data[20]
  PIN res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 50.112 103.95 50.136 ;
    END
  END res_data[21]
  PIN res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 46.368 103.95 46.392 ;
    END
  END res_data[22]
  PIN res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 46.08 103.95 46.104 ;
    END
  END res_data[23]
  PIN res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 45.792 103.95 45.816 ;
    END
  END res_data[24]
  PIN res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 50.4 103.95 50.424 ;
    END
  END res_data[25]
  PIN res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 45.504 103.95 45.528 ;
    END
  END res_data[26]
  PIN res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 45.216 103.95 45.24 ;
    END
  END res_data[27]
  PIN res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 44.928 103.95 44.952 ;
    END
  END res_data[28]
  PIN res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 50.688 103.95 50.712 ;
    END
  END res_data[29]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 44.64 103.95 44.664 ;
    END
  END res_data[2]
  PIN res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 44.352 103.95 44.376 ;
    END
  END res_data[30]
  PIN res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 44.064 103.95 44.088 ;
    END
  END res_data[31]
  PIN res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 50.976 103.95 51 ;
    END
  END res_data[32]
  PIN res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 43.776 103.95 43.8 ;
    END
  END res_data[33]
  PIN res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 43.488 103.95 43.512 ;
    END
  END res_data[34]
  PIN res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 43.2 103.95 43.224 ;
    END
  END res_data[35]
  PIN res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 51.264 103.95 51.288 ;
    END
  END res_data[36]
  PIN res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 42.912 103.95 42.936 ;
    END
  END res_data[37]
  PIN res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 42.624 103.95 42.648 ;
    END
  END res_data[38]
  PIN res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 42.336 103.95 42.36 ;
    END
  END res_data[39]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 51.552 103.95 51.576 ;
    END
  END res_data[3]
  PIN res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 42.048 103.95 42.072 ;
    END
  END res_data[40]
  PIN res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 41.76 103.95 41.784 ;
    END
  END res_data[41]
  PIN res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 41.472 103.95 41.496 ;
    END
  END res_data[42]
  PIN res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 51.84 103.95 51.864 ;
    END
  END res_data[43]
  PIN res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 41.184 103.95 41.208 ;
    END
  END res_data[44]
  PIN res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 40.896 103.95 40.92 ;
    END
  END res_data[45]
  PIN res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 40.608 103.95 40.632 ;
    END
  END res_data[46]
  PIN res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 52.128 103.95 52.152 ;
    END
  END res_data[47]
  PIN res_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 40.32 103.95 40.344 ;
    END
  END res_data[48]
  PIN res_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 40.032 103.95 40.056 ;
    END
  END res_data[49]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 39.744 103.95 39.768 ;
    END
  END res_data[4]
  PIN res_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 52.416 103.95 52.44 ;
    END
  END res_data[50]
  PIN res_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 39.456 103.95 39.48 ;
    END
  END res_data[51]
  PIN res_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 39.168 103.95 39.192 ;
    END
  END res_data[52]
  PIN res_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 38.88 103.95 38.904 ;
    END
  END res_data[53]
  PIN res_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 52.704 103.95 52.728 ;
    END
  END res_data[54]
  PIN res_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 38.592 103.95 38.616 ;
    END
  END res_data[55]
  PIN res_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 38.304 103.95 38.328 ;
    END
  END res_data[56]
  PIN res_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 38.016 103.95 38.04 ;
    END
  END res_data[57]
  PIN res_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 52.992 103.95 53.016 ;
    END
  END res_data[58]
  PIN res_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 37.728 103.95 37.752 ;
    END
  END res_data[59]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 37.44 103.95 37.464 ;
    END
  END res_data[5]
  PIN res_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 37.152 103.95 37.176 ;
    END
  END res_data[60]
  PIN res_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 36.864 103.95 36.888 ;
    END
  END res_data[61]
  PIN res_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 36.576 103.95 36.6 ;
    END
  END res_data[62]
  PIN res_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 36.288 103.95 36.312 ;
    END
  END res_data[63]
  PIN res_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 36 103.95 36.024 ;
    END
  END res_data[64]
  PIN res_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 35.712 103.95 35.736 ;
    END
  END res_data[65]
  PIN res_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 35.424 103.95 35.448 ;
    END
  END res_data[66]
  PIN res_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 35.136 103.95 35.16 ;
    END
  END res_data[67]
  PIN res_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 34.848 103.95 34.872 ;
    END
  END res_data[68]
  PIN res_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 34.56 103.95 34.584 ;
    END
  END res_data[69]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 34.272 103.95 34.296 ;
    END
  END res_data[6]
  PIN res_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 33.984 103.95 34.008 ;
    END
  END res_data[70]
  PIN res_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 33.696 103.95 33.72 ;
    END
  END res_data[71]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 33.408 103.95 33.432 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 33.12 103.95 33.144 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 32.832 103.95 32.856 ;
    END
  END res_data[9]
  PIN res_kind[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 32.544 103.95 32.568 ;
    END
  END res_kind[0]
  PIN res_kind[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 32.256 103.95 32.28 ;
    END
  END res_kind[1]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.866 31.968 103.95 31.992 ;
    END
  END res_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.992 0 53.016 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.704 0 52.728 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.128 0 52.152 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.264 0 51.288 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.224 0 52.248 0.084 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.552 0 51.576 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.416 0 52.44 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.976 0 51 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.688 0 50.712 0.084 ;
    END
  END scan_out[3]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  83.328 52.641 83.448 96.143 ;
        RECT  22.032 52.641 22.152 96.143 ;
        RECT  100.3 98.256 100.42 98.28 ;
        RECT  100.3 0 100.42 0.024 ;
        RECT  100.3 0 100.42 98.28 ;
        RECT  94.9 98.256 95.02 98.28 ;
        RECT  94.9 0 95.02 0.024 ;
        RECT  94.9 0 95.02 98.28 ;
        RECT  89.5 98.256 89.62 98.28 ;
        RECT  89.5 0 89.62 0.024 ;
        RECT  89.5 0 89.62 98.28 ;
        RECT  84.1 98.256 84.22 98.28 ;
        RECT  84.1 0 84.22 0.024 ;
        RECT  84.1 0 84.22 98.28 ;
        RECT  78.7 98.256 78.82 98.28 ;
        RECT  78.7 0 78.82 0.024 ;
        RECT  78.7 0 78.82 98.28 ;
        RECT  73.3 98.256 73.42 98.28 ;
        RECT  73.3 0 73.42 0.024 ;
        RECT  73.3 0 73.42 98.28 ;
        RECT  67.9 98.256 68.02 98.28 ;
        RECT  67.9 0 68.02 0.024 ;
        RECT  67.9 0 68.02 98.28 ;
        RECT  62.5 98.256 62.62 98.28 ;
        RECT  62.5 0 62.62 0.024 ;
        RECT  62.5 0 62.62 98.28 ;
        RECT  57.1 98.256 57.22 98.28 ;
        RECT  57.1 0 57.22 0.024 ;
        RECT  57.1 0 57.22 98.28 ;
        RECT  51.7 98.256 51.82 98.28 ;
        RECT  51.7 0 51.82 0.024 ;
        RECT  51.7 0 51.82 98.28 ;
        RECT  46.3 98.256 46.42 98.28 ;
        RECT  46.3 0 46.42 0.024 ;
        RECT  46.3 0 46.42 98.28 ;
        RECT  40.9 98.256 41.02 98.28 ;
        RECT  40.9 0 41.02 0.024 ;
        RECT  40.9 0 41.02 98.28 ;
        RECT  35.5 98.256 35.62 98.28 ;
        RECT  35.5 0 35.62 0.024 ;
        RECT  35.5 0 35.62 98.28 ;
        RECT  30.1 98.256 30.22 98.28 ;
        RECT  30.1 0 30.22 0.024 ;
        RECT  30.1 0 30.22 98.28 ;
        RECT  24.7 98.256 24.82 98.28 ;
        RECT  24.7 0 24.82 0.024 ;
        RECT  24.7 0 24.82 98.28 ;
        RECT  19.3 98.256 19.42 98.28 ;
        RECT  19.3 0 19.42 0.024 ;
        RECT  19.3 0 19.42 98.28 ;
        RECT  13.9 98.256 14.02 98.28 ;
        RECT  13.9 0 14.02 0.024 ;
        RECT  13.9 0 14.02 98.28 ;
        RECT  8.5 98.256 8.62 98.28 ;
        RECT  8.5 0 8.62 0.024 ;
        RECT  8.5 0 8.62 98.28 ;
        RECT  3.1 98.256 3.22 98.28 ;
        RECT  3.1 0 3.22 0.024 ;
        RECT  3.1 0 3.22 98.28 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  83.136 52.627 83.256 96.129 ;
        RECT  21.84 52.627 21.96 96.129 ;
        RECT  100.492 98.256 100.612 98.28 ;
        RECT  100.492 0 100.612 0.024 ;
        RECT  100.492 0 100.612 98.28 ;
        RECT  95.092 98.256 95.212 98.28 ;
        RECT  95.092 0 95.212 0.024 ;
        RECT  95.092 0 95.212 98.28 ;
        RECT  89.692 98.256 89.812 98.28 ;
        RECT  89.692 0 89.812 0.024 ;
        RECT  89.692 0 89.812 98.28 ;
        RECT  84.292 98.256 84.412 98.28 ;
        RECT  84.292 0 84.412 0.024 ;
        RECT  84.292 0 84.412 98.28 ;
        RECT  78.892 98.256 79.012 98.28 ;
        RECT  78.892 0 79.012 0.024 ;
        RECT  78.892 0 79.012 98.28 ;
        RECT  73.492 98.256 73.612 98.28 ;
        RECT  73.492 0 73.612 0.024 ;
        RECT  73.492 0 73.612 98.28 ;
        RECT  68.092 98.256 68.212 98.28 ;
        RECT  68.092 0 68.212 0.024 ;
        RECT  68.092 0 68.212 98.28 ;
        RECT  62.692 98.256 62.812 98.28 ;
        RECT  62.692 0 62.812 0.024 ;
        RECT  62.692 0 62.812 98.28 ;
        RECT  57.292 98.256 57.412 98.28 ;
        RECT  57.292 0 57.412 0.024 ;
        RECT  57.292 0 57.412 98.28 ;
        RECT  51.892 98.256 52.012 98.28 ;
        RECT  51.892 0 52.012 0.024 ;
        RECT  51.892 0 52.012 98.28 ;
        RECT  46.492 98.256 46.612 98.28 ;
        RECT  46.492 0 46.612 0.024 ;
        RECT  46.492 0 46.612 98.28 ;
        RECT  41.092 98.256 41.212 98.28 ;
        RECT  41.092 0 41.212 0.024 ;
        RECT  41.092 0 41.212 98.28 ;
        RECT  35.692 98.256 35.812 98.28 ;
        RECT  35.692 0 35.812 0.024 ;
        RECT  35.692 0 35.812 98.28 ;
        RECT  30.292 98.256 30.412 98.28 ;
        RECT  30.292 0 30.412 0.024 ;
        RECT  30.292 0 30.412 98.28 ;
        RECT  24.892 98.256 25.012 98.28 ;
        RECT  24.892 0 25.012 0.024 ;
        RECT  24.892 0 25.012 98.28 ;
        RECT  19.492 98.256 19.612 98.28 ;
        RECT  19.492 0 19.612 0.024 ;
        RECT  19.492 0 19.612 98.28 ;
        RECT  14.092 98.256 14.212 98.28 ;
        RECT  14.092 0 14.212 0.024 ;
        RECT  14.092 0 14.212 98.28 ;
        RECT  8.692 98.256 8.812 98.28 ;
        RECT  8.692 0 8.812 0.024 ;
        RECT  8.692 0 8.812 98.28 ;
        RECT  3.292 98.256 3.412 98.28 ;
        RECT  3.292 0 3.412 0.024 ;
        RECT  3.292 0 3.412 98.28 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 103.95 98.28 ;
    LAYER LVTP ;
     RECT  0 0 103.95 98.28 ;
    LAYER RVTN ;
     RECT  0 0 103.95 98.28 ;
    LAYER RVTP ;
     RECT  0 0 103.95 98.28 ;
    LAYER SLVTN ;
     RECT  0 0 103.95 98.28 ;
    LAYER SLVTP ;
     RECT  0 0 103.95 98.28 ;
    LAYER M1 ;
     RECT  0 0 103.95 98.28 ;
    LAYER M2 ;
     RECT  0 0 103.95 98.28 ;
    LAYER M3 ;
     RECT  0 0 103.95 98.28 ;
    LAYER M4 ;
     RECT  0 0 103.95 98.28 ;
    LAYER M5 ;
     RECT  0 0 103.95 98.28 ;
  END
END s2ac_bank
END LIBRARY
