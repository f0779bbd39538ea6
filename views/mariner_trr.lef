VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mariner_trr
  FOREIGN mariner_trr 0 0 ;
  CLASS BLOCK ;
  SIZE 163 BY 116 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.476 -0.2 81.524 0.2 ;
    END
  END clk
  PIN m_ref_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 55.44 163 55.464 ;
    END
  END m_ref_tlast
  PIN m_ref_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 59.472 163 59.496 ;
    END
  END m_ref_tready
  PIN m_ref_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 59.328 163 59.352 ;
    END
  END m_ref_tuser
  PIN m_ref_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 57.744 163 57.768 ;
    END
  END m_ref_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.476 -0.2 79.524 0.2 ;
    END
  END rst_n
  PIN s_ref_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.44 0.084 55.464 ;
    END
  END s_ref_tdata[0]
  PIN s_ref_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.016 0.084 56.04 ;
    END
  END s_ref_tdata[10]
  PIN s_ref_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.176 0.084 58.2 ;
    END
  END s_ref_tdata[11]
  PIN s_ref_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.084 57.912 ;
    END
  END s_ref_tdata[12]
  PIN s_ref_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.592 0.084 56.616 ;
    END
  END s_ref_tdata[13]
  PIN s_ref_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.464 0.084 58.488 ;
    END
  END s_ref_tdata[14]
  PIN s_ref_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.608 0.084 58.632 ;
    END
  END s_ref_tdata[15]
  PIN s_ref_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.744 0.084 57.768 ;
    END
  END s_ref_tdata[16]
  PIN s_ref_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.752 0.084 58.776 ;
    END
  END s_ref_tdata[17]
  PIN s_ref_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.448 0.084 56.472 ;
    END
  END s_ref_tdata[18]
  PIN s_ref_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.04 0.084 59.064 ;
    END
  END s_ref_tdata[19]
  PIN s_ref_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.304 0.084 56.328 ;
    END
  END s_ref_tdata[1]
  PIN s_ref_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.184 0.084 59.208 ;
    END
  END s_ref_tdata[20]
  PIN s_ref_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.328 0.084 59.352 ;
    END
  END s_ref_tdata[21]
  PIN s_ref_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.872 0.084 55.896 ;
    END
  END s_ref_tdata[22]
  PIN s_ref_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.456 0.084 57.48 ;
    END
  END s_ref_tdata[23]
  PIN s_ref_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.616 0.084 59.64 ;
    END
  END s_ref_tdata[24]
  PIN s_ref_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.76 0.084 59.784 ;
    END
  END s_ref_tdata[25]
  PIN s_ref_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.032 0.084 58.056 ;
    END
  END s_ref_tdata[26]
  PIN s_ref_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.312 0.084 57.336 ;
    END
  END s_ref_tdata[27]
  PIN s_ref_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.472 0.084 59.496 ;
    END
  END s_ref_tdata[28]
  PIN s_ref_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.896 0.084 58.92 ;
    END
  END s_ref_tdata[29]
  PIN s_ref_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.048 0.084 60.072 ;
    END
  END s_ref_tdata[2]
  PIN s_ref_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.168 0.084 57.192 ;
    END
  END s_ref_tdata[30]
  PIN s_ref_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.584 0.084 55.608 ;
    END
  END s_ref_tdata[31]
  PIN s_ref_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.16 0.084 56.184 ;
    END
  END s_ref_tdata[3]
  PIN s_ref_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.192 0.084 60.216 ;
    END
  END s_ref_tdata[4]
  PIN s_ref_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.024 0.084 57.048 ;
    END
  END s_ref_tdata[5]
  PIN s_ref_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.904 0.084 59.928 ;
    END
  END s_ref_tdata[6]
  PIN s_ref_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.728 0.084 55.752 ;
    END
  END s_ref_tdata[7]
  PIN s_ref_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.336 0.084 60.36 ;
    END
  END s_ref_tdata[8]
  PIN s_ref_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.88 0.084 56.904 ;
    END
  END s_ref_tdata[9]
  PIN s_ref_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.32 0.084 58.344 ;
    END
  END s_ref_tlast
  PIN s_ref_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.6 0.084 57.624 ;
    END
  END s_ref_tready
  PIN s_ref_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.48 0.084 60.504 ;
    END
  END s_ref_tuser
  PIN s_ref_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.736 0.084 56.76 ;
    END
  END s_ref_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.476 -0.2 83.524 0.2 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.536 0 67.56 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.68 0 67.704 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.824 0 67.848 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.968 0 67.992 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.112 0 68.136 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.256 0 68.28 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.4 0 68.424 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.544 0 68.568 0.084 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.688 0 68.712 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.832 0 68.856 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.976 0 69 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.12 0 69.144 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.264 0 69.288 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.408 0 69.432 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.552 0 69.576 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.696 0 69.72 0.084 ;
    END
  END scan_out[7]
  PIN traj_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.36 115.916 99.384 116 ;
    END
  END traj_data[0]
  PIN traj_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.216 115.916 99.24 116 ;
    END
  END traj_data[10]
  PIN traj_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.072 115.916 99.096 116 ;
    END
  END traj_data[11]
  PIN traj_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.928 115.916 98.952 116 ;
    END
  END traj_data[12]
  PIN traj_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.784 115.916 98.808 116 ;
    END
  END traj_data[13]
  PIN traj_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.64 115.916 98.664 116 ;
    END
  END traj_data[14]
  PIN traj_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.496 115.916 98.52 116 ;
    END
  END traj_data[15]
  PIN traj_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.352 115.916 98.376 116 ;
    END
  END traj_data[16]
  PIN traj_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.208 115.916 98.232 116 ;
    END
  END traj_data[17]
  PIN traj_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.064 115.916 98.088 116 ;
    END
  END traj_data[18]
  PIN traj_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.92 115.916 97.944 116 ;
    END
  END traj_data[19]
  PIN traj_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.28 115.916 107.304 116 ;
    END
  END traj_data[1]
  PIN traj_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.504 115.916 99.528 116 ;
    END
  END traj_data[20]
  PIN traj_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.648 115.916 99.672 116 ;
    END
  END traj_data[21]
  PIN traj_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.792 115.916 99.816 116 ;
    END
  END traj_data[22]
  PIN traj_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.936 115.916 99.96 116 ;
    END
  END traj_data[23]
  PIN traj_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.08 115.916 100.104 116 ;
    END
  END traj_data[24]
  PIN traj_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.224 115.916 100.248 116 ;
    END
  END traj_data[25]
  PIN traj_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.368 115.916 100.392 116 ;
    END
  END traj_data[26]
  PIN traj_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.512 115.916 100.536 116 ;
    END
  END traj_data[27]
  PIN traj_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.656 115.916 100.68 116 ;
    END
  END traj_data[28]
  PIN traj_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.8 115.916 100.824 116 ;
    END
  END traj_data[29]
  PIN traj_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.944 115.916 100.968 116 ;
    END
  END traj_data[2]
  PIN traj_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.088 115.916 101.112 116 ;
    END
  END traj_data[30]
  PIN traj_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.232 115.916 101.256 116 ;
    END
  END traj_data[31]
  PIN traj_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.376 115.916 101.4 116 ;
    END
  END traj_data[32]
  PIN traj_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.52 115.916 101.544 116 ;
    END
  END traj_data[33]
  PIN traj_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.664 115.916 101.688 116 ;
    END
  END traj_data[34]
  PIN traj_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.808 115.916 101.832 116 ;
    END
  END traj_data[35]
  PIN traj_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.952 115.916 101.976 116 ;
    END
  END traj_data[36]
  PIN traj_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.096 115.916 102.12 116 ;
    END
  END traj_data[37]
  PIN traj_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.24 115.916 102.264 116 ;
    END
  END traj_data[38]
  PIN traj_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.384 115.916 102.408 116 ;
    END
  END traj_data[39]
  PIN traj_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.528 115.916 102.552 116 ;
    END
  END traj_data[3]
  PIN traj_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.672 115.916 102.696 116 ;
    END
  END traj_data[40]
  PIN traj_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.816 115.916 102.84 116 ;
    END
  END traj_data[41]
  PIN traj_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.96 115.916 102.984 116 ;
    END
  END traj_data[42]
  PIN traj_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.104 115.916 103.128 116 ;
    END
  END traj_data[43]
  PIN traj_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.248 115.916 103.272 116 ;
    END
  END traj_data[44]
  PIN traj_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.392 115.916 103.416 116 ;
    END
  END traj_data[45]
  PIN traj_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.536 115.916 103.56 116 ;
    END
  END traj_data[46]
  PIN traj_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.68 115.916 103.704 116 ;
    END
  END traj_data[47]
  PIN traj_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.824 115.916 103.848 116 ;
    END
  END traj_data[48]
  PIN traj_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.968 115.916 103.992 116 ;
    END
  END traj_data[49]
  PIN traj_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.112 115.916 104.136 116 ;
    END
  END traj_data[4]
  PIN traj_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.256 115.916 104.28 116 ;
    END
  END traj_data[50]
  PIN traj_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.4 115.916 104.424 116 ;
    END
  END traj_data[51]
  PIN traj_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.544 115.916 104.568 116 ;
    END
  END traj_data[52]
  PIN traj_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.688 115.916 104.712 116 ;
    END
  END traj_data[53]
  PIN traj_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.832 115.916 104.856 116 ;
    END
  END traj_data[54]
  PIN traj_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.976 115.916 105 116 ;
    END
  END traj_data[55]
  PIN traj_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.12 115.916 105.144 116 ;
    END
  END traj_data[56]
  PIN traj_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.264 115.916 105.288 116 ;
    END
  END traj_data[57]
  PIN traj_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.408 115.916 105.432 116 ;
    END
  END traj_data[58]
  PIN traj_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.552 115.916 105.576 116 ;
    END
  END traj_data[59]
  PIN traj_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.696 115.916 105.72 116 ;
    END
  END traj_data[5]
  PIN traj_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.84 115.916 105.864 116 ;
    END
  END traj_data[60]
  PIN traj_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.984 115.916 106.008 116 ;
    END
  END traj_data[61]
  PIN traj_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.128 115.916 106.152 116 ;
    END
  END traj_data[62]
  PIN traj_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.272 115.916 106.296 116 ;
    END
  END traj_data[63]
  PIN traj_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.416 115.916 106.44 116 ;
    END
  END traj_data[6]
  PIN traj_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.56 115.916 106.584 116 ;
    END
  END traj_data[7]
  PIN traj_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.704 115.916 106.728 116 ;
    END
  END traj_data[8]
  PIN traj_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.848 115.916 106.872 116 ;
    END
  END traj_data[9]
  PIN traj_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.992 115.916 107.016 116 ;
    END
  END traj_ready
  PIN traj_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.136 115.916 107.16 116 ;
    END
  END traj_valid
  PIN m_ref_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 57.6 163 57.624 ;
    END
  END m_ref_tdata[0]
  PIN m_ref_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 58.176 163 58.2 ;
    END
  END m_ref_tdata[10]
  PIN m_ref_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 60.048 163 60.072 ;
    END
  END m_ref_tdata[11]
  PIN m_ref_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 60.336 163 60.36 ;
    END
  END m_ref_tdata[12]
  PIN m_ref_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 57.168 163 57.192 ;
    END
  END m_ref_tdata[13]
  PIN m_ref_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 58.32 163 58.344 ;
    END
  END m_ref_tdata[14]
  PIN m_ref_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 57.024 163 57.048 ;
    END
  END m_ref_tdata[15]
  PIN m_ref_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 58.896 163 58.92 ;
    END
  END m_ref_tdata[16]
  PIN m_ref_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 59.616 163 59.64 ;
    END
  END m_ref_tdata[17]
  PIN m_ref_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 58.464 163 58.488 ;
    END
  END m_ref_tdata[18]
  PIN m_ref_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 56.592 163 56.616 ;
    END
  END m_ref_tdata[19]
  PIN m_ref_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 56.448 163 56.472 ;
    END
  END m_ref_tdata[1]
  PIN m_ref_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 59.76 163 59.784 ;
    END
  END m_ref_tdata[20]
  PIN m_ref_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 58.608 163 58.632 ;
    END
  END m_ref_tdata[21]
  PIN m_ref_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 56.16 163 56.184 ;
    END
  END m_ref_tdata[22]
  PIN m_ref_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 60.192 163 60.216 ;
    END
  END m_ref_tdata[23]
  PIN m_ref_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 56.016 163 56.04 ;
    END
  END m_ref_tdata[24]
  PIN m_ref_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 58.752 163 58.776 ;
    END
  END m_ref_tdata[25]
  PIN m_ref_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 58.032 163 58.056 ;
    END
  END m_ref_tdata[26]
  PIN m_ref_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 56.304 163 56.328 ;
    END
  END m_ref_tdata[27]
  PIN m_ref_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 57.888 163 57.912 ;
    END
  END m_ref_tdata[28]
  PIN m_ref_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 60.48 163 60.504 ;
    END
  END m_ref_tdata[29]
  PIN m_ref_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 56.736 163 56.76 ;
    END
  END m_ref_tdata[2]
  PIN m_ref_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 57.312 163 57.336 ;
    END
  END m_ref_tdata[30]
  PIN m_ref_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 57.456 163 57.48 ;
    END
  END m_ref_tdata[31]
  PIN m_ref_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 59.04 163 59.064 ;
    END
  END m_ref_tdata[3]
  PIN m_ref_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 55.728 163 55.752 ;
    END
  END m_ref_tdata[4]
  PIN m_ref_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 59.904 163 59.928 ;
    END
  END m_ref_tdata[5]
  PIN m_ref_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 55.872 163 55.896 ;
    END
  END m_ref_tdata[6]
  PIN m_ref_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 59.184 163 59.208 ;
    END
  END m_ref_tdata[7]
  PIN m_ref_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 56.88 163 56.904 ;
    END
  END m_ref_tdata[8]
  PIN m_ref_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  162.916 55.584 163 55.608 ;
    END
  END m_ref_tdata[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  155.56 2.151 157.16 113.679 ;
        RECT  133.96 2.151 135.56 113.679 ;
        RECT  112.36 2.151 113.96 113.679 ;
        RECT  90.76 2.151 92.36 113.679 ;
        RECT  69.16 2.151 70.76 113.679 ;
        RECT  47.56 2.151 49.16 113.679 ;
        RECT  25.96 2.151 27.56 113.679 ;
        RECT  4.36 2.151 5.96 113.679 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  157.96 2.151 159.56 113.679 ;
        RECT  136.36 2.151 137.96 113.679 ;
        RECT  114.76 2.151 116.36 113.679 ;
        RECT  93.16 2.151 94.76 113.679 ;
        RECT  71.56 2.151 73.16 113.679 ;
        RECT  49.96 2.151 51.56 113.679 ;
        RECT  28.36 2.151 29.96 113.679 ;
        RECT  6.76 2.151 8.36 113.679 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 -0.2 163 116 ;
    LAYER LVTP ;
     RECT  0 -0.2 163 116 ;
    LAYER RVTN ;
     RECT  0 -0.2 163 116 ;
    LAYER RVTP ;
     RECT  0 -0.2 163 116 ;
    LAYER SLVTN ;
     RECT  0 -0.2 163 116 ;
    LAYER SLVTP ;
     RECT  0 -0.2 163 116 ;
    LAYER M1 ;
     RECT  0 -0.2 163 116 ;
    LAYER M2 ;
     RECT  0 -0.2 163 116 ;
    LAYER M3 ;
     RECT  0 -0.2 163 116 ;
    LAYER M4 ;
     RECT  0 -0.2 163 116 ;
    LAYER M5 ;
     RECT  0 -0.2 163 116 ;
    LAYER M6 ;
     RECT  0 -0.2 163 116 ;
    LAYER M7 ;
     RECT  0 -0.2 163 116 ;
    LAYER M8 ;
     RECT  0 -0.2 163 116 ;
    LAYER M9 ;
     RECT  0 -0.2 163 116 ;
  END
END mariner_trr
END LIBRARY
