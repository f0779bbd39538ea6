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
        RECT  81.552 0 81.576 0.4 ;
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
        RECT  79.536 0 79.56 0.4 ;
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
        RECT  83.52 0 83.544 0.4 ;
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
     RECT  2.592 13.329 10.501 14.001 ;
     RECT  10.501 13.329 10.597 14.112 ;
     RECT  2.592 18.729 10.597 19.401 ;
     RECT  10.501 22.016 10.597 22.048 ;
     RECT  2.592 24.129 10.597 24.801 ;
     RECT  2.592 88.929 10.597 89.601 ;
     RECT  2.592 94.329 10.597 95.001 ;
     RECT  2.592 99.729 10.597 100.401 ;
     RECT  10.597 11.776 10.645 19.401 ;
     RECT  10.645 11.648 10.837 19.401 ;
     RECT  10.597 21.312 10.837 24.801 ;
     RECT  10.597 88.929 10.837 96.992 ;
     RECT  10.597 99.729 10.837 101.984 ;
     RECT  10.837 21.312 10.885 25.696 ;
     RECT  10.837 99.729 10.885 102.048 ;
     RECT  10.885 99.729 11.077 103.2 ;
     RECT  10.837 88.704 11.125 97.504 ;
     RECT  11.077 99.2 11.125 103.2 ;
     RECT  11.077 10.176 11.221 10.208 ;
     RECT  11.125 88.704 11.413 103.2 ;
     RECT  11.221 10.112 11.701 10.208 ;
     RECT  10.837 11.648 11.701 19.552 ;
     RECT  11.413 88.704 11.989 103.264 ;
     RECT  2.592 7.929 12.229 8.601 ;
     RECT  11.701 10.112 12.229 19.552 ;
     RECT  11.989 88.704 12.229 103.328 ;
     RECT  2.592 29.529 13.045 30.201 ;
     RECT  2.592 72.729 13.093 73.401 ;
     RECT  13.093 72.729 13.619 74.592 ;
     RECT  10.885 21.312 14.197 26.336 ;
     RECT  2.592 83.529 16.453 84.201 ;
     RECT  16.453 83.529 16.501 84.576 ;
     RECT  13.621 86.016 16.501 86.048 ;
     RECT  14.197 21.312 16.693 26.848 ;
     RECT  13.045 28.864 16.741 31.264 ;
     RECT  16.741 28.864 16.981 31.776 ;
     RECT  12.229 7.929 17.173 19.552 ;
     RECT  16.693 20.928 17.173 26.848 ;
     RECT  16.981 28.224 17.461 31.776 ;
     RECT  2.592 2.529 18.133 3.201 ;
     RECT  17.173 7.929 18.469 26.848 ;
     RECT  18.469 7.744 19.381 26.848 ;
     RECT  17.461 28.224 19.381 32.352 ;
     RECT  16.501 83.529 20.485 86.048 ;
     RECT  2.592 34.929 23.029 35.601 ;
     RECT  13.619 72.729 24.373 73.401 ;
     RECT  17.269 74.688 24.373 74.72 ;
     RECT  24.309 60.288 24.419 60.32 ;
     RECT  12.229 87.744 28.979 103.328 ;
     RECT  28.979 87.744 29.027 103.2 ;
     RECT  29.027 88.704 29.075 103.2 ;
     RECT  29.075 88.768 29.123 103.2 ;
     RECT  19.381 7.744 29.171 32.352 ;
     RECT  29.123 88.768 29.171 95.136 ;
     RECT  20.485 83.529 29.269 86.432 ;
     RECT  29.123 97.6 29.843 103.2 ;
     RECT  29.269 82.944 29.893 86.432 ;
     RECT  29.171 88.768 30.275 95.001 ;
     RECT  29.171 7.744 30.851 15.136 ;
     RECT  29.893 82.944 31.285 86.944 ;
     RECT  30.851 12.736 31.333 15.136 ;
     RECT  29.171 16.768 31.333 32.352 ;
     RECT  30.275 88.929 31.379 95.001 ;
     RECT  31.379 91.648 31.381 95.001 ;
     RECT  29.843 97.6 31.429 102.624 ;
     RECT  31.765 80.896 31.861 80.928 ;
     RECT  31.285 82.496 31.861 86.944 ;
     RECT  31.381 91.648 31.909 95.968 ;
     RECT  31.429 97.28 31.909 102.624 ;
     RECT  31.379 88.929 32.339 90.016 ;
     RECT  31.333 12.736 32.483 32.352 ;
     RECT  2.592 78.129 32.725 78.801 ;
     RECT  31.861 80.896 32.869 86.944 ;
     RECT  32.869 80.704 33.205 86.944 ;
     RECT  32.339 88.929 33.541 89.601 ;
     RECT  30.851 7.744 33.589 11.36 ;
     RECT  32.483 12.736 33.589 15.008 ;
     RECT  31.909 91.648 33.781 102.624 ;
     RECT  33.205 80.704 34.597 87.328 ;
     RECT  33.541 88.768 34.597 89.601 ;
     RECT  33.781 91.392 34.597 102.624 ;
     RECT  33.589 7.744 34.693 15.008 ;
     RECT  34.693 6.848 35.317 15.008 ;
     RECT  32.483 16.384 35.317 32.352 ;
     RECT  34.597 80.704 35.605 89.601 ;
     RECT  34.597 91.392 35.605 103.264 ;
     RECT  18.133 2.529 36.421 4.512 ;
     RECT  36.421 2.529 36.805 5.536 ;
     RECT  35.317 6.848 36.805 32.352 ;
     RECT  32.725 76.992 37.861 78.801 ;
     RECT  36.805 2.529 37.909 32.352 ;
     RECT  24.373 72.729 39.349 74.72 ;
     RECT  37.861 76.352 39.349 78.801 ;
     RECT  35.605 80.704 47.075 103.264 ;
     RECT  47.075 80.704 47.123 103.072 ;
     RECT  37.909 2.529 47.125 32.544 ;
     RECT  23.029 34.112 47.125 35.601 ;
     RECT  47.123 80.704 47.171 102.688 ;
     RECT  2.592 110.529 47.173 111.201 ;
     RECT  47.171 80.704 47.315 102.112 ;
     RECT  47.315 80.704 47.411 101.984 ;
     RECT  47.125 2.529 47.459 35.601 ;
     RECT  47.411 99.456 47.459 101.984 ;
     RECT  47.173 110.529 47.459 112.16 ;
     RECT  47.459 2.529 47.507 32.544 ;
     RECT  47.411 80.704 47.507 97.504 ;
     RECT  47.459 99.456 47.507 101.856 ;
     RECT  47.507 2.529 47.555 20.832 ;
     RECT  47.507 23.424 47.555 32.544 ;
     RECT  47.507 91.136 47.555 91.68 ;
     RECT  47.507 93.632 47.555 96.16 ;
     RECT  47.507 99.729 47.555 100.96 ;
     RECT  47.555 93.632 47.603 95.001 ;
     RECT  47.555 99.729 47.603 100.768 ;
     RECT  47.507 97.472 47.651 97.504 ;
     RECT  47.555 23.552 48.755 32.544 ;
     RECT  47.555 18.729 49.043 20.832 ;
     RECT  47.555 91.648 49.283 91.68 ;
     RECT  47.555 2.529 49.523 14.001 ;
     RECT  47.555 16.256 49.523 16.864 ;
     RECT  49.523 12.992 49.619 14.001 ;
     RECT  48.755 29.529 49.619 32.544 ;
     RECT  47.507 80.704 49.619 89.601 ;
     RECT  49.523 16.256 49.763 16.288 ;
     RECT  49.043 18.729 49.859 20.256 ;
     RECT  47.459 34.112 49.859 35.601 ;
     RECT  49.523 2.529 49.907 10.784 ;
     RECT  49.619 32.32 50.099 32.352 ;
     RECT  48.755 23.552 50.243 28 ;
     RECT  49.907 5.056 50.435 10.784 ;
     RECT  2.592 51.129 51.397 51.801 ;
     RECT  50.149 53.44 51.397 53.472 ;
     RECT  49.619 80.704 51.829 86.944 ;
     RECT  50.435 5.056 51.875 10.4 ;
     RECT  51.397 51.129 52.165 53.472 ;
     RECT  52.165 51.129 52.307 54.112 ;
     RECT  50.243 24.129 53.075 28 ;
     RECT  51.875 7.104 53.603 10.4 ;
     RECT  53.075 27.968 53.603 28 ;
     RECT  53.075 24.129 53.795 26.08 ;
     RECT  51.829 80.704 54.325 87.008 ;
     RECT  49.619 88.384 54.325 89.601 ;
     RECT  51.875 5.056 54.467 5.088 ;
     RECT  52.307 51.129 54.517 53.6 ;
     RECT  49.619 29.529 54.947 30.88 ;
     RECT  54.517 49.856 54.965 53.6 ;
     RECT  54.325 80.704 54.965 89.601 ;
     RECT  54.965 49.856 55.029 53.92 ;
     RECT  39.349 72.729 55.029 78.801 ;
     RECT  54.965 80.64 55.029 89.601 ;
     RECT  54.517 91.904 55.093 91.936 ;
     RECT  55.093 91.904 57.635 92.512 ;
     RECT  55.029 48.896 58.163 53.92 ;
     RECT  55.029 72.729 58.547 89.601 ;
     RECT  58.163 49.344 59.363 53.92 ;
     RECT  57.635 92.48 60.659 92.512 ;
     RECT  59.363 50.304 62.291 53.92 ;
     RECT  62.291 51.129 62.387 53.92 ;
     RECT  62.387 51.129 64.933 53.6 ;
     RECT  64.933 49.984 65.509 53.6 ;
     RECT  58.547 80.64 65.797 89.601 ;
     RECT  65.797 80.64 66.179 90.08 ;
     RECT  65.509 49.216 66.373 53.6 ;
     RECT  66.373 49.216 66.661 53.984 ;
     RECT  2.592 45.729 66.949 46.401 ;
     RECT  66.661 48.64 66.949 53.984 ;
     RECT  47.459 110.529 68.341 111.201 ;
     RECT  47.603 94.329 68.677 95.001 ;
     RECT  2.592 105.129 68.677 105.801 ;
     RECT  68.677 105.129 68.869 106.656 ;
     RECT  68.677 93.504 69.301 95.001 ;
     RECT  69.301 93.184 69.589 95.001 ;
     RECT  47.603 99.729 69.685 100.401 ;
     RECT  69.397 97.856 70.117 97.888 ;
     RECT  69.685 99.729 70.117 100.512 ;
     RECT  66.179 80.768 70.357 90.08 ;
     RECT  2.592 40.329 70.693 41.001 ;
     RECT  70.693 40.329 71.557 41.312 ;
     RECT  69.493 44.416 71.605 44.448 ;
     RECT  66.949 45.729 71.605 53.984 ;
     RECT  70.117 97.856 72.325 100.512 ;
     RECT  69.589 92.16 72.997 95.001 ;
     RECT  70.357 80.768 73.189 90.336 ;
     RECT  72.997 92.032 73.189 95.001 ;
     RECT  72.325 97.856 73.573 101.728 ;
     RECT  58.547 72.729 73.765 78.801 ;
     RECT  68.869 104.384 73.765 106.656 ;
     RECT  73.573 96.704 73.957 101.856 ;
     RECT  73.765 103.168 73.957 106.656 ;
     RECT  73.189 80.768 74.005 95.001 ;
     RECT  73.957 96.704 74.005 106.656 ;
     RECT  71.605 44.416 74.293 53.984 ;
     RECT  71.557 40.329 74.341 42.272 ;
     RECT  74.293 44.288 74.341 53.984 ;
     RECT  74.005 80.768 74.341 106.656 ;
     RECT  73.765 72.729 74.965 78.944 ;
     RECT  74.341 80.384 74.965 106.656 ;
     RECT  68.341 110.208 75.061 111.201 ;
     RECT  74.053 107.968 75.205 108 ;
     RECT  74.341 40.329 75.395 53.984 ;
     RECT  74.965 72.729 76.693 106.656 ;
     RECT  76.693 72.32 76.933 106.656 ;
     RECT  75.395 40.329 87.827 53.28 ;
     RECT  75.829 54.656 88.405 54.688 ;
     RECT  87.827 40.329 90.659 53.216 ;
     RECT  90.659 40.329 90.995 51.801 ;
     RECT  90.659 53.184 91.043 53.216 ;
     RECT  90.995 40.329 91.235 41.312 ;
     RECT  88.405 54.656 91.235 55.008 ;
     RECT  91.235 40.329 92.195 41.184 ;
     RECT  92.195 40.329 92.243 41.12 ;
     RECT  90.995 43.008 92.339 51.801 ;
     RECT  91.235 54.656 93.827 54.688 ;
     RECT  76.933 72.256 93.875 106.656 ;
     RECT  75.205 107.968 94.115 108.064 ;
     RECT  94.069 53.312 94.643 53.344 ;
     RECT  92.339 43.84 95.219 51.801 ;
     RECT  93.875 72.256 95.219 106.08 ;
     RECT  94.115 108.032 95.459 108.064 ;
     RECT  95.219 99.456 95.507 106.08 ;
     RECT  95.219 72.256 95.555 98.08 ;
     RECT  95.507 99.729 96.179 106.08 ;
     RECT  75.061 109.952 96.179 111.201 ;
     RECT  95.555 92.992 96.227 98.08 ;
     RECT  95.555 72.256 96.323 91.616 ;
     RECT  96.179 105.129 96.323 106.08 ;
     RECT  96.227 93.504 96.371 98.08 ;
     RECT  96.371 98.048 96.467 98.08 ;
     RECT  96.323 75.52 96.755 91.616 ;
     RECT  96.179 99.729 96.899 103.264 ;
     RECT  96.899 99.729 96.947 101.344 ;
     RECT  77.221 65.408 97.523 65.44 ;
     RECT  96.899 103.232 97.523 103.264 ;
     RECT  96.755 75.52 98.099 91.488 ;
     RECT  96.371 93.504 99.107 96.224 ;
     RECT  96.179 110.016 100.355 111.201 ;
     RECT  99.107 93.504 101.171 95.776 ;
     RECT  98.099 76.352 101.507 90.784 ;
     RECT  101.507 85.568 102.083 90.784 ;
     RECT  96.947 99.729 102.083 100.512 ;
     RECT  102.083 88.929 102.659 90.784 ;
     RECT  101.413 113.792 102.805 113.824 ;
     RECT  96.323 72.256 103.475 74.208 ;
     RECT  101.507 76.352 103.763 84.201 ;
     RECT  101.171 93.504 103.763 95.001 ;
     RECT  103.763 76.352 104.339 82.144 ;
     RECT  102.805 112.832 104.819 113.824 ;
     RECT  104.819 113.792 104.965 113.824 ;
     RECT  104.965 113.792 105.491 114.08 ;
     RECT  104.339 76.352 106.643 81.12 ;
     RECT  105.491 113.792 107.317 113.824 ;
     RECT  107.317 113.024 107.507 113.824 ;
     RECT  106.643 76.352 107.651 80.032 ;
     RECT  76.597 58.944 107.795 58.976 ;
     RECT  107.651 76.48 108.229 80.032 ;
     RECT  95.219 43.84 108.323 49.632 ;
     RECT  103.475 72.256 108.323 73.888 ;
     RECT  102.083 85.632 108.323 87.264 ;
     RECT  108.323 43.84 108.371 44.448 ;
     RECT  103.763 83.529 108.853 84.201 ;
     RECT  107.507 113.792 108.899 113.824 ;
     RECT  108.323 45.729 108.995 49.632 ;
     RECT  108.853 83.529 109.043 84.64 ;
     RECT  108.229 76.48 109.139 81.12 ;
     RECT  108.371 43.84 109.475 43.872 ;
     RECT  108.995 49.216 109.475 49.632 ;
     RECT  108.323 72.32 109.571 73.888 ;
     RECT  108.995 45.729 111.203 47.904 ;
     RECT  108.323 85.952 111.203 87.264 ;
     RECT  100.355 110.208 111.395 111.201 ;
     RECT  111.203 85.952 111.635 86.752 ;
     RECT  111.635 86.464 111.779 86.752 ;
     RECT  109.139 76.992 112.931 81.12 ;
     RECT  109.571 72.729 113.795 73.888 ;
     RECT  109.475 49.216 114.035 49.248 ;
     RECT  111.203 45.729 115.187 47.584 ;
     RECT  112.931 81.088 116.869 81.12 ;
     RECT  116.869 80.896 119.797 81.12 ;
     RECT  121.093 64.576 121.619 64.608 ;
     RECT  112.931 76.992 121.619 79.264 ;
     RECT  119.797 80.896 121.619 82.144 ;
     RECT  121.619 80.896 122.195 81.76 ;
     RECT  102.083 99.729 124.213 100.401 ;
     RECT  124.213 98.752 124.979 100.401 ;
     RECT  122.195 80.896 125.459 81.12 ;
     RECT  111.779 86.72 125.845 86.752 ;
     RECT  125.845 85.952 127.187 86.752 ;
     RECT  127.187 86.72 128.291 86.752 ;
     RECT  125.459 81.088 131.123 81.12 ;
     RECT  92.243 40.329 131.653 41.001 ;
     RECT  131.653 40.329 132.899 42.144 ;
     RECT  121.619 78.129 133.427 79.264 ;
     RECT  2.592 61.929 140.197 62.601 ;
     RECT  139.909 58.752 148.069 58.784 ;
     RECT  148.069 58.752 148.741 60 ;
     RECT  140.197 61.376 148.835 62.601 ;
     RECT  148.741 58.624 148.979 60 ;
     RECT  148.979 58.752 151.811 58.784 ;
     RECT  49.907 2.529 159.12 3.201 ;
     RECT  53.603 7.929 159.12 8.601 ;
     RECT  49.619 13.329 159.12 14.001 ;
     RECT  49.859 18.729 159.12 19.401 ;
     RECT  53.795 24.129 159.12 24.801 ;
     RECT  54.947 29.529 159.12 30.201 ;
     RECT  49.859 34.929 159.12 35.601 ;
     RECT  132.899 40.329 159.12 41.001 ;
     RECT  115.187 45.729 159.12 46.401 ;
     RECT  95.219 51.129 159.12 51.801 ;
     RECT  2.592 56.529 159.12 57.201 ;
     RECT  148.835 61.929 159.12 62.601 ;
     RECT  2.592 67.329 159.12 68.001 ;
     RECT  113.795 72.729 159.12 73.401 ;
     RECT  133.427 78.129 159.12 78.801 ;
     RECT  109.043 83.529 159.12 84.201 ;
     RECT  102.659 88.929 159.12 89.601 ;
     RECT  103.763 94.329 159.12 95.001 ;
     RECT  124.979 99.729 159.12 100.401 ;
     RECT  96.323 105.129 159.12 105.801 ;
     RECT  111.395 110.529 159.12 111.201 ;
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
     RECT  159.12 56.913 159.312 57.201 ;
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
     RECT  42.752 21.557 42.784 21.931 ;
     RECT  24.488 2.913 25.768 22.197 ;
     RECT  24.488 22.197 26.912 22.507 ;
     RECT  42.176 22.709 42.208 22.891 ;
     RECT  55.04 48.885 55.072 49.845 ;
     RECT  54.528 49.845 55.072 52.149 ;
     RECT  24.488 22.507 25.768 60.277 ;
     RECT  46.088 2.913 47.368 73.525 ;
     RECT  45.888 73.525 47.368 73.653 ;
     RECT  54.528 52.149 55.136 91.947 ;
     RECT  24.32 60.277 25.768 92.139 ;
     RECT  55.104 91.947 55.136 92.523 ;
     RECT  45.76 73.653 47.368 101.291 ;
     RECT  45.888 101.291 47.368 101.419 ;
     RECT  2.888 2.913 4.168 111.201 ;
     RECT  13.688 2.913 14.968 111.201 ;
     RECT  24.488 92.139 25.768 111.201 ;
     RECT  35.288 2.913 36.568 111.201 ;
     RECT  46.088 101.419 47.368 111.201 ;
     RECT  56.888 2.913 58.168 111.201 ;
     RECT  67.688 2.913 68.968 111.201 ;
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
