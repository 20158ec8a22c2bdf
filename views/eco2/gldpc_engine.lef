# gldpc_engine abstract, written by flow/views.tcl with write_abstract_lef from the final
# database, with the keep-out corner open on M1 to M4
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gldpc_engine
  FOREIGN gldpc_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 178.632 BY 143.1 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.32 0 88.344 0.084 ;
    END
  END clk
  PIN dec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 81.216 178.632 81.24 ;
    END
  END dec_data[0]
  PIN dec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 86.208 178.632 86.232 ;
    END
  END dec_data[10]
  PIN dec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 86.4 178.632 86.424 ;
    END
  END dec_data[11]
  PIN dec_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 84.192 178.632 84.216 ;
    END
  END dec_data[12]
  PIN dec_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 85.44 178.632 85.464 ;
    END
  END dec_data[13]
  PIN dec_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 85.728 178.632 85.752 ;
    END
  END dec_data[14]
  PIN dec_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 82.848 178.632 82.872 ;
    END
  END dec_data[15]
  PIN dec_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 80.256 178.632 80.28 ;
    END
  END dec_data[16]
  PIN dec_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 79.68 178.632 79.704 ;
    END
  END dec_data[17]
  PIN dec_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 80.064 178.632 80.088 ;
    END
  END dec_data[18]
  PIN dec_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 80.448 178.632 80.472 ;
    END
  END dec_data[19]
  PIN dec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 81.984 178.632 82.008 ;
    END
  END dec_data[1]
  PIN dec_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 81.888 178.632 81.912 ;
    END
  END dec_data[20]
  PIN dec_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 83.136 178.632 83.16 ;
    END
  END dec_data[21]
  PIN dec_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 83.808 178.632 83.832 ;
    END
  END dec_data[22]
  PIN dec_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 84.768 178.632 84.792 ;
    END
  END dec_data[23]
  PIN dec_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 86.496 178.632 86.52 ;
    END
  END dec_data[24]
  PIN dec_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 85.632 178.632 85.656 ;
    END
  END dec_data[25]
  PIN dec_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 87.168 178.632 87.192 ;
    END
  END dec_data[26]
  PIN dec_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 87.264 178.632 87.288 ;
    END
  END dec_data[27]
  PIN dec_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 84.384 178.632 84.408 ;
    END
  END dec_data[28]
  PIN dec_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 85.344 178.632 85.368 ;
    END
  END dec_data[29]
  PIN dec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 81.024 178.632 81.048 ;
    END
  END dec_data[2]
  PIN dec_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 84.864 178.632 84.888 ;
    END
  END dec_data[30]
  PIN dec_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 83.712 178.632 83.736 ;
    END
  END dec_data[31]
  PIN dec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 81.12 178.632 81.144 ;
    END
  END dec_data[3]
  PIN dec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 82.08 178.632 82.104 ;
    END
  END dec_data[4]
  PIN dec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 84 178.632 84.024 ;
    END
  END dec_data[5]
  PIN dec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 83.904 178.632 83.928 ;
    END
  END dec_data[6]
  PIN dec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 84.672 178.632 84.696 ;
    END
  END dec_data[7]
  PIN dec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 86.304 178.632 86.328 ;
    END
  END dec_data[8]
  PIN dec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 85.536 178.632 85.56 ;
    END
  END dec_data[9]
  PIN dec_eof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 108.672 178.632 108.696 ;
    END
  END dec_eof
  PIN dec_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 112.032 178.632 112.056 ;
    END
  END dec_sof
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 111.936 178.632 111.96 ;
    END
  END dec_valid
  PIN llr_cfg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.072 0.084 51.096 ;
    END
  END llr_cfg
  PIN llr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.856 0.084 53.88 ;
    END
  END llr_data[0]
  PIN llr_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.264 0.084 51.288 ;
    END
  END llr_data[10]
  PIN llr_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.064 0.084 56.088 ;
    END
  END llr_data[11]
  PIN llr_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.488 0.084 55.512 ;
    END
  END llr_data[12]
  PIN llr_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.144 0.084 54.168 ;
    END
  END llr_data[13]
  PIN llr_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.256 0.084 56.28 ;
    END
  END llr_data[14]
  PIN llr_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.224 0.084 52.248 ;
    END
  END llr_data[15]
  PIN llr_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.048 0.084 54.072 ;
    END
  END llr_data[16]
  PIN llr_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.12 0.084 57.144 ;
    END
  END llr_data[17]
  PIN llr_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.528 0.084 54.552 ;
    END
  END llr_data[18]
  PIN llr_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.952 0.084 53.976 ;
    END
  END llr_data[19]
  PIN llr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.128 0.084 52.152 ;
    END
  END llr_data[1]
  PIN llr_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.2 0.084 55.224 ;
    END
  END llr_data[20]
  PIN llr_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.896 0.084 52.92 ;
    END
  END llr_data[21]
  PIN llr_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.816 0.084 54.84 ;
    END
  END llr_data[22]
  PIN llr_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.032 0.084 52.056 ;
    END
  END llr_data[23]
  PIN llr_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.76 0.084 53.784 ;
    END
  END llr_data[24]
  PIN llr_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.024 0.084 57.048 ;
    END
  END llr_data[25]
  PIN llr_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.008 0.084 55.032 ;
    END
  END llr_data[26]
  PIN llr_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.936 0.084 51.96 ;
    END
  END llr_data[27]
  PIN llr_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.72 0.084 54.744 ;
    END
  END llr_data[28]
  PIN llr_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.216 0.084 57.24 ;
    END
  END llr_data[29]
  PIN llr_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.568 0.084 53.592 ;
    END
  END llr_data[2]
  PIN llr_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.84 0.084 51.864 ;
    END
  END llr_data[30]
  PIN llr_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.336 0.084 54.36 ;
    END
  END llr_data[31]
  PIN llr_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.472 0.084 53.496 ;
    END
  END llr_data[32]
  PIN llr_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.392 0.084 55.416 ;
    END
  END llr_data[33]
  PIN llr_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.968 0.084 55.992 ;
    END
  END llr_data[34]
  PIN llr_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.376 0.084 53.4 ;
    END
  END llr_data[35]
  PIN llr_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.352 0.084 56.376 ;
    END
  END llr_data[36]
  PIN llr_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.624 0.084 54.648 ;
    END
  END llr_data[37]
  PIN llr_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.28 0.084 53.304 ;
    END
  END llr_data[38]
  PIN llr_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.36 0.084 51.384 ;
    END
  END llr_data[39]
  PIN llr_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.312 0.084 57.336 ;
    END
  END llr_data[3]
  PIN llr_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.184 0.084 53.208 ;
    END
  END llr_data[40]
  PIN llr_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.68 0.084 55.704 ;
    END
  END llr_data[41]
  PIN llr_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.088 0.084 53.112 ;
    END
  END llr_data[42]
  PIN llr_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.992 0.084 53.016 ;
    END
  END llr_data[43]
  PIN llr_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.584 0.084 55.608 ;
    END
  END llr_data[44]
  PIN llr_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.504 0.084 57.528 ;
    END
  END llr_data[45]
  PIN llr_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.704 0.084 52.728 ;
    END
  END llr_data[46]
  PIN llr_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.832 0.084 56.856 ;
    END
  END llr_data[47]
  PIN llr_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.24 0.084 54.264 ;
    END
  END llr_data[48]
  PIN llr_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.448 0.084 56.472 ;
    END
  END llr_data[49]
  PIN llr_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.744 0.084 51.768 ;
    END
  END llr_data[4]
  PIN llr_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.776 0.084 55.8 ;
    END
  END llr_data[50]
  PIN llr_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.296 0.084 55.32 ;
    END
  END llr_data[51]
  PIN llr_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.16 0.084 56.184 ;
    END
  END llr_data[52]
  PIN llr_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.8 0.084 52.824 ;
    END
  END llr_data[53]
  PIN llr_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.64 0.084 56.664 ;
    END
  END llr_data[54]
  PIN llr_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.104 0.084 55.128 ;
    END
  END llr_data[55]
  PIN llr_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.736 0.084 56.76 ;
    END
  END llr_data[56]
  PIN llr_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.648 0.084 51.672 ;
    END
  END llr_data[57]
  PIN llr_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.408 0.084 57.432 ;
    END
  END llr_data[58]
  PIN llr_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.912 0.084 54.936 ;
    END
  END llr_data[59]
  PIN llr_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.544 0.084 56.568 ;
    END
  END llr_data[5]
  PIN llr_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.608 0.084 52.632 ;
    END
  END llr_data[60]
  PIN llr_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.872 0.084 55.896 ;
    END
  END llr_data[61]
  PIN llr_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.32 0.084 52.344 ;
    END
  END llr_data[62]
  PIN llr_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.552 0.084 51.576 ;
    END
  END llr_data[63]
  PIN llr_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.512 0.084 52.536 ;
    END
  END llr_data[6]
  PIN llr_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.928 0.084 56.952 ;
    END
  END llr_data[7]
  PIN llr_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.168 0.084 51.192 ;
    END
  END llr_data[8]
  PIN llr_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.664 0.084 53.688 ;
    END
  END llr_data[9]
  PIN llr_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.432 0.084 54.456 ;
    END
  END llr_ready
  PIN llr_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.416 0.084 52.44 ;
    END
  END llr_sof
  PIN llr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.456 0.084 51.48 ;
    END
  END llr_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.456 0 111.48 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.056 0 1.08 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.152 0 1.176 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.248 0 1.272 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.344 0 1.368 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.44 0 1.464 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.536 0 1.56 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.632 0 1.656 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.728 0 1.752 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.824 0 1.848 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.92 0 1.944 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.016 0 2.04 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.112 0 2.136 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.208 0 2.232 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.304 0 2.328 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.4 0 2.424 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.496 0 2.52 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.592 0 2.616 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.24 0 114.264 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.928 0 80.952 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.4 0 110.424 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.008 0 79.032 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.568 0 41.592 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.104 0 79.128 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.88 0 134.904 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.656 0 82.68 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.936 0 111.96 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 0 80.088 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.56 0 70.584 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.912 0 114.936 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.208 0 122.232 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.728 0 49.752 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.048 0 78.072 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.704 0 136.728 0.084 ;
    END
  END scan_out[9]
  PIN stat_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 111.84 178.632 111.864 ;
    END
  END stat_valid
  PIN stat_word[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 111.744 178.632 111.768 ;
    END
  END stat_word[0]
  PIN stat_word[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 111.648 178.632 111.672 ;
    END
  END stat_word[10]
  PIN stat_word[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 111.552 178.632 111.576 ;
    END
  END stat_word[11]
  PIN stat_word[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 111.456 178.632 111.48 ;
    END
  END stat_word[12]
  PIN stat_word[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 111.36 178.632 111.384 ;
    END
  END stat_word[13]
  PIN stat_word[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 111.264 178.632 111.288 ;
    END
  END stat_word[14]
  PIN stat_word[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 111.168 178.632 111.192 ;
    END
  END stat_word[15]
  PIN stat_word[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 111.072 178.632 111.096 ;
    END
  END stat_word[16]
  PIN stat_word[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 110.976 178.632 111 ;
    END
  END stat_word[17]
  PIN stat_word[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 110.88 178.632 110.904 ;
    END
  END stat_word[18]
  PIN stat_word[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 110.784 178.632 110.808 ;
    END
  END stat_word[19]
  PIN stat_word[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 110.688 178.632 110.712 ;
    END
  END stat_word[1]
  PIN stat_word[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 110.592 178.632 110.616 ;
    END
  END stat_word[20]
  PIN stat_word[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 110.496 178.632 110.52 ;
    END
  END stat_word[21]
  PIN stat_word[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 110.4 178.632 110.424 ;
    END
  END stat_word[22]
  PIN stat_word[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 110.304 178.632 110.328 ;
    END
  END stat_word[23]
  PIN stat_word[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 110.208 178.632 110.232 ;
    END
  END stat_word[24]
  PIN stat_word[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 110.112 178.632 110.136 ;
    END
  END stat_word[25]
  PIN stat_word[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 110.016 178.632 110.04 ;
    END
  END stat_word[26]
  PIN stat_word[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 109.92 178.632 109.944 ;
    END
  END stat_word[27]
  PIN stat_word[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 109.824 178.632 109.848 ;
    END
  END stat_word[28]
  PIN stat_word[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 109.728 178.632 109.752 ;
    END
  END stat_word[29]
  PIN stat_word[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 109.632 178.632 109.656 ;
    END
  END stat_word[2]
  PIN stat_word[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 109.536 178.632 109.56 ;
    END
  END stat_word[30]
  PIN stat_word[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 109.44 178.632 109.464 ;
    END
  END stat_word[31]
  PIN stat_word[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 109.344 178.632 109.368 ;
    END
  END stat_word[3]
  PIN stat_word[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 109.248 178.632 109.272 ;
    END
  END stat_word[4]
  PIN stat_word[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 109.152 178.632 109.176 ;
    END
  END stat_word[5]
  PIN stat_word[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 109.056 178.632 109.08 ;
    END
  END stat_word[6]
  PIN stat_word[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 108.96 178.632 108.984 ;
    END
  END stat_word[7]
  PIN stat_word[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 108.864 178.632 108.888 ;
    END
  END stat_word[8]
  PIN stat_word[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  178.548 108.768 178.632 108.792 ;
    END
  END stat_word[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.256 0 20.28 0.084 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  175.24 0.531 176.84 142.569 ;
        RECT  164.44 0.531 166.04 142.569 ;
        RECT  153.64 0.531 155.24 142.569 ;
        RECT  142.84 0.531 144.44 142.569 ;
        RECT  132.04 0.531 133.64 142.569 ;
        RECT  121.24 0.531 122.84 142.569 ;
        RECT  110.44 0.531 112.04 142.569 ;
        RECT  99.64 0.531 101.24 142.569 ;
        RECT  88.84 0.531 90.44 142.569 ;
        RECT  78.04 0.531 79.64 142.569 ;
        RECT  67.24 0.531 68.84 142.569 ;
        RECT  56.44 0.531 58.04 142.569 ;
        RECT  45.64 0.531 47.24 142.569 ;
        RECT  34.84 0.531 36.44 142.569 ;
        RECT  24.04 0.531 25.64 142.569 ;
        RECT  13.24 0.531 14.84 142.569 ;
        RECT  2.44 0.531 4.04 142.569 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  169.84 0.531 171.44 142.569 ;
        RECT  159.04 0.531 160.64 142.569 ;
        RECT  148.24 0.531 149.84 142.569 ;
        RECT  137.44 0.531 139.04 142.569 ;
        RECT  126.64 0.531 128.24 142.569 ;
        RECT  115.84 0.531 117.44 142.569 ;
        RECT  105.04 0.531 106.64 142.569 ;
        RECT  94.24 0.531 95.84 142.569 ;
        RECT  83.44 0.531 85.04 142.569 ;
        RECT  72.64 0.531 74.24 142.569 ;
        RECT  61.84 0.531 63.44 142.569 ;
        RECT  51.04 0.531 52.64 142.569 ;
        RECT  40.24 0.531 41.84 142.569 ;
        RECT  29.44 0.531 31.04 142.569 ;
        RECT  18.64 0.531 20.24 142.569 ;
        RECT  7.84 0.531 9.44 142.569 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 178.632 143.1 ;
    LAYER LVTP ;
     RECT  0 0 178.632 143.1 ;
    LAYER RVTN ;
     RECT  0 0 178.632 143.1 ;
    LAYER RVTP ;
     RECT  0 0 178.632 143.1 ;
    LAYER SLVTN ;
     RECT  0 0 178.632 143.1 ;
    LAYER SLVTP ;
     RECT  0 0 178.632 143.1 ;
    LAYER M1 ;
     RECT  0.0 0.0 148.632 143.1 ;
     RECT  148.632 0.0 178.632 113.1 ;
    LAYER M2 ;
     RECT  0.0 0.0 148.632 143.1 ;
     RECT  148.632 0.0 178.632 113.1 ;
    LAYER M3 ;
     RECT  0.0 0.0 148.632 143.1 ;
     RECT  148.632 0.0 178.632 113.1 ;
    LAYER M4 ;
     RECT  0.0 0.0 148.632 143.1 ;
     RECT  148.632 0.0 178.632 113.1 ;
    LAYER M5 ;
     RECT  0 0 178.632 143.1 ;
    LAYER M6 ;
     RECT  0 0 178.632 143.1 ;
    LAYER M7 ;
     RECT  0 0 178.632 143.1 ;
    LAYER M8 ;
     RECT  0 0 178.632 143.1 ;
    LAYER M9 ;
     RECT  0 0 178.632 143.1 ;
  END
END gldpc_engine
END LIBRARY
