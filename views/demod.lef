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
    ANTENNAGATEAREA 0.4836 ;
    PORT
      LAYER Metal2 ;
        RECT 1813.82 0 1814.02 0.72 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT 1812.86 0 1813.06 0.72 ;
    END
  END core_rst_n
  PIN dec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1775.24 2840.16 1775.44 ;
    END
  END dec_data[0]
  PIN dec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1767.68 2840.16 1767.88 ;
    END
  END dec_data[1]
  PIN dec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1791.2 2840.16 1791.4 ;
    END
  END dec_data[2]
  PIN dec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1788.68 2840.16 1788.88 ;
    END
  END dec_data[3]
  PIN dec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1762.64 2840.16 1762.84 ;
    END
  END dec_data[4]
  PIN dec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1765.16 2840.16 1765.36 ;
    END
  END dec_data[5]
  PIN dec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1769.36 2840.16 1769.56 ;
    END
  END dec_data[6]
  PIN dec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1781.96 2840.16 1782.16 ;
    END
  END dec_data[7]
  PIN dec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1780.28 2840.16 1780.48 ;
    END
  END dec_data[8]
  PIN dec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1782.8 2840.16 1783 ;
    END
  END dec_data[9]
  PIN dec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1760.12 2840.16 1760.32 ;
    END
  END dec_data[10]
  PIN dec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1766 2840.16 1766.2 ;
    END
  END dec_data[11]
  PIN dec_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1770.2 2840.16 1770.4 ;
    END
  END dec_data[12]
  PIN dec_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1772.72 2840.16 1772.92 ;
    END
  END dec_data[13]
  PIN dec_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1760.96 2840.16 1761.16 ;
    END
  END dec_data[14]
  PIN dec_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1773.56 2840.16 1773.76 ;
    END
  END dec_data[15]
  PIN dec_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1792.88 2840.16 1793.08 ;
    END
  END dec_data[16]
  PIN dec_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1783.64 2840.16 1783.84 ;
    END
  END dec_data[17]
  PIN dec_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1764.32 2840.16 1764.52 ;
    END
  END dec_data[18]
  PIN dec_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1787.84 2840.16 1788.04 ;
    END
  END dec_data[19]
  PIN dec_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1789.52 2840.16 1789.72 ;
    END
  END dec_data[20]
  PIN dec_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1761.8 2840.16 1762 ;
    END
  END dec_data[21]
  PIN dec_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1777.76 2840.16 1777.96 ;
    END
  END dec_data[22]
  PIN dec_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1786.16 2840.16 1786.36 ;
    END
  END dec_data[23]
  PIN dec_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1763.48 2840.16 1763.68 ;
    END
  END dec_data[24]
  PIN dec_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1792.04 2840.16 1792.24 ;
    END
  END dec_data[25]
  PIN dec_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1790.36 2840.16 1790.56 ;
    END
  END dec_data[26]
  PIN dec_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1774.4 2840.16 1774.6 ;
    END
  END dec_data[27]
  PIN dec_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1768.52 2840.16 1768.72 ;
    END
  END dec_data[28]
  PIN dec_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1776.92 2840.16 1777.12 ;
    END
  END dec_data[29]
  PIN dec_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1779.44 2840.16 1779.64 ;
    END
  END dec_data[30]
  PIN dec_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1785.32 2840.16 1785.52 ;
    END
  END dec_data[31]
  PIN dec_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1766.84 2840.16 1767.04 ;
    END
  END dec_data[32]
  PIN dec_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1776.08 2840.16 1776.28 ;
    END
  END dec_data[33]
  PIN dec_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1778.6 2840.16 1778.8 ;
    END
  END dec_data[34]
  PIN dec_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1794.56 2840.16 1794.76 ;
    END
  END dec_data[35]
  PIN dec_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1759.28 2840.16 1759.48 ;
    END
  END dec_data[36]
  PIN dec_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1787 2840.16 1787.2 ;
    END
  END dec_data[37]
  PIN dec_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1771.88 2840.16 1772.08 ;
    END
  END dec_data[38]
  PIN dec_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1771.04 2840.16 1771.24 ;
    END
  END dec_data[39]
  PIN dec_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1793.72 2840.16 1793.92 ;
    END
  END dec_data[40]
  PIN dec_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1781.12 2840.16 1781.32 ;
    END
  END dec_data[41]
  PIN dec_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1784.48 2840.16 1784.68 ;
    END
  END dec_data[42]
  PIN dec_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1549.28 2840.16 1549.48 ;
    END
  END dec_data[43]
  PIN dec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1535 2840.16 1535.2 ;
    END
  END dec_ready
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT 2839.44 1527.44 2840.16 1527.64 ;
    END
  END dec_valid
  PIN ing_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.4836 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1393.04 0.72 1393.24 ;
    END
  END ing_clk
  PIN ing_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1433.36 0.72 1433.56 ;
    END
  END ing_data[0]
  PIN ing_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1432.52 0.72 1432.72 ;
    END
  END ing_data[1]
  PIN ing_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1449.32 0.72 1449.52 ;
    END
  END ing_data[2]
  PIN ing_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1441.76 0.72 1441.96 ;
    END
  END ing_data[3]
  PIN ing_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1457.72 0.72 1457.92 ;
    END
  END ing_data[4]
  PIN ing_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1451 0.72 1451.2 ;
    END
  END ing_data[5]
  PIN ing_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1458.56 0.72 1458.76 ;
    END
  END ing_data[6]
  PIN ing_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1444.28 0.72 1444.48 ;
    END
  END ing_data[7]
  PIN ing_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1442.6 0.72 1442.8 ;
    END
  END ing_data[8]
  PIN ing_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1445.96 0.72 1446.16 ;
    END
  END ing_data[9]
  PIN ing_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1436.72 0.72 1436.92 ;
    END
  END ing_data[10]
  PIN ing_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1437.56 0.72 1437.76 ;
    END
  END ing_data[11]
  PIN ing_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1435.04 0.72 1435.24 ;
    END
  END ing_data[12]
  PIN ing_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1435.88 0.72 1436.08 ;
    END
  END ing_data[13]
  PIN ing_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1434.2 0.72 1434.4 ;
    END
  END ing_data[14]
  PIN ing_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1440.08 0.72 1440.28 ;
    END
  END ing_data[15]
  PIN ing_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1427.48 0.72 1427.68 ;
    END
  END ing_data[16]
  PIN ing_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1428.32 0.72 1428.52 ;
    END
  END ing_data[17]
  PIN ing_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1438.4 0.72 1438.6 ;
    END
  END ing_data[18]
  PIN ing_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1439.24 0.72 1439.44 ;
    END
  END ing_data[19]
  PIN ing_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1450.16 0.72 1450.36 ;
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
        RECT 0 1440.92 0.72 1441.12 ;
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
        RECT 0 1446.8 0.72 1447 ;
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
        RECT 0 1443.44 0.72 1443.64 ;
    END
  END ing_data[23]
  PIN ing_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1445.12 0.72 1445.32 ;
    END
  END ing_data[24]
  PIN ing_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1510.64 0.72 1510.84 ;
    END
  END ing_rst_n
  PIN ing_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT 0 1303.16 0.72 1303.36 ;
    END
  END ing_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.4508 ;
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
        RECT 873.02 0 873.22 0.72 ;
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
    ANTENNAGATEAREA 0.1807 ;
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
    ANTENNADIFFAREA 2.0154 ;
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
        RECT 855.74 0 855.94 0.72 ;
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
      RECT 846.55 0 855.53 0.93 ;
      RECT 856.15 0 872.81 0.93 ;
      RECT 873.43 0 1015.85 0.93 ;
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
      RECT 0 0 0.93 1302.95 ;
      RECT 0.93 0 2839.23 2037.42 ;
      RECT 2839.23 0 2840.16 1527.23 ;
      RECT 0 1303.57 0.93 1392.83 ;
      RECT 0 1393.45 0.93 1427.27 ;
      RECT 0 1427.89 0.93 1428.11 ;
      RECT 0 1428.73 0.93 1432.31 ;
      RECT 0 1432.93 0.93 1433.15 ;
      RECT 0 1433.77 0.93 1433.99 ;
      RECT 0 1434.61 0.93 1434.83 ;
      RECT 0 1435.45 0.93 1435.67 ;
      RECT 0 1436.29 0.93 1436.51 ;
      RECT 0 1437.13 0.93 1437.35 ;
      RECT 0 1437.97 0.93 1438.19 ;
      RECT 0 1438.81 0.93 1439.03 ;
      RECT 0 1439.65 0.93 1439.87 ;
      RECT 0 1440.49 0.93 1440.71 ;
      RECT 0 1441.33 0.93 1441.55 ;
      RECT 0 1442.17 0.93 1442.39 ;
      RECT 0 1443.01 0.93 1443.23 ;
      RECT 0 1443.85 0.93 1444.07 ;
      RECT 0 1444.69 0.93 1444.91 ;
      RECT 0 1445.53 0.93 1445.75 ;
      RECT 0 1446.37 0.93 1446.59 ;
      RECT 0 1447.21 0.93 1449.11 ;
      RECT 0 1449.73 0.93 1449.95 ;
      RECT 0 1450.57 0.93 1450.79 ;
      RECT 0 1451.41 0.93 1457.51 ;
      RECT 0 1458.13 0.93 1458.35 ;
      RECT 0 1458.97 0.93 1510.43 ;
      RECT 0 1511.05 0.93 2037.42 ;
      RECT 2839.23 1527.85 2840.16 1534.79 ;
      RECT 2839.23 1535.41 2840.16 1549.07 ;
      RECT 2839.23 1549.69 2840.16 1759.07 ;
      RECT 2839.23 1759.69 2840.16 1759.91 ;
      RECT 2839.23 1760.53 2840.16 1760.75 ;
      RECT 2839.23 1761.37 2840.16 1761.59 ;
      RECT 2839.23 1762.21 2840.16 1762.43 ;
      RECT 2839.23 1763.05 2840.16 1763.27 ;
      RECT 2839.23 1763.89 2840.16 1764.11 ;
      RECT 2839.23 1764.73 2840.16 1764.95 ;
      RECT 2839.23 1765.57 2840.16 1765.79 ;
      RECT 2839.23 1766.41 2840.16 1766.63 ;
      RECT 2839.23 1767.25 2840.16 1767.47 ;
      RECT 2839.23 1768.09 2840.16 1768.31 ;
      RECT 2839.23 1768.93 2840.16 1769.15 ;
      RECT 2839.23 1769.77 2840.16 1769.99 ;
      RECT 2839.23 1770.61 2840.16 1770.83 ;
      RECT 2839.23 1771.45 2840.16 1771.67 ;
      RECT 2839.23 1772.29 2840.16 1772.51 ;
      RECT 2839.23 1773.13 2840.16 1773.35 ;
      RECT 2839.23 1773.97 2840.16 1774.19 ;
      RECT 2839.23 1774.81 2840.16 1775.03 ;
      RECT 2839.23 1775.65 2840.16 1775.87 ;
      RECT 2839.23 1776.49 2840.16 1776.71 ;
      RECT 2839.23 1777.33 2840.16 1777.55 ;
      RECT 2839.23 1778.17 2840.16 1778.39 ;
      RECT 2839.23 1779.01 2840.16 1779.23 ;
      RECT 2839.23 1779.85 2840.16 1780.07 ;
      RECT 2839.23 1780.69 2840.16 1780.91 ;
      RECT 2839.23 1781.53 2840.16 1781.75 ;
      RECT 2839.23 1782.37 2840.16 1782.59 ;
      RECT 2839.23 1783.21 2840.16 1783.43 ;
      RECT 2839.23 1784.05 2840.16 1784.27 ;
      RECT 2839.23 1784.89 2840.16 1785.11 ;
      RECT 2839.23 1785.73 2840.16 1785.95 ;
      RECT 2839.23 1786.57 2840.16 1786.79 ;
      RECT 2839.23 1787.41 2840.16 1787.63 ;
      RECT 2839.23 1788.25 2840.16 1788.47 ;
      RECT 2839.23 1789.09 2840.16 1789.31 ;
      RECT 2839.23 1789.93 2840.16 1790.15 ;
      RECT 2839.23 1790.77 2840.16 1790.99 ;
      RECT 2839.23 1791.61 2840.16 1791.83 ;
      RECT 2839.23 1792.45 2840.16 1792.67 ;
      RECT 2839.23 1793.29 2840.16 1793.51 ;
      RECT 2839.23 1794.13 2840.16 1794.35 ;
      RECT 2839.23 1794.97 2840.16 2037.42 ;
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
