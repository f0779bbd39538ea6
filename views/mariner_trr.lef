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
     RECT  0 0 163.1 116.5 ;
    LAYER LVTP ;
     RECT  0 0 163.1 116.5 ;
    LAYER RVTN ;
     RECT  0 0 163.1 116.5 ;
    LAYER RVTP ;
     RECT  0 0 163.1 116.5 ;
    LAYER SLVTN ;
     RECT  0 0 163.1 116.5 ;
    LAYER SLVTP ;
     RECT  0 0 163.1 116.5 ;
    LAYER M1 ;
     RECT  0 0 163.1 116.5 ;
    LAYER M2 ;
     RECT  0 0 163.1 116.5 ;
    LAYER M3 ;
     RECT  0 0 163.1 116.5 ;
    LAYER M4 ;
     RECT  0 0 163.1 116.5 ;
    LAYER M5 ;
     RECT  0 0 163.1 116.5 ;
    LAYER M6 ;
     RECT  0 0 163.1 116.5 ;
    LAYER M7 ;
     RECT  0 0 163.1 116.5 ;
    LAYER M8 ;
     RECT  0 0 163.1 116.5 ;
    LAYER M9 ;
     RECT  0 0 163.1 116.5 ;
  END
END mariner_trr
END LIBRARY
