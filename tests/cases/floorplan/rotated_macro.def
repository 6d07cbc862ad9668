# EXPECT FAIL macro orientation
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hematite_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2878560 1810620 ) ;
COMPONENTS 13 ;
    - u_bank.g_half\[0\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 89760 11340 ) FS ;
    - u_bank.g_half\[1\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 780480 11340 ) FS ;
    - u_bank.g_half\[2\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 89760 351540 ) N ;
    - u_bank.g_half\[3\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 780480 351540 ) N ;
    - u_bank.g_half\[4\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 89760 578340 ) FS ;
    - u_bank.g_half\[5\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 780480 578340 ) FS ;
    - u_bank.g_half\[6\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 89760 918540 ) N ;
    - u_bank.g_half\[7\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 780480 918540 ) N ;
    - u_metric.g_channel\[0\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 89760 1606500 ) N ;
    - u_metric.g_channel\[1\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 511680 1606500 ) N ;
    - u_metric.g_channel\[2\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 933600 1606500 ) N ;
    - u_metric.g_channel\[3\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1355520 1606500 ) N ;
    - u_tracker.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2083680 11340 ) E ;
END COMPONENTS
PINS 238 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -3000 -102690 ) ( 3000 102690 )
        + FIXED ( 47560 1697220 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -3000 -894190 ) ( 3000 894190 )
        + FIXED ( 2860080 905310 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1232280 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1234800 ) N ;
    - axil_araddr[0] + NET axil_araddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1383480 ) N ;
    - axil_araddr[10] + NET axil_araddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1408680 ) N ;
    - axil_araddr[11] + NET axil_araddr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1411200 ) N ;
    - axil_araddr[12] + NET axil_araddr[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1413720 ) N ;
    - axil_araddr[13] + NET axil_araddr[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1416240 ) N ;
    - axil_araddr[1] + NET axil_araddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1386000 ) N ;
    - axil_araddr[2] + NET axil_araddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1388520 ) N ;
    - axil_araddr[3] + NET axil_araddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1391040 ) N ;
    - axil_araddr[4] + NET axil_araddr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1393560 ) N ;
    - axil_araddr[5] + NET axil_araddr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1396080 ) N ;
    - axil_araddr[6] + NET axil_araddr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1398600 ) N ;
    - axil_araddr[7] + NET axil_araddr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1401120 ) N ;
    - axil_araddr[8] + NET axil_araddr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1403640 ) N ;
    - axil_araddr[9] + NET axil_araddr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1406160 ) N ;
    - axil_arready + NET axil_arready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1418760 ) N ;
    - axil_arvalid + NET axil_arvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1421280 ) N ;
    - axil_awaddr[0] + NET axil_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1237320 ) N ;
    - axil_awaddr[10] + NET axil_awaddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1262520 ) N ;
    - axil_awaddr[11] + NET axil_awaddr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1265040 ) N ;
    - axil_awaddr[12] + NET axil_awaddr[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1267560 ) N ;
    - axil_awaddr[13] + NET axil_awaddr[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1270080 ) N ;
    - axil_awaddr[1] + NET axil_awaddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1239840 ) N ;
    - axil_awaddr[2] + NET axil_awaddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1242360 ) N ;
    - axil_awaddr[3] + NET axil_awaddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1244880 ) N ;
    - axil_awaddr[4] + NET axil_awaddr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1247400 ) N ;
    - axil_awaddr[5] + NET axil_awaddr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1249920 ) N ;
    - axil_awaddr[6] + NET axil_awaddr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1252440 ) N ;
    - axil_awaddr[7] + NET axil_awaddr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1254960 ) N ;
    - axil_awaddr[8] + NET axil_awaddr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1257480 ) N ;
    - axil_awaddr[9] + NET axil_awaddr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1260000 ) N ;
    - axil_awready + NET axil_awready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1272600 ) N ;
    - axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1275120 ) N ;
    - axil_bready + NET axil_bready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1373400 ) N ;
    - axil_bresp[0] + NET axil_bresp[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1375920 ) N ;
    - axil_bresp[1] + NET axil_bresp[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1378440 ) N ;
    - axil_bvalid + NET axil_bvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1380960 ) N ;
    - axil_rdata[0] + NET axil_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1423800 ) N ;
    - axil_rdata[10] + NET axil_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1449000 ) N ;
    - axil_rdata[11] + NET axil_rdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1451520 ) N ;
    - axil_rdata[12] + NET axil_rdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1454040 ) N ;
    - axil_rdata[13] + NET axil_rdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1456560 ) N ;
    - axil_rdata[14] + NET axil_rdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1459080 ) N ;
    - axil_rdata[15] + NET axil_rdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1461600 ) N ;
    - axil_rdata[16] + NET axil_rdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1464120 ) N ;
    - axil_rdata[17] + NET axil_rdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1466640 ) N ;
    - axil_rdata[18] + NET axil_rdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1469160 ) N ;
    - axil_rdata[19] + NET axil_rdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1471680 ) N ;
    - axil_rdata[1] + NET axil_rdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1426320 ) N ;
    - axil_rdata[20] + NET axil_rdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1474200 ) N ;
    - axil_rdata[21] + NET axil_rdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1476720 ) N ;
    - axil_rdata[22] + NET axil_rdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1479240 ) N ;
    - axil_rdata[23] + NET axil_rdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1481760 ) N ;
    - axil_rdata[24] + NET axil_rdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1484280 ) N ;
    - axil_rdata[25] + NET axil_rdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1486800 ) N ;
    - axil_rdata[26] + NET axil_rdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1489320 ) N ;
    - axil_rdata[27] + NET axil_rdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1491840 ) N ;
    - axil_rdata[28] + NET axil_rdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1494360 ) N ;
    - axil_rdata[29] + NET axil_rdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1496880 ) N ;
    - axil_rdata[2] + NET axil_rdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1428840 ) N ;
    - axil_rdata[30] + NET axil_rdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1499400 ) N ;
    - axil_rdata[31] + NET axil_rdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1501920 ) N ;
    - axil_rdata[3] + NET axil_rdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1431360 ) N ;
    - axil_rdata[4] + NET axil_rdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1433880 ) N ;
    - axil_rdata[5] + NET axil_rdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1436400 ) N ;
    - axil_rdata[6] + NET axil_rdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1438920 ) N ;
    - axil_rdata[7] + NET axil_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1441440 ) N ;
    - axil_rdata[8] + NET axil_rdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1443960 ) N ;
    - axil_rdata[9] + NET axil_rdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1446480 ) N ;
    - axil_rready + NET axil_rready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1504440 ) N ;
    - axil_rresp[0] + NET axil_rresp[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1506960 ) N ;
    - axil_rresp[1] + NET axil_rresp[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1509480 ) N ;
    - axil_rvalid + NET axil_rvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1512000 ) N ;
    - axil_wdata[0] + NET axil_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1277640 ) N ;
    - axil_wdata[10] + NET axil_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1302840 ) N ;
    - axil_wdata[11] + NET axil_wdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1305360 ) N ;
    - axil_wdata[12] + NET axil_wdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1307880 ) N ;
    - axil_wdata[13] + NET axil_wdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1310400 ) N ;
    - axil_wdata[14] + NET axil_wdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1312920 ) N ;
    - axil_wdata[15] + NET axil_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1315440 ) N ;
    - axil_wdata[16] + NET axil_wdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1317960 ) N ;
    - axil_wdata[17] + NET axil_wdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1320480 ) N ;
    - axil_wdata[18] + NET axil_wdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1323000 ) N ;
    - axil_wdata[19] + NET axil_wdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1325520 ) N ;
    - axil_wdata[1] + NET axil_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1280160 ) N ;
    - axil_wdata[20] + NET axil_wdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1328040 ) N ;
    - axil_wdata[21] + NET axil_wdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1330560 ) N ;
    - axil_wdata[22] + NET axil_wdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1333080 ) N ;
    - axil_wdata[23] + NET axil_wdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1335600 ) N ;
    - axil_wdata[24] + NET axil_wdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1338120 ) N ;
    - axil_wdata[25] + NET axil_wdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1340640 ) N ;
    - axil_wdata[26] + NET axil_wdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1343160 ) N ;
    - axil_wdata[27] + NET axil_wdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1345680 ) N ;
    - axil_wdata[28] + NET axil_wdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1348200 ) N ;
    - axil_wdata[29] + NET axil_wdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1350720 ) N ;
    - axil_wdata[2] + NET axil_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1282680 ) N ;
    - axil_wdata[30] + NET axil_wdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1353240 ) N ;
    - axil_wdata[31] + NET axil_wdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1355760 ) N ;
    - axil_wdata[3] + NET axil_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1285200 ) N ;
    - axil_wdata[4] + NET axil_wdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1287720 ) N ;
    - axil_wdata[5] + NET axil_wdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1290240 ) N ;
    - axil_wdata[6] + NET axil_wdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1292760 ) N ;
    - axil_wdata[7] + NET axil_wdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1295280 ) N ;
    - axil_wdata[8] + NET axil_wdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1297800 ) N ;
    - axil_wdata[9] + NET axil_wdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1300320 ) N ;
    - axil_wready + NET axil_wready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1358280 ) N ;
    - axil_wstrb[0] + NET axil_wstrb[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1360800 ) N ;
    - axil_wstrb[1] + NET axil_wstrb[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1363320 ) N ;
    - axil_wstrb[2] + NET axil_wstrb[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1365840 ) N ;
    - axil_wstrb[3] + NET axil_wstrb[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1368360 ) N ;
    - axil_wvalid + NET axil_wvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1370880 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 635040 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 637560 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1514520 ) N ;
    - pred_data[0] + NET pred_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1630440 ) N ;
    - pred_data[10] + NET pred_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1655640 ) N ;
    - pred_data[11] + NET pred_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1658160 ) N ;
    - pred_data[12] + NET pred_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1660680 ) N ;
    - pred_data[13] + NET pred_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1663200 ) N ;
    - pred_data[14] + NET pred_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1665720 ) N ;
    - pred_data[15] + NET pred_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1668240 ) N ;
    - pred_data[16] + NET pred_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1670760 ) N ;
    - pred_data[17] + NET pred_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1673280 ) N ;
    - pred_data[18] + NET pred_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1675800 ) N ;
    - pred_data[19] + NET pred_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1678320 ) N ;
    - pred_data[1] + NET pred_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1632960 ) N ;
    - pred_data[20] + NET pred_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1680840 ) N ;
    - pred_data[21] + NET pred_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1683360 ) N ;
    - pred_data[22] + NET pred_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1685880 ) N ;
    - pred_data[23] + NET pred_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1688400 ) N ;
    - pred_data[24] + NET pred_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1690920 ) N ;
    - pred_data[25] + NET pred_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1693440 ) N ;
    - pred_data[26] + NET pred_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1695960 ) N ;
    - pred_data[27] + NET pred_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1698480 ) N ;
    - pred_data[28] + NET pred_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1701000 ) N ;
    - pred_data[29] + NET pred_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1703520 ) N ;
    - pred_data[2] + NET pred_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1635480 ) N ;
    - pred_data[30] + NET pred_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1706040 ) N ;
    - pred_data[31] + NET pred_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1708560 ) N ;
    - pred_data[32] + NET pred_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1711080 ) N ;
    - pred_data[33] + NET pred_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1713600 ) N ;
    - pred_data[34] + NET pred_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1716120 ) N ;
    - pred_data[35] + NET pred_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1718640 ) N ;
    - pred_data[36] + NET pred_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1721160 ) N ;
    - pred_data[37] + NET pred_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1723680 ) N ;
    - pred_data[38] + NET pred_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1726200 ) N ;
    - pred_data[39] + NET pred_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1728720 ) N ;
    - pred_data[3] + NET pred_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1638000 ) N ;
    - pred_data[40] + NET pred_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1731240 ) N ;
    - pred_data[41] + NET pred_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1733760 ) N ;
    - pred_data[42] + NET pred_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1736280 ) N ;
    - pred_data[43] + NET pred_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1738800 ) N ;
    - pred_data[44] + NET pred_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1741320 ) N ;
    - pred_data[45] + NET pred_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1743840 ) N ;
    - pred_data[46] + NET pred_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1746360 ) N ;
    - pred_data[47] + NET pred_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1748880 ) N ;
    - pred_data[48] + NET pred_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1751400 ) N ;
    - pred_data[49] + NET pred_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1753920 ) N ;
    - pred_data[4] + NET pred_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1640520 ) N ;
    - pred_data[50] + NET pred_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1756440 ) N ;
    - pred_data[51] + NET pred_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1758960 ) N ;
    - pred_data[52] + NET pred_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1761480 ) N ;
    - pred_data[53] + NET pred_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1764000 ) N ;
    - pred_data[54] + NET pred_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1766520 ) N ;
    - pred_data[55] + NET pred_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1769040 ) N ;
    - pred_data[56] + NET pred_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1771560 ) N ;
    - pred_data[57] + NET pred_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1774080 ) N ;
    - pred_data[58] + NET pred_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1776600 ) N ;
    - pred_data[59] + NET pred_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1779120 ) N ;
    - pred_data[5] + NET pred_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1643040 ) N ;
    - pred_data[60] + NET pred_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1781640 ) N ;
    - pred_data[61] + NET pred_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1784160 ) N ;
    - pred_data[62] + NET pred_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1786680 ) N ;
    - pred_data[63] + NET pred_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1789200 ) N ;
    - pred_data[6] + NET pred_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1645560 ) N ;
    - pred_data[7] + NET pred_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1648080 ) N ;
    - pred_data[8] + NET pred_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1650600 ) N ;
    - pred_data[9] + NET pred_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1653120 ) N ;
    - pred_ready + NET pred_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1791720 ) N ;
    - pred_valid + NET pred_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2878200 1627920 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 37800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 40320 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 42840 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 45360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 47880 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 50400 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 52920 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 55440 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 57960 ) N ;
    - scan_out[0] + NET net219 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 60480 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 63000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 65520 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 68040 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 70560 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 73080 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 75600 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 78120 ) N ;
    - smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 529200 ) N ;
    - smp_rst_n + NET smp_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 531720 ) N ;
    - smp_tdata[0] + NET smp_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 541800 ) N ;
    - smp_tdata[10] + NET smp_tdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 567000 ) N ;
    - smp_tdata[11] + NET smp_tdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 569520 ) N ;
    - smp_tdata[12] + NET smp_tdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 572040 ) N ;
    - smp_tdata[13] + NET smp_tdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 574560 ) N ;
    - smp_tdata[14] + NET smp_tdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 577080 ) N ;
    - smp_tdata[15] + NET smp_tdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 579600 ) N ;
    - smp_tdata[16] + NET smp_tdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 582120 ) N ;
    - smp_tdata[17] + NET smp_tdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 584640 ) N ;
    - smp_tdata[18] + NET smp_tdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 587160 ) N ;
    - smp_tdata[19] + NET smp_tdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 589680 ) N ;
    - smp_tdata[1] + NET smp_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 544320 ) N ;
    - smp_tdata[20] + NET smp_tdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 592200 ) N ;
    - smp_tdata[21] + NET smp_tdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 594720 ) N ;
    - smp_tdata[22] + NET smp_tdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 597240 ) N ;
    - smp_tdata[23] + NET smp_tdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 599760 ) N ;
    - smp_tdata[24] + NET smp_tdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 602280 ) N ;
    - smp_tdata[25] + NET smp_tdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 604800 ) N ;
    - smp_tdata[26] + NET smp_tdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 607320 ) N ;
    - smp_tdata[27] + NET smp_tdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 609840 ) N ;
    - smp_tdata[28] + NET smp_tdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 612360 ) N ;
    - smp_tdata[29] + NET smp_tdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 614880 ) N ;
    - smp_tdata[2] + NET smp_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 546840 ) N ;
    - smp_tdata[30] + NET smp_tdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 617400 ) N ;
    - smp_tdata[31] + NET smp_tdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 619920 ) N ;
    - smp_tdata[3] + NET smp_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 549360 ) N ;
    - smp_tdata[4] + NET smp_tdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 551880 ) N ;
    - smp_tdata[5] + NET smp_tdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 554400 ) N ;
    - smp_tdata[6] + NET smp_tdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 556920 ) N ;
    - smp_tdata[7] + NET smp_tdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 559440 ) N ;
    - smp_tdata[8] + NET smp_tdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 561960 ) N ;
    - smp_tdata[9] + NET smp_tdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 564480 ) N ;
    - smp_tid[0] + NET smp_tid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 536760 ) N ;
    - smp_tid[1] + NET smp_tid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 539280 ) N ;
    - smp_tvalid + NET smp_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 534240 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 35280 ) N ;
