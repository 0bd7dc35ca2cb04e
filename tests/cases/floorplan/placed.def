# ==========================================================================
# placed.def  Macros and pads with one history bank turned to E
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN polcalock_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2990000 2787000 ) ;
ROW ROW_0 CoreSite 375360 378000 N DO 4665 BY 1 STEP 480 0 ;
ROW ROW_537_3 CoreSite 1707840 2407860 FS DO 1889 BY 1 STEP 480 0 ;
COMPONENTS 74 ;
    - u_core.gen_bank\[0\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 375360 578340 ) FS ;
    - u_core.gen_bank\[1\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 375360 869400 ) N ;
    - u_core.gen_bank\[2\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 375360 1081080 ) E ;
    - u_core.gen_bank\[3\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 375360 1372140 ) N ;
    - u_core.gen_bank\[4\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1829760 578340 ) FS ;
    - u_core.gen_bank\[5\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1829760 869400 ) N ;
    - u_core.gen_bank\[6\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1829760 1081080 ) FS ;
    - u_core.gen_bank\[7\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1829760 1372140 ) N ;
    - u_core.u_cell_manager.u_state_ram.u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 375360 2290680 ) N ;
    - u_core.u_peak_detector.u_trace_ram.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1286880 2218860 ) N ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 1253000 2467000 ) FS ;
    - u_pad_dac_data_0 sg13g2_IOPadOut16mA + FIXED ( 1293000 140000 ) N ;
    - u_pad_dac_data_1 sg13g2_IOPadOut16mA + FIXED ( 1374000 140000 ) N ;
    - u_pad_dac_data_10 sg13g2_IOPadOut16mA + FIXED ( 2265000 140000 ) N ;
    - u_pad_dac_data_11 sg13g2_IOPadOut16mA + FIXED ( 2346000 140000 ) N ;
    - u_pad_dac_data_12 sg13g2_IOPadOut16mA + FIXED ( 2427000 140000 ) N ;
    - u_pad_dac_data_13 sg13g2_IOPadOut16mA + FIXED ( 2508000 140000 ) N ;
    - u_pad_dac_data_2 sg13g2_IOPadOut16mA + FIXED ( 1455000 140000 ) N ;
    - u_pad_dac_data_3 sg13g2_IOPadOut16mA + FIXED ( 1536000 140000 ) N ;
    - u_pad_dac_data_4 sg13g2_IOPadOut16mA + FIXED ( 1617000 140000 ) N ;
    - u_pad_dac_data_5 sg13g2_IOPadOut16mA + FIXED ( 1698000 140000 ) N ;
    - u_pad_dac_data_6 sg13g2_IOPadOut16mA + FIXED ( 1779000 140000 ) N ;
    - u_pad_dac_data_7 sg13g2_IOPadOut16mA + FIXED ( 2022000 140000 ) N ;
    - u_pad_dac_data_8 sg13g2_IOPadOut16mA + FIXED ( 2103000 140000 ) N ;
    - u_pad_dac_data_9 sg13g2_IOPadOut16mA + FIXED ( 2184000 140000 ) N ;
    - u_pad_dac_load sg13g2_IOPadOut16mA + FIXED ( 2589000 140000 ) N ;
    - u_pad_frame_pulse sg13g2_IOPadOut16mA + FIXED ( 2670000 413000 ) W ;
    - u_pad_iovdd_e0 sg13g2_IOPadIOVdd + FIXED ( 2670000 755000 ) W ;
    - u_pad_iovdd_s0 sg13g2_IOPadIOVdd + FIXED ( 1131000 140000 ) N ;
    - u_pad_iovdd_s1 sg13g2_IOPadIOVdd + FIXED ( 1941000 140000 ) N ;
    - u_pad_iovdd_w0 sg13g2_IOPadIOVdd + FIXED ( 140000 2294000 ) FW ;
    - u_pad_iovss_e0 sg13g2_IOPadIOVss + FIXED ( 2670000 926000 ) W ;
    - u_pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 1212000 140000 ) N ;
    - u_pad_iovss_s1 sg13g2_IOPadIOVss + FIXED ( 1860000 140000 ) N ;
    - u_pad_iovss_w0 sg13g2_IOPadIOVss + FIXED ( 140000 2123000 ) FW ;
    - u_pad_irq sg13g2_IOPadOut16mA + FIXED ( 140000 926000 ) FW ;
    - u_pad_pps sg13g2_IOPadOut16mA + FIXED ( 2670000 584000 ) W ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 140000 755000 ) FW ;
    - u_pad_rx_clk sg13g2_IOPadIn + FIXED ( 645000 140000 ) N ;
    - u_pad_rx_data_0 sg13g2_IOPadIn + FIXED ( 321000 140000 ) N ;
    - u_pad_rx_data_1 sg13g2_IOPadIn + FIXED ( 402000 140000 ) N ;
    - u_pad_rx_data_2 sg13g2_IOPadIn + FIXED ( 483000 140000 ) N ;
    - u_pad_rx_data_3 sg13g2_IOPadIn + FIXED ( 564000 140000 ) N ;
    - u_pad_rx_data_4 sg13g2_IOPadIn + FIXED ( 807000 140000 ) N ;
    - u_pad_rx_data_5 sg13g2_IOPadIn + FIXED ( 888000 140000 ) N ;
    - u_pad_rx_data_6 sg13g2_IOPadIn + FIXED ( 969000 140000 ) N ;
    - u_pad_rx_data_7 sg13g2_IOPadIn + FIXED ( 1050000 140000 ) N ;
    - u_pad_rx_frame sg13g2_IOPadIn + FIXED ( 726000 140000 ) N ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 445000 2467000 ) FS ;
    - u_pad_scan_in_0 sg13g2_IOPadIn + FIXED ( 1859000 2467000 ) FS ;
    - u_pad_scan_in_1 sg13g2_IOPadIn + FIXED ( 2061000 2467000 ) FS ;
    - u_pad_scan_in_2 sg13g2_IOPadIn + FIXED ( 2263000 2467000 ) FS ;
    - u_pad_scan_in_3 sg13g2_IOPadIn + FIXED ( 2465000 2467000 ) FS ;
    - u_pad_scan_out_0 sg13g2_IOPadOut16mA + FIXED ( 2670000 1439000 ) W ;
    - u_pad_scan_out_1 sg13g2_IOPadOut16mA + FIXED ( 2670000 1610000 ) W ;
    - u_pad_scan_out_2 sg13g2_IOPadOut16mA + FIXED ( 2670000 1781000 ) W ;
    - u_pad_scan_out_3 sg13g2_IOPadOut16mA + FIXED ( 2670000 1952000 ) W ;
    - u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 140000 1781000 ) FW ;
    - u_pad_spi_miso sg13g2_IOPadOut16mA + FIXED ( 140000 1439000 ) FW ;
    - u_pad_spi_mosi sg13g2_IOPadIn + FIXED ( 140000 1610000 ) FW ;
    - u_pad_spi_sclk sg13g2_IOPadIn + FIXED ( 140000 1952000 ) FW ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 647000 2467000 ) FS ;
    - u_pad_vdd_e0 sg13g2_IOPadVdd + FIXED ( 2670000 1097000 ) W ;
    - u_pad_vdd_e1 sg13g2_IOPadVdd + FIXED ( 2670000 2123000 ) W ;
    - u_pad_vdd_n0 sg13g2_IOPadVdd + FIXED ( 1657000 2467000 ) FS ;
    - u_pad_vdd_n1 sg13g2_IOPadVdd + FIXED ( 849000 2467000 ) FS ;
    - u_pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 140000 1268000 ) FW ;
    - u_pad_vdd_w1 sg13g2_IOPadVdd + FIXED ( 140000 584000 ) FW ;
    - u_pad_vss_e0 sg13g2_IOPadVss + FIXED ( 2670000 1268000 ) W ;
    - u_pad_vss_e1 sg13g2_IOPadVss + FIXED ( 2670000 2294000 ) W ;
    - u_pad_vss_n0 sg13g2_IOPadVss + FIXED ( 1455000 2467000 ) FS ;
    - u_pad_vss_n1 sg13g2_IOPadVss + FIXED ( 1051000 2467000 ) FS ;
    - u_pad_vss_w0 sg13g2_IOPadVss + FIXED ( 140000 1097000 ) FW ;
    - u_pad_vss_w1 sg13g2_IOPadVss + FIXED ( 140000 413000 ) FW ;
END COMPONENTS
END DESIGN
