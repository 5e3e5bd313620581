.. Generated from the abstract LEF by ``python3 scripts/views/pin_table.py build/views_4l/btf_4l.lef doc/integration_pins_4l.rst --design btf_4l --title 'Gislaved-BTF four-lane integration pins'``. Do not edit.

Gislaved-BTF four-lane integration pins
=======================================

The macro ``btf_4l`` is 2475.84 x 1557.36 um with its origin at the lower-left corner. Its 516 signal pins stand on the die edges, and every pin reaches 1.000 um into the macro. The tables below give the center of each pin along its edge, measured from the bottom on the left and right edges and from the left on the bottom and top edges, and the width of the pin along the edge. Use them when you place the macro's neighbours and route to its pins.

No signal pin is placed on the top edge.

``VDD`` is 38 shapes on TopMetal1, 2.200 um wide. ``VSS`` is 39 shapes on TopMetal1, 2.200 um wide. They are straps across the macro rather than edge pins, and the chip's grid must connect to them from above.

Left edge
---------

.. csv-table::
   :header: "Pin", "Direction", "Layer", "Position (um)", "Width (um)"
   :widths: 30, 15, 15, 20, 20

   ``clk``, input, Metal3, 15.540, 0.200
   ``rst_n``, input, Metal3, 19.740, 0.200
   ``adc_data[48]``, input, Metal3, 31.500, 0.200
   ``adc_data[49]``, input, Metal3, 36.960, 0.200
   ``adc_data[50]``, input, Metal3, 42.840, 0.200
   ``adc_data[51]``, input, Metal3, 48.720, 0.200
   ``adc_data[52]``, input, Metal3, 54.600, 0.200
   ``adc_data[53]``, input, Metal3, 60.480, 0.200
   ``adc_data[54]``, input, Metal3, 65.940, 0.200
   ``adc_data[55]``, input, Metal3, 71.820, 0.200
   ``adc_data[56]``, input, Metal3, 77.700, 0.200
   ``adc_data[57]``, input, Metal3, 83.580, 0.200
   ``adc_data[58]``, input, Metal3, 89.460, 0.200
   ``adc_data[59]``, input, Metal3, 94.920, 0.200
   ``adc_data[60]``, input, Metal3, 100.800, 0.200
   ``adc_data[61]``, input, Metal3, 106.680, 0.200
   ``adc_data[62]``, input, Metal3, 112.560, 0.200
   ``adc_data[63]``, input, Metal3, 118.440, 0.200
   ``exc_data[48]``, output, Metal3, 124.320, 0.200
   ``exc_data[49]``, output, Metal3, 129.780, 0.200
   ``exc_data[50]``, output, Metal3, 135.660, 0.200
   ``exc_data[51]``, output, Metal3, 141.540, 0.200
   ``exc_data[52]``, output, Metal3, 147.420, 0.200
   ``exc_data[53]``, output, Metal3, 153.300, 0.200
   ``exc_data[54]``, output, Metal3, 158.760, 0.200
   ``exc_data[55]``, output, Metal3, 164.640, 0.200
   ``exc_data[56]``, output, Metal3, 170.520, 0.200
   ``exc_data[57]``, output, Metal3, 176.400, 0.200
   ``exc_data[58]``, output, Metal3, 182.280, 0.200
   ``exc_data[59]``, output, Metal3, 187.740, 0.200
   ``exc_data[60]``, output, Metal3, 193.620, 0.200
   ``exc_data[61]``, output, Metal3, 199.500, 0.200
   ``exc_data[62]``, output, Metal3, 205.380, 0.200
   ``exc_data[63]``, output, Metal3, 211.260, 0.200
   ``adc_data[32]``, input, Metal3, 578.760, 0.200
   ``adc_data[33]``, input, Metal3, 584.640, 0.200
   ``adc_data[34]``, input, Metal3, 590.520, 0.200
   ``adc_data[35]``, input, Metal3, 596.400, 0.200
   ``adc_data[36]``, input, Metal3, 602.280, 0.200
   ``adc_data[37]``, input, Metal3, 607.740, 0.200
   ``adc_data[38]``, input, Metal3, 613.620, 0.200
   ``adc_data[39]``, input, Metal3, 619.500, 0.200
   ``adc_data[40]``, input, Metal3, 625.380, 0.200
   ``adc_data[41]``, input, Metal3, 631.260, 0.200
   ``adc_data[42]``, input, Metal3, 636.720, 0.200
   ``adc_data[43]``, input, Metal3, 642.600, 0.200
   ``adc_data[44]``, input, Metal3, 648.480, 0.200
   ``adc_data[45]``, input, Metal3, 654.360, 0.200
   ``adc_data[46]``, input, Metal3, 660.240, 0.200
   ``adc_data[47]``, input, Metal3, 665.700, 0.200
   ``exc_data[32]``, output, Metal3, 671.580, 0.200
   ``exc_data[33]``, output, Metal3, 677.460, 0.200
   ``exc_data[34]``, output, Metal3, 683.340, 0.200
   ``exc_data[35]``, output, Metal3, 689.220, 0.200
   ``exc_data[36]``, output, Metal3, 695.100, 0.200
   ``exc_data[37]``, output, Metal3, 700.560, 0.200
   ``exc_data[38]``, output, Metal3, 706.440, 0.200
   ``exc_data[39]``, output, Metal3, 712.320, 0.200
   ``exc_data[40]``, output, Metal3, 718.200, 0.200
   ``exc_data[41]``, output, Metal3, 724.080, 0.200
   ``exc_data[42]``, output, Metal3, 729.540, 0.200
   ``exc_data[43]``, output, Metal3, 735.420, 0.200
   ``exc_data[44]``, output, Metal3, 741.300, 0.200
   ``exc_data[45]``, output, Metal3, 747.180, 0.200
   ``exc_data[46]``, output, Metal3, 753.060, 0.200
   ``exc_data[47]``, output, Metal3, 758.520, 0.200
   ``adc_valid``, input, Metal3, 774.480, 0.200
   ``adc_turn``, input, Metal3, 778.680, 0.200
   ``exc_valid``, output, Metal3, 782.880, 0.200
   ``adc_data[16]``, input, Metal3, 798.840, 0.200
   ``adc_data[17]``, input, Metal3, 804.300, 0.200
   ``adc_data[18]``, input, Metal3, 810.180, 0.200
   ``adc_data[19]``, input, Metal3, 816.060, 0.200
   ``adc_data[20]``, input, Metal3, 821.940, 0.200
   ``adc_data[21]``, input, Metal3, 827.820, 0.200
   ``adc_data[22]``, input, Metal3, 833.280, 0.200
   ``adc_data[23]``, input, Metal3, 839.160, 0.200
   ``adc_data[24]``, input, Metal3, 845.040, 0.200
   ``adc_data[25]``, input, Metal3, 850.920, 0.200
   ``adc_data[26]``, input, Metal3, 856.800, 0.200
   ``adc_data[27]``, input, Metal3, 862.260, 0.200
   ``adc_data[28]``, input, Metal3, 868.140, 0.200
   ``adc_data[29]``, input, Metal3, 874.020, 0.200
   ``adc_data[30]``, input, Metal3, 879.900, 0.200
   ``adc_data[31]``, input, Metal3, 885.780, 0.200
   ``exc_data[16]``, output, Metal3, 891.660, 0.200
   ``exc_data[17]``, output, Metal3, 897.120, 0.200
   ``exc_data[18]``, output, Metal3, 903.000, 0.200
   ``exc_data[19]``, output, Metal3, 908.880, 0.200
   ``exc_data[20]``, output, Metal3, 914.760, 0.200
   ``exc_data[21]``, output, Metal3, 920.640, 0.200
   ``exc_data[22]``, output, Metal3, 926.100, 0.200
   ``exc_data[23]``, output, Metal3, 931.980, 0.200
   ``exc_data[24]``, output, Metal3, 937.860, 0.200
   ``exc_data[25]``, output, Metal3, 943.740, 0.200
   ``exc_data[26]``, output, Metal3, 949.620, 0.200
   ``exc_data[27]``, output, Metal3, 955.080, 0.200
   ``exc_data[28]``, output, Metal3, 960.960, 0.200
   ``exc_data[29]``, output, Metal3, 966.840, 0.200
   ``exc_data[30]``, output, Metal3, 972.720, 0.200
   ``exc_data[31]``, output, Metal3, 978.600, 0.200
   ``adc_data[0]``, input, Metal3, 1346.100, 0.200
   ``adc_data[1]``, input, Metal3, 1351.980, 0.200
   ``adc_data[2]``, input, Metal3, 1357.860, 0.200
   ``adc_data[3]``, input, Metal3, 1363.740, 0.200
   ``adc_data[4]``, input, Metal3, 1369.620, 0.200
   ``adc_data[5]``, input, Metal3, 1375.080, 0.200
   ``adc_data[6]``, input, Metal3, 1380.960, 0.200
   ``adc_data[7]``, input, Metal3, 1386.840, 0.200
   ``adc_data[8]``, input, Metal3, 1392.720, 0.200
   ``adc_data[9]``, input, Metal3, 1398.600, 0.200
   ``adc_data[10]``, input, Metal3, 1404.060, 0.200
   ``adc_data[11]``, input, Metal3, 1409.940, 0.200
   ``adc_data[12]``, input, Metal3, 1415.820, 0.200
   ``adc_data[13]``, input, Metal3, 1421.700, 0.200
   ``adc_data[14]``, input, Metal3, 1427.580, 0.200
   ``adc_data[15]``, input, Metal3, 1433.040, 0.200
   ``exc_data[0]``, output, Metal3, 1438.920, 0.200
   ``exc_data[1]``, output, Metal3, 1444.800, 0.200
   ``exc_data[2]``, output, Metal3, 1450.680, 0.200
   ``exc_data[3]``, output, Metal3, 1456.560, 0.200
   ``exc_data[4]``, output, Metal3, 1462.440, 0.200
   ``exc_data[5]``, output, Metal3, 1467.900, 0.200
   ``exc_data[6]``, output, Metal3, 1473.780, 0.200
   ``exc_data[7]``, output, Metal3, 1479.660, 0.200
   ``exc_data[8]``, output, Metal3, 1485.540, 0.200
   ``exc_data[9]``, output, Metal3, 1491.420, 0.200
   ``exc_data[10]``, output, Metal3, 1496.880, 0.200
   ``exc_data[11]``, output, Metal3, 1502.760, 0.200
   ``exc_data[12]``, output, Metal3, 1508.640, 0.200
   ``exc_data[13]``, output, Metal3, 1514.520, 0.200
   ``exc_data[14]``, output, Metal3, 1520.400, 0.200
   ``exc_data[15]``, output, Metal3, 1525.860, 0.200

