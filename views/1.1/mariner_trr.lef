VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mariner_trr
  FOREIGN mariner_trr 0 0 ;
  CLASS BLOCK ;
  SIZE 163.1 BY 116.5 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.526 0 81.574 0.4 ;
    END
  END clk
  PIN m_ref_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 60.768 163.1 60.792 ;
    END
  END m_ref_tlast
  PIN m_ref_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 60.192 163.1 60.216 ;
    END
  END m_ref_tready
  PIN m_ref_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 58.032 163.1 58.056 ;
    END
  END m_ref_tuser
  PIN m_ref_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 58.32 163.1 58.344 ;
    END
  END m_ref_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.526 0 79.574 0.4 ;
    END
  END rst_n
  PIN s_ref_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.768 0.084 60.792 ;
    END
  END s_ref_tdata[0]
  PIN s_ref_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.736 0.084 56.76 ;
    END
  END s_ref_tdata[10]
  PIN s_ref_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.88 0.084 56.904 ;
    END
  END s_ref_tdata[11]
  PIN s_ref_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.464 0.084 58.488 ;
    END
  END s_ref_tdata[12]
  PIN s_ref_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.608 0.084 58.632 ;
    END
  END s_ref_tdata[13]
  PIN s_ref_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.032 0.084 58.056 ;
    END
  END s_ref_tdata[14]
  PIN s_ref_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.16 0.084 56.184 ;
    END
  END s_ref_tdata[15]
  PIN s_ref_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.872 0.084 55.896 ;
    END
  END s_ref_tdata[16]
  PIN s_ref_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.04 0.084 59.064 ;
    END
  END s_ref_tdata[17]
  PIN s_ref_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.084 57.912 ;
    END
  END s_ref_tdata[18]
  PIN s_ref_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.184 0.084 59.208 ;
    END
  END s_ref_tdata[19]
  PIN s_ref_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.312 0.084 57.336 ;
    END
  END s_ref_tdata[1]
  PIN s_ref_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.592 0.084 56.616 ;
    END
  END s_ref_tdata[20]
  PIN s_ref_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.744 0.084 57.768 ;
    END
  END s_ref_tdata[21]
  PIN s_ref_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.616 0.084 59.64 ;
    END
  END s_ref_tdata[22]
  PIN s_ref_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.76 0.084 59.784 ;
    END
  END s_ref_tdata[23]
  PIN s_ref_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.448 0.084 56.472 ;
    END
  END s_ref_tdata[24]
  PIN s_ref_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.6 0.084 57.624 ;
    END
  END s_ref_tdata[25]
  PIN s_ref_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.048 0.084 60.072 ;
    END
  END s_ref_tdata[26]
  PIN s_ref_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.016 0.084 56.04 ;
    END
  END s_ref_tdata[27]
  PIN s_ref_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.192 0.084 60.216 ;
    END
  END s_ref_tdata[28]
  PIN s_ref_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.456 0.084 57.48 ;
    END
  END s_ref_tdata[29]
  PIN s_ref_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.176 0.084 58.2 ;
    END
  END s_ref_tdata[2]
  PIN s_ref_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.904 0.084 59.928 ;
    END
  END s_ref_tdata[30]
  PIN s_ref_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.32 0.084 58.344 ;
    END
  END s_ref_tdata[31]
  PIN s_ref_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.728 0.084 55.752 ;
    END
  END s_ref_tdata[3]
  PIN s_ref_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.472 0.084 59.496 ;
    END
  END s_ref_tdata[4]
  PIN s_ref_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.896 0.084 58.92 ;
    END
  END s_ref_tdata[5]
  PIN s_ref_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.752 0.084 58.776 ;
    END
  END s_ref_tdata[6]
  PIN s_ref_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.168 0.084 57.192 ;
    END
  END s_ref_tdata[7]
  PIN s_ref_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.48 0.084 60.504 ;
    END
  END s_ref_tdata[8]
  PIN s_ref_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.304 0.084 56.328 ;
    END
  END s_ref_tdata[9]
  PIN s_ref_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.336 0.084 60.36 ;
    END
  END s_ref_tlast
  PIN s_ref_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.024 0.084 57.048 ;
    END
  END s_ref_tready
  PIN s_ref_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.328 0.084 59.352 ;
    END
  END s_ref_tuser
  PIN s_ref_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.624 0.084 60.648 ;
    END
  END s_ref_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.526 0 83.574 0.4 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.68 0 67.704 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.824 0 67.848 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.968 0 67.992 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.112 0 68.136 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.256 0 68.28 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.4 0 68.424 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.544 0 68.568 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.688 0 68.712 0.084 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.832 0 68.856 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.976 0 69 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.12 0 69.144 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.264 0 69.288 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.408 0 69.432 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.552 0 69.576 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.696 0 69.72 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.84 0 69.864 0.084 ;
    END
  END scan_out[7]
  PIN traj_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.36 116.416 99.384 116.5 ;
    END
  END traj_data[0]
  PIN traj_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.216 116.416 99.24 116.5 ;
    END
  END traj_data[10]
  PIN traj_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.072 116.416 99.096 116.5 ;
    END
  END traj_data[11]
  PIN traj_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.928 116.416 98.952 116.5 ;
    END
  END traj_data[12]
  PIN traj_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.784 116.416 98.808 116.5 ;
    END
  END traj_data[13]
  PIN traj_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.64 116.416 98.664 116.5 ;
    END
  END traj_data[14]
  PIN traj_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.496 116.416 98.52 116.5 ;
    END
  END traj_data[15]
  PIN traj_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.352 116.416 98.376 116.5 ;
    END
  END traj_data[16]
  PIN traj_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.208 116.416 98.232 116.5 ;
    END
  END traj_data[17]
  PIN traj_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.064 116.416 98.088 116.5 ;
    END
  END traj_data[18]
  PIN traj_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.424 116.416 107.448 116.5 ;
    END
  END traj_data[19]
  PIN traj_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.504 116.416 99.528 116.5 ;
    END
  END traj_data[1]
  PIN traj_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.648 116.416 99.672 116.5 ;
    END
  END traj_data[20]
  PIN traj_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.792 116.416 99.816 116.5 ;
    END
  END traj_data[21]
  PIN traj_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.936 116.416 99.96 116.5 ;
    END
  END traj_data[22]
  PIN traj_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.08 116.416 100.104 116.5 ;
    END
  END traj_data[23]
  PIN traj_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.224 116.416 100.248 116.5 ;
    END
  END traj_data[24]
  PIN traj_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.368 116.416 100.392 116.5 ;
    END
  END traj_data[25]
  PIN traj_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.512 116.416 100.536 116.5 ;
    END
  END traj_data[26]
  PIN traj_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.656 116.416 100.68 116.5 ;
    END
  END traj_data[27]
  PIN traj_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.8 116.416 100.824 116.5 ;
    END
  END traj_data[28]
  PIN traj_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.944 116.416 100.968 116.5 ;
    END
  END traj_data[29]
  PIN traj_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.088 116.416 101.112 116.5 ;
    END
  END traj_data[2]
  PIN traj_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.232 116.416 101.256 116.5 ;
    END
  END traj_data[30]
  PIN traj_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.376 116.416 101.4 116.5 ;
    END
  END traj_data[31]
  PIN traj_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.52 116.416 101.544 116.5 ;
    END
  END traj_data[32]
  PIN traj_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.664 116.416 101.688 116.5 ;
    END
  END traj_data[33]
  PIN traj_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.808 116.416 101.832 116.5 ;
    END
  END traj_data[34]
  PIN traj_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.952 116.416 101.976 116.5 ;
    END
  END traj_data[35]
  PIN traj_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.096 116.416 102.12 116.5 ;
    END
  END traj_data[36]
  PIN traj_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.24 116.416 102.264 116.5 ;
    END
  END traj_data[37]
  PIN traj_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.384 116.416 102.408 116.5 ;
    END
  END traj_data[38]
  PIN traj_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.528 116.416 102.552 116.5 ;
    END
  END traj_data[39]
  PIN traj_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.672 116.416 102.696 116.5 ;
    END
  END traj_data[3]
  PIN traj_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.816 116.416 102.84 116.5 ;
    END
  END traj_data[40]
  PIN traj_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.96 116.416 102.984 116.5 ;
    END
  END traj_data[41]
  PIN traj_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.104 116.416 103.128 116.5 ;
    END
  END traj_data[42]
  PIN traj_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.248 116.416 103.272 116.5 ;
    END
  END traj_data[43]
  PIN traj_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.392 116.416 103.416 116.5 ;
    END
  END traj_data[44]
  PIN traj_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.536 116.416 103.56 116.5 ;
    END
  END traj_data[45]
  PIN traj_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.68 116.416 103.704 116.5 ;
    END
  END traj_data[46]
  PIN traj_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.824 116.416 103.848 116.5 ;
    END
  END traj_data[47]
  PIN traj_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.968 116.416 103.992 116.5 ;
    END
  END traj_data[48]
  PIN traj_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.112 116.416 104.136 116.5 ;
    END
  END traj_data[49]
  PIN traj_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.256 116.416 104.28 116.5 ;
    END
  END traj_data[4]
  PIN traj_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.4 116.416 104.424 116.5 ;
    END
  END traj_data[50]
  PIN traj_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.544 116.416 104.568 116.5 ;
    END
  END traj_data[51]
  PIN traj_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.688 116.416 104.712 116.5 ;
    END
  END traj_data[52]
  PIN traj_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.832 116.416 104.856 116.5 ;
    END
  END traj_data[53]
  PIN traj_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.976 116.416 105 116.5 ;
    END
  END traj_data[54]
  PIN traj_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.12 116.416 105.144 116.5 ;
    END
  END traj_data[55]
  PIN traj_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.264 116.416 105.288 116.5 ;
    END
  END traj_data[56]
  PIN traj_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.408 116.416 105.432 116.5 ;
    END
  END traj_data[57]
  PIN traj_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.552 116.416 105.576 116.5 ;
    END
  END traj_data[58]
  PIN traj_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.696 116.416 105.72 116.5 ;
    END
  END traj_data[59]
  PIN traj_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.84 116.416 105.864 116.5 ;
    END
  END traj_data[5]
  PIN traj_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.984 116.416 106.008 116.5 ;
    END
  END traj_data[60]
  PIN traj_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.128 116.416 106.152 116.5 ;
    END
  END traj_data[61]
  PIN traj_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.272 116.416 106.296 116.5 ;
    END
  END traj_data[62]
  PIN traj_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.416 116.416 106.44 116.5 ;
    END
  END traj_data[63]
  PIN traj_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.56 116.416 106.584 116.5 ;
    END
  END traj_data[6]
  PIN traj_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.704 116.416 106.728 116.5 ;
    END
  END traj_data[7]
  PIN traj_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.848 116.416 106.872 116.5 ;
    END
  END traj_data[8]
  PIN traj_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.992 116.416 107.016 116.5 ;
    END
  END traj_data[9]
  PIN traj_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.136 116.416 107.16 116.5 ;
    END
  END traj_ready
  PIN traj_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.28 116.416 107.304 116.5 ;
    END
  END traj_valid
  PIN m_ref_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 59.616 163.1 59.64 ;
    END
  END m_ref_tdata[0]
  PIN m_ref_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 57.744 163.1 57.768 ;
    END
  END m_ref_tdata[10]
  PIN m_ref_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 57.6 163.1 57.624 ;
    END
  END m_ref_tdata[11]
  PIN m_ref_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 58.464 163.1 58.488 ;
    END
  END m_ref_tdata[12]
  PIN m_ref_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 57.456 163.1 57.48 ;
    END
  END m_ref_tdata[13]
  PIN m_ref_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 59.76 163.1 59.784 ;
    END
  END m_ref_tdata[14]
  PIN m_ref_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 57.168 163.1 57.192 ;
    END
  END m_ref_tdata[15]
  PIN m_ref_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 59.904 163.1 59.928 ;
    END
  END m_ref_tdata[16]
  PIN m_ref_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 57.024 163.1 57.048 ;
    END
  END m_ref_tdata[17]
  PIN m_ref_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 56.88 163.1 56.904 ;
    END
  END m_ref_tdata[18]
  PIN m_ref_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 60.336 163.1 60.36 ;
    END
  END m_ref_tdata[19]
  PIN m_ref_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 58.752 163.1 58.776 ;
    END
  END m_ref_tdata[1]
  PIN m_ref_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 56.592 163.1 56.616 ;
    END
  END m_ref_tdata[20]
  PIN m_ref_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 56.448 163.1 56.472 ;
    END
  END m_ref_tdata[21]
  PIN m_ref_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 58.176 163.1 58.2 ;
    END
  END m_ref_tdata[22]
  PIN m_ref_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 58.896 163.1 58.92 ;
    END
  END m_ref_tdata[23]
  PIN m_ref_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 56.736 163.1 56.76 ;
    END
  END m_ref_tdata[24]
  PIN m_ref_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 57.312 163.1 57.336 ;
    END
  END m_ref_tdata[25]
  PIN m_ref_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 56.16 163.1 56.184 ;
    END
  END m_ref_tdata[26]
  PIN m_ref_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 59.04 163.1 59.064 ;
    END
  END m_ref_tdata[27]
  PIN m_ref_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 60.624 163.1 60.648 ;
    END
  END m_ref_tdata[28]
  PIN m_ref_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 60.048 163.1 60.072 ;
    END
  END m_ref_tdata[29]
  PIN m_ref_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 56.016 163.1 56.04 ;
    END
  END m_ref_tdata[2]
  PIN m_ref_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 59.184 163.1 59.208 ;
    END
  END m_ref_tdata[30]
  PIN m_ref_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 56.304 163.1 56.328 ;
    END
  END m_ref_tdata[31]
  PIN m_ref_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 60.48 163.1 60.504 ;
    END
  END m_ref_tdata[3]
  PIN m_ref_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 55.872 163.1 55.896 ;
    END
  END m_ref_tdata[4]
  PIN m_ref_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 59.328 163.1 59.352 ;
    END
  END m_ref_tdata[5]
  PIN m_ref_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 57.888 163.1 57.912 ;
    END
  END m_ref_tdata[6]
  PIN m_ref_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 58.608 163.1 58.632 ;
    END
  END m_ref_tdata[7]
  PIN m_ref_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 55.728 163.1 55.752 ;
    END
  END m_ref_tdata[8]
  PIN m_ref_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.016 59.472 163.1 59.496 ;
    END
  END m_ref_tdata[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  155.56 2.151 157.16 114.219 ;
        RECT  133.96 2.151 135.56 114.219 ;
        RECT  112.36 2.151 113.96 114.219 ;
        RECT  90.76 2.151 92.36 114.219 ;
        RECT  69.16 2.151 70.76 114.219 ;
        RECT  47.56 2.151 49.16 114.219 ;
        RECT  25.96 2.151 27.56 114.219 ;
        RECT  4.36 2.151 5.96 114.219 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  157.96 2.151 159.56 114.219 ;
        RECT  136.36 2.151 137.96 114.219 ;
        RECT  114.76 2.151 116.36 114.219 ;
        RECT  93.16 2.151 94.76 114.219 ;
        RECT  71.56 2.151 73.16 114.219 ;
        RECT  49.96 2.151 51.56 114.219 ;
        RECT  28.36 2.151 29.96 114.219 ;
        RECT  6.76 2.151 8.36 114.219 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 55.24 116.5 ;
     RECT  75.24 0 163.1 116.5 ;
     RECT  55.24 0 75.24 54.075 ;
     RECT  55.24 74.075 75.24 116.5 ;
    LAYER LVTP ;
     RECT  0 0 55.24 116.5 ;
     RECT  75.24 0 163.1 116.5 ;
     RECT  55.24 0 75.24 54.075 ;
     RECT  55.24 74.075 75.24 116.5 ;
    LAYER RVTN ;
     RECT  0 0 55.24 116.5 ;
     RECT  75.24 0 163.1 116.5 ;
     RECT  55.24 0 75.24 54.075 ;
     RECT  55.24 74.075 75.24 116.5 ;
    LAYER RVTP ;
     RECT  0 0 55.24 116.5 ;
     RECT  75.24 0 163.1 116.5 ;
     RECT  55.24 0 75.24 54.075 ;
     RECT  55.24 74.075 75.24 116.5 ;
    LAYER SLVTN ;
     RECT  0 0 55.24 116.5 ;
     RECT  75.24 0 163.1 116.5 ;
     RECT  55.24 0 75.24 54.075 ;
     RECT  55.24 74.075 75.24 116.5 ;
    LAYER SLVTP ;
     RECT  0 0 55.24 116.5 ;
     RECT  75.24 0 163.1 116.5 ;
     RECT  55.24 0 75.24 54.075 ;
     RECT  55.24 74.075 75.24 116.5 ;
    LAYER M1 ;
     RECT  0 0 55.24 116.5 ;
     RECT  75.24 0 163.1 116.5 ;
     RECT  55.24 0 75.24 54.075 ;
     RECT  55.24 74.075 75.24 116.5 ;
    LAYER M2 ;
     RECT  0 0 55.24 116.5 ;
     RECT  75.24 0 163.1 116.5 ;
     RECT  55.24 0 75.24 54.075 ;
     RECT  55.24 74.075 75.24 116.5 ;
    LAYER M3 ;
     RECT  0 0 55.24 116.5 ;
     RECT  75.24 0 163.1 116.5 ;
     RECT  55.24 0 75.24 54.075 ;
     RECT  55.24 74.075 75.24 116.5 ;
    LAYER M4 ;
     RECT  0 0 55.24 116.5 ;
     RECT  75.24 0 163.1 116.5 ;
     RECT  55.24 0 75.24 54.075 ;
     RECT  55.24 74.075 75.24 116.5 ;
    LAYER M5 ;
     RECT  0 0 55.24 116.5 ;
     RECT  75.24 0 163.1 116.5 ;
     RECT  55.24 0 75.24 54.075 ;
     RECT  55.24 74.075 75.24 116.5 ;
    LAYER M6 ;
     RECT  2.4 2.529 2.592 2.817 ;
     RECT  2.4 7.929 2.592 8.217 ;
     RECT  2.4 13.329 2.592 13.617 ;
     RECT  2.4 18.729 2.592 19.017 ;
     RECT  2.4 24.129 2.592 24.417 ;
     RECT  2.4 29.529 2.592 29.817 ;
     RECT  2.4 34.929 2.592 35.217 ;
     RECT  2.4 40.329 2.592 40.617 ;
     RECT  2.4 45.729 2.592 46.017 ;
     RECT  2.4 51.129 2.592 51.417 ;
     RECT  2.4 56.529 2.592 56.817 ;
     RECT  2.4 61.929 2.592 62.217 ;
     RECT  2.4 67.329 2.592 67.617 ;
     RECT  2.4 72.729 2.592 73.017 ;
     RECT  2.4 78.129 2.592 78.417 ;
     RECT  2.4 83.529 2.592 83.817 ;
     RECT  2.4 88.929 2.592 89.217 ;
     RECT  2.4 94.329 2.592 94.617 ;
     RECT  2.4 99.729 2.592 100.017 ;
     RECT  2.4 105.129 2.592 105.417 ;
     RECT  2.4 110.529 2.592 110.817 ;
     RECT  2.592 83.529 10.357 84.201 ;
     RECT  2.592 13.329 10.405 14.001 ;
     RECT  2.592 88.929 10.405 89.601 ;
     RECT  10.357 92.16 10.405 92.192 ;
     RECT  10.405 13.329 10.453 14.496 ;
     RECT  2.592 18.729 10.453 19.401 ;
     RECT  2.592 24.129 10.453 24.801 ;
     RECT  2.592 105.129 10.501 105.801 ;
     RECT  10.453 13.329 10.597 15.136 ;
     RECT  10.405 17.024 10.597 17.056 ;
     RECT  10.453 18.56 10.597 19.401 ;
     RECT  10.405 88.929 10.597 90.016 ;
     RECT  2.592 94.329 10.597 95.001 ;
     RECT  10.501 96.64 10.597 96.864 ;
     RECT  2.592 99.729 10.597 100.401 ;
     RECT  10.405 92.16 10.643 92.64 ;
     RECT  10.597 11.904 10.645 19.401 ;
     RECT  10.597 93.952 10.645 96.864 ;
     RECT  10.453 21.12 10.741 21.152 ;
     RECT  10.453 23.36 10.741 24.801 ;
     RECT  10.741 21.12 10.787 24.801 ;
     RECT  10.645 11.776 10.837 19.401 ;
     RECT  10.597 99.584 10.837 101.984 ;
     RECT  10.837 11.712 10.885 19.401 ;
     RECT  10.837 99.584 10.885 102.112 ;
     RECT  10.501 104.32 10.885 105.801 ;
     RECT  10.597 88.929 11.077 90.528 ;
     RECT  10.885 99.584 11.173 105.801 ;
     RECT  11.173 99.2 11.269 105.801 ;
     RECT  10.885 11.712 11.413 19.552 ;
     RECT  9.877 76.8 11.605 76.832 ;
     RECT  10.645 93.824 11.653 96.864 ;
     RECT  11.413 11.264 12.229 19.552 ;
     RECT  2.592 7.929 12.757 8.601 ;
     RECT  11.653 93.824 12.805 97.12 ;
     RECT  12.805 92.608 13.045 97.12 ;
     RECT  13.045 32.32 13.573 32.352 ;
     RECT  13.045 91.968 13.621 97.12 ;
     RECT  11.269 98.624 13.621 105.801 ;
     RECT  11.077 88.704 13.813 90.528 ;
     RECT  2.592 29.529 14.437 30.201 ;
     RECT  13.813 88.32 14.533 90.528 ;
     RECT  13.621 91.968 14.533 105.801 ;
     RECT  12.757 7.808 14.581 8.601 ;
     RECT  12.229 10.24 14.581 19.552 ;
     RECT  12.229 86.592 15.061 86.624 ;
     RECT  14.533 88.32 15.061 105.801 ;
     RECT  11.605 76.288 16.117 76.832 ;
     RECT  10.357 82.624 17.413 84.201 ;
     RECT  14.437 29.529 17.461 30.944 ;
     RECT  10.787 21.312 18.133 24.801 ;
     RECT  18.085 26.24 18.133 26.272 ;
     RECT  14.581 7.808 18.181 19.552 ;
     RECT  18.133 21.312 18.181 26.272 ;
     RECT  2.592 110.529 18.181 111.201 ;
     RECT  18.181 7.808 18.229 26.272 ;
     RECT  18.229 7.808 19.381 27.104 ;
     RECT  17.461 28.736 19.381 30.944 ;
     RECT  15.061 86.592 19.621 105.801 ;
     RECT  19.621 86.016 19.717 105.801 ;
     RECT  17.413 82.624 20.197 84.576 ;
     RECT  19.717 85.952 20.197 105.801 ;
     RECT  2.592 51.129 23.893 51.801 ;
     RECT  23.893 51.129 25.043 53.088 ;
     RECT  28.069 38.208 28.739 38.24 ;
     RECT  20.197 82.624 28.787 105.801 ;
     RECT  28.787 82.624 28.885 103.776 ;
     RECT  19.381 7.808 28.979 30.944 ;
     RECT  28.885 82.496 29.075 103.776 ;
     RECT  29.075 82.496 29.099 85.408 ;
     RECT  29.125 53.12 29.843 53.152 ;
     RECT  2.592 56.529 30.181 57.201 ;
     RECT  29.075 86.72 30.373 103.776 ;
     RECT  28.787 105.129 30.373 105.801 ;
     RECT  30.373 86.72 30.997 105.801 ;
     RECT  29.099 83.2 31.379 85.408 ;
     RECT  30.997 86.72 31.573 106.144 ;
     RECT  28.979 7.929 32.003 30.944 ;
     RECT  31.379 83.529 33.109 85.408 ;
     RECT  31.573 86.72 33.109 106.72 ;
     RECT  13.573 32.32 34.405 33.056 ;
     RECT  33.109 83.529 35.989 106.72 ;
     RECT  35.989 83.2 36.085 106.72 ;
     RECT  34.405 32.32 36.229 33.312 ;
     RECT  2.592 34.929 36.229 35.601 ;
     RECT  32.003 7.929 36.421 27.104 ;
     RECT  36.229 32.32 36.421 35.601 ;
     RECT  36.085 83.2 37.045 107.232 ;
     RECT  36.421 7.104 37.141 27.104 ;
     RECT  37.141 6.848 37.189 27.104 ;
     RECT  37.189 6.784 37.285 27.104 ;
     RECT  36.901 38.4 37.331 38.432 ;
     RECT  16.117 76.096 37.475 76.832 ;
     RECT  32.003 28.736 37.621 30.944 ;
     RECT  36.421 32.256 37.621 35.601 ;
     RECT  37.045 83.2 38.485 108 ;
     RECT  38.437 81.472 38.725 81.504 ;
     RECT  38.485 83.2 38.725 108.064 ;
     RECT  25.043 51.129 39.877 51.801 ;
     RECT  37.475 76.288 39.923 76.832 ;
     RECT  39.923 76.8 40.643 76.832 ;
     RECT  39.877 50.304 41.557 51.801 ;
     RECT  41.557 50.24 42.709 51.801 ;
     RECT  42.709 49.92 43.525 51.801 ;
     RECT  43.525 49.92 44.965 52.512 ;
     RECT  2.592 78.129 45.813 78.801 ;
     RECT  45.813 78.016 45.941 78.801 ;
     RECT  45.941 78.016 46.019 78.944 ;
     RECT  38.725 81.472 47.219 108.064 ;
     RECT  37.285 6.784 47.507 27.424 ;
     RECT  47.507 6.784 47.555 14.624 ;
     RECT  44.965 49.28 47.845 52.512 ;
     RECT  47.219 81.472 47.939 108 ;
     RECT  47.845 48.448 48.421 52.512 ;
     RECT  47.507 16.768 48.755 16.8 ;
     RECT  37.621 4.8 49.043 4.832 ;
     RECT  47.555 6.784 49.043 14.001 ;
     RECT  49.043 6.784 49.091 11.168 ;
     RECT  47.939 82.624 49.091 108 ;
     RECT  49.043 12.736 49.619 14.001 ;
     RECT  49.091 91.584 49.619 108 ;
     RECT  37.621 28.736 49.667 35.601 ;
     RECT  49.619 91.584 49.763 103.328 ;
     RECT  47.507 18.729 49.811 27.424 ;
     RECT  49.091 6.784 49.859 10.208 ;
     RECT  49.667 31.872 49.859 31.904 ;
     RECT  49.667 33.28 49.859 35.601 ;
     RECT  18.181 110.529 49.859 112.416 ;
     RECT  49.667 28.736 50.099 30.432 ;
     RECT  49.811 18.729 50.195 26.784 ;
     RECT  49.763 99.2 50.435 103.328 ;
     RECT  50.195 23.296 50.627 26.784 ;
     RECT  50.195 21.056 50.819 21.792 ;
     RECT  50.435 99.2 50.915 103.264 ;
     RECT  49.091 82.624 51.243 90.08 ;
     RECT  49.763 91.584 51.243 97.568 ;
     RECT  49.859 7.68 51.443 10.208 ;
     RECT  50.627 23.296 51.443 25.824 ;
     RECT  51.243 91.584 51.539 93.024 ;
     RECT  51.243 83.529 51.587 90.08 ;
     RECT  51.243 94.329 51.587 97.568 ;
     RECT  51.587 94.329 51.683 96.992 ;
     RECT  51.443 23.296 51.923 25.76 ;
     RECT  51.683 96.96 51.923 96.992 ;
     RECT  49.619 105.129 51.923 108 ;
     RECT  51.539 92.16 52.499 93.024 ;
     RECT  50.915 99.2 52.499 101.6 ;
     RECT  51.923 105.129 52.547 106.208 ;
     RECT  48.421 48.128 53.029 52.512 ;
     RECT  50.915 103.232 53.123 103.264 ;
     RECT  51.923 107.776 53.171 108 ;
     RECT  50.819 21.76 53.219 21.792 ;
     RECT  50.099 28.736 53.363 30.201 ;
     RECT  51.587 88.929 53.557 90.08 ;
     RECT  52.499 92.992 53.557 93.024 ;
     RECT  51.683 94.329 53.557 95.456 ;
     RECT  52.547 105.129 53.699 106.08 ;
     RECT  51.587 83.529 53.747 87.2 ;
     RECT  51.443 10.176 54.179 10.208 ;
     RECT  30.181 56.529 54.181 57.632 ;
     RECT  53.029 48.128 54.277 53.28 ;
     RECT  51.923 23.296 54.419 24.801 ;
     RECT  2.592 72.729 54.613 73.401 ;
     RECT  53.747 83.529 54.659 85.408 ;
     RECT  51.443 7.68 54.755 8.601 ;
     RECT  53.171 107.776 54.899 107.808 ;
     RECT  2.592 67.329 55.045 68.001 ;
     RECT  53.747 87.104 55.187 87.2 ;
     RECT  53.557 92.992 55.765 95.456 ;
     RECT  54.659 83.529 56.293 84.201 ;
     RECT  54.277 48.128 56.627 53.984 ;
     RECT  54.613 72.729 56.915 74.336 ;
     RECT  53.557 88.929 56.965 90.144 ;
     RECT  49.859 33.28 57.635 33.312 ;
     RECT  55.765 92.928 58.355 95.456 ;
     RECT  46.019 78.129 58.645 78.801 ;
     RECT  55.187 87.168 58.693 87.2 ;
     RECT  56.965 88.929 58.693 91.36 ;
     RECT  52.499 99.729 58.739 101.6 ;
     RECT  58.355 93.12 58.835 95.456 ;
     RECT  58.835 93.184 59.173 95.456 ;
     RECT  56.627 48.128 60.997 53.28 ;
     RECT  59.173 93.184 61.427 95.968 ;
     RECT  58.693 87.168 62.197 91.36 ;
     RECT  60.997 48.128 62.645 53.6 ;
     RECT  56.915 72.729 62.645 73.401 ;
     RECT  62.197 87.168 62.773 92.192 ;
     RECT  61.427 94.329 62.773 95.968 ;
     RECT  62.645 72.729 63.205 74.464 ;
     RECT  56.293 82.944 64.357 84.201 ;
     RECT  55.045 66.368 64.427 68.001 ;
     RECT  64.357 82.944 64.427 84.384 ;
     RECT  62.645 48.128 64.451 53.984 ;
     RECT  2.592 40.329 65.797 41.001 ;
     RECT  58.645 78.129 66.133 79.456 ;
     RECT  57.397 81.216 66.133 81.248 ;
     RECT  64.451 48.128 66.594 53.728 ;
     RECT  66.594 48.128 66.667 53.984 ;
     RECT  66.133 77.824 66.667 79.456 ;
     RECT  66.667 48.128 66.795 53.792 ;
     RECT  63.205 72.729 66.795 75.424 ;
     RECT  66.795 48.128 68.341 53.6 ;
     RECT  62.773 87.168 68.341 95.968 ;
     RECT  66.795 72.729 68.917 73.401 ;
     RECT  66.795 75.392 68.917 75.424 ;
     RECT  65.365 44.288 69.013 44.32 ;
     RECT  2.592 45.729 69.013 46.401 ;
     RECT  68.917 72.729 69.099 75.424 ;
     RECT  66.667 78.129 69.541 79.456 ;
     RECT  66.133 81.216 69.541 81.504 ;
     RECT  69.013 44.288 70.259 46.401 ;
     RECT  69.541 78.129 70.837 81.504 ;
     RECT  68.341 48.128 70.891 53.856 ;
     RECT  68.341 87.168 71.221 96.224 ;
     RECT  70.891 53.824 71.269 53.856 ;
     RECT  69.099 75.392 71.285 75.424 ;
     RECT  71.269 53.824 71.339 53.984 ;
     RECT  71.285 75.2 71.394 75.424 ;
     RECT  71.339 53.824 71.467 53.856 ;
     RECT  71.394 75.2 71.467 76 ;
     RECT  71.221 87.168 71.555 97.888 ;
     RECT  65.797 39.808 71.893 41.001 ;
     RECT  71.845 42.88 71.893 42.912 ;
     RECT  70.259 44.288 71.989 44.32 ;
     RECT  71.893 39.808 72.133 42.912 ;
     RECT  71.989 44.288 72.133 44.384 ;
     RECT  70.837 77.568 72.325 81.504 ;
     RECT  64.427 82.944 72.325 84.201 ;
     RECT  64.021 85.76 72.325 85.792 ;
     RECT  71.467 75.2 72.371 75.424 ;
     RECT  72.133 39.808 72.997 44.384 ;
     RECT  70.259 45.729 72.997 46.401 ;
     RECT  72.997 39.808 73.045 46.401 ;
     RECT  70.891 48.128 73.045 52.512 ;
     RECT  71.555 87.36 73.237 97.888 ;
     RECT  73.237 87.168 73.573 97.888 ;
     RECT  58.739 99.729 73.621 100.401 ;
     RECT  72.325 77.504 73.899 81.504 ;
     RECT  73.621 99.729 74.005 100.512 ;
     RECT  73.285 102.016 74.005 102.048 ;
     RECT  73.573 87.168 74.149 98.336 ;
     RECT  74.005 99.729 74.149 102.048 ;
     RECT  73.045 39.808 74.245 52.512 ;
     RECT  73.838 53.824 74.245 53.856 ;
     RECT  54.181 56.529 74.421 58.4 ;
     RECT  72.325 82.944 74.629 85.792 ;
     RECT  74.149 87.168 74.629 102.048 ;
     RECT  74.245 39.808 74.677 53.856 ;
     RECT  49.859 110.529 75.061 111.201 ;
     RECT  73.899 78.129 75.205 81.504 ;
     RECT  74.629 82.944 75.205 102.048 ;
     RECT  75.061 110.272 75.205 111.201 ;
     RECT  75.157 112.768 75.205 112.8 ;
     RECT  74.677 39.808 75.301 53.984 ;
     RECT  75.301 39.808 75.493 54.048 ;
     RECT  74.421 56.529 75.493 58.848 ;
     RECT  69.099 72.729 76.069 73.401 ;
     RECT  75.205 78.129 76.117 102.048 ;
     RECT  75.493 39.808 76.165 58.848 ;
     RECT  76.165 39.808 76.597 58.912 ;
     RECT  79.525 0.32 79.715 0.352 ;
     RECT  76.597 39.744 80.725 59.296 ;
     RECT  80.725 39.616 80.773 59.296 ;
     RECT  81.517 0.256 81.683 0.288 ;
     RECT  83.533 0.32 83.699 0.352 ;
     RECT  80.773 39.04 85.867 59.296 ;
     RECT  76.069 72.192 87.973 73.401 ;
     RECT  72.371 75.392 87.973 75.424 ;
     RECT  87.973 72.192 88.019 75.424 ;
     RECT  76.117 77.76 89.173 102.048 ;
     RECT  85.867 39.744 90.419 59.296 ;
     RECT  90.419 39.744 90.803 41.696 ;
     RECT  90.803 39.744 90.899 41.568 ;
     RECT  90.899 39.808 91.571 41.568 ;
     RECT  90.419 43.84 92.003 47.072 ;
     RECT  91.571 39.808 92.435 41.184 ;
     RECT  89.173 77.568 93.925 102.048 ;
     RECT  71.989 103.424 93.925 103.456 ;
     RECT  92.435 39.808 93.971 41.001 ;
     RECT  75.781 108.224 94.019 108.256 ;
     RECT  93.925 77.568 94.115 103.456 ;
     RECT  75.205 110.272 94.115 112.8 ;
     RECT  90.419 48.384 94.739 59.296 ;
     RECT  94.115 110.529 96.323 111.328 ;
     RECT  88.019 72.192 96.371 74.4 ;
     RECT  94.115 77.568 96.371 102.048 ;
     RECT  96.371 77.568 96.419 101.536 ;
     RECT  96.419 77.568 96.515 80.736 ;
     RECT  94.115 112.768 96.611 112.8 ;
     RECT  96.419 82.112 96.755 100.96 ;
     RECT  94.739 48.384 96.899 54.752 ;
     RECT  96.899 49.984 97.043 54.752 ;
     RECT  53.699 105.129 97.141 105.801 ;
     RECT  96.755 99.729 97.763 100.96 ;
     RECT  98.677 108.8 98.965 108.832 ;
     RECT  96.323 110.529 98.965 111.201 ;
     RECT  64.427 66.496 99.203 68.001 ;
     RECT  96.755 82.112 99.203 98.336 ;
     RECT  98.149 113.856 99.205 113.888 ;
     RECT  94.115 103.424 99.445 103.456 ;
     RECT  97.141 105.129 99.445 106.912 ;
     RECT  99.445 102.4 100.019 103.456 ;
     RECT  99.445 105.129 100.067 107.424 ;
     RECT  98.965 108.8 100.069 111.201 ;
     RECT  100.069 108.608 100.307 111.201 ;
     RECT  100.307 110.4 100.885 111.201 ;
     RECT  96.515 77.568 100.931 80.672 ;
     RECT  100.885 110.4 100.933 111.328 ;
     RECT  99.205 112.768 100.933 113.888 ;
     RECT  100.067 105.129 101.075 106.912 ;
     RECT  100.307 108.608 101.557 108.96 ;
     RECT  101.557 107.968 101.603 108.96 ;
     RECT  99.203 82.112 102.275 97.312 ;
     RECT  93.971 39.872 102.613 41.001 ;
     RECT  102.275 93.312 102.899 97.312 ;
     RECT  101.603 107.968 103.285 108 ;
     RECT  103.285 107.968 103.765 108.704 ;
     RECT  100.933 110.4 103.765 113.888 ;
     RECT  100.019 103.424 104.147 103.456 ;
     RECT  101.075 105.129 104.773 105.801 ;
     RECT  104.773 105.129 104.915 106.208 ;
     RECT  103.765 107.968 105.587 113.888 ;
     RECT  102.275 82.112 105.683 91.744 ;
     RECT  105.587 109.696 105.971 113.888 ;
     RECT  105.971 110.144 106.307 113.888 ;
     RECT  105.683 88.384 106.643 91.744 ;
     RECT  106.307 110.272 106.643 113.888 ;
     RECT  94.739 56.529 106.787 59.296 ;
     RECT  102.613 39.744 106.979 41.001 ;
     RECT  97.043 49.984 107.219 52.576 ;
     RECT  100.931 78.129 107.219 80.672 ;
     RECT  106.643 88.384 107.411 90.272 ;
     RECT  96.371 72.729 107.795 74.4 ;
     RECT  106.643 110.529 107.843 113.888 ;
     RECT  107.843 112.896 108.323 113.888 ;
     RECT  105.683 82.112 108.563 87.008 ;
     RECT  97.043 54.144 108.611 54.752 ;
     RECT  106.787 59.264 108.755 59.296 ;
     RECT  107.843 110.529 108.757 111.201 ;
     RECT  96.899 48.384 108.853 48.672 ;
     RECT  108.323 113.472 108.853 113.888 ;
     RECT  108.757 110.4 108.995 111.201 ;
     RECT  107.219 51.129 109.475 52.576 ;
     RECT  92.003 43.84 109.619 46.401 ;
     RECT  109.619 43.84 109.715 44.448 ;
     RECT  108.563 82.112 109.907 84.384 ;
     RECT  105.587 107.968 110.147 108 ;
     RECT  106.643 91.712 110.339 91.744 ;
     RECT  106.787 56.529 110.819 57.632 ;
     RECT  108.853 113.472 110.819 114.016 ;
     RECT  102.899 93.312 111.203 96.928 ;
     RECT  110.819 113.472 111.203 113.504 ;
     RECT  106.979 39.872 111.251 41.001 ;
     RECT  109.715 44.416 111.443 44.448 ;
     RECT  108.611 54.72 111.683 54.752 ;
     RECT  108.853 48.384 111.779 48.992 ;
     RECT  109.907 82.112 112.355 82.144 ;
     RECT  111.779 48.96 112.883 48.992 ;
     RECT  109.907 83.529 113.171 84.384 ;
     RECT  107.219 80.64 113.267 80.672 ;
     RECT  111.203 93.888 113.267 96.928 ;
     RECT  108.563 85.76 113.315 87.008 ;
     RECT  113.267 93.888 113.315 95.392 ;
     RECT  113.315 85.76 114.035 85.792 ;
     RECT  99.203 67.329 116.917 68.001 ;
     RECT  116.917 67.072 117.059 68.001 ;
     RECT  107.411 88.384 117.397 90.208 ;
     RECT  117.397 88.192 119.125 90.208 ;
     RECT  119.125 88.192 119.989 90.912 ;
     RECT  119.989 86.912 120.853 90.912 ;
     RECT  120.853 86.912 121.093 91.552 ;
     RECT  120.853 49.728 121.619 49.76 ;
     RECT  113.267 96.896 122.531 96.928 ;
     RECT  113.315 93.888 122.581 95.001 ;
     RECT  121.093 86.08 122.915 91.552 ;
     RECT  122.581 93.632 123.635 95.001 ;
     RECT  123.635 93.888 123.683 95.001 ;
     RECT  122.915 86.912 123.731 91.552 ;
     RECT  123.683 94.016 123.779 95.001 ;
     RECT  123.731 87.36 124.643 91.552 ;
     RECT  124.643 87.36 125.027 90.592 ;
     RECT  125.027 87.36 125.123 87.648 ;
     RECT  125.027 88.929 125.699 90.592 ;
     RECT  125.699 88.929 125.747 90.016 ;
     RECT  125.123 87.36 127.091 87.392 ;
     RECT  125.077 92.608 127.091 92.64 ;
     RECT  136.213 10.688 137.843 10.72 ;
     RECT  139.045 58.752 142.117 58.784 ;
     RECT  142.117 58.752 144.133 59.296 ;
     RECT  110.819 56.529 144.757 57.201 ;
     RECT  144.133 58.752 144.757 60.32 ;
     RECT  144.757 56.529 144.853 60.32 ;
     RECT  144.853 56.529 144.947 60.384 ;
     RECT  144.947 58.752 144.995 60.384 ;
     RECT  144.995 58.752 145.331 59.296 ;
     RECT  144.947 56.529 147.061 57.201 ;
     RECT  145.331 58.752 147.061 58.784 ;
     RECT  147.061 56.529 147.589 58.784 ;
     RECT  147.589 56.529 152.773 58.976 ;
     RECT  152.773 56.32 153.059 58.976 ;
     RECT  153.059 56.32 154.019 57.888 ;
     RECT  2.592 2.529 159.12 3.201 ;
     RECT  54.755 7.929 159.12 8.601 ;
     RECT  49.619 13.329 159.12 14.001 ;
     RECT  50.195 18.729 159.12 19.401 ;
     RECT  54.419 24.129 159.12 24.801 ;
     RECT  53.363 29.529 159.12 30.201 ;
     RECT  49.859 34.929 159.12 35.601 ;
     RECT  111.251 40.329 159.12 41.001 ;
     RECT  109.619 45.729 159.12 46.401 ;
     RECT  109.475 51.129 159.12 51.801 ;
     RECT  154.019 56.529 159.12 57.888 ;
     RECT  2.592 61.929 159.12 62.601 ;
     RECT  117.059 67.329 159.12 68.001 ;
     RECT  107.795 72.729 159.12 73.401 ;
     RECT  107.219 78.129 159.12 78.801 ;
     RECT  113.171 83.529 159.12 84.201 ;
     RECT  125.747 88.929 159.12 89.601 ;
     RECT  123.779 94.329 159.12 95.001 ;
     RECT  97.763 99.729 159.12 100.401 ;
     RECT  104.915 105.129 159.12 105.801 ;
     RECT  108.995 110.529 159.12 111.201 ;
     RECT  159.12 2.913 159.312 3.201 ;
     RECT  159.12 8.313 159.312 8.601 ;
     RECT  159.12 13.713 159.312 14.001 ;
     RECT  159.12 19.113 159.312 19.401 ;
     RECT  159.12 24.513 159.312 24.801 ;
     RECT  159.12 29.913 159.312 30.201 ;
     RECT  159.12 35.313 159.312 35.601 ;
     RECT  159.12 40.713 159.312 41.001 ;
     RECT  159.12 46.113 159.312 46.401 ;
     RECT  159.12 51.513 159.312 51.801 ;
     RECT  159.12 56.913 159.312 57.888 ;
     RECT  159.12 62.313 159.312 62.601 ;
     RECT  159.12 67.713 159.312 68.001 ;
     RECT  159.12 73.113 159.312 73.401 ;
     RECT  159.12 78.513 159.312 78.801 ;
     RECT  159.12 83.913 159.312 84.201 ;
     RECT  159.12 89.313 159.312 89.601 ;
     RECT  159.12 94.713 159.312 95.001 ;
     RECT  159.12 100.113 159.312 100.401 ;
     RECT  159.12 105.513 159.312 105.801 ;
     RECT  159.12 110.913 159.312 111.201 ;
     RECT  159.312 57.856 159.683 57.888 ;
    LAYER M7 ;
     RECT  2.888 2.529 3.432 2.913 ;
     RECT  13.688 2.529 14.232 2.913 ;
     RECT  24.488 2.529 25.032 2.913 ;
     RECT  35.288 2.529 35.832 2.913 ;
     RECT  46.088 2.529 46.632 2.913 ;
     RECT  56.888 2.529 57.432 2.913 ;
     RECT  67.688 2.529 68.232 2.913 ;
     RECT  78.488 2.529 79.032 2.913 ;
     RECT  89.288 2.529 89.832 2.913 ;
     RECT  100.088 2.529 100.632 2.913 ;
     RECT  110.888 2.529 111.432 2.913 ;
     RECT  121.688 2.529 122.232 2.913 ;
     RECT  132.488 2.529 133.032 2.913 ;
     RECT  143.288 2.529 143.832 2.913 ;
     RECT  154.088 2.529 154.632 2.913 ;
     RECT  85.824 39.029 85.856 41.835 ;
     RECT  74.432 50.997 74.464 53.365 ;
     RECT  67.688 2.913 68.968 53.493 ;
     RECT  67.688 53.493 69.088 53.749 ;
     RECT  70.848 52.917 70.88 53.813 ;
     RECT  72.832 49.397 72.864 53.813 ;
     RECT  74.432 53.365 75.232 53.813 ;
     RECT  63.872 50.869 63.904 53.877 ;
     RECT  63.552 53.877 63.904 53.941 ;
     RECT  65.344 53.685 65.376 53.941 ;
     RECT  66.752 53.749 69.088 53.941 ;
     RECT  72.832 53.813 75.232 57.643 ;
     RECT  73.856 57.643 75.232 58.859 ;
     RECT  62.656 53.941 63.904 66.357 ;
     RECT  65.344 53.941 69.088 66.357 ;
     RECT  62.656 66.357 69.088 74.219 ;
     RECT  62.656 74.219 68.968 74.347 ;
     RECT  62.656 74.347 62.688 74.475 ;
     RECT  64.384 74.347 68.968 74.667 ;
     RECT  70.848 53.813 71.456 76.011 ;
     RECT  73.856 58.859 73.888 77.547 ;
     RECT  70.848 76.011 70.88 77.611 ;
     RECT  66.624 74.667 68.968 77.867 ;
     RECT  46.088 2.913 47.368 78.005 ;
     RECT  29.056 82.485 29.088 82.667 ;
     RECT  75.2 58.859 75.232 83.179 ;
     RECT  64.384 74.667 64.416 84.395 ;
     RECT  45.824 78.005 47.368 89.909 ;
     RECT  45.824 89.909 47.584 90.155 ;
     RECT  45.824 90.155 47.368 91.819 ;
     RECT  51.2 82.613 51.232 94.251 ;
     RECT  49.856 25.589 49.888 102.059 ;
     RECT  104.576 109.813 104.608 110.443 ;
     RECT  2.888 2.913 4.168 111.201 ;
     RECT  13.688 2.913 14.968 111.201 ;
     RECT  24.488 2.913 25.768 111.201 ;
     RECT  35.288 2.913 36.568 111.201 ;
     RECT  46.088 91.819 47.368 111.201 ;
     RECT  56.888 2.913 58.168 111.201 ;
     RECT  67.688 77.867 68.968 111.201 ;
     RECT  78.488 2.913 79.768 111.201 ;
     RECT  89.288 2.913 90.568 111.201 ;
     RECT  100.088 2.913 101.368 111.201 ;
     RECT  110.888 2.913 112.168 111.201 ;
     RECT  121.688 2.913 122.968 111.201 ;
     RECT  132.488 2.913 133.768 111.201 ;
     RECT  143.288 2.913 144.568 111.201 ;
     RECT  154.088 2.913 155.368 111.201 ;
     RECT  2.888 111.201 3.432 113.96 ;
     RECT  13.688 111.201 14.232 113.96 ;
     RECT  24.488 111.201 25.032 113.96 ;
     RECT  35.288 111.201 35.832 113.96 ;
     RECT  46.088 111.201 46.632 113.96 ;
     RECT  56.888 111.201 57.432 113.96 ;
     RECT  67.688 111.201 68.232 113.96 ;
     RECT  78.488 111.201 79.032 113.96 ;
     RECT  89.288 111.201 89.832 113.96 ;
     RECT  100.088 111.201 100.632 113.96 ;
     RECT  110.888 111.201 111.432 113.96 ;
     RECT  121.688 111.201 122.232 113.96 ;
     RECT  132.488 111.201 133.032 113.96 ;
     RECT  143.288 111.201 143.832 113.96 ;
     RECT  154.088 111.201 154.632 113.96 ;
    LAYER M8 ;
     RECT  0 0 163.1 116.5 ;
    LAYER M9 ;
     RECT  4.36 2.151 8.36 114.219 ;
     RECT  25.96 2.151 29.96 114.219 ;
     RECT  47.56 2.151 51.56 114.219 ;
     RECT  69.16 2.151 73.16 114.219 ;
     RECT  90.76 2.151 94.76 114.219 ;
     RECT  112.36 2.151 116.36 114.219 ;
     RECT  133.96 2.151 137.96 114.219 ;
     RECT  155.56 2.151 159.56 114.219 ;
  END
END mariner_trr
END LIBRARY
