# demod abstract, written by make views with flow/views_layout.tcl and scripts/finish_abstract.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO demod
  CLASS BLOCK ;
  FOREIGN demod 0 0 ;
  ORIGIN 0 0 ;
  SIZE 2840.16 BY 2037.42 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.9344 ;
    PORT
      LAYER Metal2 ;
        RECT 1812.86 0 1813.06 0.72 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.7254 ;
    PORT
      LAYER Metal2 ;
        RECT 1813.82 0 1814.02 0.72 ;
    END
  END core_rst_n
  PIN dec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 273.32 2840.16 273.52 ;
    END
  END dec_data[0]
  PIN dec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 268.28 2840.16 268.48 ;
    END
  END dec_data[1]
  PIN dec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 244.76 2840.16 244.96 ;
    END
  END dec_data[2]
  PIN dec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 259.04 2840.16 259.24 ;
    END
  END dec_data[3]
  PIN dec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 252.32 2840.16 252.52 ;
    END
  END dec_data[4]
  PIN dec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 246.44 2840.16 246.64 ;
    END
  END dec_data[5]
  PIN dec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 272.48 2840.16 272.68 ;
    END
  END dec_data[6]
  PIN dec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 269.12 2840.16 269.32 ;
    END
  END dec_data[7]
  PIN dec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 243.92 2840.16 244.12 ;
    END
  END dec_data[8]
  PIN dec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 265.76 2840.16 265.96 ;
    END
  END dec_data[9]
  PIN dec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 256.52 2840.16 256.72 ;
    END
  END dec_data[10]
  PIN dec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 264.08 2840.16 264.28 ;
    END
  END dec_data[11]
  PIN dec_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 263.24 2840.16 263.44 ;
    END
  END dec_data[12]
  PIN dec_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 247.28 2840.16 247.48 ;
    END
  END dec_data[13]
  PIN dec_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 243.08 2840.16 243.28 ;
    END
  END dec_data[14]
  PIN dec_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 257.36 2840.16 257.56 ;
    END
  END dec_data[15]
  PIN dec_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 266.6 2840.16 266.8 ;
    END
  END dec_data[16]
  PIN dec_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 278.36 2840.16 278.56 ;
    END
  END dec_data[17]
  PIN dec_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 261.56 2840.16 261.76 ;
    END
  END dec_data[18]
  PIN dec_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 250.64 2840.16 250.84 ;
    END
  END dec_data[19]
  PIN dec_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 251.48 2840.16 251.68 ;
    END
  END dec_data[20]
  PIN dec_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 275.84 2840.16 276.04 ;
    END
  END dec_data[21]
  PIN dec_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 248.96 2840.16 249.16 ;
    END
  END dec_data[22]
  PIN dec_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 262.4 2840.16 262.6 ;
    END
  END dec_data[23]
  PIN dec_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 254.84 2840.16 255.04 ;
    END
  END dec_data[24]
  PIN dec_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 253.16 2840.16 253.36 ;
    END
  END dec_data[25]
  PIN dec_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 249.8 2840.16 250 ;
    END
  END dec_data[26]
  PIN dec_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 267.44 2840.16 267.64 ;
    END
  END dec_data[27]
  PIN dec_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 270.8 2840.16 271 ;
    END
  END dec_data[28]
  PIN dec_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 254 2840.16 254.2 ;
    END
  END dec_data[29]
  PIN dec_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 269.96 2840.16 270.16 ;
    END
  END dec_data[30]
  PIN dec_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 274.16 2840.16 274.36 ;
    END
  END dec_data[31]
  PIN dec_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 264.92 2840.16 265.12 ;
    END
  END dec_data[32]
  PIN dec_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 277.52 2840.16 277.72 ;
    END
  END dec_data[33]
  PIN dec_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 271.64 2840.16 271.84 ;
    END
  END dec_data[34]
  PIN dec_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 275 2840.16 275.2 ;
    END
  END dec_data[35]
  PIN dec_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 248.12 2840.16 248.32 ;
    END
  END dec_data[36]
  PIN dec_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 255.68 2840.16 255.88 ;
    END
  END dec_data[37]
  PIN dec_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 259.88 2840.16 260.08 ;
    END
  END dec_data[38]
  PIN dec_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 258.2 2840.16 258.4 ;
    END
  END dec_data[39]
  PIN dec_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 260.72 2840.16 260.92 ;
    END
  END dec_data[40]
  PIN dec_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 245.6 2840.16 245.8 ;
    END
  END dec_data[41]
  PIN dec_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 276.68 2840.16 276.88 ;
    END
  END dec_data[42]
  PIN dec_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 329.6 2840.16 329.8 ;
    END
  END dec_data[43]
  PIN dec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 279.2 2840.16 279.4 ;
    END
  END dec_ready
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 377.48 2840.16 377.68 ;
    END
  END dec_valid
  PIN ing_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2418 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1188.08 0.72 1188.28 ;
    END
  END ing_clk
  PIN ing_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1210.76 0.72 1210.96 ;
    END
  END ing_data[0]
  PIN ing_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1221.68 0.72 1221.88 ;
    END
  END ing_data[1]
  PIN ing_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1235.96 0.72 1236.16 ;
    END
  END ing_data[2]
  PIN ing_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1239.32 0.72 1239.52 ;
    END
  END ing_data[3]
  PIN ing_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1227.56 0.72 1227.76 ;
    END
  END ing_data[4]
  PIN ing_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1230.08 0.72 1230.28 ;
    END
  END ing_data[5]
  PIN ing_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1234.28 0.72 1234.48 ;
    END
  END ing_data[6]
  PIN ing_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1238.48 0.72 1238.68 ;
    END
  END ing_data[7]
  PIN ing_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1230.92 0.72 1231.12 ;
    END
  END ing_data[8]
  PIN ing_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1241 0.72 1241.2 ;
    END
  END ing_data[9]
  PIN ing_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1228.4 0.72 1228.6 ;
    END
  END ing_data[10]
  PIN ing_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1232.6 0.72 1232.8 ;
    END
  END ing_data[11]
  PIN ing_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1220 0.72 1220.2 ;
    END
  END ing_data[12]
  PIN ing_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1231.76 0.72 1231.96 ;
    END
  END ing_data[13]
  PIN ing_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1224.2 0.72 1224.4 ;
    END
  END ing_data[14]
  PIN ing_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1233.44 0.72 1233.64 ;
    END
  END ing_data[15]
  PIN ing_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1223.36 0.72 1223.56 ;
    END
  END ing_data[16]
  PIN ing_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1229.24 0.72 1229.44 ;
    END
  END ing_data[17]
  PIN ing_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1219.16 0.72 1219.36 ;
    END
  END ing_data[18]
  PIN ing_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1218.32 0.72 1218.52 ;
    END
  END ing_data[19]
  PIN ing_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1225.04 0.72 1225.24 ;
    END
  END ing_data[20]
  PIN ing_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1220.84 0.72 1221.04 ;
    END
  END ing_data[21]
  PIN ing_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1217.48 0.72 1217.68 ;
    END
  END ing_data[22]
  PIN ing_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1222.52 0.72 1222.72 ;
    END
  END ing_data[23]
  PIN ing_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1225.88 0.72 1226.08 ;
    END
  END ing_data[24]
  PIN ing_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1207.4 0.72 1207.6 ;
    END
  END ing_rst_n
  PIN ing_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1200.68 0.72 1200.88 ;
    END
  END ing_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.7254 ;
    PORT
      LAYER Metal2 ;
        RECT 846.14 0 846.34 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT 794.3 0 794.5 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT 795.26 0 795.46 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT 911.42 0 911.62 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT 1026.62 0 1026.82 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT 1025.66 0 1025.86 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT 1024.7 0 1024.9 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT 1023.74 0 1023.94 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT 1022.78 0 1022.98 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT 796.22 0 796.42 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT 892.22 0 892.42 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT 1021.82 0 1022.02 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT 1020.86 0 1021.06 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT 1019.9 0 1020.1 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT 1018.94 0 1019.14 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT 1017.98 0 1018.18 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT 1017.02 0 1017.22 0.72 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT 1016.06 0 1016.26 0.72 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 229.68 0 259.68 11.34 ;
        RECT 1170 0 1200 11.34 ;
        RECT 2110.32 0 2140.32 11.34 ;
        RECT 229.68 2018.52 259.68 2037.42 ;
        RECT 1170 2018.52 1200 2037.42 ;
        RECT 2110.32 2018.52 2140.32 2037.42 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 699.84 0 729.84 11.34 ;
        RECT 1640.16 0 1670.16 11.34 ;
        RECT 2580.48 0 2610.48 11.34 ;
        RECT 699.84 2018.52 729.84 2037.42 ;
        RECT 1640.16 2018.52 1670.16 2037.42 ;
        RECT 2580.48 2018.52 2610.48 2037.42 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 2840.16 2037.42 ;
    LAYER Metal2 ;
      RECT 0 0 794.09 0.93 ;
      RECT 794.71 0 795.05 0.93 ;
      RECT 795.67 0 796.01 0.93 ;
      RECT 796.63 0 845.93 0.93 ;
      RECT 846.55 0 892.01 0.93 ;
      RECT 892.63 0 911.21 0.93 ;
      RECT 911.83 0 1015.85 0.93 ;
      RECT 1016.47 0 1016.81 0.93 ;
      RECT 1017.43 0 1017.77 0.93 ;
      RECT 1018.39 0 1018.73 0.93 ;
      RECT 1019.35 0 1019.69 0.93 ;
      RECT 1020.31 0 1020.65 0.93 ;
      RECT 1021.27 0 1021.61 0.93 ;
      RECT 1022.23 0 1022.57 0.93 ;
      RECT 1023.19 0 1023.53 0.93 ;
      RECT 1024.15 0 1024.49 0.93 ;
      RECT 1025.11 0 1025.45 0.93 ;
      RECT 1026.07 0 1026.41 0.93 ;
      RECT 1027.03 0 1812.65 0.93 ;
      RECT 1813.27 0 1813.61 0.93 ;
      RECT 1814.23 0 2840.16 0.93 ;
      RECT 0 0.93 2840.16 2037.42 ;
    LAYER Metal3 ;
      RECT 0 0 0.93 1187.87 ;
      RECT 0.93 0 2839.23 2037.42 ;
      RECT 2839.23 0 2840.16 242.87 ;
      RECT 2839.23 243.49 2840.16 243.71 ;
      RECT 2839.23 244.33 2840.16 244.55 ;
      RECT 2839.23 245.17 2840.16 245.39 ;
      RECT 2839.23 246.01 2840.16 246.23 ;
      RECT 2839.23 246.85 2840.16 247.07 ;
      RECT 2839.23 247.69 2840.16 247.91 ;
      RECT 2839.23 248.53 2840.16 248.75 ;
      RECT 2839.23 249.37 2840.16 249.59 ;
      RECT 2839.23 250.21 2840.16 250.43 ;
      RECT 2839.23 251.05 2840.16 251.27 ;
      RECT 2839.23 251.89 2840.16 252.11 ;
      RECT 2839.23 252.73 2840.16 252.95 ;
      RECT 2839.23 253.57 2840.16 253.79 ;
      RECT 2839.23 254.41 2840.16 254.63 ;
      RECT 2839.23 255.25 2840.16 255.47 ;
      RECT 2839.23 256.09 2840.16 256.31 ;
      RECT 2839.23 256.93 2840.16 257.15 ;
      RECT 2839.23 257.77 2840.16 257.99 ;
      RECT 2839.23 258.61 2840.16 258.83 ;
      RECT 2839.23 259.45 2840.16 259.67 ;
      RECT 2839.23 260.29 2840.16 260.51 ;
      RECT 2839.23 261.13 2840.16 261.35 ;
      RECT 2839.23 261.97 2840.16 262.19 ;
      RECT 2839.23 262.81 2840.16 263.03 ;
      RECT 2839.23 263.65 2840.16 263.87 ;
      RECT 2839.23 264.49 2840.16 264.71 ;
      RECT 2839.23 265.33 2840.16 265.55 ;
      RECT 2839.23 266.17 2840.16 266.39 ;
      RECT 2839.23 267.01 2840.16 267.23 ;
      RECT 2839.23 267.85 2840.16 268.07 ;
      RECT 2839.23 268.69 2840.16 268.91 ;
      RECT 2839.23 269.53 2840.16 269.75 ;
      RECT 2839.23 270.37 2840.16 270.59 ;
      RECT 2839.23 271.21 2840.16 271.43 ;
      RECT 2839.23 272.05 2840.16 272.27 ;
      RECT 2839.23 272.89 2840.16 273.11 ;
      RECT 2839.23 273.73 2840.16 273.95 ;
      RECT 2839.23 274.57 2840.16 274.79 ;
      RECT 2839.23 275.41 2840.16 275.63 ;
      RECT 2839.23 276.25 2840.16 276.47 ;
      RECT 2839.23 277.09 2840.16 277.31 ;
      RECT 2839.23 277.93 2840.16 278.15 ;
      RECT 2839.23 278.77 2840.16 278.99 ;
      RECT 2839.23 279.61 2840.16 329.39 ;
      RECT 2839.23 330.01 2840.16 377.27 ;
      RECT 2839.23 377.89 2840.16 2037.42 ;
      RECT 0 1188.49 0.93 1200.47 ;
      RECT 0 1201.09 0.93 1207.19 ;
      RECT 0 1207.81 0.93 1210.55 ;
      RECT 0 1211.17 0.93 1217.27 ;
      RECT 0 1217.89 0.93 1218.11 ;
      RECT 0 1218.73 0.93 1218.95 ;
      RECT 0 1219.57 0.93 1219.79 ;
      RECT 0 1220.41 0.93 1220.63 ;
      RECT 0 1221.25 0.93 1221.47 ;
      RECT 0 1222.09 0.93 1222.31 ;
      RECT 0 1222.93 0.93 1223.15 ;
      RECT 0 1223.77 0.93 1223.99 ;
      RECT 0 1224.61 0.93 1224.83 ;
      RECT 0 1225.45 0.93 1225.67 ;
      RECT 0 1226.29 0.93 1227.35 ;
      RECT 0 1227.97 0.93 1228.19 ;
      RECT 0 1228.81 0.93 1229.03 ;
      RECT 0 1229.65 0.93 1229.87 ;
      RECT 0 1230.49 0.93 1230.71 ;
      RECT 0 1231.33 0.93 1231.55 ;
      RECT 0 1232.17 0.93 1232.39 ;
      RECT 0 1233.01 0.93 1233.23 ;
      RECT 0 1233.85 0.93 1234.07 ;
      RECT 0 1234.69 0.93 1235.75 ;
      RECT 0 1236.37 0.93 1238.27 ;
      RECT 0 1238.89 0.93 1239.11 ;
      RECT 0 1239.73 0.93 1240.79 ;
      RECT 0 1241.41 0.93 2037.42 ;
    LAYER Metal4 ;
      RECT 0 0 2840.16 2037.42 ;
    LAYER Metal5 ;
      RECT 0 0 2840.16 2037.42 ;
    LAYER TopMetal1 ;
      RECT 0 0 229.68 2037.42 ;
      RECT 259.68 0 699.84 2037.42 ;
      RECT 729.84 0 1170 2037.42 ;
      RECT 1200 0 1640.16 2037.42 ;
      RECT 1670.16 0 2110.32 2037.42 ;
      RECT 2140.32 0 2580.48 2037.42 ;
      RECT 2610.48 0 2840.16 2037.42 ;
      RECT 229.68 11.34 259.68 2018.52 ;
      RECT 699.84 11.34 729.84 2018.52 ;
      RECT 1170 11.34 1200 2018.52 ;
      RECT 1640.16 11.34 1670.16 2018.52 ;
      RECT 2110.32 11.34 2140.32 2018.52 ;
      RECT 2580.48 11.34 2610.48 2018.52 ;
  END
END demod

END LIBRARY