Bottom edge
-----------

.. csv-table::
   :header: "Pin", "Direction", "Layer", "Position (um)", "Width (um)"
   :widths: 30, 15, 15, 20, 20

   ``axi_aclk``, input, Metal2, 14.880, 0.200
   ``axi_aresetn``, input, Metal2, 19.680, 0.200
   ``scan_en``, input, Metal2, 34.080, 0.200
   ``scan_mode``, input, Metal2, 38.880, 0.200
   ``scan_in[0]``, input, Metal2, 43.680, 0.200
   ``scan_in[1]``, input, Metal2, 48.480, 0.200
   ``scan_in[2]``, input, Metal2, 53.280, 0.200
   ``scan_in[3]``, input, Metal2, 58.080, 0.200
   ``scan_in[4]``, input, Metal2, 62.880, 0.200
   ``scan_in[5]``, input, Metal2, 67.680, 0.200
   ``scan_in[6]``, input, Metal2, 72.480, 0.200
   ``scan_in[7]``, input, Metal2, 77.280, 0.200
   ``scan_out[0]``, output, Metal2, 82.080, 0.200
   ``scan_out[1]``, output, Metal2, 86.880, 0.200
   ``scan_out[2]``, output, Metal2, 91.680, 0.200
   ``scan_out[3]``, output, Metal2, 96.480, 0.200
   ``scan_out[4]``, output, Metal2, 101.280, 0.200
   ``scan_out[5]``, output, Metal2, 106.080, 0.200
   ``scan_out[6]``, output, Metal2, 110.880, 0.200
   ``scan_out[7]``, output, Metal2, 115.680, 0.200
   ``s_axi_awaddr[0]``, input, Metal2, 125.280, 0.200
   ``s_axi_awaddr[1]``, input, Metal2, 130.080, 0.200
   ``s_axi_awaddr[2]``, input, Metal2, 134.880, 0.200
   ``s_axi_awaddr[3]``, input, Metal2, 139.680, 0.200
   ``s_axi_awaddr[4]``, input, Metal2, 144.480, 0.200
   ``s_axi_awaddr[5]``, input, Metal2, 149.280, 0.200
   ``s_axi_awaddr[6]``, input, Metal2, 154.080, 0.200
   ``s_axi_awaddr[7]``, input, Metal2, 158.880, 0.200
   ``s_axi_awprot[0]``, input, Metal2, 163.680, 0.200
   ``s_axi_awprot[1]``, input, Metal2, 168.480, 0.200
   ``s_axi_awprot[2]``, input, Metal2, 173.280, 0.200
   ``s_axi_awvalid``, input, Metal2, 178.080, 0.200
   ``s_axi_awready``, output, Metal2, 182.880, 0.200
   ``s_axi_wdata[0]``, input, Metal2, 187.680, 0.200
   ``s_axi_wdata[1]``, input, Metal2, 192.480, 0.200
   ``s_axi_wdata[2]``, input, Metal2, 197.280, 0.200
   ``s_axi_wdata[3]``, input, Metal2, 202.080, 0.200
   ``s_axi_wdata[4]``, input, Metal2, 206.880, 0.200
   ``s_axi_wdata[5]``, input, Metal2, 211.680, 0.200
   ``s_axi_wdata[6]``, input, Metal2, 216.480, 0.200
   ``s_axi_wdata[7]``, input, Metal2, 221.280, 0.200
   ``s_axi_wdata[8]``, input, Metal2, 226.080, 0.200
   ``s_axi_wdata[9]``, input, Metal2, 230.880, 0.200
   ``s_axi_wdata[10]``, input, Metal2, 235.680, 0.200
   ``s_axi_wdata[11]``, input, Metal2, 240.480, 0.200
   ``s_axi_wdata[12]``, input, Metal2, 245.280, 0.200
   ``s_axi_wdata[13]``, input, Metal2, 250.080, 0.200
   ``s_axi_wdata[14]``, input, Metal2, 254.880, 0.200
   ``s_axi_wdata[15]``, input, Metal2, 259.680, 0.200
   ``s_axi_wdata[16]``, input, Metal2, 264.480, 0.200
   ``s_axi_wdata[17]``, input, Metal2, 269.280, 0.200
   ``s_axi_wdata[18]``, input, Metal2, 274.080, 0.200
   ``s_axi_wdata[19]``, input, Metal2, 278.880, 0.200
   ``s_axi_wdata[20]``, input, Metal2, 283.680, 0.200
   ``s_axi_wdata[21]``, input, Metal2, 288.480, 0.200
   ``s_axi_wdata[22]``, input, Metal2, 293.280, 0.200
   ``s_axi_wdata[23]``, input, Metal2, 298.080, 0.200
   ``s_axi_wdata[24]``, input, Metal2, 302.880, 0.200
   ``s_axi_wdata[25]``, input, Metal2, 307.680, 0.200
   ``s_axi_wdata[26]``, input, Metal2, 312.480, 0.200
   ``s_axi_wdata[27]``, input, Metal2, 317.280, 0.200
   ``s_axi_wdata[28]``, input, Metal2, 322.080, 0.200
   ``s_axi_wdata[29]``, input, Metal2, 326.880, 0.200
   ``s_axi_wdata[30]``, input, Metal2, 331.680, 0.200
   ``s_axi_wdata[31]``, input, Metal2, 336.480, 0.200
   ``s_axi_wstrb[0]``, input, Metal2, 341.280, 0.200
   ``s_axi_wstrb[1]``, input, Metal2, 346.080, 0.200
   ``s_axi_wstrb[2]``, input, Metal2, 350.880, 0.200
   ``s_axi_wstrb[3]``, input, Metal2, 355.680, 0.200
   ``s_axi_wvalid``, input, Metal2, 360.480, 0.200
   ``s_axi_wready``, output, Metal2, 365.280, 0.200
   ``s_axi_bresp[0]``, output, Metal2, 370.080, 0.200
   ``s_axi_bresp[1]``, output, Metal2, 374.880, 0.200
   ``s_axi_bvalid``, output, Metal2, 379.680, 0.200
   ``s_axi_bready``, input, Metal2, 384.480, 0.200
   ``s_axi_araddr[0]``, input, Metal2, 389.280, 0.200
   ``s_axi_araddr[1]``, input, Metal2, 394.080, 0.200
   ``s_axi_araddr[2]``, input, Metal2, 398.880, 0.200
   ``s_axi_araddr[3]``, input, Metal2, 403.680, 0.200
   ``s_axi_araddr[4]``, input, Metal2, 408.480, 0.200
   ``s_axi_araddr[5]``, input, Metal2, 413.280, 0.200
   ``s_axi_araddr[6]``, input, Metal2, 418.080, 0.200
   ``s_axi_araddr[7]``, input, Metal2, 422.880, 0.200
   ``s_axi_arprot[0]``, input, Metal2, 427.680, 0.200
   ``s_axi_arprot[1]``, input, Metal2, 432.480, 0.200
   ``s_axi_arprot[2]``, input, Metal2, 437.280, 0.200
   ``s_axi_arvalid``, input, Metal2, 442.080, 0.200
   ``s_axi_arready``, output, Metal2, 446.880, 0.200
   ``s_axi_rdata[0]``, output, Metal2, 451.680, 0.200
   ``s_axi_rdata[1]``, output, Metal2, 456.480, 0.200
   ``s_axi_rdata[2]``, output, Metal2, 461.280, 0.200
   ``s_axi_rdata[3]``, output, Metal2, 466.080, 0.200
   ``s_axi_rdata[4]``, output, Metal2, 470.880, 0.200
   ``s_axi_rdata[5]``, output, Metal2, 475.680, 0.200
   ``s_axi_rdata[6]``, output, Metal2, 480.480, 0.200
   ``s_axi_rdata[7]``, output, Metal2, 485.280, 0.200
   ``s_axi_rdata[8]``, output, Metal2, 490.080, 0.200
   ``s_axi_rdata[9]``, output, Metal2, 494.880, 0.200
   ``s_axi_rdata[10]``, output, Metal2, 499.680, 0.200
   ``s_axi_rdata[11]``, output, Metal2, 504.480, 0.200
   ``s_axi_rdata[12]``, output, Metal2, 509.280, 0.200
   ``s_axi_rdata[13]``, output, Metal2, 514.080, 0.200
   ``s_axi_rdata[14]``, output, Metal2, 518.880, 0.200
   ``s_axi_rdata[15]``, output, Metal2, 523.680, 0.200
   ``s_axi_rdata[16]``, output, Metal2, 528.480, 0.200
   ``s_axi_rdata[17]``, output, Metal2, 533.280, 0.200
   ``s_axi_rdata[18]``, output, Metal2, 538.080, 0.200
   ``s_axi_rdata[19]``, output, Metal2, 542.880, 0.200
   ``s_axi_rdata[20]``, output, Metal2, 547.680, 0.200
   ``s_axi_rdata[21]``, output, Metal2, 552.480, 0.200
   ``s_axi_rdata[22]``, output, Metal2, 557.280, 0.200
   ``s_axi_rdata[23]``, output, Metal2, 562.080, 0.200
   ``s_axi_rdata[24]``, output, Metal2, 566.880, 0.200
   ``s_axi_rdata[25]``, output, Metal2, 571.680, 0.200
   ``s_axi_rdata[26]``, output, Metal2, 576.480, 0.200
   ``s_axi_rdata[27]``, output, Metal2, 581.280, 0.200
   ``s_axi_rdata[28]``, output, Metal2, 586.080, 0.200
   ``s_axi_rdata[29]``, output, Metal2, 590.880, 0.200
   ``s_axi_rdata[30]``, output, Metal2, 595.680, 0.200
   ``s_axi_rdata[31]``, output, Metal2, 600.480, 0.200
   ``s_axi_rresp[0]``, output, Metal2, 605.280, 0.200
   ``s_axi_rresp[1]``, output, Metal2, 610.080, 0.200
   ``s_axi_rvalid``, output, Metal2, 614.880, 0.200
   ``s_axi_rready``, input, Metal2, 619.680, 0.200

