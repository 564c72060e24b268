# Written by eco/frozen_table.py from the ECO's lists of removed and added cells
# (make eco-frozen-table); make signoff-branch-mask fails if the ECO no longer gives these names.

# The layout of release 1.0 is the start. Ports, pin shapes and order, outline, placement and
# clock tree stay, but for the exceptions below.
[frozen]
start = "build/flow/orfs/results/asap7/demod/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO removes the gates of the replaced fan-in cones that then drive nothing, with the release's repair buffers on those nets, and adds the new scan flops of the branch mask as sinks of the core clock tree."

except = [
  # removed cells (597)
  "_2631_",
  "_2632_",
  "_2633_",
  "_2634_",
  "u_combiner._3070_",
  "u_combiner.u_interp._1195_",
  "u_combiner.u_interp._1196_",
  "u_combiner.u_interp._1197_",
  "u_combiner.u_interp._1198_",
  "u_combiner.u_interp._1199_",
  "u_combiner.u_interp._1208_",
  "u_combiner.u_interp._1209_",
  "u_combiner.u_interp._1228_",
  "u_combiner.u_interp._1229_",
  "u_combiner.u_interp._1230_",
  "u_combiner.u_interp._1231_",
  "u_combiner.u_interp._1232_",
  "u_combiner.u_interp._1233_",
  "u_combiner.u_interp._1234_",
  "u_combiner.u_interp._1235_",
  "u_combiner.u_interp._1236_",
  "u_combiner.u_interp._1237_",
  "u_combiner.u_interp._1238_",
  "u_combiner.u_interp._1239_",
  "u_combiner.u_interp._1240_",
  "u_combiner.u_interp._1241_",
  "u_combiner.u_interp._1242_",
  "u_combiner.u_interp._1243_",
  "u_combiner.u_interp._1244_",
  "u_combiner.u_interp._1245_",
  "u_combiner.u_interp._1246_",
  "u_combiner.u_interp._1247_",
  "u_combiner.u_interp._1248_",
  "u_combiner.u_interp._1249_",
  "u_combiner.u_interp._1250_",
  "u_combiner.u_interp._1251_",
  "u_combiner.u_interp._1252_",
  "u_combiner.u_interp._1253_",
  "u_combiner.u_interp._1254_",
  "u_combiner.u_interp._1255_",
  "u_combiner.u_interp._1256_",
  "u_combiner.u_interp._1257_",
  "u_combiner.u_interp._1258_",
  "u_combiner.u_interp._1259_",
  "u_combiner.u_interp._1260_",
  "u_combiner.u_interp._1261_",
  "u_combiner.u_interp._1262_",
  "u_combiner.u_interp._1263_",
  "u_combiner.u_interp._1264_",
  "u_combiner.u_interp._1265_",
  "u_combiner.u_interp._1266_",
  "u_combiner.u_interp._1267_",
  "u_combiner.u_interp._1268_",
  "u_combiner.u_interp._1269_",
  "u_combiner.u_interp._1270_",
  "u_combiner.u_interp._1271_",
  "u_combiner.u_interp._1272_",
  "u_combiner.u_interp._1277_",
  "u_combiner.u_interp._1278_",
  "u_combiner.u_interp._1279_",
  "u_combiner.u_interp._1280_",
  "u_combiner.u_interp._1281_",
  "u_combiner.u_interp._1282_",
  "u_combiner.u_interp._1283_",
  "u_combiner.u_interp._1284_",
  "u_combiner.u_interp._1285_",
  "u_combiner.u_interp._1286_",
  "u_combiner.u_interp._1287_",
  "u_combiner.u_interp._1288_",
  "u_combiner.u_interp._1289_",
  "u_combiner.u_interp._1301_",
  "u_combiner.u_interp._1302_",
  "u_combiner.u_interp._1303_",
  "u_combiner.u_interp._1304_",
  "u_combiner.u_interp._1305_",
  "u_combiner.u_interp._1306_",
  "u_combiner.u_interp._1307_",
  "u_combiner.u_interp._1308_",
  "u_combiner.u_interp._1309_",
  "u_combiner.u_interp._1310_",
  "u_combiner.u_interp._1311_",
  "u_combiner.u_interp._1312_",
  "u_combiner.u_interp._1313_",
  "u_combiner.u_interp._1314_",
  "u_combiner.u_interp._1315_",
  "u_combiner.u_interp._1316_",
  "u_combiner.u_interp._1317_",
  "u_combiner.u_interp._1318_",
  "u_combiner.u_interp._1319_",
  "u_combiner.u_interp._1320_",
  "u_combiner.u_interp._1321_",
  "u_combiner.u_interp._1322_",
  "u_combiner.u_interp._1323_",
  "u_combiner.u_interp._1324_",
  "u_combiner.u_interp._1325_",
  "u_combiner.u_interp._1326_",
  "u_combiner.u_interp._1327_",
  "u_combiner.u_interp._1328_",
  "u_combiner.u_interp._1329_",
  "u_combiner.u_interp._1330_",
  "u_combiner.u_interp._1331_",
  "u_combiner.u_interp._1332_",
  "u_combiner.u_interp._1333_",
  "u_combiner.u_interp._1334_",
  "u_combiner.u_interp._1335_",
  "u_combiner.u_interp._1336_",
  "u_combiner.u_interp._1337_",
  "u_combiner.u_interp._1338_",
  "u_combiner.u_interp._1339_",
  "u_combiner.u_interp._1340_",
  "u_combiner.u_interp._1341_",
  "u_combiner.u_interp._1342_",
  "u_combiner.u_interp._1343_",
  "u_combiner.u_interp._1344_",
  "u_combiner.u_interp._1345_",
  "u_combiner.u_interp._1346_",
  "u_combiner.u_interp._1347_",
  "u_combiner.u_interp._1348_",
  "u_combiner.u_interp._1349_",
  "u_combiner.u_interp._1350_",
  "u_combiner.u_interp._1351_",
  "u_combiner.u_interp._1352_",
  "u_combiner.u_interp._1353_",
  "u_combiner.u_interp._1354_",
  "u_combiner.u_interp._1355_",
  "u_combiner.u_interp._1356_",
  "u_combiner.u_interp._1357_",
  "u_combiner.u_interp._1358_",
  "u_combiner.u_interp._1359_",
  "u_combiner.u_interp._1360_",
  "u_combiner.u_interp._1361_",
  "u_combiner.u_interp._1362_",
  "u_combiner.u_interp._1363_",
  "u_combiner.u_interp._1364_",
  "u_combiner.u_interp._1365_",
  "u_combiner.u_interp._1366_",
  "u_combiner.u_interp._1367_",
  "u_combiner.u_interp._1368_",
  "u_combiner.u_interp._1369_",
  "u_combiner.u_interp._1370_",
  "u_combiner.u_interp._1371_",
  "u_combiner.u_interp._1372_",
  "u_combiner.u_interp._1373_",
  "u_combiner.u_interp._1374_",
  "u_combiner.u_interp._1375_",
  "u_combiner.u_interp._1376_",
  "u_combiner.u_interp._1377_",
  "u_combiner.u_interp._1378_",
  "u_combiner.u_interp._1379_",
  "u_combiner.u_interp._1380_",
  "u_combiner.u_interp._1381_",
  "u_combiner.u_interp._1382_",
  "u_combiner.u_interp._1383_",
  "u_combiner.u_interp._1384_",
  "u_combiner.u_interp._1385_",
  "u_combiner.u_interp._1386_",
  "u_combiner.u_interp._1387_",
  "u_combiner.u_interp._1388_",
  "u_combiner.u_interp._1389_",
  "u_combiner.u_interp._1390_",
  "u_combiner.u_interp._1391_",
  "u_combiner.u_interp._1392_",
  "u_combiner.u_interp._1393_",
  "u_combiner.u_interp._1394_",
  "u_combiner.u_interp._1395_",
  "u_combiner.u_interp._1396_",
  "u_combiner.u_interp._1397_",
  "u_combiner.u_interp._1398_",
  "u_combiner.u_interp._1399_",
  "u_combiner.u_interp._1400_",
  "u_combiner.u_interp._1401_",
  "u_combiner.u_interp._1402_",
  "u_combiner.u_interp._1403_",
  "u_combiner.u_interp._1404_",
  "u_combiner.u_interp._1405_",
  "u_combiner.u_interp._1406_",
  "u_combiner.u_interp._1407_",
  "u_combiner.u_interp._1408_",
  "u_combiner.u_interp._1409_",
  "u_combiner.u_interp._1410_",
  "u_combiner.u_interp._1411_",
  "u_combiner.u_interp._1412_",
  "u_combiner.u_interp._1413_",
  "u_combiner.u_interp._1414_",
  "u_combiner.u_interp._1415_",
  "u_combiner.u_interp._1416_",
  "u_combiner.u_interp._1417_",
  "u_combiner.u_interp._1418_",
  "u_combiner.u_interp._1419_",
  "u_combiner.u_interp._1420_",
  "u_combiner.u_interp._1421_",
  "u_combiner.u_interp._1422_",
  "u_combiner.u_interp._1423_",
  "u_combiner.u_interp._1424_",
  "u_combiner.u_interp._1425_",
  "u_combiner.u_interp._1426_",
  "u_combiner.u_interp._1427_",
  "u_combiner.u_interp._1428_",
  "u_combiner.u_interp._1429_",
  "u_combiner.u_interp._1430_",
  "u_combiner.u_interp._1431_",
  "u_combiner.u_interp._1432_",
  "u_combiner.u_interp._1433_",
  "u_combiner.u_interp._1434_",
  "u_combiner.u_interp._1435_",
  "u_combiner.u_interp._1436_",
  "u_combiner.u_interp._1437_",
  "u_combiner.u_interp._1438_",
  "u_combiner.u_interp._1454_",
  "u_combiner.u_interp._1455_",
  "u_combiner.u_interp._1456_",
  "u_combiner.u_interp._1457_",
  "u_combiner.u_interp._1458_",
  "u_combiner.u_interp._1460_",
  "u_combiner.u_interp._1461_",
  "u_combiner.u_interp._1462_",
  "u_combiner.u_interp._1463_",
  "u_combiner.u_interp._1464_",
  "u_combiner.u_interp._1465_",
  "u_combiner.u_interp._1466_",
  "u_combiner.u_interp._1469_",
  "u_combiner.u_interp._1471_",
  "u_combiner.u_interp._1472_",
  "u_combiner.u_interp._1473_",
  "u_combiner.u_interp._1474_",
  "u_combiner.u_interp._1475_",
  "u_combiner.u_interp._1476_",
  "u_combiner.u_interp._1477_",
  "u_combiner.u_interp._1478_",
  "u_combiner.u_interp._1479_",
  "u_combiner.u_interp._1480_",
  "u_combiner.u_interp._1481_",
  "u_combiner.u_interp._1482_",
  "u_combiner.u_interp._1483_",
  "u_combiner.u_interp._1484_",
  "u_combiner.u_interp._1485_",
  "u_combiner.u_interp._1486_",
  "u_combiner.u_interp._1487_",
  "u_combiner.u_interp._1488_",
  "u_combiner.u_interp._1489_",
  "u_combiner.u_interp._1490_",
  "u_combiner.u_interp._1491_",
  "u_combiner.u_interp._1492_",
  "u_combiner.u_interp._1495_",
  "u_combiner.u_interp._1496_",
  "u_combiner.u_interp._1497_",
  "u_combiner.u_interp._1498_",
  "u_combiner.u_interp._1499_",
  "u_combiner.u_interp._1500_",
  "u_combiner.u_interp._1501_",
  "u_combiner.u_interp._1502_",
  "u_combiner.u_interp._1503_",
  "u_combiner.u_interp._1504_",
  "u_combiner.u_interp._1505_",
  "u_combiner.u_interp._1506_",
  "u_combiner.u_interp._1507_",
  "u_combiner.u_interp._1508_",
  "u_combiner.u_interp._1509_",
  "u_combiner.u_interp._1510_",
  "u_combiner.u_interp._1513_",
  "u_combiner.u_interp._1541_",
  "u_combiner.u_interp._1542_",
  "u_combiner.u_interp._1543_",
  "u_combiner.u_interp._1544_",
  "u_combiner.u_interp._1545_",
  "u_combiner.u_interp._1546_",
  "u_combiner.u_interp._1547_",
  "u_combiner.u_interp._1548_",
  "u_combiner.u_interp._1549_",
  "u_combiner.u_interp._1550_",
  "u_combiner.u_interp._1551_",
  "u_combiner.u_interp._1552_",
  "u_combiner.u_interp._1553_",
  "u_combiner.u_interp._1554_",
  "u_combiner.u_interp._1555_",
  "u_combiner.u_interp._1556_",
  "u_combiner.u_interp._1557_",
  "u_combiner.u_interp._1558_",
  "u_combiner.u_interp._1559_",
  "u_combiner.u_interp._1560_",
  "u_combiner.u_interp._1561_",
  "u_combiner.u_interp._1562_",
  "u_combiner.u_interp._1563_",
  "u_combiner.u_interp._1564_",
  "u_combiner.u_interp._1565_",
  "u_combiner.u_interp._1566_",
  "u_combiner.u_interp._1567_",
  "u_combiner.u_interp._1568_",
  "u_combiner.u_interp._1569_",
  "u_combiner.u_interp._1570_",
  "u_combiner.u_interp._1571_",
  "u_combiner.u_interp._1572_",
  "u_combiner.u_interp._1573_",
  "u_combiner.u_interp._1574_",
  "u_combiner.u_interp._1575_",
  "u_combiner.u_interp._1576_",
  "u_combiner.u_interp._1577_",
  "u_combiner.u_interp._1578_",
  "u_combiner.u_interp._1579_",
  "u_combiner.u_interp._1580_",
  "u_combiner.u_interp._1581_",
  "u_combiner.u_interp._1582_",
  "u_combiner.u_interp._1583_",
  "u_combiner.u_interp._1584_",
  "u_combiner.u_interp._1585_",
  "u_combiner.u_interp._1586_",
  "u_combiner.u_interp._1587_",
  "u_combiner.u_interp._1588_",
  "u_combiner.u_interp._1589_",
  "u_combiner.u_interp._1590_",
  "u_combiner.u_interp._1591_",
  "u_combiner.u_interp._1592_",
  "u_combiner.u_interp._1593_",
  "u_combiner.u_interp._1643_",
  "u_combiner.u_interp._1670_",
  "u_combiner.u_interp._1671_",
  "u_combiner.u_interp._1695_",
  "u_combiner.u_interp._1696_",
  "u_combiner.u_interp._1697_",
  "u_combiner.u_interp._1698_",
  "u_combiner.u_interp._1699_",
  "u_combiner.u_interp._1700_",
  "u_combiner.u_interp._1701_",
  "u_combiner.u_interp._1702_",
  "u_combiner.u_interp._1703_",
  "u_combiner.u_interp._1704_",
  "u_combiner.u_interp._1705_",
  "u_combiner.u_interp._1706_",
  "u_combiner.u_interp._1778_",
  "u_combiner.u_interp._1779_",
  "u_combiner.u_interp._1780_",
  "u_combiner.u_interp._1781_",
  "u_combiner.u_interp._1782_",
  "u_combiner.u_interp._1783_",
  "u_combiner.u_interp._1784_",
  "u_combiner.u_interp._1785_",
  "u_combiner.u_interp._1786_",
  "u_combiner.u_interp._1787_",
  "u_combiner.u_interp._1788_",
  "u_combiner.u_interp._1789_",
  "u_combiner.u_interp._1792_",
  "u_combiner.u_interp._1793_",
  "u_combiner.u_interp._1794_",
  "u_combiner.u_interp._1795_",
  "u_combiner.u_interp._1796_",
  "u_combiner.u_interp._1797_",
  "u_combiner.u_interp._1798_",
  "u_combiner.u_interp._1799_",
  "u_combiner.u_interp._1800_",
  "u_combiner.u_interp._1801_",
  "u_combiner.u_interp._1802_",
  "u_combiner.u_interp._1803_",
  "u_combiner.u_interp._1804_",
  "u_combiner.u_interp._1805_",
  "u_combiner.u_interp._1806_",
  "u_combiner.u_interp._1807_",
  "u_combiner.u_interp._1808_",
  "u_combiner.u_interp._1809_",
  "u_combiner.u_interp._1810_",
  "u_combiner.u_interp._1811_",
  "u_combiner.u_interp._1812_",
  "u_combiner.u_interp._1813_",
  "u_combiner.u_interp._1814_",
  "u_combiner.u_interp._1815_",
  "u_combiner.u_interp._1816_",
  "u_combiner.u_interp._1817_",
  "u_combiner.u_interp._1818_",
  "u_combiner.u_interp._1819_",
  "u_combiner.u_interp._1820_",
  "u_combiner.u_interp._1822_",
  "u_combiner.u_interp._1823_",
  "u_combiner.u_interp._1824_",
  "u_combiner.u_interp._1825_",
  "u_combiner.u_interp._1826_",
  "u_combiner.u_interp._1827_",
  "u_combiner.u_interp._1828_",
  "u_combiner.u_interp._1829_",
  "u_combiner.u_interp._1830_",
  "u_combiner.u_interp._1831_",
  "u_combiner.u_interp._1832_",
  "u_combiner.u_interp._1833_",
  "u_combiner.u_interp._1834_",
  "u_combiner.u_interp._1835_",
  "u_combiner.u_interp._1836_",
  "u_combiner.u_interp._1837_",
  "u_combiner.u_interp._1838_",
  "u_combiner.u_interp._1839_",
  "u_combiner.u_interp._1840_",
  "u_combiner.u_interp._1841_",
  "u_combiner.u_interp._1842_",
  "u_combiner.u_interp._1843_",
  "u_combiner.u_interp._1844_",
  "u_combiner.u_interp._1845_",
  "u_combiner.u_interp._1846_",
  "u_combiner.u_interp._1847_",
  "u_combiner.u_interp._1848_",
  "u_combiner.u_interp._1849_",
  "u_combiner.u_interp._1850_",
  "u_combiner.u_interp._1851_",
  "u_combiner.u_interp._1852_",
  "u_combiner.u_interp._1853_",
  "u_combiner.u_interp._1854_",
  "u_combiner.u_interp._1855_",
  "u_combiner.u_interp._1856_",
  "u_combiner.u_interp._1857_",
  "u_combiner.u_interp._1858_",
  "u_combiner.u_interp._1859_",
  "u_combiner.u_interp._1860_",
  "u_combiner.u_interp._1861_",
  "u_combiner.u_interp._1862_",
  "u_combiner.u_interp._1863_",
  "u_combiner.u_interp._1864_",
  "u_combiner.u_interp._1865_",
  "u_pilot._3118_",
  "u_pilot._3119_",
  "u_pilot._3120_",
  "u_pilot._3121_",
  "u_pilot._3150_",
  "u_pilot._3154_",
  "u_pilot._3155_",
  "u_pilot._3394_",
  "u_pilot._3775_",
  "u_pilot._3776_",
  "u_pilot._3777_",
  "u_pilot._3778_",
  "u_pilot._3779_",
  "u_pilot._3780_",
  "u_pilot._3781_",
  "u_pilot._3782_",
  "u_pilot._3783_",
  "u_pilot._3784_",
  "u_pilot._3785_",
  "u_pilot._3786_",
  "u_pilot._3787_",
  "u_pilot._3788_",
  "u_pilot._3789_",
  "u_pilot._3790_",
  "u_pilot._3791_",
  "u_pilot._3792_",
  "u_pilot._3793_",
  "u_pilot._3794_",
  "u_pilot._3795_",
  "u_pilot._3796_",
  "u_pilot._3797_",
  "u_pilot._3798_",
  "u_pilot._3799_",
  "u_pilot._3880_",
  "u_pilot._3881_",
  "u_pilot._3882_",
  "u_pilot._4335_",
  "u_pilot._4336_",
  "u_pilot._4337_",
  "u_pilot._4338_",
  "u_pilot._4339_",
  "u_pilot._4340_",
  "u_pilot._4341_",
  "u_pilot._4342_",
  "u_pilot._4444_",
  "u_pilot._4445_",
  "u_pilot._4478_",
  "u_pilot._4479_",
  "u_pilot._4480_",
  "u_pilot._4481_",
  "u_pilot._4482_",
  "u_pilot._4483_",
  "u_pilot._4484_",
  "u_pilot._4485_",
  "u_pilot._4486_",
  "u_pilot._4487_",
  "u_pilot._4488_",
  "u_pilot._4489_",
  "u_pilot._4490_",
  "u_pilot._4491_",
  "u_pilot._4492_",
  "u_pilot._4493_",
  "u_pilot._4494_",
  "u_pilot._4510_",
  "u_pilot._4511_",
  "u_pilot._4512_",
  "u_pilot._4513_",
  "u_pilot._4514_",
  "u_pilot._4515_",
  "u_pilot._4516_",
  "u_pilot._4517_",
  "u_pilot._4518_",
  "u_pilot._4519_",
  "u_pilot._4520_",
  "u_pilot._4521_",
  "u_pilot._4522_",
  "u_pilot._4523_",
  "u_pilot._4524_",
  "u_pilot._4525_",
  "u_pilot._4526_",
  "u_pilot._4527_",
  "u_pilot._4528_",
  "u_pilot._4529_",
  "u_pilot._4530_",
  "u_pilot._4531_",
  "u_pilot._4532_",
  "u_pilot._4533_",
  "u_pilot._4534_",
  "u_pilot._4535_",
  "u_pilot._4536_",
  "u_pilot._4537_",
  "u_pilot._4538_",
  "u_pilot._4539_",
  "u_pilot._4540_",
  "u_pilot._4541_",
  "u_pilot._4542_",
  "u_pilot._4543_",
  "u_pilot._4544_",
  "u_pilot._4545_",
  "u_pilot._4546_",
  "u_pilot._4547_",
  "u_pilot._4548_",
  "u_pilot._4549_",
  "u_pilot._4550_",
  "u_pilot._4551_",
  "u_pilot._4552_",
  "u_pilot._4553_",
  "u_pilot._4554_",
  "u_pilot._4574_",
  "u_pilot._4575_",
  "u_pilot._4576_",
  "u_pilot._4577_",
  "u_pilot._4679_",
  "u_pilot._4680_",
  "u_pilot._4681_",
  "u_pilot._4682_",
  "u_pilot._4683_",
  "u_pilot._4684_",
  "u_pilot._4897_",
  "u_pilot._4898_",
  "u_pilot._4985_",
  "u_pilot.u_detector._2391_",
  "u_regfile._286_",
  "u_regfile._287_",
  "u_regfile._288_",
  "u_regfile._352_",
  "u_regfile._362_",
  "u_regfile._409_",
  "u_regfile._430_",
  "u_regfile._431_",
  "u_regfile._432_",
  "u_regfile._433_",
  "u_regfile._434_",
  "u_regfile._435_",
  "u_regfile._436_",
  "u_regfile._437_",
  "u_regfile._438_",
  "u_regfile._439_",
  "u_regfile._440_",
  "u_regfile._441_",
  "u_regfile._442_",
  "u_regfile._443_",
  "u_regfile._444_",
  "u_regfile._445_",
  "u_regfile._446_",
  "u_regfile._454_",
  "u_regfile._457_",
  "u_regfile._458_",
  "u_regfile._459_",
  "u_regfile._460_",
  "u_regfile._474_",
  "u_regfile._475_",
  "u_regfile._476_",
  "u_regfile._477_",
  "u_regfile._478_",
  "u_regfile._489_",
  "u_regfile._490_",
  "u_regfile._491_",
  "u_regfile._492_",
  "u_regfile._493_",
  "u_regfile._511_",
  "u_regfile._519_",
  "u_regfile._520_",
  "u_regfile._530_",
  "u_regfile._531_",
  "rebuffer608",
  "rebuffer609",
  "rebuffer1177",
  "rebuffer1430",
  "rebuffer1431",
  "rebuffer1432",
  "rebuffer1434",
  "rebuffer1435",
  "rebuffer2228",
  "rebuffer2229",
  "rebuffer4734",
  "rebuffer4735",
  "rebuffer5499",
  "rebuffer5524",
  "rebuffer5534",
  "remap6746",
  "rebuffer7400",
  "rebuffer7802",
  "rebuffer7812",
  # added flops on the clock tree (68)
  "u_combiner.records[0][56]$_DFFE_PP_",
  "u_combiner.records[0][57]$_DFFE_PP_",
  "u_combiner.records[0][58]$_DFFE_PP_",
  "u_combiner.records[0][59]$_DFFE_PP_",
  "u_combiner.records[1][56]$_DFFE_PP_",
  "u_combiner.records[1][57]$_DFFE_PP_",
  "u_combiner.records[1][58]$_DFFE_PP_",
  "u_combiner.records[1][59]$_DFFE_PP_",
  "u_combiner.slot_mask[0]$_DFFE_PP_",
  "u_combiner.slot_mask[1]$_DFFE_PP_",
  "u_combiner.slot_mask[2]$_DFFE_PP_",
  "u_combiner.slot_mask[3]$_DFFE_PP_",
  "u_input.u_framer.frame_enable[0]$_DFFE_PP_",
  "u_input.u_framer.frame_enable[1]$_DFFE_PP_",
  "u_input.u_framer.frame_enable[2]$_DFFE_PP_",
  "u_input.u_framer.frame_enable[3]$_DFFE_PP_",
  "u_interp.grid_mask[0]$_DFFE_PP_",
  "u_interp.grid_mask[1]$_DFFE_PP_",
  "u_interp.grid_mask[2]$_DFFE_PP_",
  "u_interp.grid_mask[3]$_DFFE_PP_",
  "u_loops.active_mask[0]$_DFFE_PP_",
  "u_loops.active_mask[1]$_DFFE_PP_",
  "u_loops.active_mask[2]$_DFFE_PP_",
  "u_loops.active_mask[3]$_DFFE_PP_",
  "u_loops.mask[0]$_DFFE_PP_",
  "u_loops.mask[1]$_DFFE_PP_",
  "u_loops.mask[2]$_DFFE_PP_",
  "u_loops.mask[3]$_DFFE_PP_",
  "u_pilot.enable[0]$_DFFE_PP_",
  "u_pilot.enable[1]$_DFFE_PP_",
  "u_pilot.enable[2]$_DFFE_PP_",
  "u_pilot.enable[3]$_DFFE_PP_",
  "u_pilot.hold_off[0][0]$_DFFE_PP_",
  "u_pilot.hold_off[0][1]$_DFFE_PP_",
  "u_pilot.hold_off[0][2]$_DFFE_PP_",
  "u_pilot.hold_off[0][3]$_DFFE_PP_",
  "u_pilot.hold_off[1][0]$_DFFE_PP_",
  "u_pilot.hold_off[1][1]$_DFFE_PP_",
  "u_pilot.hold_off[1][2]$_DFFE_PP_",
  "u_pilot.hold_off[1][3]$_DFFE_PP_",
  "u_pilot.hold_off[2][0]$_DFFE_PP_",
  "u_pilot.hold_off[2][1]$_DFFE_PP_",
  "u_pilot.hold_off[2][2]$_DFFE_PP_",
  "u_pilot.hold_off[2][3]$_DFFE_PP_",
  "u_pilot.hold_off[3][0]$_DFFE_PP_",
  "u_pilot.hold_off[3][1]$_DFFE_PP_",
  "u_pilot.hold_off[3][2]$_DFFE_PP_",
  "u_pilot.hold_off[3][3]$_DFFE_PP_",
  "u_pilot.mask[0]$_DFFE_PP_",
  "u_pilot.mask[1]$_DFFE_PP_",
  "u_pilot.mask[2]$_DFFE_PP_",
  "u_pilot.mask[3]$_DFFE_PP_",
  "u_regfile.field_enable[0]$_DFFE_PP_",
  "u_regfile.field_enable[1]$_DFFE_PP_",
  "u_regfile.field_enable[2]$_DFFE_PP_",
  "u_regfile.field_enable[3]$_DFFE_PP_",
  "u_tracker.current[36]$_DFF_P_",
  "u_tracker.current[37]$_DFF_P_",
  "u_tracker.current[38]$_DFF_P_",
  "u_tracker.current[39]$_DFF_P_",
  "u_tracker.queue[0][36]$_DFFE_PP_",
  "u_tracker.queue[0][37]$_DFFE_PP_",
  "u_tracker.queue[0][38]$_DFFE_PP_",
  "u_tracker.queue[0][39]$_DFFE_PP_",
  "u_tracker.queue[1][36]$_DFFE_PP_",
  "u_tracker.queue[1][37]$_DFFE_PP_",
  "u_tracker.queue[1][38]$_DFFE_PP_",
  "u_tracker.queue[1][39]$_DFFE_PP_",
]
