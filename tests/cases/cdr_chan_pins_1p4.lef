# Outline and pins of release 1.4's partition abstract (commit 765848b), written by scripts/compare_abstracts.py --dump
MACRO cdr_chan
  CLASS BLOCK ;
  SIZE 1110 BY 1110 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 13.9 3.56 16.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 73.9 3.56 76.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 133.9 3.56 136.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 193.9 3.56 196.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 253.9 3.56 256.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 313.9 3.56 316.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 373.9 3.56 376.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 433.9 3.56 436.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 493.9 3.56 496.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 553.9 3.56 556.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 613.9 3.56 616.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 673.9 3.56 676.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 733.9 3.56 736.1 1104.39 ;
      LAYER TopMetal1 ;
        RECT 793.9 3.56 796.1 1104.39 ;
      LAYER TopMetal1 ;
        RECT 853.9 3.56 856.1 1104.39 ;
      LAYER TopMetal1 ;
        RECT 913.9 3.56 916.1 1104.39 ;
      LAYER TopMetal1 ;
        RECT 973.9 3.56 976.1 1104.39 ;
      LAYER TopMetal1 ;
        RECT 1033.9 3.56 1036.1 1104.39 ;
      LAYER TopMetal1 ;
        RECT 1093.9 3.56 1096.1 1104.39 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 43.9 3.56 46.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 103.9 3.56 106.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 163.9 3.56 166.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 223.9 3.56 226.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 283.9 3.56 286.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 343.9 3.56 346.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 403.9 3.56 406.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 463.9 3.56 466.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 523.9 3.56 526.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 583.9 3.56 586.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 643.9 3.56 646.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 703.9 3.15 706.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 763.9 3.15 766.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 823.9 3.15 826.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 883.9 3.15 886.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 943.9 3.15 946.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 1003.9 3.15 1006.1 1103.98 ;
      LAYER TopMetal1 ;
        RECT 1063.9 3.15 1066.1 1103.98 ;
    END
  END VSS
  PIN cmp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 827.9 0 828.1 0.72 ;
    END
  END cmp_data[0]
  PIN cmp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 856.7 0 856.9 0.72 ;
    END
  END cmp_data[10]
  PIN cmp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 858.62 0 858.82 0.72 ;
    END
  END cmp_data[11]
  PIN cmp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 869.18 0 869.38 0.72 ;
    END
  END cmp_data[12]
  PIN cmp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 885.5 0 885.7 0.72 ;
    END
  END cmp_data[13]
  PIN cmp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 880.7 0 880.9 0.72 ;
    END
  END cmp_data[14]
  PIN cmp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 873.98 0 874.18 0.72 ;
    END
  END cmp_data[15]
  PIN cmp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 868.22 0 868.42 0.72 ;
    END
  END cmp_data[16]
  PIN cmp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 872.06 0 872.26 0.72 ;
    END
  END cmp_data[17]
  PIN cmp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 882.62 0 882.82 0.72 ;
    END
  END cmp_data[18]
  PIN cmp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 893.18 0 893.38 0.72 ;
    END
  END cmp_data[19]
  PIN cmp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 826.94 0 827.14 0.72 ;
    END
  END cmp_data[1]
  PIN cmp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 896.06 0 896.26 0.72 ;
    END
  END cmp_data[20]
  PIN cmp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 907.58 0 907.78 0.72 ;
    END
  END cmp_data[21]
  PIN cmp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 901.82 0 902.02 0.72 ;
    END
  END cmp_data[22]
  PIN cmp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 890.3 0 890.5 0.72 ;
    END
  END cmp_data[23]
  PIN cmp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 876.86 0 877.06 0.72 ;
    END
  END cmp_data[24]
  PIN cmp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 866.3 0 866.5 0.72 ;
    END
  END cmp_data[25]
  PIN cmp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 844.22 0 844.42 0.72 ;
    END
  END cmp_data[26]
  PIN cmp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 852.86 0 853.06 0.72 ;
    END
  END cmp_data[27]
  PIN cmp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 853.82 0 854.02 0.72 ;
    END
  END cmp_data[28]
  PIN cmp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 853.82 0 854.02 0.72 ;
    END
  END cmp_data[29]
  PIN cmp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 826.94 0 827.14 0.72 ;
    END
  END cmp_data[2]
  PIN cmp_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 845.18 0 845.38 0.72 ;
    END
  END cmp_data[30]
  PIN cmp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 832.7 0 832.9 0.72 ;
    END
  END cmp_data[31]
  PIN cmp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 825.98 0 826.18 0.72 ;
    END
  END cmp_data[3]
  PIN cmp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 825.98 0 826.18 0.72 ;
    END
  END cmp_data[4]
  PIN cmp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 830.78 0 830.98 0.72 ;
    END
  END cmp_data[5]
  PIN cmp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 834.62 0 834.82 0.72 ;
    END
  END cmp_data[6]
  PIN cmp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 839.42 0 839.62 0.72 ;
    END
  END cmp_data[7]
  PIN cmp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 856.7 0 856.9 0.72 ;
    END
  END cmp_data[8]
  PIN cmp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 860.54 0 860.74 0.72 ;
    END
  END cmp_data[9]
  PIN cmp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 867.26 0 867.46 0.72 ;
    END
  END cmp_valid
  PIN fail_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 951.74 1109.28 951.94 1110 ;
    END
  END fail_data[0]
  PIN fail_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 913.34 1109.28 913.54 1110 ;
    END
  END fail_data[10]
  PIN fail_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 913.34 1109.28 913.54 1110 ;
    END
  END fail_data[11]
  PIN fail_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 914.3 1109.28 914.5 1110 ;
    END
  END fail_data[12]
  PIN fail_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 914.3 1109.28 914.5 1110 ;
    END
  END fail_data[13]
  PIN fail_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 915.26 1109.28 915.46 1110 ;
    END
  END fail_data[14]
  PIN fail_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 915.26 1109.28 915.46 1110 ;
    END
  END fail_data[15]
  PIN fail_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 916.22 1109.28 916.42 1110 ;
    END
  END fail_data[16]
  PIN fail_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 916.22 1109.28 916.42 1110 ;
    END
  END fail_data[17]
  PIN fail_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 917.18 1109.28 917.38 1110 ;
    END
  END fail_data[18]
  PIN fail_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 917.18 1109.28 917.38 1110 ;
    END
  END fail_data[19]
  PIN fail_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 964.22 1109.28 964.42 1110 ;
    END
  END fail_data[1]
  PIN fail_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 918.14 1109.28 918.34 1110 ;
    END
  END fail_data[20]
  PIN fail_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 918.14 1109.28 918.34 1110 ;
    END
  END fail_data[21]
  PIN fail_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 919.1 1109.28 919.3 1110 ;
    END
  END fail_data[22]
  PIN fail_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 919.1 1109.28 919.3 1110 ;
    END
  END fail_data[23]
  PIN fail_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 920.06 1109.28 920.26 1110 ;
    END
  END fail_data[24]
  PIN fail_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 920.06 1109.28 920.26 1110 ;
    END
  END fail_data[25]
  PIN fail_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 921.02 1109.28 921.22 1110 ;
    END
  END fail_data[26]
  PIN fail_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 921.02 1109.28 921.22 1110 ;
    END
  END fail_data[27]
  PIN fail_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 921.98 1109.28 922.18 1110 ;
    END
  END fail_data[28]
  PIN fail_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 921.98 1109.28 922.18 1110 ;
    END
  END fail_data[29]
  PIN fail_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 954.62 1109.28 954.82 1110 ;
    END
  END fail_data[2]
  PIN fail_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 922.94 1109.28 923.14 1110 ;
    END
  END fail_data[30]
  PIN fail_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 922.94 1109.28 923.14 1110 ;
    END
  END fail_data[31]
  PIN fail_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 923.9 1109.28 924.1 1110 ;
    END
  END fail_data[32]
  PIN fail_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 923.9 1109.28 924.1 1110 ;
    END
  END fail_data[33]
  PIN fail_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 924.86 1109.28 925.06 1110 ;
    END
  END fail_data[34]
  PIN fail_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 924.86 1109.28 925.06 1110 ;
    END
  END fail_data[35]
  PIN fail_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 925.82 1109.28 926.02 1110 ;
    END
  END fail_data[36]
  PIN fail_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 925.82 1109.28 926.02 1110 ;
    END
  END fail_data[37]
  PIN fail_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 926.78 1109.28 926.98 1110 ;
    END
  END fail_data[38]
  PIN fail_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 926.78 1109.28 926.98 1110 ;
    END
  END fail_data[39]
  PIN fail_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 965.18 1109.28 965.38 1110 ;
    END
  END fail_data[3]
  PIN fail_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 950.78 1109.28 950.98 1110 ;
    END
  END fail_data[40]
  PIN fail_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 956.54 1109.28 956.74 1110 ;
    END
  END fail_data[41]
  PIN fail_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 965.18 1109.28 965.38 1110 ;
    END
  END fail_data[42]
  PIN fail_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 968.06 1109.28 968.26 1110 ;
    END
  END fail_data[43]
  PIN fail_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 969.98 1109.28 970.18 1110 ;
    END
  END fail_data[44]
  PIN fail_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 977.66 1109.28 977.86 1110 ;
    END
  END fail_data[45]
  PIN fail_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 985.34 1109.28 985.54 1110 ;
    END
  END fail_data[46]
  PIN fail_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 985.34 1109.28 985.54 1110 ;
    END
  END fail_data[47]
  PIN fail_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 980.54 1109.28 980.74 1110 ;
    END
  END fail_data[48]
  PIN fail_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 979.58 1109.28 979.78 1110 ;
    END
  END fail_data[49]
  PIN fail_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 927.74 1109.28 927.94 1110 ;
    END
  END fail_data[4]
  PIN fail_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 984.38 1109.28 984.58 1110 ;
    END
  END fail_data[50]
  PIN fail_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 982.46 1109.28 982.66 1110 ;
    END
  END fail_data[51]
  PIN fail_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 993.02 1109.28 993.22 1110 ;
    END
  END fail_data[52]
  PIN fail_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 993.02 1109.28 993.22 1110 ;
    END
  END fail_data[53]
  PIN fail_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 961.34 1109.28 961.54 1110 ;
    END
  END fail_data[54]
  PIN fail_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 988.22 1109.28 988.42 1110 ;
    END
  END fail_data[55]
  PIN fail_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 927.74 1109.28 927.94 1110 ;
    END
  END fail_data[56]
  PIN fail_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 928.7 1109.28 928.9 1110 ;
    END
  END fail_data[57]
  PIN fail_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 928.7 1109.28 928.9 1110 ;
    END
  END fail_data[58]
  PIN fail_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 929.66 1109.28 929.86 1110 ;
    END
  END fail_data[59]
  PIN fail_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 929.66 1109.28 929.86 1110 ;
    END
  END fail_data[5]
  PIN fail_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 930.62 1109.28 930.82 1110 ;
    END
  END fail_data[60]
  PIN fail_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 930.62 1109.28 930.82 1110 ;
    END
  END fail_data[61]
  PIN fail_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 931.58 1109.28 931.78 1110 ;
    END
  END fail_data[62]
  PIN fail_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 931.58 1109.28 931.78 1110 ;
    END
  END fail_data[63]
  PIN fail_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 932.54 1109.28 932.74 1110 ;
    END
  END fail_data[64]
  PIN fail_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 932.54 1109.28 932.74 1110 ;
    END
  END fail_data[65]
  PIN fail_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 933.5 1109.28 933.7 1110 ;
    END
  END fail_data[66]
  PIN fail_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 933.5 1109.28 933.7 1110 ;
    END
  END fail_data[67]
  PIN fail_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 934.46 1109.28 934.66 1110 ;
    END
  END fail_data[68]
  PIN fail_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 934.46 1109.28 934.66 1110 ;
    END
  END fail_data[69]
  PIN fail_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 935.42 1109.28 935.62 1110 ;
    END
  END fail_data[6]
  PIN fail_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 935.42 1109.28 935.62 1110 ;
    END
  END fail_data[70]
  PIN fail_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 936.38 1109.28 936.58 1110 ;
    END
  END fail_data[71]
  PIN fail_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 936.38 1109.28 936.58 1110 ;
    END
  END fail_data[7]
  PIN fail_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 937.34 1109.28 937.54 1110 ;
    END
  END fail_data[8]
  PIN fail_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 937.34 1109.28 937.54 1110 ;
    END
  END fail_data[9]
  PIN fail_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 938.3 1109.28 938.5 1110 ;
    END
  END fail_ready
  PIN fail_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 938.3 1109.28 938.5 1110 ;
    END
  END fail_valid
  PIN feed_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 830.78 1109.28 830.98 1110 ;
    END
  END feed_data[0]
  PIN feed_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 830.78 1109.28 830.98 1110 ;
    END
  END feed_data[10]
  PIN feed_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 831.74 1109.28 831.94 1110 ;
    END
  END feed_data[11]
  PIN feed_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 831.74 1109.28 831.94 1110 ;
    END
  END feed_data[12]
  PIN feed_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 832.7 1109.28 832.9 1110 ;
    END
  END feed_data[13]
  PIN feed_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 832.7 1109.28 832.9 1110 ;
    END
  END feed_data[14]
  PIN feed_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 833.66 1109.28 833.86 1110 ;
    END
  END feed_data[15]
  PIN feed_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 833.66 1109.28 833.86 1110 ;
    END
  END feed_data[16]
  PIN feed_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 834.62 1109.28 834.82 1110 ;
    END
  END feed_data[17]
  PIN feed_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 834.62 1109.28 834.82 1110 ;
    END
  END feed_data[18]
  PIN feed_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 835.58 1109.28 835.78 1110 ;
    END
  END feed_data[19]
  PIN feed_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 835.58 1109.28 835.78 1110 ;
    END
  END feed_data[1]
  PIN feed_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 836.54 1109.28 836.74 1110 ;
    END
  END feed_data[20]
  PIN feed_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 836.54 1109.28 836.74 1110 ;
    END
  END feed_data[21]
  PIN feed_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 837.5 1109.28 837.7 1110 ;
    END
  END feed_data[22]
  PIN feed_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 837.5 1109.28 837.7 1110 ;
    END
  END feed_data[23]
  PIN feed_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 838.46 1109.28 838.66 1110 ;
    END
  END feed_data[24]
  PIN feed_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 838.46 1109.28 838.66 1110 ;
    END
  END feed_data[25]
  PIN feed_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 839.42 1109.28 839.62 1110 ;
    END
  END feed_data[26]
  PIN feed_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 839.42 1109.28 839.62 1110 ;
    END
  END feed_data[27]
  PIN feed_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 840.38 1109.28 840.58 1110 ;
    END
  END feed_data[28]
  PIN feed_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 840.38 1109.28 840.58 1110 ;
    END
  END feed_data[29]
  PIN feed_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 841.34 1109.28 841.54 1110 ;
    END
  END feed_data[2]
  PIN feed_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 841.34 1109.28 841.54 1110 ;
    END
  END feed_data[30]
  PIN feed_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 842.3 1109.28 842.5 1110 ;
    END
  END feed_data[31]
  PIN feed_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 842.3 1109.28 842.5 1110 ;
    END
  END feed_data[32]
  PIN feed_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 843.26 1109.28 843.46 1110 ;
    END
  END feed_data[33]
  PIN feed_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 843.26 1109.28 843.46 1110 ;
    END
  END feed_data[34]
  PIN feed_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 844.22 1109.28 844.42 1110 ;
    END
  END feed_data[35]
  PIN feed_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 844.22 1109.28 844.42 1110 ;
    END
  END feed_data[36]
  PIN feed_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 845.18 1109.28 845.38 1110 ;
    END
  END feed_data[37]
  PIN feed_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 845.18 1109.28 845.38 1110 ;
    END
  END feed_data[38]
  PIN feed_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 846.14 1109.28 846.34 1110 ;
    END
  END feed_data[39]
  PIN feed_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 846.14 1109.28 846.34 1110 ;
    END
  END feed_data[3]
  PIN feed_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 847.1 1109.28 847.3 1110 ;
    END
  END feed_data[40]
  PIN feed_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 847.1 1109.28 847.3 1110 ;
    END
  END feed_data[41]
  PIN feed_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 848.06 1109.28 848.26 1110 ;
    END
  END feed_data[42]
  PIN feed_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 848.06 1109.28 848.26 1110 ;
    END
  END feed_data[43]
  PIN feed_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 849.02 1109.28 849.22 1110 ;
    END
  END feed_data[44]
  PIN feed_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 849.02 1109.28 849.22 1110 ;
    END
  END feed_data[45]
  PIN feed_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 849.98 1109.28 850.18 1110 ;
    END
  END feed_data[46]
  PIN feed_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 849.98 1109.28 850.18 1110 ;
    END
  END feed_data[47]
  PIN feed_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 850.94 1109.28 851.14 1110 ;
    END
  END feed_data[48]
  PIN feed_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 850.94 1109.28 851.14 1110 ;
    END
  END feed_data[49]
  PIN feed_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 851.9 1109.28 852.1 1110 ;
    END
  END feed_data[4]
  PIN feed_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 851.9 1109.28 852.1 1110 ;
    END
  END feed_data[50]
  PIN feed_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 852.86 1109.28 853.06 1110 ;
    END
  END feed_data[51]
  PIN feed_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 852.86 1109.28 853.06 1110 ;
    END
  END feed_data[52]
  PIN feed_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 853.82 1109.28 854.02 1110 ;
    END
  END feed_data[53]
  PIN feed_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 853.82 1109.28 854.02 1110 ;
    END
  END feed_data[54]
  PIN feed_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 854.78 1109.28 854.98 1110 ;
    END
  END feed_data[55]
  PIN feed_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 854.78 1109.28 854.98 1110 ;
    END
  END feed_data[56]
  PIN feed_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 855.74 1109.28 855.94 1110 ;
    END
  END feed_data[57]
  PIN feed_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 855.74 1109.28 855.94 1110 ;
    END
  END feed_data[58]
  PIN feed_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 856.7 1109.28 856.9 1110 ;
    END
  END feed_data[59]
  PIN feed_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 856.7 1109.28 856.9 1110 ;
    END
  END feed_data[5]
  PIN feed_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 857.66 1109.28 857.86 1110 ;
    END
  END feed_data[60]
  PIN feed_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 857.66 1109.28 857.86 1110 ;
    END
  END feed_data[61]
  PIN feed_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 858.62 1109.28 858.82 1110 ;
    END
  END feed_data[62]
  PIN feed_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 858.62 1109.28 858.82 1110 ;
    END
  END feed_data[63]
  PIN feed_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 859.58 1109.28 859.78 1110 ;
    END
  END feed_data[6]
  PIN feed_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 859.58 1109.28 859.78 1110 ;
    END
  END feed_data[7]
  PIN feed_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 860.54 1109.28 860.74 1110 ;
    END
  END feed_data[8]
  PIN feed_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 860.54 1109.28 860.74 1110 ;
    END
  END feed_data[9]
  PIN feed_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 872.06 1109.28 872.26 1110 ;
    END
  END feed_ready
  PIN feed_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 861.5 1109.28 861.7 1110 ;
    END
  END feed_valid
  PIN flag_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 956.54 1109.28 956.74 1110 ;
    END
  END flag_fail
  PIN flag_lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 947.9 1109.28 948.1 1110 ;
    END
  END flag_lock
  PIN flag_pass
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 957.5 1109.28 957.7 1110 ;
    END
  END flag_pass
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 912.38 1109.28 912.58 1110 ;
    END
  END hclk
  PIN hrst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 912.38 1109.28 912.58 1110 ;
    END
  END hrst_n
  PIN lclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 907.58 1109.28 907.78 1110 ;
    END
  END lclk
  PIN lrst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 906.62 1109.28 906.82 1110 ;
    END
  END lrst_n
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1001.66 1109.28 1001.86 1110 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1001.66 1109.28 1001.86 1110 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1002.62 1109.28 1002.82 1110 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1002.62 1109.28 1002.82 1110 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1020.86 1109.28 1021.06 1110 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1021.82 1109.28 1022.02 1110 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1039.1 1109.28 1039.3 1110 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1040.06 1109.28 1040.26 1110 ;
    END
  END reg_addr[7]
  PIN reg_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1023.74 1109.28 1023.94 1110 ;
    END
  END reg_error
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1003.58 1109.28 1003.78 1110 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1003.58 1109.28 1003.78 1110 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1004.54 1109.28 1004.74 1110 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1004.54 1109.28 1004.74 1110 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1005.5 1109.28 1005.7 1110 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1005.5 1109.28 1005.7 1110 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1006.46 1109.28 1006.66 1110 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1019.9 1109.28 1020.1 1110 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1019.9 1109.28 1020.1 1110 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1020.86 1109.28 1021.06 1110 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1044.86 1109.28 1045.06 1110 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1024.7 1109.28 1024.9 1110 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1032.38 1109.28 1032.58 1110 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1039.1 1109.28 1039.3 1110 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1041.98 1109.28 1042.18 1110 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1046.78 1109.28 1046.98 1110 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1073.66 1109.28 1073.86 1110 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1073.66 1109.28 1073.86 1110 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1086.14 1109.28 1086.34 1110 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1087.1 1109.28 1087.3 1110 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1087.1 1109.28 1087.3 1110 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1086.14 1109.28 1086.34 1110 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1006.46 1109.28 1006.66 1110 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1085.18 1109.28 1085.38 1110 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1085.18 1109.28 1085.38 1110 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1007.42 1109.28 1007.62 1110 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1028.54 1109.28 1028.74 1110 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1031.42 1109.28 1031.62 1110 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1007.42 1109.28 1007.62 1110 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1008.38 1109.28 1008.58 1110 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1008.38 1109.28 1008.58 1110 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1021.82 1109.28 1022.02 1110 ;
    END
  END reg_rdata[9]
  PIN reg_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1026.62 1109.28 1026.82 1110 ;
    END
  END reg_ready
  PIN reg_sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1009.34 1109.28 1009.54 1110 ;
    END
  END reg_sel
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1009.34 1109.28 1009.54 1110 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1010.3 1109.28 1010.5 1110 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1010.3 1109.28 1010.5 1110 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1011.26 1109.28 1011.46 1110 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1011.26 1109.28 1011.46 1110 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1012.22 1109.28 1012.42 1110 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1012.22 1109.28 1012.42 1110 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1013.18 1109.28 1013.38 1110 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1013.18 1109.28 1013.38 1110 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1014.14 1109.28 1014.34 1110 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1014.14 1109.28 1014.34 1110 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1015.1 1109.28 1015.3 1110 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1030.46 1109.28 1030.66 1110 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1022.78 1109.28 1022.98 1110 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1017.98 1109.28 1018.18 1110 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1030.46 1109.28 1030.66 1110 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1055.42 1109.28 1055.62 1110 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1043.9 1109.28 1044.1 1110 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1046.78 1109.28 1046.98 1110 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1054.46 1109.28 1054.66 1110 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1045.82 1109.28 1046.02 1110 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1055.42 1109.28 1055.62 1110 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1015.1 1109.28 1015.3 1110 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1049.66 1109.28 1049.86 1110 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1053.5 1109.28 1053.7 1110 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1016.06 1109.28 1016.26 1110 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1016.06 1109.28 1016.26 1110 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1017.02 1109.28 1017.22 1110 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1017.02 1109.28 1017.22 1110 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1017.98 1109.28 1018.18 1110 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1018.94 1109.28 1019.14 1110 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1018.94 1109.28 1019.14 1110 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1022.78 1109.28 1022.98 1110 ;
    END
  END reg_write
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1092.86 1109.28 1093.06 1110 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1092.86 1109.28 1093.06 1110 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1091.9 1109.28 1092.1 1110 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1091.9 1109.28 1092.1 1110 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1090.94 1109.28 1091.14 1110 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1089.02 1109.28 1089.22 1110 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1089.02 1109.28 1089.22 1110 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1089.98 1109.28 1090.18 1110 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1090.94 1109.28 1091.14 1110 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1089.98 1109.28 1090.18 1110 ;
    END
  END test_mode
  PIN wclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 907.58 1109.28 907.78 1110 ;
    END
  END wclk
  PIN wrst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 906.62 1109.28 906.82 1110 ;
    END
  END wrst_n
END cdr_chan