END PINS
BLOCKAGES 17 ;
    - PLACEMENT + COMPONENT u_bank.g_half\[0\].u_sram.u_macro RECT ( 80160 11340 ) ( 784850 235910 ) ;
    - PLACEMENT + COMPONENT u_bank.g_half\[2\].u_sram.u_macro RECT ( 80160 346740 ) ( 784850 580910 ) ;
    - PLACEMENT + COMPONENT u_bank.g_half\[4\].u_sram.u_macro RECT ( 80160 568740 ) ( 784850 802910 ) ;
    - PLACEMENT + COMPONENT u_bank.g_half\[6\].u_sram.u_macro RECT ( 80160 913740 ) ( 784850 1147910 ) ;
    - PLACEMENT + COMPONENT u_metric.g_channel\[0\].u_sram.u_macro RECT ( 80160 1601700 ) ( 516000 1799280 ) ;
    - PLACEMENT + SOFT RECT ( 89760 235910 ) ( 129760 346740 ) ;
    - PLACEMENT + SOFT RECT ( 89760 802910 ) ( 129760 913740 ) ;
    - PLACEMENT + COMPONENT u_metric.g_channel\[1\].u_sram.u_macro RECT ( 502080 1601700 ) ( 937920 1799280 ) ;
    - PLACEMENT + COMPONENT u_bank.g_half\[1\].u_sram.u_macro RECT ( 770880 11340 ) ( 1475570 235910 ) ;
    - PLACEMENT + COMPONENT u_bank.g_half\[3\].u_sram.u_macro RECT ( 770880 346740 ) ( 1475570 580910 ) ;
    - PLACEMENT + COMPONENT u_bank.g_half\[5\].u_sram.u_macro RECT ( 770880 568740 ) ( 1475570 802910 ) ;
    - PLACEMENT + COMPONENT u_bank.g_half\[7\].u_sram.u_macro RECT ( 770880 913740 ) ( 1475570 1147910 ) ;
    - PLACEMENT + COMPONENT u_metric.g_channel\[2\].u_sram.u_macro RECT ( 924000 1601700 ) ( 1359840 1799280 ) ;
    - PLACEMENT + COMPONENT u_metric.g_channel\[3\].u_sram.u_macro RECT ( 1345920 1601700 ) ( 1781760 1799280 ) ;
    - PLACEMENT + SOFT RECT ( 1425970 235910 ) ( 1465970 346740 ) ;
    - PLACEMENT + SOFT RECT ( 1425970 802910 ) ( 1465970 913740 ) ;
    - PLACEMENT + COMPONENT u_tracker.u_sram.u_macro RECT ( 2074080 11340 ) ( 2868480 134920 ) ;
END BLOCKAGES
END DESIGN
