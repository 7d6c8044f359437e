# ------------------------------------------------------------------
# bolsena_dcr.power.toml : grid feed points at both met5 strap ends
# ------------------------------------------------------------------

[power]
sources.VPWR = [
    ["met5", 10.920, 38.080],
    ["met5", 2787.720, 38.080],
    ["met5", 10.920, 65.280],
    ["met5", 2787.720, 65.280],
    ["met5", 10.920, 92.480],
    ["met5", 2787.720, 92.480],
    ["met5", 10.920, 119.680],
    ["met5", 2787.720, 119.680],
    ["met5", 10.920, 146.880],
    ["met5", 2787.720, 146.880],
    ["met5", 10.920, 174.080],
    ["met5", 2787.720, 174.080],
    ["met5", 10.920, 201.280],
    ["met5", 2787.720, 201.280],
    ["met5", 10.920, 228.480],
    ["met5", 2787.720, 228.480],
    ["met5", 10.920, 255.680],
    ["met5", 2787.720, 255.680],
    ["met5", 10.920, 282.880],
    ["met5", 2787.720, 282.880],
    ["met5", 10.920, 310.080],
    ["met5", 2787.720, 310.080],
    ["met5", 10.920, 337.280],
    ["met5", 2787.720, 337.280],
    ["met5", 10.920, 364.480],
    ["met5", 2787.720, 364.480],
    ["met5", 10.920, 391.680],
    ["met5", 2787.720, 391.680],
    ["met5", 10.920, 418.880],
    ["met5", 2787.720, 418.880],
    ["met5", 10.920, 446.080],
    ["met5", 2787.720, 446.080],
    ["met5", 10.920, 473.280],
    ["met5", 2787.720, 473.280],
    ["met5", 10.920, 500.480],
    ["met5", 2787.720, 500.480],
    ["met5", 10.920, 527.680],
    ["met5", 2787.720, 527.680],
    ["met5", 10.920, 554.880],
    ["met5", 2787.720, 554.880],
    ["met5", 10.920, 582.080],
    ["met5", 2787.720, 582.080],
    ["met5", 10.920, 609.280],
    ["met5", 2787.720, 609.280],
    ["met5", 10.920, 636.480],
    ["met5", 2787.720, 636.480],
    ["met5", 10.920, 663.680],
    ["met5", 2787.720, 663.680],
    ["met5", 10.920, 690.880],
    ["met5", 2787.720, 690.880],
    ["met5", 10.920, 718.080],
    ["met5", 2787.720, 718.080],
    ["met5", 10.920, 745.280],
    ["met5", 2787.720, 745.280],
    ["met5", 10.920, 772.480],
    ["met5", 2787.720, 772.480],
    ["met5", 10.920, 799.680],
    ["met5", 2787.720, 799.680],
    ["met5", 10.920, 826.880],
    ["met5", 2787.720, 826.880],
    ["met5", 10.920, 854.080],
    ["met5", 2787.720, 854.080],
    ["met5", 10.920, 881.280],
    ["met5", 2787.720, 881.280],
    ["met5", 10.920, 908.480],
    ["met5", 2787.720, 908.480],
    ["met5", 10.920, 935.680],
    ["met5", 2787.720, 935.680],
    ["met5", 10.920, 962.880],
    ["met5", 2787.720, 962.880],
    ["met5", 10.920, 990.080],
    ["met5", 2787.720, 990.080],
    ["met5", 10.920, 1017.280],
    ["met5", 2787.720, 1017.280],
    ["met5", 10.920, 1044.480],
    ["met5", 2787.720, 1044.480],
    ["met5", 10.920, 1071.680],
    ["met5", 2787.720, 1071.680],
    ["met5", 10.920, 1098.880],
    ["met5", 2787.720, 1098.880],
    ["met5", 10.920, 1126.080],
    ["met5", 2787.720, 1126.080],
    ["met5", 10.920, 1153.280],
    ["met5", 2787.720, 1153.280],
    ["met5", 10.920, 1180.480],
    ["met5", 2787.720, 1180.480],
    ["met5", 10.920, 1207.680],
    ["met5", 2787.720, 1207.680],
    ["met5", 10.920, 1234.880],
    ["met5", 2787.720, 1234.880],
    ["met5", 10.920, 1262.080],
    ["met5", 2787.720, 1262.080],
    ["met5", 10.920, 1289.280],
    ["met5", 2787.720, 1289.280],
    ["met5", 10.920, 1316.480],
    ["met5", 2787.720, 1316.480],
    ["met5", 10.920, 1343.680],
    ["met5", 2787.720, 1343.680],
    ["met5", 10.920, 1370.880],
    ["met5", 2787.720, 1370.880],
    ["met5", 10.920, 1398.080],
    ["met5", 2787.720, 1398.080],
    ["met5", 10.920, 1425.280],
    ["met5", 2787.720, 1425.280],
    ["met5", 10.920, 1452.480],
    ["met5", 2787.720, 1452.480],
    ["met5", 10.920, 1479.680],
    ["met5", 2787.720, 1479.680],
    ["met5", 10.920, 1506.880],
    ["met5", 2787.720, 1506.880],
    ["met5", 10.920, 1534.080],
    ["met5", 2787.720, 1534.080],
    ["met5", 10.920, 1561.280],
    ["met5", 2787.720, 1561.280],
    ["met5", 10.920, 1588.480],
    ["met5", 2787.720, 1588.480],
    ["met5", 10.920, 1615.680],
    ["met5", 2787.720, 1615.680],
    ["met5", 10.920, 1642.880],
    ["met5", 2787.720, 1642.880],
    ["met5", 10.920, 1670.080],
    ["met5", 2787.720, 1670.080],
    ["met5", 10.920, 1697.280],
    ["met5", 2787.720, 1697.280],
    ["met5", 10.920, 1724.480],
    ["met5", 2787.720, 1724.480],
    ["met5", 10.920, 1751.680],
    ["met5", 2787.720, 1751.680],
    ["met5", 10.920, 1778.880],
    ["met5", 2787.720, 1778.880],
    ["met5", 10.920, 1806.080],
    ["met5", 2787.720, 1806.080],
    ["met5", 10.920, 1833.280],
    ["met5", 2787.720, 1833.280],
    ["met5", 10.920, 1860.480],
    ["met5", 2787.720, 1860.480],
    ["met5", 10.920, 1887.680],
    ["met5", 2787.720, 1887.680],
    ["met5", 10.920, 1914.880],
    ["met5", 2787.720, 1914.880],
    ["met5", 10.920, 1942.080],
    ["met5", 2787.720, 1942.080],
    ["met5", 10.920, 1969.280],
    ["met5", 2787.720, 1969.280],
    ["met5", 10.920, 1996.480],
    ["met5", 2787.720, 1996.480],
]
sources.VGND = [
    ["met5", 10.920, 24.480],
    ["met5", 2787.720, 24.480],
    ["met5", 10.920, 51.680],
    ["met5", 2787.720, 51.680],
    ["met5", 10.920, 78.880],
    ["met5", 2787.720, 78.880],
    ["met5", 10.920, 106.080],
    ["met5", 2787.720, 106.080],
    ["met5", 10.920, 133.280],
    ["met5", 2787.720, 133.280],
    ["met5", 10.920, 160.480],
    ["met5", 2787.720, 160.480],
    ["met5", 10.920, 187.680],
    ["met5", 2787.720, 187.680],
    ["met5", 10.920, 214.880],
    ["met5", 2787.720, 214.880],
    ["met5", 10.920, 242.080],
    ["met5", 2787.720, 242.080],
    ["met5", 10.920, 269.280],
    ["met5", 2787.720, 269.280],
    ["met5", 10.920, 296.480],
    ["met5", 2787.720, 296.480],
    ["met5", 10.920, 323.680],
    ["met5", 2787.720, 323.680],
    ["met5", 10.920, 350.880],
    ["met5", 2787.720, 350.880],
    ["met5", 10.920, 378.080],
    ["met5", 2787.720, 378.080],
    ["met5", 10.920, 405.280],
    ["met5", 2787.720, 405.280],
    ["met5", 10.920, 432.480],
    ["met5", 2787.720, 432.480],
    ["met5", 10.920, 459.680],
    ["met5", 2787.720, 459.680],
    ["met5", 10.920, 486.880],
    ["met5", 2787.720, 486.880],
    ["met5", 10.920, 514.080],
    ["met5", 2787.720, 514.080],
    ["met5", 10.920, 541.280],
    ["met5", 2787.720, 541.280],
    ["met5", 10.920, 568.480],
    ["met5", 2787.720, 568.480],
    ["met5", 10.920, 595.680],
    ["met5", 2787.720, 595.680],
    ["met5", 10.920, 622.880],
    ["met5", 2787.720, 622.880],
    ["met5", 10.920, 650.080],
    ["met5", 2787.720, 650.080],
    ["met5", 10.920, 677.280],
    ["met5", 2787.720, 677.280],
    ["met5", 10.920, 704.480],
    ["met5", 2787.720, 704.480],
    ["met5", 10.920, 731.680],
    ["met5", 2787.720, 731.680],
    ["met5", 10.920, 758.880],
    ["met5", 2787.720, 758.880],
    ["met5", 10.920, 786.080],
    ["met5", 2787.720, 786.080],
    ["met5", 10.920, 813.280],
    ["met5", 2787.720, 813.280],
    ["met5", 10.920, 840.480],
    ["met5", 2787.720, 840.480],
    ["met5", 10.920, 867.680],
    ["met5", 2787.720, 867.680],
    ["met5", 10.920, 894.880],
    ["met5", 2787.720, 894.880],
    ["met5", 10.920, 922.080],
    ["met5", 2787.720, 922.080],
    ["met5", 10.920, 949.280],
    ["met5", 2787.720, 949.280],
    ["met5", 10.920, 976.480],
    ["met5", 2787.720, 976.480],
    ["met5", 10.920, 1003.680],
    ["met5", 2787.720, 1003.680],
    ["met5", 10.920, 1030.880],
    ["met5", 2787.720, 1030.880],
    ["met5", 10.920, 1058.080],
    ["met5", 2787.720, 1058.080],
    ["met5", 10.920, 1085.280],
    ["met5", 2787.720, 1085.280],
    ["met5", 10.920, 1112.480],
    ["met5", 2787.720, 1112.480],
    ["met5", 10.920, 1139.680],
    ["met5", 2787.720, 1139.680],
    ["met5", 10.920, 1166.880],
    ["met5", 2787.720, 1166.880],
    ["met5", 10.920, 1194.080],
    ["met5", 2787.720, 1194.080],
    ["met5", 10.920, 1221.280],
    ["met5", 2787.720, 1221.280],
    ["met5", 10.920, 1248.480],
    ["met5", 2787.720, 1248.480],
    ["met5", 10.920, 1275.680],
    ["met5", 2787.720, 1275.680],
    ["met5", 10.920, 1302.880],
    ["met5", 2787.720, 1302.880],
    ["met5", 10.920, 1330.080],
    ["met5", 2787.720, 1330.080],
    ["met5", 10.920, 1357.280],
    ["met5", 2787.720, 1357.280],
    ["met5", 10.920, 1384.480],
    ["met5", 2787.720, 1384.480],
    ["met5", 10.920, 1411.680],
    ["met5", 2787.720, 1411.680],
    ["met5", 10.920, 1438.880],
    ["met5", 2787.720, 1438.880],
    ["met5", 10.920, 1466.080],
    ["met5", 2787.720, 1466.080],
    ["met5", 10.920, 1493.280],
    ["met5", 2787.720, 1493.280],
    ["met5", 10.920, 1520.480],
    ["met5", 2787.720, 1520.480],
    ["met5", 10.920, 1547.680],
    ["met5", 2787.720, 1547.680],
    ["met5", 10.920, 1574.880],
    ["met5", 2787.720, 1574.880],
    ["met5", 10.920, 1602.080],
    ["met5", 2787.720, 1602.080],
    ["met5", 10.920, 1629.280],
    ["met5", 2787.720, 1629.280],
    ["met5", 10.920, 1656.480],
    ["met5", 2787.720, 1656.480],
    ["met5", 10.920, 1683.680],
    ["met5", 2787.720, 1683.680],
    ["met5", 10.920, 1710.880],
    ["met5", 2787.720, 1710.880],
    ["met5", 10.920, 1738.080],
    ["met5", 2787.720, 1738.080],
    ["met5", 10.920, 1765.280],
    ["met5", 2787.720, 1765.280],
    ["met5", 10.920, 1792.480],
    ["met5", 2787.720, 1792.480],
    ["met5", 10.920, 1819.680],
    ["met5", 2787.720, 1819.680],
    ["met5", 10.920, 1846.880],
    ["met5", 2787.720, 1846.880],
    ["met5", 10.920, 1874.080],
    ["met5", 2787.720, 1874.080],
    ["met5", 10.920, 1901.280],
    ["met5", 2787.720, 1901.280],
    ["met5", 10.920, 1928.480],
    ["met5", 2787.720, 1928.480],
    ["met5", 10.920, 1955.680],
    ["met5", 2787.720, 1955.680],
    ["met5", 10.920, 1982.880],
    ["met5", 2787.720, 1982.880],
]
