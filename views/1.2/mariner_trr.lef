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
     RECT  2.592 13.329 10.597 14.001 ;
     RECT  2.592 18.729 10.597 19.401 ;
     RECT  2.592 24.129 10.597 24.801 ;
     RECT  2.592 88.929 10.597 89.601 ;
     RECT  2.592 94.329 10.597 95.001 ;
     RECT  2.592 99.729 10.597 100.401 ;
     RECT  10.597 11.904 10.645 14.001 ;
     RECT  10.597 15.36 10.645 19.401 ;
     RECT  10.597 99.729 10.693 101.984 ;
     RECT  10.645 11.776 10.837 19.401 ;
     RECT  10.597 21.312 10.837 24.801 ;
     RECT  10.597 88.929 10.837 96.992 ;
     RECT  10.693 99.729 10.837 102.624 ;
     RECT  10.837 11.328 11.077 25.696 ;
     RECT  10.837 99.729 11.077 103.2 ;
     RECT  10.837 88.929 11.125 97.632 ;
     RECT  11.077 99.2 11.125 103.2 ;
     RECT  11.077 10.24 11.221 25.696 ;
     RECT  11.125 88.929 11.413 103.2 ;
     RECT  2.592 7.929 11.653 8.601 ;
     RECT  11.221 10.176 11.653 25.696 ;
     RECT  11.413 88.929 15.445 103.264 ;
     RECT  15.445 88.768 16.117 103.264 ;
     RECT  15.349 33.536 16.789 33.568 ;
     RECT  2.592 34.929 16.789 35.601 ;
     RECT  16.117 88.768 16.789 103.456 ;
     RECT  2.592 83.529 17.029 84.201 ;
     RECT  14.773 86.016 17.029 86.048 ;
     RECT  16.501 27.392 17.461 27.424 ;
     RECT  2.592 29.529 17.461 30.201 ;
     RECT  16.789 33.536 17.461 35.601 ;
     RECT  11.653 7.929 17.605 25.696 ;
     RECT  17.605 7.929 17.653 25.76 ;
     RECT  17.461 27.392 17.653 30.688 ;
     RECT  17.653 7.929 18.085 30.688 ;
     RECT  18.085 7.296 18.181 30.688 ;
     RECT  16.789 88.704 20.197 103.456 ;
     RECT  20.197 88.32 20.293 103.456 ;
     RECT  15.349 75.136 21.253 75.168 ;
     RECT  24.309 59.776 24.419 59.808 ;
     RECT  20.293 88.256 28.501 103.456 ;
     RECT  28.501 88.128 28.837 103.456 ;
     RECT  28.837 87.808 28.979 103.456 ;
     RECT  18.181 7.232 29.027 30.688 ;
     RECT  29.027 10.112 29.075 30.688 ;
     RECT  28.979 88.768 29.075 103.456 ;
     RECT  29.075 13.329 29.123 15.84 ;
     RECT  29.075 91.52 29.123 96.032 ;
     RECT  29.123 91.52 29.171 95.584 ;
     RECT  28.501 80.384 29.797 80.416 ;
     RECT  29.075 18.496 29.843 30.688 ;
     RECT  29.171 91.52 29.939 95.2 ;
     RECT  29.797 80.384 30.229 81.184 ;
     RECT  17.029 83.529 30.229 86.048 ;
     RECT  29.843 18.496 30.805 21.28 ;
     RECT  29.939 91.52 30.851 95.001 ;
     RECT  30.229 80.384 31.189 86.048 ;
     RECT  29.075 10.112 31.285 11.168 ;
     RECT  30.805 18.112 31.285 21.28 ;
     RECT  29.075 97.472 31.285 103.456 ;
     RECT  17.461 33.408 31.379 35.601 ;
     RECT  31.189 80.384 31.475 86.944 ;
     RECT  31.285 17.344 31.621 21.28 ;
     RECT  29.843 23.104 31.621 30.688 ;
     RECT  29.075 88.929 31.621 89.601 ;
     RECT  31.379 33.408 31.861 33.44 ;
     RECT  31.285 10.112 31.909 11.36 ;
     RECT  31.621 17.344 31.957 30.688 ;
     RECT  30.851 91.968 31.957 95.001 ;
     RECT  31.957 91.968 32.389 95.648 ;
     RECT  31.285 96.96 32.389 103.456 ;
     RECT  31.621 88.768 32.725 89.601 ;
     RECT  31.909 10.112 32.773 11.808 ;
     RECT  31.957 17.28 32.821 30.688 ;
     RECT  29.123 13.329 33.779 15.2 ;
     RECT  29.027 7.232 34.165 8.601 ;
     RECT  2.592 78.129 34.165 78.801 ;
     RECT  32.389 91.968 34.259 103.456 ;
     RECT  34.165 6.272 34.693 8.601 ;
     RECT  32.773 10.112 34.693 11.872 ;
     RECT  32.821 16.704 34.693 30.688 ;
     RECT  34.165 78.129 34.693 79.008 ;
     RECT  31.475 80.896 34.693 86.944 ;
     RECT  34.693 6.272 35.173 11.872 ;
     RECT  33.779 13.329 35.173 15.136 ;
     RECT  34.693 16.64 35.317 30.688 ;
     RECT  35.173 6.272 35.413 15.136 ;
     RECT  35.317 16.576 35.413 30.688 ;
     RECT  35.413 6.208 35.701 15.136 ;
     RECT  35.413 16.512 35.701 30.688 ;
     RECT  32.725 88.768 35.845 90.016 ;
     RECT  2.592 105.129 35.845 105.801 ;
     RECT  34.693 78.129 36.037 86.944 ;
     RECT  35.701 6.208 36.085 30.688 ;
     RECT  35.845 88.768 36.421 90.592 ;
     RECT  34.259 91.968 36.421 103.2 ;
     RECT  31.861 33.28 36.805 33.44 ;
     RECT  36.037 78.129 36.997 87.392 ;
     RECT  36.421 88.768 36.997 103.2 ;
     RECT  36.085 6.144 37.285 30.688 ;
     RECT  36.805 33.28 37.285 33.568 ;
     RECT  37.285 5.568 37.621 30.688 ;
     RECT  37.285 32.192 37.621 33.568 ;
     RECT  36.997 78.129 37.861 103.2 ;
     RECT  21.253 74.688 38.437 75.168 ;
     RECT  37.621 5.568 38.485 33.568 ;
     RECT  37.861 78.016 38.821 103.2 ;
     RECT  39.925 54.656 40.021 54.688 ;
     RECT  38.437 74.688 40.069 76.32 ;
     RECT  38.821 78.016 40.069 103.264 ;
     RECT  40.021 54.08 40.115 54.688 ;
     RECT  40.069 74.688 40.171 103.264 ;
     RECT  40.171 74.688 40.235 76.384 ;
     RECT  40.115 54.08 40.299 54.112 ;
     RECT  40.069 48.704 40.643 48.928 ;
     RECT  40.643 48.704 40.739 48.736 ;
     RECT  40.171 78.016 40.981 103.264 ;
     RECT  35.845 104.576 40.981 105.801 ;
     RECT  45.013 38.336 46.211 38.368 ;
     RECT  38.485 5.376 47.077 33.568 ;
     RECT  40.981 78.016 47.123 105.801 ;
     RECT  2.592 110.529 47.173 111.201 ;
     RECT  47.123 78.016 47.411 103.264 ;
     RECT  47.077 5.376 47.459 33.632 ;
     RECT  47.411 98.88 47.459 103.264 ;
     RECT  47.173 110.529 47.459 112.16 ;
     RECT  47.459 6.208 47.507 20.448 ;
     RECT  47.411 78.016 47.507 97.568 ;
     RECT  47.459 98.88 47.507 101.856 ;
     RECT  47.507 6.208 47.555 11.36 ;
     RECT  47.507 13.329 47.555 20.448 ;
     RECT  47.507 92.096 47.555 92.128 ;
     RECT  47.507 93.696 47.555 95.648 ;
     RECT  47.507 98.88 47.555 100.832 ;
     RECT  47.555 93.696 47.603 95.001 ;
     RECT  47.459 103.232 47.603 103.264 ;
     RECT  47.555 98.88 49.091 100.401 ;
     RECT  47.459 21.952 49.283 33.568 ;
     RECT  47.555 6.208 49.475 11.296 ;
     RECT  49.475 6.208 49.523 9.824 ;
     RECT  49.283 21.952 49.523 30.201 ;
     RECT  49.523 6.208 49.571 9.376 ;
     RECT  47.555 13.329 49.571 16.8 ;
     RECT  49.571 7.36 49.619 9.376 ;
     RECT  49.475 11.264 49.619 11.296 ;
     RECT  49.283 32.192 49.619 33.568 ;
     RECT  49.091 98.944 49.619 100.401 ;
     RECT  49.619 32.192 49.715 33.12 ;
     RECT  47.555 18.729 49.763 20.448 ;
     RECT  49.523 23.04 49.763 30.201 ;
     RECT  47.507 78.016 49.763 89.601 ;
     RECT  49.763 23.552 49.907 30.201 ;
     RECT  49.571 15.744 49.955 16.8 ;
     RECT  49.955 16.128 50.003 16.8 ;
     RECT  47.507 97.536 50.003 97.568 ;
     RECT  49.763 18.729 50.099 20.064 ;
     RECT  40.235 74.688 50.149 76.32 ;
     RECT  49.763 78.016 50.149 87.392 ;
     RECT  44.677 53.376 50.389 53.408 ;
     RECT  50.003 16.128 50.867 16.16 ;
     RECT  49.907 23.552 50.915 28 ;
     RECT  50.389 53.312 51.397 53.408 ;
     RECT  49.715 33.088 51.443 33.12 ;
     RECT  2.592 51.129 52.693 51.801 ;
     RECT  51.397 53.312 52.693 53.792 ;
     RECT  2.592 72.729 52.741 73.401 ;
     RECT  50.149 74.688 52.741 87.392 ;
     RECT  50.915 24.129 53.027 28 ;
     RECT  44.437 49.28 53.413 49.312 ;
     RECT  53.027 27.136 53.651 28 ;
     RECT  2.592 67.329 54.517 68.001 ;
     RECT  52.693 51.129 54.565 53.792 ;
     RECT  53.413 49.28 54.645 49.76 ;
     RECT  54.581 92.416 54.645 92.448 ;
     RECT  49.619 7.616 54.755 9.376 ;
     RECT  54.517 67.2 54.755 68.001 ;
     RECT  53.027 24.129 55.091 25.696 ;
     RECT  54.645 91.456 55.093 92.448 ;
     RECT  54.755 7.616 55.331 8.601 ;
     RECT  53.651 27.392 55.427 28 ;
     RECT  54.645 48.96 55.669 49.76 ;
     RECT  54.565 51.129 55.669 53.92 ;
     RECT  52.741 72.729 55.907 87.392 ;
     RECT  47.123 104.576 57.299 105.801 ;
     RECT  55.669 48.96 57.779 53.92 ;
     RECT  49.763 88.929 58.165 89.601 ;
     RECT  57.779 49.28 58.835 53.92 ;
     RECT  55.093 91.456 59.843 92.512 ;
     RECT  59.843 92.48 60.851 92.512 ;
     RECT  55.427 27.392 61.043 27.424 ;
     RECT  58.835 49.28 63.299 53.792 ;
     RECT  63.299 51.008 66.179 53.792 ;
     RECT  47.603 94.329 69.637 95.001 ;
     RECT  49.619 99.729 70.069 100.401 ;
     RECT  55.907 72.729 70.117 86.112 ;
     RECT  58.165 88.384 70.117 89.601 ;
     RECT  63.299 49.28 70.405 49.312 ;
     RECT  65.797 43.264 70.645 43.296 ;
     RECT  70.069 99.729 70.645 101.664 ;
     RECT  70.405 48.896 70.693 49.312 ;
     RECT  2.592 45.729 70.789 46.401 ;
     RECT  70.789 45.729 70.837 47.328 ;
     RECT  70.693 48.896 70.837 49.632 ;
     RECT  2.592 40.329 71.749 41.001 ;
     RECT  70.645 43.264 71.749 44.448 ;
     RECT  70.117 72.729 71.941 89.601 ;
     RECT  71.941 72.729 72.037 90.336 ;
     RECT  70.645 99.729 72.469 102.752 ;
     RECT  70.837 45.729 72.997 49.632 ;
     RECT  66.179 51.129 72.997 53.792 ;
     RECT  72.997 45.729 73.043 53.792 ;
     RECT  72.469 98.432 73.045 102.752 ;
     RECT  71.749 40.329 73.093 44.448 ;
     RECT  73.043 45.729 73.093 53.6 ;
     RECT  73.045 97.792 73.477 102.752 ;
     RECT  73.477 96.96 73.621 102.752 ;
     RECT  73.621 96.96 73.957 103.52 ;
     RECT  73.957 96.96 74.053 103.584 ;
     RECT  57.299 105.129 74.053 105.801 ;
     RECT  69.637 93.248 74.101 95.001 ;
     RECT  74.053 96.96 74.101 105.801 ;
     RECT  47.459 110.529 74.101 111.201 ;
     RECT  73.093 40.329 74.147 53.6 ;
     RECT  72.037 72.729 74.485 91.616 ;
     RECT  74.101 93.248 74.485 105.801 ;
     RECT  74.101 109.952 74.629 111.201 ;
     RECT  65.269 108.096 75.733 108.128 ;
     RECT  74.485 72.729 75.781 105.801 ;
     RECT  75.781 72.729 75.877 106.336 ;
     RECT  74.147 40.329 76.117 53.536 ;
     RECT  54.755 67.329 77.365 68.001 ;
     RECT  79.525 0.32 79.715 0.352 ;
     RECT  81.517 0.256 81.683 0.288 ;
     RECT  83.533 0.32 83.699 0.352 ;
     RECT  76.117 40.329 88.307 54.432 ;
     RECT  77.365 67.2 89.411 68.001 ;
     RECT  88.307 54.4 90.227 54.432 ;
     RECT  88.307 40.329 90.851 53.088 ;
     RECT  90.851 40.329 92.003 49.696 ;
     RECT  75.877 72.256 93.973 106.336 ;
     RECT  75.733 107.776 93.973 108.128 ;
     RECT  90.851 51.129 94.115 53.088 ;
     RECT  93.973 72.256 94.115 108.128 ;
     RECT  94.115 72.256 95.219 106.336 ;
     RECT  95.219 72.256 95.555 101.6 ;
     RECT  95.219 103.488 95.795 106.336 ;
     RECT  95.555 72.256 96.083 93.024 ;
     RECT  95.795 103.488 96.179 105.801 ;
     RECT  94.115 107.776 96.179 108.128 ;
     RECT  96.179 103.744 96.323 103.776 ;
     RECT  95.555 94.329 96.371 101.6 ;
     RECT  74.629 109.76 96.419 111.201 ;
     RECT  96.419 109.952 96.467 111.201 ;
     RECT  96.083 91.328 96.563 93.024 ;
     RECT  96.563 91.328 96.947 91.36 ;
     RECT  96.371 97.856 96.947 101.6 ;
     RECT  96.467 110.08 96.947 111.201 ;
     RECT  77.221 65.728 97.523 65.76 ;
     RECT  96.947 98.624 97.667 101.6 ;
     RECT  96.563 92.992 97.811 93.024 ;
     RECT  96.083 72.256 98.531 89.601 ;
     RECT  97.667 98.624 98.675 100.401 ;
     RECT  96.371 94.329 99.203 96.352 ;
     RECT  99.203 96.32 99.491 96.352 ;
     RECT  55.331 7.929 99.493 8.601 ;
     RECT  98.531 72.256 100.019 85.728 ;
     RECT  99.445 113.344 100.019 113.376 ;
     RECT  100.019 72.256 100.211 78.801 ;
     RECT  96.179 108.096 100.259 108.128 ;
     RECT  99.493 7.488 100.499 8.601 ;
     RECT  100.019 80.256 103.235 85.728 ;
     RECT  76.069 64.128 103.763 64.16 ;
     RECT  103.235 82.88 103.763 85.728 ;
     RECT  103.235 80.256 104.867 80.864 ;
     RECT  96.947 110.529 104.869 111.201 ;
     RECT  104.821 113.472 105.349 113.504 ;
     RECT  103.763 83.2 105.491 85.728 ;
     RECT  105.349 113.472 105.491 114.336 ;
     RECT  105.491 113.472 105.539 113.504 ;
     RECT  104.677 116.288 105.923 116.32 ;
     RECT  105.491 83.2 106.019 85.408 ;
     RECT  104.867 80.832 106.067 80.864 ;
     RECT  104.869 109.696 106.115 111.201 ;
     RECT  76.597 58.944 106.643 58.976 ;
     RECT  55.091 24.129 107.749 24.801 ;
     RECT  98.531 87.232 107.795 89.601 ;
     RECT  107.749 24.129 108.851 25.184 ;
     RECT  92.003 43.264 108.995 49.696 ;
     RECT  89.411 67.329 109.429 68.001 ;
     RECT  108.995 43.264 109.475 48.992 ;
     RECT  109.475 43.264 109.715 44.384 ;
     RECT  109.475 45.729 110.147 48.992 ;
     RECT  100.211 72.256 110.819 73.632 ;
     RECT  110.147 48.896 111.539 48.992 ;
     RECT  109.715 43.264 112.355 43.296 ;
     RECT  100.211 75.392 112.355 78.801 ;
     RECT  112.355 75.392 112.931 75.936 ;
     RECT  110.819 72.32 113.027 73.632 ;
     RECT  94.115 51.129 113.075 51.936 ;
     RECT  110.147 45.729 113.123 47.328 ;
     RECT  111.539 48.96 113.171 48.992 ;
     RECT  112.931 75.392 113.459 75.424 ;
     RECT  106.019 83.529 113.459 85.408 ;
     RECT  113.123 45.729 114.035 47.072 ;
     RECT  107.795 88.448 114.083 89.601 ;
     RECT  113.459 83.529 114.853 84.384 ;
     RECT  114.037 86.464 114.853 86.496 ;
     RECT  2.592 61.929 115.381 62.601 ;
     RECT  115.381 61.929 116.483 63.264 ;
     RECT  98.675 99.729 118.837 100.401 ;
     RECT  118.837 99.456 119.843 100.401 ;
     RECT  114.853 83.529 119.941 86.496 ;
     RECT  113.027 72.729 121.619 73.632 ;
     RECT  119.941 83.529 121.619 87.392 ;
     RECT  109.429 66.88 123.731 68.001 ;
     RECT  123.731 67.329 126.469 68.001 ;
     RECT  124.837 17.024 127.715 17.056 ;
     RECT  121.619 83.529 128.291 86.496 ;
     RECT  126.469 66.432 129.251 68.001 ;
     RECT  128.291 86.464 129.443 86.496 ;
     RECT  128.291 83.529 134.579 84.384 ;
     RECT  116.483 61.929 142.549 62.601 ;
     RECT  142.549 61.248 144.757 62.601 ;
     RECT  144.757 60.928 144.901 62.601 ;
     RECT  144.901 60.8 148.069 62.601 ;
     RECT  148.069 59.904 148.643 62.601 ;
     RECT  153.397 58.88 154.259 58.912 ;
     RECT  2.592 2.529 159.12 3.201 ;
     RECT  100.499 7.929 159.12 8.601 ;
     RECT  49.571 13.329 159.12 14.001 ;
     RECT  50.099 18.729 159.12 19.401 ;
     RECT  108.851 24.129 159.12 24.801 ;
     RECT  49.907 29.529 159.12 30.201 ;
     RECT  31.379 34.929 159.12 35.601 ;
     RECT  92.003 40.329 159.12 41.001 ;
     RECT  114.035 45.729 159.12 46.401 ;
     RECT  113.075 51.129 159.12 51.801 ;
     RECT  2.592 56.529 159.12 57.201 ;
     RECT  148.643 60.8 159.12 62.601 ;
     RECT  129.251 67.329 159.12 68.001 ;
     RECT  121.619 72.729 159.12 73.401 ;
     RECT  112.355 78.129 159.12 78.801 ;
     RECT  134.579 83.529 159.12 84.201 ;
     RECT  114.083 88.929 159.12 89.601 ;
     RECT  99.203 94.329 159.12 95.001 ;
     RECT  119.843 99.729 159.12 100.401 ;
     RECT  96.179 105.129 159.12 105.801 ;
     RECT  106.115 110.529 159.12 111.201 ;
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
     RECT  159.12 60.8 160.211 60.832 ;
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
     RECT  24.488 2.913 25.768 22.773 ;
     RECT  35.288 2.913 36.568 22.773 ;
     RECT  18.816 22.773 18.848 22.955 ;
     RECT  24.488 22.773 26.784 22.955 ;
     RECT  34.752 22.773 36.568 22.955 ;
     RECT  54.656 48.949 54.688 51.893 ;
     RECT  54.528 51.893 54.688 53.429 ;
     RECT  24.488 22.955 25.768 59.765 ;
     RECT  54.528 53.429 55.136 67.243 ;
     RECT  40.256 54.069 40.288 75.765 ;
     RECT  40.256 75.765 40.352 76.341 ;
     RECT  40.192 76.341 40.352 77.493 ;
     RECT  30.592 85.109 30.624 85.355 ;
     RECT  40.128 77.493 40.352 91.253 ;
     RECT  40.128 91.253 40.416 91.691 ;
     RECT  54.592 67.243 55.136 92.459 ;
     RECT  55.104 92.459 55.136 92.523 ;
     RECT  24.32 59.765 25.768 92.971 ;
     RECT  40.128 91.691 40.352 101.237 ;
     RECT  40.128 101.237 40.48 101.867 ;
     RECT  40.448 101.867 40.48 102.123 ;
     RECT  2.888 2.913 4.168 111.201 ;
     RECT  13.688 2.913 14.968 111.201 ;
     RECT  24.488 92.971 25.768 111.201 ;
     RECT  35.288 22.955 36.568 111.201 ;
     RECT  46.088 2.913 47.368 111.201 ;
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
