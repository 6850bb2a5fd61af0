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
  SIZE 2545.92 BY 1818.18 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.4836 ;
    PORT
      LAYER Metal2 ;
        RECT 1666.46 0 1666.66 0.72 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT 1665.5 0 1665.7 0.72 ;
    END
  END core_rst_n
  PIN dec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1555.58 2545.92 1555.78 ;
    END
  END dec_data[0]
  PIN dec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1548.02 2545.92 1548.22 ;
    END
  END dec_data[1]
  PIN dec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1571.54 2545.92 1571.74 ;
    END
  END dec_data[2]
  PIN dec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1569.02 2545.92 1569.22 ;
    END
  END dec_data[3]
  PIN dec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1542.98 2545.92 1543.18 ;
    END
  END dec_data[4]
  PIN dec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1545.5 2545.92 1545.7 ;
    END
  END dec_data[5]
  PIN dec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1549.7 2545.92 1549.9 ;
    END
  END dec_data[6]
  PIN dec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1562.3 2545.92 1562.5 ;
    END
  END dec_data[7]
  PIN dec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1560.62 2545.92 1560.82 ;
    END
  END dec_data[8]
  PIN dec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1563.14 2545.92 1563.34 ;
    END
  END dec_data[9]
  PIN dec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1540.46 2545.92 1540.66 ;
    END
  END dec_data[10]
  PIN dec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1546.34 2545.92 1546.54 ;
    END
  END dec_data[11]
  PIN dec_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1550.54 2545.92 1550.74 ;
    END
  END dec_data[12]
  PIN dec_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1553.06 2545.92 1553.26 ;
    END
  END dec_data[13]
  PIN dec_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1541.3 2545.92 1541.5 ;
    END
  END dec_data[14]
  PIN dec_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1553.9 2545.92 1554.1 ;
    END
  END dec_data[15]
  PIN dec_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1573.22 2545.92 1573.42 ;
    END
  END dec_data[16]
  PIN dec_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1563.98 2545.92 1564.18 ;
    END
  END dec_data[17]
  PIN dec_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1544.66 2545.92 1544.86 ;
    END
  END dec_data[18]
  PIN dec_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1568.18 2545.92 1568.38 ;
    END
  END dec_data[19]
  PIN dec_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1569.86 2545.92 1570.06 ;
    END
  END dec_data[20]
  PIN dec_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1542.14 2545.92 1542.34 ;
    END
  END dec_data[21]
  PIN dec_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1558.1 2545.92 1558.3 ;
    END
  END dec_data[22]
  PIN dec_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1566.5 2545.92 1566.7 ;
    END
  END dec_data[23]
  PIN dec_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1543.82 2545.92 1544.02 ;
    END
  END dec_data[24]
  PIN dec_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1572.38 2545.92 1572.58 ;
    END
  END dec_data[25]
  PIN dec_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1570.7 2545.92 1570.9 ;
    END
  END dec_data[26]
  PIN dec_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1554.74 2545.92 1554.94 ;
    END
  END dec_data[27]
  PIN dec_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1548.86 2545.92 1549.06 ;
    END
  END dec_data[28]
  PIN dec_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1557.26 2545.92 1557.46 ;
    END
  END dec_data[29]
  PIN dec_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1559.78 2545.92 1559.98 ;
    END
  END dec_data[30]
  PIN dec_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1565.66 2545.92 1565.86 ;
    END
  END dec_data[31]
  PIN dec_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1547.18 2545.92 1547.38 ;
    END
  END dec_data[32]
  PIN dec_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1556.42 2545.92 1556.62 ;
    END
  END dec_data[33]
  PIN dec_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1558.94 2545.92 1559.14 ;
    END
  END dec_data[34]
  PIN dec_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1574.9 2545.92 1575.1 ;
    END
  END dec_data[35]
  PIN dec_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1539.62 2545.92 1539.82 ;
    END
  END dec_data[36]
  PIN dec_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1567.34 2545.92 1567.54 ;
    END
  END dec_data[37]
  PIN dec_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1552.22 2545.92 1552.42 ;
    END
  END dec_data[38]
  PIN dec_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1551.38 2545.92 1551.58 ;
    END
  END dec_data[39]
  PIN dec_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1574.06 2545.92 1574.26 ;
    END
  END dec_data[40]
  PIN dec_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1561.46 2545.92 1561.66 ;
    END
  END dec_data[41]
  PIN dec_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1564.82 2545.92 1565.02 ;
    END
  END dec_data[42]
  PIN dec_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1329.62 2545.92 1329.82 ;
    END
  END dec_data[43]
  PIN dec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1315.34 2545.92 1315.54 ;
    END
  END dec_ready
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2545.2 1307.78 2545.92 1307.98 ;
    END
  END dec_valid
  PIN ing_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.4836 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1241.84 0.72 1242.04 ;
    END
  END ing_clk
  PIN ing_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1282.16 0.72 1282.36 ;
    END
  END ing_data[0]
  PIN ing_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1281.32 0.72 1281.52 ;
    END
  END ing_data[1]
  PIN ing_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1298.12 0.72 1298.32 ;
    END
  END ing_data[2]
  PIN ing_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1290.56 0.72 1290.76 ;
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
        RECT 0 1306.52 0.72 1306.72 ;
    END
  END ing_data[4]
  PIN ing_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1299.8 0.72 1300 ;
    END
  END ing_data[5]
  PIN ing_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1307.36 0.72 1307.56 ;
    END
  END ing_data[6]
  PIN ing_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1293.08 0.72 1293.28 ;
    END
  END ing_data[7]
  PIN ing_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1291.4 0.72 1291.6 ;
    END
  END ing_data[8]
  PIN ing_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1294.76 0.72 1294.96 ;
    END
  END ing_data[9]
  PIN ing_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1285.52 0.72 1285.72 ;
    END
  END ing_data[10]
  PIN ing_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1286.36 0.72 1286.56 ;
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
        RECT 0 1283.84 0.72 1284.04 ;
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
        RECT 0 1284.68 0.72 1284.88 ;
    END
  END ing_data[13]
  PIN ing_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1283 0.72 1283.2 ;
    END
  END ing_data[14]
  PIN ing_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1288.88 0.72 1289.08 ;
    END
  END ing_data[15]
  PIN ing_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1276.28 0.72 1276.48 ;
    END
  END ing_data[16]
  PIN ing_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1277.12 0.72 1277.32 ;
    END
  END ing_data[17]
  PIN ing_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1287.2 0.72 1287.4 ;
    END
  END ing_data[18]
  PIN ing_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1288.04 0.72 1288.24 ;
    END
  END ing_data[19]
  PIN ing_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1298.96 0.72 1299.16 ;
    END
  END ing_data[20]
  PIN ing_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1289.72 0.72 1289.92 ;
    END
  END ing_data[21]
  PIN ing_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1295.6 0.72 1295.8 ;
    END
  END ing_data[22]
  PIN ing_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1292.24 0.72 1292.44 ;
    END
  END ing_data[23]
  PIN ing_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1293.92 0.72 1294.12 ;
    END
  END ing_data[24]
  PIN ing_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1359.44 0.72 1359.64 ;
    END
  END ing_rst_n
  PIN ing_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1151.96 0.72 1152.16 ;
    END
  END ing_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT 811.1 0 811.3 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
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
    ANTENNADIFFAREA 2.0154 ;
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
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT 820.22 0 820.42 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT 877.82 0 878.02 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT 876.86 0 877.06 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT 875.9 0 876.1 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT 874.94 0 875.14 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT 873.98 0 874.18 0.72 ;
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
        RECT 814.46 0 814.66 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT 873.02 0 873.22 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT 872.06 0 872.26 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT 871.1 0 871.3 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT 870.14 0 870.34 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT 869.18 0 869.38 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT 868.22 0 868.42 0.72 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT 867.26 0 867.46 0.72 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 205.16 0 235.16 11.34 ;
        RECT 1047.4 0 1077.4 11.34 ;
        RECT 1889.64 0 1919.64 11.34 ;
        RECT 205.16 1806.84 235.16 1818.18 ;
        RECT 1047.4 1806.84 1077.4 1818.18 ;
        RECT 1889.64 1806.84 1919.64 1818.18 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 626.28 0 656.28 11.34 ;
        RECT 1468.52 0 1498.52 11.34 ;
        RECT 2310.76 0 2340.76 11.34 ;
        RECT 626.28 1806.84 656.28 1818.18 ;
        RECT 1468.52 1806.84 1498.52 1818.18 ;
        RECT 2310.76 1806.84 2340.76 1818.18 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 2545.92 1818.18 ;
    LAYER Metal2 ;
      RECT 0 0 794.09 0.93 ;
      RECT 794.71 0 795.05 0.93 ;
      RECT 795.67 0 796.01 0.93 ;
      RECT 796.63 0 810.89 0.93 ;
      RECT 811.51 0 814.25 0.93 ;
      RECT 814.87 0 820.01 0.93 ;
      RECT 820.63 0 867.05 0.93 ;
      RECT 867.67 0 868.01 0.93 ;
      RECT 868.63 0 868.97 0.93 ;
      RECT 869.59 0 869.93 0.93 ;
      RECT 870.55 0 870.89 0.93 ;
      RECT 871.51 0 871.85 0.93 ;
      RECT 872.47 0 872.81 0.93 ;
      RECT 873.43 0 873.77 0.93 ;
      RECT 874.39 0 874.73 0.93 ;
      RECT 875.35 0 875.69 0.93 ;
      RECT 876.31 0 876.65 0.93 ;
      RECT 877.27 0 877.61 0.93 ;
      RECT 878.23 0 1665.29 0.93 ;
      RECT 1665.91 0 1666.25 0.93 ;
      RECT 1666.87 0 2545.92 0.93 ;
      RECT 0 0.93 2545.92 1818.18 ;
    LAYER Metal3 ;
      RECT 0 0 0.93 1151.75 ;
      RECT 0.93 0 2544.99 1818.18 ;
      RECT 2544.99 0 2545.92 1307.57 ;
      RECT 0 1152.37 0.93 1241.63 ;
      RECT 0 1242.25 0.93 1276.07 ;
      RECT 0 1276.69 0.93 1276.91 ;
      RECT 0 1277.53 0.93 1281.11 ;
      RECT 0 1281.73 0.93 1281.95 ;
      RECT 0 1282.57 0.93 1282.79 ;
      RECT 0 1283.41 0.93 1283.63 ;
      RECT 0 1284.25 0.93 1284.47 ;
      RECT 0 1285.09 0.93 1285.31 ;
      RECT 0 1285.93 0.93 1286.15 ;
      RECT 0 1286.77 0.93 1286.99 ;
      RECT 0 1287.61 0.93 1287.83 ;
      RECT 0 1288.45 0.93 1288.67 ;
      RECT 0 1289.29 0.93 1289.51 ;
      RECT 0 1290.13 0.93 1290.35 ;
      RECT 0 1290.97 0.93 1291.19 ;
      RECT 0 1291.81 0.93 1292.03 ;
      RECT 0 1292.65 0.93 1292.87 ;
      RECT 0 1293.49 0.93 1293.71 ;
      RECT 0 1294.33 0.93 1294.55 ;
      RECT 0 1295.17 0.93 1295.39 ;
      RECT 0 1296.01 0.93 1297.91 ;
      RECT 0 1298.53 0.93 1298.75 ;
      RECT 0 1299.37 0.93 1299.59 ;
      RECT 0 1300.21 0.93 1306.31 ;
      RECT 0 1306.93 0.93 1307.15 ;
      RECT 0 1307.77 0.93 1359.23 ;
      RECT 2544.99 1308.19 2545.92 1315.13 ;
      RECT 2544.99 1315.75 2545.92 1329.41 ;
      RECT 2544.99 1330.03 2545.92 1539.41 ;
      RECT 0 1359.85 0.93 1818.18 ;
      RECT 2544.99 1540.03 2545.92 1540.25 ;
      RECT 2544.99 1540.87 2545.92 1541.09 ;
      RECT 2544.99 1541.71 2545.92 1541.93 ;
      RECT 2544.99 1542.55 2545.92 1542.77 ;
      RECT 2544.99 1543.39 2545.92 1543.61 ;
      RECT 2544.99 1544.23 2545.92 1544.45 ;
      RECT 2544.99 1545.07 2545.92 1545.29 ;
      RECT 2544.99 1545.91 2545.92 1546.13 ;
      RECT 2544.99 1546.75 2545.92 1546.97 ;
      RECT 2544.99 1547.59 2545.92 1547.81 ;
      RECT 2544.99 1548.43 2545.92 1548.65 ;
      RECT 2544.99 1549.27 2545.92 1549.49 ;
      RECT 2544.99 1550.11 2545.92 1550.33 ;
      RECT 2544.99 1550.95 2545.92 1551.17 ;
      RECT 2544.99 1551.79 2545.92 1552.01 ;
      RECT 2544.99 1552.63 2545.92 1552.85 ;
      RECT 2544.99 1553.47 2545.92 1553.69 ;
      RECT 2544.99 1554.31 2545.92 1554.53 ;
      RECT 2544.99 1555.15 2545.92 1555.37 ;
      RECT 2544.99 1555.99 2545.92 1556.21 ;
      RECT 2544.99 1556.83 2545.92 1557.05 ;
      RECT 2544.99 1557.67 2545.92 1557.89 ;
      RECT 2544.99 1558.51 2545.92 1558.73 ;
      RECT 2544.99 1559.35 2545.92 1559.57 ;
      RECT 2544.99 1560.19 2545.92 1560.41 ;
      RECT 2544.99 1561.03 2545.92 1561.25 ;
      RECT 2544.99 1561.87 2545.92 1562.09 ;
      RECT 2544.99 1562.71 2545.92 1562.93 ;
      RECT 2544.99 1563.55 2545.92 1563.77 ;
      RECT 2544.99 1564.39 2545.92 1564.61 ;
      RECT 2544.99 1565.23 2545.92 1565.45 ;
      RECT 2544.99 1566.07 2545.92 1566.29 ;
      RECT 2544.99 1566.91 2545.92 1567.13 ;
      RECT 2544.99 1567.75 2545.92 1567.97 ;
      RECT 2544.99 1568.59 2545.92 1568.81 ;
      RECT 2544.99 1569.43 2545.92 1569.65 ;
      RECT 2544.99 1570.27 2545.92 1570.49 ;
      RECT 2544.99 1571.11 2545.92 1571.33 ;
      RECT 2544.99 1571.95 2545.92 1572.17 ;
      RECT 2544.99 1572.79 2545.92 1573.01 ;
      RECT 2544.99 1573.63 2545.92 1573.85 ;
      RECT 2544.99 1574.47 2545.92 1574.69 ;
      RECT 2544.99 1575.31 2545.92 1818.18 ;
    LAYER Metal4 ;
      RECT 0 0 2545.92 1818.18 ;
    LAYER Metal5 ;
      RECT 0 0 2545.92 1818.18 ;
    LAYER TopMetal1 ;
      RECT 0 0 205.16 1818.18 ;
      RECT 235.16 0 626.28 1818.18 ;
      RECT 656.28 0 1047.4 1818.18 ;
      RECT 1077.4 0 1468.52 1818.18 ;
      RECT 1498.52 0 1889.64 1818.18 ;
      RECT 1919.64 0 2310.76 1818.18 ;
      RECT 2340.76 0 2545.92 1818.18 ;
      RECT 205.16 11.34 235.16 1806.84 ;
      RECT 626.28 11.34 656.28 1806.84 ;
      RECT 1047.4 11.34 1077.4 1806.84 ;
      RECT 1468.52 11.34 1498.52 1806.84 ;
      RECT 1889.64 11.34 1919.64 1806.84 ;
      RECT 2310.76 11.34 2340.76 1806.84 ;
  END
END demod

END LIBRARY
