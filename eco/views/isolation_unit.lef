VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO isolation_unit
  FOREIGN isolation_unit 0 0 ;
  CLASS BLOCK ;
  SIZE 158.112 BY 105.84 ;
  PIN cell_back_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.856 0.084 77.88 ;
    END
  END cell_back_tdata[0]
  PIN cell_back_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.272 0.084 82.296 ;
    END
  END cell_back_tdata[10]
  PIN cell_back_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.08 0.084 82.104 ;
    END
  END cell_back_tdata[11]
  PIN cell_back_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.656 0.084 82.68 ;
    END
  END cell_back_tdata[12]
  PIN cell_back_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.752 0.084 82.776 ;
    END
  END cell_back_tdata[13]
  PIN cell_back_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.408 0.084 81.432 ;
    END
  END cell_back_tdata[14]
  PIN cell_back_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.928 0.084 80.952 ;
    END
  END cell_back_tdata[15]
  PIN cell_back_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.368 0.084 82.392 ;
    END
  END cell_back_tdata[16]
  PIN cell_back_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.152 0.069 81.184 ;
    END
  END cell_back_tdata[17]
  PIN cell_back_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.432 0.069 82.464 ;
    END
  END cell_back_tdata[18]
  PIN cell_back_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.848 0.084 82.872 ;
    END
  END cell_back_tdata[19]
  PIN cell_back_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.048 0.084 78.072 ;
    END
  END cell_back_tdata[1]
  PIN cell_back_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.696 0.084 81.72 ;
    END
  END cell_back_tdata[20]
  PIN cell_back_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.072 0.069 83.104 ;
    END
  END cell_back_tdata[21]
  PIN cell_back_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.328 0.069 83.36 ;
    END
  END cell_back_tdata[22]
  PIN cell_back_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.92 0.069 81.952 ;
    END
  END cell_back_tdata[23]
  PIN cell_back_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.816 0.069 82.848 ;
    END
  END cell_back_tdata[24]
  PIN cell_back_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.408 0.069 81.44 ;
    END
  END cell_back_tdata[25]
  PIN cell_back_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.2 0.069 83.232 ;
    END
  END cell_back_tdata[26]
  PIN cell_back_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.712 0.069 83.744 ;
    END
  END cell_back_tdata[27]
  PIN cell_back_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.096 0.069 84.128 ;
    END
  END cell_back_tdata[28]
  PIN cell_back_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.48 0.069 84.512 ;
    END
  END cell_back_tdata[29]
  PIN cell_back_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.488 0.084 79.512 ;
    END
  END cell_back_tdata[2]
  PIN cell_back_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.992 0.069 85.024 ;
    END
  END cell_back_tdata[30]
  PIN cell_back_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.792 0.069 81.824 ;
    END
  END cell_back_tdata[31]
  PIN cell_back_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.608 0.069 84.64 ;
    END
  END cell_back_tdata[32]
  PIN cell_back_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.376 0.069 85.408 ;
    END
  END cell_back_tdata[33]
  PIN cell_back_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.536 0.069 81.568 ;
    END
  END cell_back_tdata[34]
  PIN cell_back_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.76 0.069 85.792 ;
    END
  END cell_back_tdata[35]
  PIN cell_back_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.632 0.069 85.664 ;
    END
  END cell_back_tdata[36]
  PIN cell_back_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.248 0.069 85.28 ;
    END
  END cell_back_tdata[37]
  PIN cell_back_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.144 0.069 86.176 ;
    END
  END cell_back_tdata[38]
  PIN cell_back_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.312 0.069 93.344 ;
    END
  END cell_back_tdata[39]
  PIN cell_back_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.432 0.084 78.456 ;
    END
  END cell_back_tdata[3]
  PIN cell_back_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.272 0.069 86.304 ;
    END
  END cell_back_tdata[40]
  PIN cell_back_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.784 0.069 86.816 ;
    END
  END cell_back_tdata[41]
  PIN cell_back_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.184 0.069 93.216 ;
    END
  END cell_back_tdata[42]
  PIN cell_back_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.808 0.069 87.84 ;
    END
  END cell_back_tdata[43]
  PIN cell_back_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.064 0.069 88.096 ;
    END
  END cell_back_tdata[44]
  PIN cell_back_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.448 0.069 88.48 ;
    END
  END cell_back_tdata[45]
  PIN cell_back_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.912 0.069 86.944 ;
    END
  END cell_back_tdata[46]
  PIN cell_back_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.424 0.069 87.456 ;
    END
  END cell_back_tdata[47]
  PIN cell_back_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.32 0.069 88.352 ;
    END
  END cell_back_tdata[48]
  PIN cell_back_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.832 0.069 88.864 ;
    END
  END cell_back_tdata[49]
  PIN cell_back_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.296 0.084 79.32 ;
    END
  END cell_back_tdata[4]
  PIN cell_back_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.192 0.069 88.224 ;
    END
  END cell_back_tdata[50]
  PIN cell_back_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.984 0.069 90.016 ;
    END
  END cell_back_tdata[51]
  PIN cell_back_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.472 0.069 89.504 ;
    END
  END cell_back_tdata[52]
  PIN cell_back_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.856 0.069 89.888 ;
    END
  END cell_back_tdata[53]
  PIN cell_back_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.496 0.069 90.528 ;
    END
  END cell_back_tdata[54]
  PIN cell_back_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.056 0.069 93.088 ;
    END
  END cell_back_tdata[55]
  PIN cell_back_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.264 0.069 91.296 ;
    END
  END cell_back_tdata[56]
  PIN cell_back_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.928 0.069 92.96 ;
    END
  END cell_back_tdata[57]
  PIN cell_back_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.984 0.084 94.008 ;
    END
  END cell_back_tdata[58]
  PIN cell_back_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.504 0.084 93.528 ;
    END
  END cell_back_tdata[59]
  PIN cell_back_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.2 0.084 79.224 ;
    END
  END cell_back_tdata[5]
  PIN cell_back_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.792 0.084 93.816 ;
    END
  END cell_back_tdata[60]
  PIN cell_back_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.56 0.084 94.584 ;
    END
  END cell_back_tdata[61]
  PIN cell_back_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.8 0.069 92.832 ;
    END
  END cell_back_tdata[62]
  PIN cell_back_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.928 0.084 92.952 ;
    END
  END cell_back_tdata[63]
  PIN cell_back_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.832 0.084 80.856 ;
    END
  END cell_back_tdata[6]
  PIN cell_back_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.584 0.084 79.608 ;
    END
  END cell_back_tdata[7]
  PIN cell_back_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.352 0.084 80.376 ;
    END
  END cell_back_tdata[8]
  PIN cell_back_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.544 0.084 80.568 ;
    END
  END cell_back_tdata[9]
  PIN cell_back_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.248 0.084 97.272 ;
    END
  END cell_back_tlast
  PIN cell_back_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.152 0.084 97.176 ;
    END
  END cell_back_tuser[0]
  PIN cell_back_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 43.776 0.069 43.808 ;
    END
  END cell_back_tuser[1]
  PIN cell_back_tuser[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 44.8 0.069 44.832 ;
    END
  END cell_back_tuser[2]
  PIN cell_back_tuser[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 46.208 0.069 46.24 ;
    END
  END cell_back_tuser[3]
  PIN cell_back_tuser[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 46.592 0.069 46.624 ;
    END
  END cell_back_tuser[4]
  PIN cell_back_tuser[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.384 0.084 48.408 ;
    END
  END cell_back_tuser[5]
  PIN cell_back_tuser[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.632 0.084 49.656 ;
    END
  END cell_back_tuser[6]
  PIN cell_back_tuser[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.864 0.084 48.888 ;
    END
  END cell_back_tuser[7]
  PIN cell_back_tuser[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.592 0.084 50.616 ;
    END
  END cell_back_tuser[8]
  PIN cell_back_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.384 0.084 96.408 ;
    END
  END cell_back_tvalid
  PIN cell_front_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.224 0.069 84.256 ;
    END
  END cell_front_tdata[0]
  PIN cell_front_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.456 0.069 83.488 ;
    END
  END cell_front_tdata[10]
  PIN cell_front_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.944 0.069 82.976 ;
    END
  END cell_front_tdata[11]
  PIN cell_front_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.864 0.069 84.896 ;
    END
  END cell_front_tdata[12]
  PIN cell_front_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.888 0.069 85.92 ;
    END
  END cell_front_tdata[13]
  PIN cell_front_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.304 0.069 82.336 ;
    END
  END cell_front_tdata[14]
  PIN cell_front_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.28 0.069 81.312 ;
    END
  END cell_front_tdata[15]
  PIN cell_front_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.736 0.069 84.768 ;
    END
  END cell_front_tdata[16]
  PIN cell_front_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.048 0.069 82.08 ;
    END
  END cell_front_tdata[17]
  PIN cell_front_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.936 0.069 87.968 ;
    END
  END cell_front_tdata[18]
  PIN cell_front_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.656 0.069 86.688 ;
    END
  END cell_front_tdata[19]
  PIN cell_front_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.56 0.069 82.592 ;
    END
  END cell_front_tdata[1]
  PIN cell_front_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.296 0.069 87.328 ;
    END
  END cell_front_tdata[20]
  PIN cell_front_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.4 0.069 86.432 ;
    END
  END cell_front_tdata[21]
  PIN cell_front_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.504 0.069 85.536 ;
    END
  END cell_front_tdata[22]
  PIN cell_front_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.12 0.069 85.152 ;
    END
  END cell_front_tdata[23]
  PIN cell_front_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.84 0.069 83.872 ;
    END
  END cell_front_tdata[24]
  PIN cell_front_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.016 0.069 86.048 ;
    END
  END cell_front_tdata[25]
  PIN cell_front_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.624 0.069 90.656 ;
    END
  END cell_front_tdata[26]
  PIN cell_front_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.216 0.069 89.248 ;
    END
  END cell_front_tdata[27]
  PIN cell_front_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.008 0.069 91.04 ;
    END
  END cell_front_tdata[28]
  PIN cell_front_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.68 0.069 87.712 ;
    END
  END cell_front_tdata[29]
  PIN cell_front_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.584 0.069 83.616 ;
    END
  END cell_front_tdata[2]
  PIN cell_front_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.04 0.069 87.072 ;
    END
  END cell_front_tdata[30]
  PIN cell_front_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.528 0.069 86.56 ;
    END
  END cell_front_tdata[31]
  PIN cell_front_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.96 0.069 88.992 ;
    END
  END cell_front_tdata[32]
  PIN cell_front_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.344 0.069 89.376 ;
    END
  END cell_front_tdata[33]
  PIN cell_front_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.576 0.069 88.608 ;
    END
  END cell_front_tdata[34]
  PIN cell_front_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.88 0.069 90.912 ;
    END
  END cell_front_tdata[35]
  PIN cell_front_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.368 0.069 90.4 ;
    END
  END cell_front_tdata[36]
  PIN cell_front_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.552 0.069 87.584 ;
    END
  END cell_front_tdata[37]
  PIN cell_front_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.168 0.069 87.2 ;
    END
  END cell_front_tdata[38]
  PIN cell_front_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.24 0.069 90.272 ;
    END
  END cell_front_tdata[39]
  PIN cell_front_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.688 0.069 82.72 ;
    END
  END cell_front_tdata[3]
  PIN cell_front_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.088 0.069 89.12 ;
    END
  END cell_front_tdata[40]
  PIN cell_front_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.704 0.069 88.736 ;
    END
  END cell_front_tdata[41]
  PIN cell_front_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.672 0.069 92.704 ;
    END
  END cell_front_tdata[42]
  PIN cell_front_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.032 0.069 92.064 ;
    END
  END cell_front_tdata[43]
  PIN cell_front_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.776 0.069 91.808 ;
    END
  END cell_front_tdata[44]
  PIN cell_front_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.904 0.069 91.936 ;
    END
  END cell_front_tdata[45]
  PIN cell_front_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.112 0.069 90.144 ;
    END
  END cell_front_tdata[46]
  PIN cell_front_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.6 0.069 89.632 ;
    END
  END cell_front_tdata[47]
  PIN cell_front_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.288 0.069 92.32 ;
    END
  END cell_front_tdata[48]
  PIN cell_front_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.52 0.069 91.552 ;
    END
  END cell_front_tdata[49]
  PIN cell_front_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.176 0.069 82.208 ;
    END
  END cell_front_tdata[4]
  PIN cell_front_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.136 0.069 91.168 ;
    END
  END cell_front_tdata[50]
  PIN cell_front_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.16 0.069 92.192 ;
    END
  END cell_front_tdata[51]
  PIN cell_front_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.544 0.069 92.576 ;
    END
  END cell_front_tdata[52]
  PIN cell_front_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.216 0.084 93.24 ;
    END
  END cell_front_tdata[53]
  PIN cell_front_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.648 0.069 91.68 ;
    END
  END cell_front_tdata[54]
  PIN cell_front_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.392 0.069 91.424 ;
    END
  END cell_front_tdata[55]
  PIN cell_front_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.752 0.069 90.784 ;
    END
  END cell_front_tdata[56]
  PIN cell_front_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.728 0.069 89.76 ;
    END
  END cell_front_tdata[57]
  PIN cell_front_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.696 0.084 93.72 ;
    END
  END cell_front_tdata[58]
  PIN cell_front_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.6 0.084 93.624 ;
    END
  END cell_front_tdata[59]
  PIN cell_front_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.04 0.084 83.064 ;
    END
  END cell_front_tdata[5]
  PIN cell_front_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.408 0.084 93.432 ;
    END
  END cell_front_tdata[60]
  PIN cell_front_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.312 0.084 93.336 ;
    END
  END cell_front_tdata[61]
  PIN cell_front_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.12 0.084 93.144 ;
    END
  END cell_front_tdata[62]
  PIN cell_front_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.416 0.069 92.448 ;
    END
  END cell_front_tdata[63]
  PIN cell_front_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.944 0.084 82.968 ;
    END
  END cell_front_tdata[6]
  PIN cell_front_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.664 0.069 81.696 ;
    END
  END cell_front_tdata[7]
  PIN cell_front_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.352 0.069 84.384 ;
    END
  END cell_front_tdata[8]
  PIN cell_front_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.968 0.069 84 ;
    END
  END cell_front_tdata[9]
  PIN cell_front_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.192 0.084 96.216 ;
    END
  END cell_front_tlast
  PIN cell_front_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.944 0.084 94.968 ;
    END
  END cell_front_tuser[0]
  PIN cell_front_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 44.416 0.069 44.448 ;
    END
  END cell_front_tuser[1]
  PIN cell_front_tuser[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 45.312 0.069 45.344 ;
    END
  END cell_front_tuser[2]
  PIN cell_front_tuser[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 47.104 0.069 47.136 ;
    END
  END cell_front_tuser[3]
  PIN cell_front_tuser[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 45.696 0.069 45.728 ;
    END
  END cell_front_tuser[4]
  PIN cell_front_tuser[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.904 0.084 47.928 ;
    END
  END cell_front_tuser[5]
  PIN cell_front_tuser[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.112 0.084 50.136 ;
    END
  END cell_front_tuser[6]
  PIN cell_front_tuser[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.152 0.084 49.176 ;
    END
  END cell_front_tuser[7]
  PIN cell_front_tuser[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.496 0.084 50.52 ;
    END
  END cell_front_tuser[8]
  PIN cell_front_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.808 0.084 95.832 ;
    END
  END cell_front_tvalid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.056 0 79.08 0.084 ;
    END
  END clk
  PIN result_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 41.088 158.112 41.12 ;
    END
  END result_data[0]
  PIN result_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 39.68 158.112 39.712 ;
    END
  END result_data[10]
  PIN result_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 41.344 158.112 41.376 ;
    END
  END result_data[11]
  PIN result_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 42.112 158.112 42.144 ;
    END
  END result_data[12]
  PIN result_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 42.752 158.112 42.784 ;
    END
  END result_data[13]
  PIN result_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 42.624 158.112 42.656 ;
    END
  END result_data[14]
  PIN result_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 42.24 158.112 42.272 ;
    END
  END result_data[15]
  PIN result_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 43.904 158.112 43.936 ;
    END
  END result_data[16]
  PIN result_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 44.416 158.112 44.448 ;
    END
  END result_data[17]
  PIN result_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 43.52 158.112 43.552 ;
    END
  END result_data[18]
  PIN result_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 43.136 158.112 43.168 ;
    END
  END result_data[19]
  PIN result_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 40.448 158.112 40.48 ;
    END
  END result_data[1]
  PIN result_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 34.272 158.112 34.296 ;
    END
  END result_data[20]
  PIN result_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 36.096 158.112 36.128 ;
    END
  END result_data[21]
  PIN result_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 36.48 158.112 36.512 ;
    END
  END result_data[22]
  PIN result_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 41.216 158.112 41.248 ;
    END
  END result_data[23]
  PIN result_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 27.552 158.112 27.576 ;
    END
  END result_data[24]
  PIN result_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 27.072 158.112 27.096 ;
    END
  END result_data[25]
  PIN result_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 26.688 158.112 26.712 ;
    END
  END result_data[26]
  PIN result_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 26.112 158.112 26.136 ;
    END
  END result_data[27]
  PIN result_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 33.408 158.112 33.432 ;
    END
  END result_data[28]
  PIN result_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 37.632 158.112 37.664 ;
    END
  END result_data[29]
  PIN result_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 39.168 158.112 39.2 ;
    END
  END result_data[2]
  PIN result_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 37.504 158.112 37.536 ;
    END
  END result_data[30]
  PIN result_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 34.176 158.112 34.2 ;
    END
  END result_data[31]
  PIN result_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 32.64 158.112 32.664 ;
    END
  END result_data[32]
  PIN result_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 37.376 158.112 37.408 ;
    END
  END result_data[33]
  PIN result_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 36.864 158.112 36.896 ;
    END
  END result_data[34]
  PIN result_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 36.608 158.112 36.64 ;
    END
  END result_data[35]
  PIN result_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 30.336 158.112 30.36 ;
    END
  END result_data[36]
  PIN result_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 31.968 158.112 31.992 ;
    END
  END result_data[37]
  PIN result_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 28.704 158.112 28.728 ;
    END
  END result_data[38]
  PIN result_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 32.256 158.112 32.28 ;
    END
  END result_data[39]
  PIN result_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 39.936 158.112 39.968 ;
    END
  END result_data[3]
  PIN result_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 33.024 158.112 33.048 ;
    END
  END result_data[40]
  PIN result_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 32.736 158.112 32.76 ;
    END
  END result_data[41]
  PIN result_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 32.352 158.112 32.376 ;
    END
  END result_data[42]
  PIN result_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 20.48 158.112 20.512 ;
    END
  END result_data[43]
  PIN result_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 29.28 158.112 29.304 ;
    END
  END result_data[44]
  PIN result_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 13.44 158.112 13.472 ;
    END
  END result_data[45]
  PIN result_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 22.016 158.112 22.048 ;
    END
  END result_data[46]
  PIN result_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 13.056 158.112 13.08 ;
    END
  END result_data[47]
  PIN result_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 12.96 158.112 12.984 ;
    END
  END result_data[48]
  PIN result_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 12.576 158.112 12.6 ;
    END
  END result_data[49]
  PIN result_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 39.296 158.112 39.328 ;
    END
  END result_data[4]
  PIN result_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 19.712 158.112 19.744 ;
    END
  END result_data[50]
  PIN result_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 21.376 158.112 21.408 ;
    END
  END result_data[51]
  PIN result_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 43.648 158.112 43.68 ;
    END
  END result_data[52]
  PIN result_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 44.544 158.112 44.576 ;
    END
  END result_data[53]
  PIN result_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 48.192 158.112 48.216 ;
    END
  END result_data[54]
  PIN result_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 47.424 158.112 47.448 ;
    END
  END result_data[55]
  PIN result_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 49.632 158.112 49.656 ;
    END
  END result_data[56]
  PIN result_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 48.96 158.112 48.984 ;
    END
  END result_data[57]
  PIN result_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 50.016 158.112 50.04 ;
    END
  END result_data[58]
  PIN result_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 46.368 158.112 46.392 ;
    END
  END result_data[59]
  PIN result_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 41.472 158.112 41.504 ;
    END
  END result_data[5]
  PIN result_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 40.192 158.112 40.224 ;
    END
  END result_data[60]
  PIN result_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  158.028 50.976 158.112 51 ;
    END
  END result_data[61]
  PIN result_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 40.704 158.112 40.736 ;
    END
  END result_data[62]
  PIN result_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 40.576 158.112 40.608 ;
    END
  END result_data[63]
  PIN result_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 38.912 158.112 38.944 ;
    END
  END result_data[6]
  PIN result_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 40.064 158.112 40.096 ;
    END
  END result_data[7]
  PIN result_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 41.6 158.112 41.632 ;
    END
  END result_data[8]
  PIN result_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 40.96 158.112 40.992 ;
    END
  END result_data[9]
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  158.043 40.832 158.112 40.864 ;
    END
  END result_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.8 105.756 136.824 105.84 ;
    END
  END ring_clk
  PIN ring_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.024 105.756 129.048 105.84 ;
    END
  END ring_in
  PIN ring_load
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  140.544 105.771 140.576 105.84 ;
    END
  END ring_load
  PIN ring_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.224 105.756 124.248 105.84 ;
    END
  END ring_out
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  140.8 105.771 140.832 105.84 ;
    END
  END ring_rst_n
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.544 105.756 128.568 105.84 ;
    END
  END ring_shift
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.016 0 80.04 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.88 0 2.904 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.016 0 2.04 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.112 0 2.136 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.208 0 2.232 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.304 0 2.328 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.4 0 2.424 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.496 0 2.52 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.592 0 2.616 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.688 0 2.712 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.784 0 2.808 0.084 ;
    END
  END scan_in[8]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.32 0 4.344 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.704 0 4.728 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.088 0 5.112 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.512 0 4.536 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.416 0 4.44 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.8 0 4.824 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.608 0 4.632 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.896 0 4.92 0.084 ;
    END
  END scan_out[8]
  PIN seed_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.736 0.084 20.76 ;
    END
  END seed_data[0]
  PIN seed_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.048 0.084 6.072 ;
    END
  END seed_data[10]
  PIN seed_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.68 0.084 7.704 ;
    END
  END seed_data[11]
  PIN seed_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.336 0.084 6.36 ;
    END
  END seed_data[12]
  PIN seed_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.776 0.084 7.8 ;
    END
  END seed_data[13]
  PIN seed_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.584 0.084 7.608 ;
    END
  END seed_data[14]
  PIN seed_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.144 0.084 6.168 ;
    END
  END seed_data[15]
  PIN seed_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.032 0.084 28.056 ;
    END
  END seed_data[16]
  PIN seed_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.512 0.084 28.536 ;
    END
  END seed_data[17]
  PIN seed_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.744 0.084 27.768 ;
    END
  END seed_data[18]
  PIN seed_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.704 0.084 28.728 ;
    END
  END seed_data[19]
  PIN seed_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.968 0.084 19.992 ;
    END
  END seed_data[1]
  PIN seed_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.104 0.084 31.128 ;
    END
  END seed_data[20]
  PIN seed_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.568 0.084 29.592 ;
    END
  END seed_data[21]
  PIN seed_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.816 0.084 30.84 ;
    END
  END seed_data[22]
  PIN seed_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.048 0.084 30.072 ;
    END
  END seed_data[23]
  PIN seed_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.208 0.084 26.232 ;
    END
  END seed_data[24]
  PIN seed_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.304 0.084 26.328 ;
    END
  END seed_data[25]
  PIN seed_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.232 0.084 23.256 ;
    END
  END seed_data[26]
  PIN seed_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.312 0.084 21.336 ;
    END
  END seed_data[27]
  PIN seed_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.72 0.084 30.744 ;
    END
  END seed_data[28]
  PIN seed_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.144 0.084 30.168 ;
    END
  END seed_data[29]
  PIN seed_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.544 0.084 20.568 ;
    END
  END seed_data[2]
  PIN seed_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.856 0.084 29.88 ;
    END
  END seed_data[30]
  PIN seed_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.624 0.084 30.648 ;
    END
  END seed_data[31]
  PIN seed_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.896 0.084 16.92 ;
    END
  END seed_data[3]
  PIN seed_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 15.232 0.069 15.264 ;
    END
  END seed_data[4]
  PIN seed_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.512 0.084 16.536 ;
    END
  END seed_data[5]
  PIN seed_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 14.592 0.069 14.624 ;
    END
  END seed_data[6]
  PIN seed_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 13.184 0.069 13.216 ;
    END
  END seed_data[7]
  PIN seed_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.432 0.084 6.456 ;
    END
  END seed_data[8]
  PIN seed_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.24 0.084 6.264 ;
    END
  END seed_data[9]
  PIN seed_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 39.552 0.069 39.584 ;
    END
  END seed_ready
  PIN seed_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 39.424 0.069 39.456 ;
    END
  END seed_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  151.16 2.151 152.76 103.689 ;
        RECT  134.96 2.151 136.56 103.689 ;
        RECT  118.76 2.151 120.36 103.689 ;
        RECT  102.56 2.151 104.16 103.689 ;
        RECT  86.36 2.151 87.96 103.689 ;
        RECT  70.16 2.151 71.76 103.689 ;
        RECT  53.96 2.151 55.56 103.689 ;
        RECT  37.76 2.151 39.36 103.689 ;
        RECT  21.56 2.151 23.16 103.689 ;
        RECT  5.36 2.151 6.96 103.689 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  153.76 2.151 155.36 103.689 ;
        RECT  137.56 2.151 139.16 103.689 ;
        RECT  121.36 2.151 122.96 103.689 ;
        RECT  105.16 2.151 106.76 103.689 ;
        RECT  88.96 2.151 90.56 103.689 ;
        RECT  72.76 2.151 74.36 103.689 ;
        RECT  56.56 2.151 58.16 103.689 ;
        RECT  40.36 2.151 41.96 103.689 ;
        RECT  24.16 2.151 25.76 103.689 ;
        RECT  7.96 2.151 9.56 103.689 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 158.112 105.84 ;
    LAYER M2 ;
     RECT  0 0 158.112 105.84 ;
    LAYER M3 ;
     RECT  0 0 158.112 105.84 ;
    LAYER M4 ;
     RECT  0 0 158.112 105.84 ;
    LAYER M5 ;
     RECT  0 0 158.112 105.84 ;
    LAYER M6 ;
     RECT  0 0 158.112 105.84 ;
    LAYER M7 ;
     RECT  0 0 158.112 105.84 ;
    LAYER M8 ;
     RECT  0 0 158.112 105.84 ;
  END
END isolation_unit
END LIBRARY
