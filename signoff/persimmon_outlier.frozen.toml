# Frozen parts of the 1.0.1 layout in release 1.1
# Written by scripts/frozen_list.py from the ECO's change list; the sign-off holds it to the one
# that the ECO writes.
[frozen]
start = "build/final/persimmon.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The added flops join leaves of the clock tree, and the cells of the changed registers' old cones drive nothing once those registers read their new cones, so the ECO removes them."
except = [
    # 53 added flops, new sinks of the clock tree
    "u_core.u_edge_monitor.rejected_edge_event$_DFF_PN0_",
    "u_core.u_spi_regs.edge_limit[0]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[10]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[11]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[12]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[13]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[14]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[15]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[16]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[17]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[18]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[19]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[1]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[2]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[3]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[4]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[5]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[6]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[7]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[8]$_DFFE_PN1P_",
    "u_core.u_spi_regs.edge_limit[9]$_DFFE_PN1P_",
    "u_core.u_spi_regs.rejected_edge_count[0]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[10]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[11]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[12]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[13]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[14]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[15]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[16]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[17]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[18]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[19]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[1]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[20]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[21]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[22]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[23]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[24]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[25]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[26]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[27]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[28]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[29]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[2]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[30]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[31]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[3]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[4]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[5]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[6]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[7]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[8]$_DFFE_PN0P_",
    "u_core.u_spi_regs.rejected_edge_count[9]$_DFFE_PN0P_",
    # 406 cells of the old cones, removed
    "fanout12468",
    "fanout12478",
    "fanout12481",
    "fanout12482",
    "fanout12483",
    "fanout12493",
    "fanout12498",
    "fanout12510",
    "fanout12533",
    "fanout13232",
    "fanout13246",
    "fanout13247",
    "fanout13278",
    "fanout13281",
    "fanout13298",
    "fanout9010",
    "rebuffer10056",
    "rebuffer10057",
    "rebuffer10058",
    "rebuffer10059",
    "rebuffer10073",
    "rebuffer10074",
    "rebuffer10367",
    "rebuffer1087",
    "rebuffer1711",
    "rebuffer1712",
    "rebuffer1713",
    "rebuffer1873",
    "rebuffer1874",
    "rebuffer1877",
    "rebuffer1879",
    "rebuffer1881",
    "rebuffer1882",
    "rebuffer1883",
    "rebuffer1884",
    "rebuffer2196",
    "rebuffer2210",
    "rebuffer2211",
    "rebuffer2214",
    "rebuffer2243",
    "rebuffer2283",
    "rebuffer2284",
    "rebuffer5890",
    "rebuffer5925",
    "rebuffer5926",
    "rebuffer6270",
    "rebuffer6657",
    "rebuffer7482",
    "rebuffer7483",
    "rebuffer9883",
    "rebuffer9884",
    "rebuffer9885",
    "rebuffer9886",
    "rebuffer9887",
    "rebuffer9888",
    "rebuffer9889",
    "rebuffer9929",
    "rebuffer9930",
    "rebuffer9931",
    "rebuffer9932",
    "rebuffer9933",
    "rebuffer9934",
    "rebuffer9935",
    "rebuffer9936",
    "rebuffer9937",
    "rebuffer9938",
    "rebuffer9939",
    "u_core.u_edge_monitor._1614_",
    "u_core.u_edge_monitor._1647_",
    "u_core.u_edge_monitor._1723_",
    "u_core.u_edge_monitor._1727_",
    "u_core.u_edge_monitor._1731_",
    "u_core.u_edge_monitor._1733_",
    "u_core.u_edge_monitor._1736_",
    "u_core.u_edge_monitor._1740_",
    "u_core.u_edge_monitor._1742_",
    "u_core.u_edge_monitor._1743_",
    "u_core.u_edge_monitor._1744_",
    "u_core.u_edge_monitor._1746_",
    "u_core.u_edge_monitor._1747_",
    "u_core.u_edge_monitor._1754_",
    "u_core.u_edge_monitor._1764_",
    "u_core.u_edge_monitor._1774_",
    "u_core.u_edge_monitor._1775_",
    "u_core.u_edge_monitor._1776_",
    "u_core.u_edge_monitor._1777_",
    "u_core.u_edge_monitor._1779_",
    "u_core.u_edge_monitor._1780_",
    "u_core.u_edge_monitor._1781_",
    "u_core.u_edge_monitor._1782_",
    "u_core.u_edge_monitor._1844_",
    "u_core.u_edge_monitor._1864_",
    "u_core.u_edge_monitor._1865_",
    "u_core.u_edge_monitor._1887_",
    "u_core.u_edge_monitor._2341_",
    "u_core.u_edge_monitor._2342_",
    "u_core.u_edge_monitor._2343_",
    "u_core.u_edge_monitor._2345_",
    "u_core.u_edge_monitor._2346_",
    "u_core.u_edge_monitor._2347_",
    "u_core.u_edge_monitor._2348_",
    "u_core.u_edge_monitor._2349_",
    "u_core.u_edge_monitor._2350_",
    "u_core.u_edge_monitor._2351_",
    "u_core.u_edge_monitor._2352_",
    "u_core.u_edge_monitor._2353_",
    "u_core.u_edge_monitor._2354_",
    "u_core.u_edge_monitor._2355_",
    "u_core.u_edge_monitor._2356_",
    "u_core.u_edge_monitor._2357_",
    "u_core.u_edge_monitor._2358_",
    "u_core.u_edge_monitor._2359_",
    "u_core.u_edge_monitor._2360_",
    "u_core.u_edge_monitor._2361_",
    "u_core.u_edge_monitor._2362_",
    "u_core.u_edge_monitor._2365_",
    "u_core.u_edge_monitor._2366_",
    "u_core.u_edge_monitor._2369_",
    "u_core.u_edge_monitor._2370_",
    "u_core.u_edge_monitor._2371_",
    "u_core.u_edge_monitor._2372_",
    "u_core.u_edge_monitor._2373_",
    "u_core.u_edge_monitor._2374_",
    "u_core.u_edge_monitor._2375_",
    "u_core.u_edge_monitor._2376_",
    "u_core.u_edge_monitor._2377_",
    "u_core.u_edge_monitor._2378_",
    "u_core.u_edge_monitor._2379_",
    "u_core.u_edge_monitor._2380_",
    "u_core.u_edge_monitor._2381_",
    "u_core.u_edge_monitor._2382_",
    "u_core.u_edge_monitor._2383_",
    "u_core.u_edge_monitor._2384_",
    "u_core.u_edge_monitor._2385_",
    "u_core.u_edge_monitor._2386_",
    "u_core.u_edge_monitor._2387_",
    "u_core.u_edge_monitor._2388_",
    "u_core.u_edge_monitor._2389_",
    "u_core.u_edge_monitor._2390_",
    "u_core.u_edge_monitor._2391_",
    "u_core.u_edge_monitor._2392_",
    "u_core.u_edge_monitor._2393_",
    "u_core.u_edge_monitor._2394_",
    "u_core.u_edge_monitor._2395_",
    "u_core.u_edge_monitor._2396_",
    "u_core.u_edge_monitor._2397_",
    "u_core.u_edge_monitor._2398_",
    "u_core.u_edge_monitor._2399_",
    "u_core.u_edge_monitor._2400_",
    "u_core.u_edge_monitor._2401_",
    "u_core.u_edge_monitor._2402_",
    "u_core.u_edge_monitor._2403_",
    "u_core.u_edge_monitor._2404_",
    "u_core.u_edge_monitor._2405_",
    "u_core.u_edge_monitor._2406_",
    "u_core.u_edge_monitor._2407_",
    "u_core.u_edge_monitor._2408_",
    "u_core.u_edge_monitor._2409_",
    "u_core.u_edge_monitor._2410_",
    "u_core.u_edge_monitor._2411_",
    "u_core.u_edge_monitor._2412_",
    "u_core.u_edge_monitor._2413_",
    "u_core.u_edge_monitor._2414_",
    "u_core.u_edge_monitor._2415_",
    "u_core.u_edge_monitor._2416_",
    "u_core.u_edge_monitor._2417_",
    "u_core.u_edge_monitor._2418_",
    "u_core.u_edge_monitor._2419_",
    "u_core.u_edge_monitor._2420_",
    "u_core.u_edge_monitor._2421_",
    "u_core.u_edge_monitor._2422_",
    "u_core.u_edge_monitor._2423_",
    "u_core.u_edge_monitor._2424_",
    "u_core.u_edge_monitor._2425_",
    "u_core.u_spi_regs._0896_",
    "u_core.u_spi_regs._0897_",
    "u_core.u_spi_regs._0900_",
    "u_core.u_spi_regs._0903_",
    "u_core.u_spi_regs._0906_",
    "u_core.u_spi_regs._0923_",
    "u_core.u_spi_regs._0929_",
    "u_core.u_spi_regs._0930_",
    "u_core.u_spi_regs._0940_",
    "u_core.u_spi_regs._0941_",
    "u_core.u_spi_regs._0942_",
    "u_core.u_spi_regs._0944_",
    "u_core.u_spi_regs._0945_",
    "u_core.u_spi_regs._0947_",
    "u_core.u_spi_regs._0950_",
    "u_core.u_spi_regs._0951_",
    "u_core.u_spi_regs._0952_",
    "u_core.u_spi_regs._0954_",
    "u_core.u_spi_regs._0955_",
    "u_core.u_spi_regs._0993_",
    "u_core.u_spi_regs._1012_",
    "u_core.u_spi_regs._1013_",
    "u_core.u_spi_regs._1044_",
    "u_core.u_spi_regs._1101_",
    "u_core.u_spi_regs._1104_",
    "u_core.u_spi_regs._1108_",
    "u_core.u_spi_regs._1109_",
    "u_core.u_spi_regs._1110_",
    "u_core.u_spi_regs._1112_",
    "u_core.u_spi_regs._1113_",
    "u_core.u_spi_regs._1114_",
    "u_core.u_spi_regs._1115_",
    "u_core.u_spi_regs._1116_",
    "u_core.u_spi_regs._1118_",
    "u_core.u_spi_regs._1119_",
    "u_core.u_spi_regs._1120_",
    "u_core.u_spi_regs._1121_",
    "u_core.u_spi_regs._1122_",
    "u_core.u_spi_regs._1124_",
    "u_core.u_spi_regs._1200_",
    "u_core.u_spi_regs._1398_",
    "u_core.u_spi_regs._1399_",
    "u_core.u_spi_regs._1400_",
    "u_core.u_spi_regs._1401_",
    "u_core.u_spi_regs._1402_",
    "u_core.u_spi_regs._1403_",
    "u_core.u_spi_regs._1404_",
    "u_core.u_spi_regs._1405_",
    "u_core.u_spi_regs._1408_",
    "u_core.u_spi_regs._1409_",
    "u_core.u_spi_regs._1410_",
    "u_core.u_spi_regs._1411_",
    "u_core.u_spi_regs._1412_",
    "u_core.u_spi_regs._1413_",
    "u_core.u_spi_regs._1414_",
    "u_core.u_spi_regs._1415_",
    "u_core.u_spi_regs._1416_",
    "u_core.u_spi_regs._1417_",
    "u_core.u_spi_regs._1420_",
    "u_core.u_spi_regs._1421_",
    "u_core.u_spi_regs._1422_",
    "u_core.u_spi_regs._1423_",
    "u_core.u_spi_regs._1424_",
    "u_core.u_spi_regs._1425_",
    "u_core.u_spi_regs._1426_",
    "u_core.u_spi_regs._1427_",
    "u_core.u_spi_regs._1428_",
    "u_core.u_spi_regs._1429_",
    "u_core.u_spi_regs._1430_",
    "u_core.u_spi_regs._1431_",
    "u_core.u_spi_regs._1433_",
    "u_core.u_spi_regs._1434_",
    "u_core.u_spi_regs._1435_",
    "u_core.u_spi_regs._1436_",
    "u_core.u_spi_regs._1437_",
    "u_core.u_spi_regs._1438_",
    "u_core.u_spi_regs._1439_",
    "u_core.u_spi_regs._1440_",
    "u_core.u_spi_regs._1441_",
    "u_core.u_spi_regs._1442_",
    "u_core.u_spi_regs._1443_",
    "u_core.u_spi_regs._1444_",
    "u_core.u_spi_regs._1445_",
    "u_core.u_spi_regs._1446_",
    "u_core.u_spi_regs._1447_",
    "u_core.u_spi_regs._1448_",
    "u_core.u_spi_regs._1449_",
    "u_core.u_spi_regs._1450_",
    "u_core.u_spi_regs._1451_",
    "u_core.u_spi_regs._1452_",
    "u_core.u_spi_regs._1453_",
    "u_core.u_spi_regs._1454_",
    "u_core.u_spi_regs._1455_",
    "u_core.u_spi_regs._1456_",
    "u_core.u_spi_regs._1457_",
    "u_core.u_spi_regs._1459_",
    "u_core.u_spi_regs._1460_",
    "u_core.u_spi_regs._1461_",
    "u_core.u_spi_regs._1462_",
    "u_core.u_spi_regs._1463_",
    "u_core.u_spi_regs._1464_",
    "u_core.u_spi_regs._1465_",
    "u_core.u_spi_regs._1466_",
    "u_core.u_spi_regs._1467_",
    "u_core.u_spi_regs._1468_",
    "u_core.u_spi_regs._1469_",
    "u_core.u_spi_regs._1470_",
    "u_core.u_spi_regs._1471_",
    "u_core.u_spi_regs._1472_",
    "u_core.u_spi_regs._1473_",
    "u_core.u_spi_regs._1474_",
    "u_core.u_spi_regs._1475_",
    "u_core.u_spi_regs._1476_",
    "u_core.u_spi_regs._1477_",
    "u_core.u_spi_regs._1478_",
    "u_core.u_spi_regs._1479_",
    "u_core.u_spi_regs._1480_",
    "u_core.u_spi_regs._1481_",
    "u_core.u_spi_regs._1482_",
    "u_core.u_spi_regs._1483_",
    "u_core.u_spi_regs._1484_",
    "u_core.u_spi_regs._1485_",
    "u_core.u_spi_regs._1486_",
    "u_core.u_spi_regs._1487_",
    "u_core.u_spi_regs._1488_",
    "u_core.u_spi_regs._1489_",
    "u_core.u_spi_regs._1490_",
    "u_core.u_spi_regs._1491_",
    "u_core.u_spi_regs._1492_",
    "u_core.u_spi_regs._1493_",
    "u_core.u_spi_regs._1494_",
    "u_core.u_spi_regs._1495_",
    "u_core.u_spi_regs._1496_",
    "u_core.u_spi_regs._1497_",
    "u_core.u_spi_regs._1498_",
    "u_core.u_spi_regs._1499_",
    "u_core.u_spi_regs._1500_",
    "u_core.u_spi_regs._1501_",
    "u_core.u_spi_regs._1502_",
    "u_core.u_spi_regs._1503_",
    "u_core.u_spi_regs._1504_",
    "u_core.u_spi_regs._1505_",
    "u_core.u_spi_regs._1506_",
    "u_core.u_spi_regs._1508_",
    "u_core.u_spi_regs._1509_",
    "u_core.u_spi_regs._1510_",
    "u_core.u_spi_regs._1511_",
    "u_core.u_spi_regs._1512_",
    "u_core.u_spi_regs._1513_",
    "u_core.u_spi_regs._1514_",
    "u_core.u_spi_regs._1515_",
    "u_core.u_spi_regs._1516_",
    "u_core.u_spi_regs._1517_",
    "u_core.u_spi_regs._1519_",
    "u_core.u_spi_regs._1520_",
    "u_core.u_spi_regs._1521_",
    "u_core.u_spi_regs._1522_",
    "u_core.u_spi_regs._1523_",
    "u_core.u_spi_regs._1524_",
    "u_core.u_spi_regs._1527_",
    "u_core.u_spi_regs._1528_",
    "u_core.u_spi_regs._1529_",
    "u_core.u_spi_regs._1530_",
    "u_core.u_spi_regs._1531_",
    "u_core.u_spi_regs._1532_",
    "u_core.u_spi_regs._1533_",
    "u_core.u_spi_regs._1534_",
    "u_core.u_spi_regs._1535_",
    "u_core.u_spi_regs._1536_",
    "u_core.u_spi_regs._1537_",
    "u_core.u_spi_regs._1538_",
    "u_core.u_spi_regs._1539_",
    "u_core.u_spi_regs._1540_",
    "u_core.u_spi_regs._1541_",
    "u_core.u_spi_regs._1542_",
    "u_core.u_spi_regs._1543_",
    "u_core.u_spi_regs._1544_",
    "u_core.u_spi_regs._1545_",
    "u_core.u_spi_regs._1546_",
    "u_core.u_spi_regs._1547_",
    "u_core.u_spi_regs._1548_",
    "u_core.u_spi_regs._1550_",
    "u_core.u_spi_regs._1551_",
    "u_core.u_spi_regs._1552_",
    "u_core.u_spi_regs._1553_",
    "u_core.u_spi_regs._1554_",
    "u_core.u_spi_regs._1555_",
    "u_core.u_spi_regs._1556_",
    "u_core.u_spi_regs._1557_",
    "u_core.u_spi_regs._1558_",
    "u_core.u_spi_regs._1559_",
    "u_core.u_spi_regs._1560_",
    "u_core.u_spi_regs._1561_",
    "u_core.u_spi_regs._1562_",
    "u_core.u_spi_regs._1563_",
    "u_core.u_spi_regs._1564_",
    "u_core.u_spi_regs._1565_",
    "u_core.u_spi_regs._1566_",
    "u_core.u_spi_regs._1567_",
    "u_core.u_spi_regs._1568_",
    "u_core.u_spi_regs._1569_",
    "u_core.u_spi_regs._1570_",
    "u_core.u_spi_regs._1571_",
    "u_core.u_spi_regs._1572_",
    "u_core.u_spi_regs._1573_",
    "u_core.u_spi_regs._1574_",
    "u_core.u_spi_regs._1575_",
    "u_core.u_spi_regs._1576_",
    "u_core.u_spi_regs._1577_",
    "u_core.u_spi_regs._1578_",
    "u_core.u_spi_regs._1579_",
    "u_core.u_spi_regs._1580_",
    "u_core.u_spi_regs._1581_",
    "u_core.u_spi_regs._1582_",
    "u_core.u_spi_regs._1583_",
    "u_core.u_spi_regs._1584_",
    "u_core.u_spi_regs._1585_",
    "u_core.u_spi_regs._1586_",
    "u_core.u_spi_regs._1587_",
    "u_core.u_spi_regs._1588_",
    "u_core.u_spi_regs._1589_",
    "u_core.u_spi_regs._1590_",
    "u_core.u_spi_regs._1591_",
    "u_core.u_spi_regs._1592_",
    "u_core.u_spi_regs._1593_",
    "u_core.u_spi_regs._1594_",
    "u_core.u_spi_regs._1595_",
    "u_core.u_spi_regs._1596_",
    "u_core.u_spi_regs._1597_",
    "u_core.u_spi_regs._1598_",
    "u_core.u_spi_regs._1599_",
    "u_core.u_timing_recovery._3231_",
]