Right edge
----------

.. csv-table::
   :header: "Pin", "Direction", "Layer", "Position (um)", "Width (um)"
   :widths: 30, 15, 15, 20, 20

   ``drn_data[128]``, output, Metal3, 314.160, 0.200
   ``drn_data[129]``, output, Metal3, 315.420, 0.200
   ``drn_data[130]``, output, Metal3, 316.680, 0.200
   ``drn_data[131]``, output, Metal3, 317.940, 0.200
   ``drn_data[132]``, output, Metal3, 319.200, 0.200
   ``drn_data[133]``, output, Metal3, 320.460, 0.200
   ``drn_data[134]``, output, Metal3, 321.720, 0.200
   ``drn_data[135]``, output, Metal3, 322.980, 0.200
   ``drn_data[136]``, output, Metal3, 324.240, 0.200
   ``drn_data[137]``, output, Metal3, 325.500, 0.200
   ``drn_data[138]``, output, Metal3, 326.760, 0.200
   ``drn_data[139]``, output, Metal3, 328.020, 0.200
   ``drn_data[140]``, output, Metal3, 329.280, 0.200
   ``drn_data[141]``, output, Metal3, 330.540, 0.200
   ``drn_data[142]``, output, Metal3, 331.800, 0.200
   ``drn_data[143]``, output, Metal3, 333.060, 0.200
   ``drn_data[144]``, output, Metal3, 334.320, 0.200
   ``drn_data[145]``, output, Metal3, 335.580, 0.200
   ``drn_data[146]``, output, Metal3, 336.840, 0.200
   ``drn_data[147]``, output, Metal3, 338.100, 0.200
   ``drn_data[148]``, output, Metal3, 339.360, 0.200
   ``drn_data[149]``, output, Metal3, 340.620, 0.200
   ``drn_data[150]``, output, Metal3, 341.880, 0.200
   ``drn_data[151]``, output, Metal3, 343.140, 0.200
   ``drn_data[152]``, output, Metal3, 344.400, 0.200
   ``drn_data[153]``, output, Metal3, 345.660, 0.200
   ``drn_data[154]``, output, Metal3, 346.920, 0.200
   ``drn_data[155]``, output, Metal3, 348.180, 0.200
   ``drn_data[156]``, output, Metal3, 349.440, 0.200
   ``drn_data[157]``, output, Metal3, 350.700, 0.200
   ``drn_data[158]``, output, Metal3, 351.960, 0.200
   ``drn_data[159]``, output, Metal3, 353.220, 0.200
   ``drn_data[160]``, output, Metal3, 354.480, 0.200
   ``drn_data[161]``, output, Metal3, 355.740, 0.200
   ``drn_data[162]``, output, Metal3, 357.000, 0.200
   ``drn_data[163]``, output, Metal3, 358.260, 0.200
   ``drn_data[164]``, output, Metal3, 359.520, 0.200
   ``drn_data[165]``, output, Metal3, 360.780, 0.200
   ``drn_data[166]``, output, Metal3, 362.040, 0.200
   ``drn_data[167]``, output, Metal3, 363.300, 0.200
   ``drn_data[168]``, output, Metal3, 364.560, 0.200
   ``drn_data[169]``, output, Metal3, 365.820, 0.200
   ``drn_data[170]``, output, Metal3, 367.080, 0.200
   ``drn_data[171]``, output, Metal3, 368.340, 0.200
   ``drn_data[172]``, output, Metal3, 369.600, 0.200
   ``drn_data[173]``, output, Metal3, 370.860, 0.200
   ``drn_data[174]``, output, Metal3, 372.120, 0.200
   ``drn_data[175]``, output, Metal3, 373.380, 0.200
   ``drn_data[176]``, output, Metal3, 374.640, 0.200
   ``drn_data[177]``, output, Metal3, 375.900, 0.200
   ``drn_data[178]``, output, Metal3, 377.160, 0.200
   ``drn_data[179]``, output, Metal3, 378.420, 0.200
   ``drn_data[180]``, output, Metal3, 379.680, 0.200
   ``drn_data[181]``, output, Metal3, 380.940, 0.200
   ``drn_data[182]``, output, Metal3, 382.200, 0.200
   ``drn_data[183]``, output, Metal3, 383.460, 0.200
   ``drn_data[184]``, output, Metal3, 384.720, 0.200
   ``drn_data[185]``, output, Metal3, 385.980, 0.200
   ``drn_data[186]``, output, Metal3, 387.240, 0.200
   ``drn_data[187]``, output, Metal3, 388.500, 0.200
   ``drn_data[188]``, output, Metal3, 389.760, 0.200
   ``drn_data[189]``, output, Metal3, 391.020, 0.200
   ``drn_data[190]``, output, Metal3, 392.280, 0.200
   ``drn_data[191]``, output, Metal3, 393.540, 0.200
   ``drn_data[192]``, output, Metal3, 394.800, 0.200
   ``drn_data[193]``, output, Metal3, 396.060, 0.200
   ``drn_data[194]``, output, Metal3, 397.320, 0.200
   ``drn_data[195]``, output, Metal3, 398.580, 0.200
   ``drn_data[196]``, output, Metal3, 399.840, 0.200
   ``drn_data[197]``, output, Metal3, 401.100, 0.200
   ``drn_data[198]``, output, Metal3, 402.360, 0.200
   ``drn_data[199]``, output, Metal3, 403.620, 0.200
   ``drn_data[200]``, output, Metal3, 404.880, 0.200
   ``drn_data[201]``, output, Metal3, 406.140, 0.200
   ``drn_data[202]``, output, Metal3, 407.400, 0.200
   ``drn_data[203]``, output, Metal3, 408.660, 0.200
   ``drn_data[204]``, output, Metal3, 409.920, 0.200
   ``drn_data[205]``, output, Metal3, 411.180, 0.200
   ``drn_data[206]``, output, Metal3, 412.440, 0.200
   ``drn_data[207]``, output, Metal3, 413.700, 0.200
   ``drn_data[208]``, output, Metal3, 414.960, 0.200
   ``drn_data[209]``, output, Metal3, 416.220, 0.200
   ``drn_data[210]``, output, Metal3, 417.480, 0.200
   ``drn_data[211]``, output, Metal3, 418.740, 0.200
   ``drn_data[212]``, output, Metal3, 420.000, 0.200
   ``drn_data[213]``, output, Metal3, 421.260, 0.200
   ``drn_data[214]``, output, Metal3, 422.520, 0.200
   ``drn_data[215]``, output, Metal3, 423.780, 0.200
   ``drn_data[216]``, output, Metal3, 425.040, 0.200
   ``drn_data[217]``, output, Metal3, 426.300, 0.200
   ``drn_data[218]``, output, Metal3, 427.560, 0.200
   ``drn_data[219]``, output, Metal3, 428.820, 0.200
   ``drn_data[220]``, output, Metal3, 430.080, 0.200
   ``drn_data[221]``, output, Metal3, 431.340, 0.200
   ``drn_data[222]``, output, Metal3, 432.600, 0.200
   ``drn_data[223]``, output, Metal3, 433.860, 0.200
   ``drn_data[224]``, output, Metal3, 435.120, 0.200
   ``drn_data[225]``, output, Metal3, 436.380, 0.200
   ``drn_data[226]``, output, Metal3, 437.640, 0.200
   ``drn_data[227]``, output, Metal3, 438.900, 0.200
   ``drn_data[228]``, output, Metal3, 440.160, 0.200
   ``drn_data[229]``, output, Metal3, 441.420, 0.200
   ``drn_data[230]``, output, Metal3, 442.680, 0.200
   ``drn_data[231]``, output, Metal3, 443.940, 0.200
   ``drn_data[232]``, output, Metal3, 445.200, 0.200
   ``drn_data[233]``, output, Metal3, 446.460, 0.200
   ``drn_data[234]``, output, Metal3, 447.720, 0.200
   ``drn_data[235]``, output, Metal3, 448.980, 0.200
   ``drn_data[236]``, output, Metal3, 450.240, 0.200
   ``drn_data[237]``, output, Metal3, 451.500, 0.200
   ``drn_data[238]``, output, Metal3, 452.760, 0.200
   ``drn_data[239]``, output, Metal3, 454.020, 0.200
   ``drn_data[240]``, output, Metal3, 455.280, 0.200
   ``drn_data[241]``, output, Metal3, 456.540, 0.200
   ``drn_data[242]``, output, Metal3, 457.800, 0.200
   ``drn_data[243]``, output, Metal3, 459.060, 0.200
   ``drn_data[244]``, output, Metal3, 460.320, 0.200
   ``drn_data[245]``, output, Metal3, 461.580, 0.200
   ``drn_data[246]``, output, Metal3, 462.840, 0.200
   ``drn_data[247]``, output, Metal3, 464.100, 0.200
   ``drn_data[248]``, output, Metal3, 465.360, 0.200
   ``drn_data[249]``, output, Metal3, 466.620, 0.200
   ``drn_data[250]``, output, Metal3, 467.880, 0.200
   ``drn_data[251]``, output, Metal3, 469.140, 0.200
   ``drn_data[252]``, output, Metal3, 470.400, 0.200
   ``drn_data[253]``, output, Metal3, 471.660, 0.200
   ``drn_data[254]``, output, Metal3, 472.920, 0.200
   ``drn_data[255]``, output, Metal3, 474.180, 0.200
   ``drn_data[0]``, output, Metal3, 1081.500, 0.200
   ``drn_data[1]``, output, Metal3, 1082.760, 0.200
   ``drn_data[2]``, output, Metal3, 1084.020, 0.200
   ``drn_data[3]``, output, Metal3, 1085.280, 0.200
   ``drn_data[4]``, output, Metal3, 1086.540, 0.200
   ``drn_data[5]``, output, Metal3, 1087.800, 0.200
   ``drn_data[6]``, output, Metal3, 1089.060, 0.200
   ``drn_data[7]``, output, Metal3, 1090.320, 0.200
   ``drn_data[8]``, output, Metal3, 1091.580, 0.200
   ``drn_data[9]``, output, Metal3, 1092.840, 0.200
   ``drn_data[10]``, output, Metal3, 1094.100, 0.200
   ``drn_data[11]``, output, Metal3, 1095.360, 0.200
   ``drn_data[12]``, output, Metal3, 1096.620, 0.200
   ``drn_data[13]``, output, Metal3, 1097.880, 0.200
   ``drn_data[14]``, output, Metal3, 1099.140, 0.200
   ``drn_data[15]``, output, Metal3, 1100.400, 0.200
   ``drn_data[16]``, output, Metal3, 1101.660, 0.200
   ``drn_data[17]``, output, Metal3, 1102.920, 0.200
   ``drn_data[18]``, output, Metal3, 1104.180, 0.200
   ``drn_data[19]``, output, Metal3, 1105.440, 0.200
   ``drn_data[20]``, output, Metal3, 1106.700, 0.200
   ``drn_data[21]``, output, Metal3, 1107.960, 0.200
   ``drn_data[22]``, output, Metal3, 1109.220, 0.200
   ``drn_data[23]``, output, Metal3, 1110.480, 0.200
   ``drn_data[24]``, output, Metal3, 1111.740, 0.200
   ``drn_data[25]``, output, Metal3, 1113.000, 0.200
   ``drn_data[26]``, output, Metal3, 1114.260, 0.200
   ``drn_data[27]``, output, Metal3, 1115.520, 0.200
   ``drn_data[28]``, output, Metal3, 1116.780, 0.200
   ``drn_data[29]``, output, Metal3, 1118.040, 0.200
   ``drn_data[30]``, output, Metal3, 1119.300, 0.200
   ``drn_data[31]``, output, Metal3, 1120.560, 0.200
   ``drn_data[32]``, output, Metal3, 1121.820, 0.200
   ``drn_data[33]``, output, Metal3, 1123.080, 0.200
   ``drn_data[34]``, output, Metal3, 1124.340, 0.200
   ``drn_data[35]``, output, Metal3, 1125.600, 0.200
   ``drn_data[36]``, output, Metal3, 1126.860, 0.200
   ``drn_data[37]``, output, Metal3, 1128.120, 0.200
   ``drn_data[38]``, output, Metal3, 1129.380, 0.200
   ``drn_data[39]``, output, Metal3, 1130.640, 0.200
   ``drn_data[40]``, output, Metal3, 1131.900, 0.200
   ``drn_data[41]``, output, Metal3, 1133.160, 0.200
   ``drn_data[42]``, output, Metal3, 1134.420, 0.200
   ``drn_data[43]``, output, Metal3, 1135.680, 0.200
   ``drn_data[44]``, output, Metal3, 1136.940, 0.200
   ``drn_data[45]``, output, Metal3, 1138.200, 0.200
   ``drn_data[46]``, output, Metal3, 1139.460, 0.200
   ``drn_data[47]``, output, Metal3, 1140.720, 0.200
   ``drn_data[48]``, output, Metal3, 1141.980, 0.200
   ``drn_data[49]``, output, Metal3, 1143.240, 0.200
   ``drn_data[50]``, output, Metal3, 1144.500, 0.200
   ``drn_data[51]``, output, Metal3, 1145.760, 0.200
   ``drn_data[52]``, output, Metal3, 1147.020, 0.200
   ``drn_data[53]``, output, Metal3, 1148.280, 0.200
   ``drn_data[54]``, output, Metal3, 1149.540, 0.200
   ``drn_data[55]``, output, Metal3, 1150.800, 0.200
   ``drn_data[56]``, output, Metal3, 1152.060, 0.200
   ``drn_data[57]``, output, Metal3, 1153.320, 0.200
   ``drn_data[58]``, output, Metal3, 1154.580, 0.200
   ``drn_data[59]``, output, Metal3, 1155.840, 0.200
   ``drn_data[60]``, output, Metal3, 1157.100, 0.200
   ``drn_data[61]``, output, Metal3, 1158.360, 0.200
   ``drn_data[62]``, output, Metal3, 1159.620, 0.200
   ``drn_data[63]``, output, Metal3, 1160.880, 0.200
   ``drn_data[64]``, output, Metal3, 1162.140, 0.200
   ``drn_data[65]``, output, Metal3, 1163.400, 0.200
   ``drn_data[66]``, output, Metal3, 1164.660, 0.200
   ``drn_data[67]``, output, Metal3, 1165.920, 0.200
   ``drn_data[68]``, output, Metal3, 1167.180, 0.200
   ``drn_data[69]``, output, Metal3, 1168.440, 0.200
   ``drn_data[70]``, output, Metal3, 1169.700, 0.200
   ``drn_data[71]``, output, Metal3, 1170.960, 0.200
   ``drn_data[72]``, output, Metal3, 1172.220, 0.200
   ``drn_data[73]``, output, Metal3, 1173.480, 0.200
   ``drn_data[74]``, output, Metal3, 1174.740, 0.200
   ``drn_data[75]``, output, Metal3, 1176.000, 0.200
   ``drn_data[76]``, output, Metal3, 1177.260, 0.200
   ``drn_data[77]``, output, Metal3, 1178.520, 0.200
   ``drn_data[78]``, output, Metal3, 1179.780, 0.200
   ``drn_data[79]``, output, Metal3, 1181.040, 0.200
   ``drn_data[80]``, output, Metal3, 1182.300, 0.200
   ``drn_data[81]``, output, Metal3, 1183.560, 0.200
   ``drn_data[82]``, output, Metal3, 1184.820, 0.200
   ``drn_data[83]``, output, Metal3, 1186.080, 0.200
   ``drn_data[84]``, output, Metal3, 1187.340, 0.200
   ``drn_data[85]``, output, Metal3, 1188.600, 0.200
   ``drn_data[86]``, output, Metal3, 1189.860, 0.200
   ``drn_data[87]``, output, Metal3, 1191.120, 0.200
   ``drn_data[88]``, output, Metal3, 1192.380, 0.200
   ``drn_data[89]``, output, Metal3, 1193.640, 0.200
   ``drn_data[90]``, output, Metal3, 1194.900, 0.200
   ``drn_data[91]``, output, Metal3, 1196.160, 0.200
   ``drn_data[92]``, output, Metal3, 1197.420, 0.200
   ``drn_data[93]``, output, Metal3, 1198.680, 0.200
   ``drn_data[94]``, output, Metal3, 1199.940, 0.200
   ``drn_data[95]``, output, Metal3, 1201.200, 0.200
   ``drn_data[96]``, output, Metal3, 1202.460, 0.200
   ``drn_data[97]``, output, Metal3, 1203.720, 0.200
   ``drn_data[98]``, output, Metal3, 1204.980, 0.200
   ``drn_data[99]``, output, Metal3, 1206.240, 0.200
   ``drn_data[100]``, output, Metal3, 1207.500, 0.200
   ``drn_data[101]``, output, Metal3, 1208.760, 0.200
   ``drn_data[102]``, output, Metal3, 1210.020, 0.200
   ``drn_data[103]``, output, Metal3, 1211.280, 0.200
   ``drn_data[104]``, output, Metal3, 1212.540, 0.200
   ``drn_data[105]``, output, Metal3, 1213.800, 0.200
   ``drn_data[106]``, output, Metal3, 1215.060, 0.200
   ``drn_data[107]``, output, Metal3, 1216.320, 0.200
   ``drn_data[108]``, output, Metal3, 1217.580, 0.200
   ``drn_data[109]``, output, Metal3, 1218.840, 0.200
   ``drn_data[110]``, output, Metal3, 1220.100, 0.200
   ``drn_data[111]``, output, Metal3, 1221.360, 0.200
   ``drn_data[112]``, output, Metal3, 1222.620, 0.200
   ``drn_data[113]``, output, Metal3, 1223.880, 0.200
   ``drn_data[114]``, output, Metal3, 1225.140, 0.200
   ``drn_data[115]``, output, Metal3, 1226.400, 0.200
   ``drn_data[116]``, output, Metal3, 1227.660, 0.200
   ``drn_data[117]``, output, Metal3, 1228.920, 0.200
   ``drn_data[118]``, output, Metal3, 1230.180, 0.200
   ``drn_data[119]``, output, Metal3, 1231.440, 0.200
   ``drn_data[120]``, output, Metal3, 1232.700, 0.200
   ``drn_data[121]``, output, Metal3, 1233.960, 0.200
   ``drn_data[122]``, output, Metal3, 1235.220, 0.200
   ``drn_data[123]``, output, Metal3, 1236.480, 0.200
   ``drn_data[124]``, output, Metal3, 1237.740, 0.200
   ``drn_data[125]``, output, Metal3, 1239.000, 0.200
   ``drn_data[126]``, output, Metal3, 1240.260, 0.200
   ``drn_data[127]``, output, Metal3, 1241.520, 0.200
   ``drn_valid``, output, Metal3, 1247.820, 0.200
   ``drn_last``, output, Metal3, 1251.600, 0.200
   ``drn_ready``, input, Metal3, 1255.380, 0.200
