.. Generated from the abstract LEF by ``python3 scripts/views/pin_table.py build/views/btf.lef doc/integration_pins.rst``. Do not edit.

Gislaved-BTF integration pins
=============================

The macro ``btf`` is 2179.20 x 1372.14 um with its origin at the lower-left corner. Its 484 signal pins stand on the die edges, and every pin reaches 1.000 um into the macro. The tables below give the center of each pin along its edge, measured from the bottom on the left and right edges and from the left on the bottom and top edges, and the width of the pin along the edge. Use them when you place the macro's neighbours and route to its pins.

No signal pin is placed on the top edge.

``VDD`` is 32 shapes on TopMetal1, 2.200 um wide. ``VSS`` is 31 shapes on TopMetal1, 2.200 um wide. They are straps across the macro rather than edge pins, and the chip's grid must connect to them from above.

Left edge
---------

.. csv-table::
   :header: "Pin", "Direction", "Layer", "Position (um)", "Width (um)"
   :widths: 30, 15, 15, 20, 20

   ``clk``, input, Metal3, 15.540, 0.200
   ``rst_n``, input, Metal3, 19.740, 0.200
   ``adc_data[32]``, input, Metal3, 376.320, 0.200
   ``adc_data[33]``, input, Metal3, 382.200, 0.200
   ``adc_data[34]``, input, Metal3, 388.080, 0.200
   ``adc_data[35]``, input, Metal3, 393.960, 0.200
   ``adc_data[36]``, input, Metal3, 399.420, 0.200
   ``adc_data[37]``, input, Metal3, 405.300, 0.200
   ``adc_data[38]``, input, Metal3, 411.180, 0.200
   ``adc_data[39]``, input, Metal3, 417.060, 0.200
   ``adc_data[40]``, input, Metal3, 422.940, 0.200
   ``adc_data[41]``, input, Metal3, 428.400, 0.200
   ``adc_data[42]``, input, Metal3, 434.280, 0.200
   ``adc_data[43]``, input, Metal3, 440.160, 0.200
   ``adc_data[44]``, input, Metal3, 446.040, 0.200
   ``adc_data[45]``, input, Metal3, 451.920, 0.200
   ``adc_data[46]``, input, Metal3, 457.800, 0.200
   ``adc_data[47]``, input, Metal3, 463.260, 0.200
   ``exc_data[32]``, output, Metal3, 469.140, 0.200
   ``exc_data[33]``, output, Metal3, 475.020, 0.200
   ``exc_data[34]``, output, Metal3, 480.900, 0.200
   ``exc_data[35]``, output, Metal3, 486.780, 0.200
   ``exc_data[36]``, output, Metal3, 492.240, 0.200
   ``exc_data[37]``, output, Metal3, 498.120, 0.200
   ``exc_data[38]``, output, Metal3, 504.000, 0.200
   ``exc_data[39]``, output, Metal3, 509.880, 0.200
   ``exc_data[40]``, output, Metal3, 515.760, 0.200
   ``exc_data[41]``, output, Metal3, 521.220, 0.200
   ``exc_data[42]``, output, Metal3, 527.100, 0.200
   ``exc_data[43]``, output, Metal3, 532.980, 0.200
   ``exc_data[44]``, output, Metal3, 538.860, 0.200
   ``exc_data[45]``, output, Metal3, 544.740, 0.200
   ``exc_data[46]``, output, Metal3, 550.200, 0.200
   ``exc_data[47]``, output, Metal3, 556.080, 0.200
   ``adc_valid``, input, Metal3, 572.040, 0.200
   ``adc_turn``, input, Metal3, 576.240, 0.200
   ``exc_valid``, output, Metal3, 580.440, 0.200
   ``adc_data[16]``, input, Metal3, 595.980, 0.200
   ``adc_data[17]``, input, Metal3, 601.860, 0.200
   ``adc_data[18]``, input, Metal3, 607.740, 0.200
   ``adc_data[19]``, input, Metal3, 613.620, 0.200
   ``adc_data[20]``, input, Metal3, 619.500, 0.200
   ``adc_data[21]``, input, Metal3, 625.380, 0.200
   ``adc_data[22]``, input, Metal3, 630.840, 0.200
   ``adc_data[23]``, input, Metal3, 636.720, 0.200
   ``adc_data[24]``, input, Metal3, 642.600, 0.200
   ``adc_data[25]``, input, Metal3, 648.480, 0.200
   ``adc_data[26]``, input, Metal3, 654.360, 0.200
   ``adc_data[27]``, input, Metal3, 659.820, 0.200
   ``adc_data[28]``, input, Metal3, 665.700, 0.200
   ``adc_data[29]``, input, Metal3, 671.580, 0.200
   ``adc_data[30]``, input, Metal3, 677.460, 0.200
   ``adc_data[31]``, input, Metal3, 683.340, 0.200
   ``exc_data[16]``, output, Metal3, 688.800, 0.200
   ``exc_data[17]``, output, Metal3, 694.680, 0.200
   ``exc_data[18]``, output, Metal3, 700.560, 0.200
   ``exc_data[19]``, output, Metal3, 706.440, 0.200
   ``exc_data[20]``, output, Metal3, 712.320, 0.200
   ``exc_data[21]``, output, Metal3, 717.780, 0.200
   ``exc_data[22]``, output, Metal3, 723.660, 0.200
   ``exc_data[23]``, output, Metal3, 729.540, 0.200
   ``exc_data[24]``, output, Metal3, 735.420, 0.200
   ``exc_data[25]``, output, Metal3, 741.300, 0.200
   ``exc_data[26]``, output, Metal3, 746.760, 0.200
   ``exc_data[27]``, output, Metal3, 752.640, 0.200
   ``exc_data[28]``, output, Metal3, 758.520, 0.200
   ``exc_data[29]``, output, Metal3, 764.400, 0.200
   ``exc_data[30]``, output, Metal3, 770.280, 0.200
   ``exc_data[31]``, output, Metal3, 776.160, 0.200
   ``adc_data[0]``, input, Metal3, 1160.880, 0.200
   ``adc_data[1]``, input, Metal3, 1166.760, 0.200
   ``adc_data[2]``, input, Metal3, 1172.640, 0.200
   ``adc_data[3]``, input, Metal3, 1178.520, 0.200
   ``adc_data[4]``, input, Metal3, 1184.400, 0.200
   ``adc_data[5]``, input, Metal3, 1189.860, 0.200
   ``adc_data[6]``, input, Metal3, 1195.740, 0.200
   ``adc_data[7]``, input, Metal3, 1201.620, 0.200
   ``adc_data[8]``, input, Metal3, 1207.500, 0.200
   ``adc_data[9]``, input, Metal3, 1213.380, 0.200
   ``adc_data[10]``, input, Metal3, 1218.840, 0.200
   ``adc_data[11]``, input, Metal3, 1224.720, 0.200
   ``adc_data[12]``, input, Metal3, 1230.600, 0.200
   ``adc_data[13]``, input, Metal3, 1236.480, 0.200
   ``adc_data[14]``, input, Metal3, 1242.360, 0.200
   ``adc_data[15]``, input, Metal3, 1247.820, 0.200
   ``exc_data[0]``, output, Metal3, 1253.700, 0.200
   ``exc_data[1]``, output, Metal3, 1259.580, 0.200
   ``exc_data[2]``, output, Metal3, 1265.460, 0.200
   ``exc_data[3]``, output, Metal3, 1271.340, 0.200
   ``exc_data[4]``, output, Metal3, 1277.220, 0.200
   ``exc_data[5]``, output, Metal3, 1282.680, 0.200
   ``exc_data[6]``, output, Metal3, 1288.560, 0.200
   ``exc_data[7]``, output, Metal3, 1294.440, 0.200
   ``exc_data[8]``, output, Metal3, 1300.320, 0.200
   ``exc_data[9]``, output, Metal3, 1306.200, 0.200
   ``exc_data[10]``, output, Metal3, 1311.660, 0.200
   ``exc_data[11]``, output, Metal3, 1317.540, 0.200
   ``exc_data[12]``, output, Metal3, 1323.420, 0.200
   ``exc_data[13]``, output, Metal3, 1329.300, 0.200
   ``exc_data[14]``, output, Metal3, 1335.180, 0.200
   ``exc_data[15]``, output, Metal3, 1340.640, 0.200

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

   ``drn_data[128]``, output, Metal3, 102.480, 0.200
   ``drn_data[129]``, output, Metal3, 103.740, 0.200
   ``drn_data[130]``, output, Metal3, 105.000, 0.200
   ``drn_data[131]``, output, Metal3, 106.260, 0.200
   ``drn_data[132]``, output, Metal3, 107.520, 0.200
   ``drn_data[133]``, output, Metal3, 108.780, 0.200
   ``drn_data[134]``, output, Metal3, 110.040, 0.200
   ``drn_data[135]``, output, Metal3, 111.300, 0.200
   ``drn_data[136]``, output, Metal3, 112.560, 0.200
   ``drn_data[137]``, output, Metal3, 113.820, 0.200
   ``drn_data[138]``, output, Metal3, 115.080, 0.200
   ``drn_data[139]``, output, Metal3, 116.340, 0.200
   ``drn_data[140]``, output, Metal3, 117.600, 0.200
   ``drn_data[141]``, output, Metal3, 118.860, 0.200
   ``drn_data[142]``, output, Metal3, 120.120, 0.200
   ``drn_data[143]``, output, Metal3, 121.380, 0.200
   ``drn_data[144]``, output, Metal3, 122.640, 0.200
   ``drn_data[145]``, output, Metal3, 123.900, 0.200
   ``drn_data[146]``, output, Metal3, 125.160, 0.200
   ``drn_data[147]``, output, Metal3, 126.420, 0.200
   ``drn_data[148]``, output, Metal3, 127.680, 0.200
   ``drn_data[149]``, output, Metal3, 128.940, 0.200
   ``drn_data[150]``, output, Metal3, 130.200, 0.200
   ``drn_data[151]``, output, Metal3, 131.460, 0.200
   ``drn_data[152]``, output, Metal3, 132.720, 0.200
   ``drn_data[153]``, output, Metal3, 133.980, 0.200
   ``drn_data[154]``, output, Metal3, 135.240, 0.200
   ``drn_data[155]``, output, Metal3, 136.500, 0.200
   ``drn_data[156]``, output, Metal3, 137.760, 0.200
   ``drn_data[157]``, output, Metal3, 139.020, 0.200
   ``drn_data[158]``, output, Metal3, 140.280, 0.200
   ``drn_data[159]``, output, Metal3, 141.540, 0.200
   ``drn_data[160]``, output, Metal3, 142.800, 0.200
   ``drn_data[161]``, output, Metal3, 144.060, 0.200
   ``drn_data[162]``, output, Metal3, 145.320, 0.200
   ``drn_data[163]``, output, Metal3, 146.580, 0.200
   ``drn_data[164]``, output, Metal3, 147.840, 0.200
   ``drn_data[165]``, output, Metal3, 149.100, 0.200
   ``drn_data[166]``, output, Metal3, 150.360, 0.200
   ``drn_data[167]``, output, Metal3, 151.620, 0.200
   ``drn_data[168]``, output, Metal3, 152.880, 0.200
   ``drn_data[169]``, output, Metal3, 154.140, 0.200
   ``drn_data[170]``, output, Metal3, 155.400, 0.200
   ``drn_data[171]``, output, Metal3, 156.660, 0.200
   ``drn_data[172]``, output, Metal3, 157.920, 0.200
   ``drn_data[173]``, output, Metal3, 159.180, 0.200
   ``drn_data[174]``, output, Metal3, 160.440, 0.200
   ``drn_data[175]``, output, Metal3, 161.700, 0.200
   ``drn_data[176]``, output, Metal3, 162.960, 0.200
   ``drn_data[177]``, output, Metal3, 164.220, 0.200
   ``drn_data[178]``, output, Metal3, 165.480, 0.200
   ``drn_data[179]``, output, Metal3, 166.740, 0.200
   ``drn_data[180]``, output, Metal3, 168.000, 0.200
   ``drn_data[181]``, output, Metal3, 169.260, 0.200
   ``drn_data[182]``, output, Metal3, 170.520, 0.200
   ``drn_data[183]``, output, Metal3, 171.780, 0.200
   ``drn_data[184]``, output, Metal3, 173.040, 0.200
   ``drn_data[185]``, output, Metal3, 174.300, 0.200
   ``drn_data[186]``, output, Metal3, 175.560, 0.200
   ``drn_data[187]``, output, Metal3, 176.820, 0.200
   ``drn_data[188]``, output, Metal3, 178.080, 0.200
   ``drn_data[189]``, output, Metal3, 179.340, 0.200
   ``drn_data[190]``, output, Metal3, 180.600, 0.200
   ``drn_data[191]``, output, Metal3, 181.860, 0.200
   ``drn_data[192]``, output, Metal3, 183.120, 0.200
   ``drn_data[193]``, output, Metal3, 184.380, 0.200
   ``drn_data[194]``, output, Metal3, 185.640, 0.200
   ``drn_data[195]``, output, Metal3, 186.900, 0.200
   ``drn_data[196]``, output, Metal3, 188.160, 0.200
   ``drn_data[197]``, output, Metal3, 189.420, 0.200
   ``drn_data[198]``, output, Metal3, 190.680, 0.200
   ``drn_data[199]``, output, Metal3, 191.940, 0.200
   ``drn_data[200]``, output, Metal3, 193.200, 0.200
   ``drn_data[201]``, output, Metal3, 194.460, 0.200
   ``drn_data[202]``, output, Metal3, 195.720, 0.200
   ``drn_data[203]``, output, Metal3, 196.980, 0.200
   ``drn_data[204]``, output, Metal3, 198.240, 0.200
   ``drn_data[205]``, output, Metal3, 199.500, 0.200
   ``drn_data[206]``, output, Metal3, 200.760, 0.200
   ``drn_data[207]``, output, Metal3, 202.020, 0.200
   ``drn_data[208]``, output, Metal3, 203.280, 0.200
   ``drn_data[209]``, output, Metal3, 204.540, 0.200
   ``drn_data[210]``, output, Metal3, 205.800, 0.200
   ``drn_data[211]``, output, Metal3, 207.060, 0.200
   ``drn_data[212]``, output, Metal3, 208.320, 0.200
   ``drn_data[213]``, output, Metal3, 209.580, 0.200
   ``drn_data[214]``, output, Metal3, 210.840, 0.200
   ``drn_data[215]``, output, Metal3, 212.100, 0.200
   ``drn_data[216]``, output, Metal3, 213.360, 0.200
   ``drn_data[217]``, output, Metal3, 214.620, 0.200
   ``drn_data[218]``, output, Metal3, 215.880, 0.200
   ``drn_data[219]``, output, Metal3, 217.140, 0.200
   ``drn_data[220]``, output, Metal3, 218.400, 0.200
   ``drn_data[221]``, output, Metal3, 219.660, 0.200
   ``drn_data[222]``, output, Metal3, 220.920, 0.200
   ``drn_data[223]``, output, Metal3, 222.180, 0.200
   ``drn_data[224]``, output, Metal3, 223.440, 0.200
   ``drn_data[225]``, output, Metal3, 224.700, 0.200
   ``drn_data[226]``, output, Metal3, 225.960, 0.200
   ``drn_data[227]``, output, Metal3, 227.220, 0.200
   ``drn_data[228]``, output, Metal3, 228.480, 0.200
   ``drn_data[229]``, output, Metal3, 229.740, 0.200
   ``drn_data[230]``, output, Metal3, 231.000, 0.200
   ``drn_data[231]``, output, Metal3, 232.260, 0.200
   ``drn_data[232]``, output, Metal3, 233.520, 0.200
   ``drn_data[233]``, output, Metal3, 234.780, 0.200
   ``drn_data[234]``, output, Metal3, 236.040, 0.200
   ``drn_data[235]``, output, Metal3, 237.300, 0.200
   ``drn_data[236]``, output, Metal3, 238.560, 0.200
   ``drn_data[237]``, output, Metal3, 239.820, 0.200
   ``drn_data[238]``, output, Metal3, 241.080, 0.200
   ``drn_data[239]``, output, Metal3, 242.340, 0.200
   ``drn_data[240]``, output, Metal3, 243.600, 0.200
   ``drn_data[241]``, output, Metal3, 244.860, 0.200
   ``drn_data[242]``, output, Metal3, 246.120, 0.200
   ``drn_data[243]``, output, Metal3, 247.380, 0.200
   ``drn_data[244]``, output, Metal3, 248.640, 0.200
   ``drn_data[245]``, output, Metal3, 249.900, 0.200
   ``drn_data[246]``, output, Metal3, 251.160, 0.200
   ``drn_data[247]``, output, Metal3, 252.420, 0.200
   ``drn_data[248]``, output, Metal3, 253.680, 0.200
   ``drn_data[249]``, output, Metal3, 254.940, 0.200
   ``drn_data[250]``, output, Metal3, 256.200, 0.200
   ``drn_data[251]``, output, Metal3, 257.460, 0.200
   ``drn_data[252]``, output, Metal3, 258.720, 0.200
   ``drn_data[253]``, output, Metal3, 259.980, 0.200
   ``drn_data[254]``, output, Metal3, 261.240, 0.200
   ``drn_data[255]``, output, Metal3, 262.500, 0.200
   ``drn_data[0]``, output, Metal3, 888.720, 0.200
   ``drn_data[1]``, output, Metal3, 889.980, 0.200
   ``drn_data[2]``, output, Metal3, 891.240, 0.200
   ``drn_data[3]``, output, Metal3, 892.500, 0.200
   ``drn_data[4]``, output, Metal3, 893.760, 0.200
   ``drn_data[5]``, output, Metal3, 895.020, 0.200
   ``drn_data[6]``, output, Metal3, 896.280, 0.200
   ``drn_data[7]``, output, Metal3, 897.540, 0.200
   ``drn_data[8]``, output, Metal3, 898.800, 0.200
   ``drn_data[9]``, output, Metal3, 900.060, 0.200
   ``drn_data[10]``, output, Metal3, 901.320, 0.200
   ``drn_data[11]``, output, Metal3, 902.580, 0.200
   ``drn_data[12]``, output, Metal3, 903.840, 0.200
   ``drn_data[13]``, output, Metal3, 905.100, 0.200
   ``drn_data[14]``, output, Metal3, 906.360, 0.200
   ``drn_data[15]``, output, Metal3, 907.620, 0.200
   ``drn_data[16]``, output, Metal3, 908.880, 0.200
   ``drn_data[17]``, output, Metal3, 910.140, 0.200
   ``drn_data[18]``, output, Metal3, 911.400, 0.200
   ``drn_data[19]``, output, Metal3, 912.660, 0.200
   ``drn_data[20]``, output, Metal3, 913.920, 0.200
   ``drn_data[21]``, output, Metal3, 915.180, 0.200
   ``drn_data[22]``, output, Metal3, 916.440, 0.200
   ``drn_data[23]``, output, Metal3, 917.700, 0.200
   ``drn_data[24]``, output, Metal3, 918.960, 0.200
   ``drn_data[25]``, output, Metal3, 920.220, 0.200
   ``drn_data[26]``, output, Metal3, 921.480, 0.200
   ``drn_data[27]``, output, Metal3, 922.740, 0.200
   ``drn_data[28]``, output, Metal3, 924.000, 0.200
   ``drn_data[29]``, output, Metal3, 925.260, 0.200
   ``drn_data[30]``, output, Metal3, 926.520, 0.200
   ``drn_data[31]``, output, Metal3, 927.780, 0.200
   ``drn_data[32]``, output, Metal3, 929.040, 0.200
   ``drn_data[33]``, output, Metal3, 930.300, 0.200
   ``drn_data[34]``, output, Metal3, 931.560, 0.200
   ``drn_data[35]``, output, Metal3, 932.820, 0.200
   ``drn_data[36]``, output, Metal3, 934.080, 0.200
   ``drn_data[37]``, output, Metal3, 935.340, 0.200
   ``drn_data[38]``, output, Metal3, 936.600, 0.200
   ``drn_data[39]``, output, Metal3, 937.860, 0.200
   ``drn_data[40]``, output, Metal3, 939.120, 0.200
   ``drn_data[41]``, output, Metal3, 940.380, 0.200
   ``drn_data[42]``, output, Metal3, 941.640, 0.200
   ``drn_data[43]``, output, Metal3, 942.900, 0.200
   ``drn_data[44]``, output, Metal3, 944.160, 0.200
   ``drn_data[45]``, output, Metal3, 945.420, 0.200
   ``drn_data[46]``, output, Metal3, 946.680, 0.200
   ``drn_data[47]``, output, Metal3, 947.940, 0.200
   ``drn_data[48]``, output, Metal3, 949.200, 0.200
   ``drn_data[49]``, output, Metal3, 950.460, 0.200
   ``drn_data[50]``, output, Metal3, 951.720, 0.200
   ``drn_data[51]``, output, Metal3, 952.980, 0.200
   ``drn_data[52]``, output, Metal3, 954.240, 0.200
   ``drn_data[53]``, output, Metal3, 955.500, 0.200
   ``drn_data[54]``, output, Metal3, 956.760, 0.200
   ``drn_data[55]``, output, Metal3, 958.020, 0.200
   ``drn_data[56]``, output, Metal3, 959.280, 0.200
   ``drn_data[57]``, output, Metal3, 960.540, 0.200
   ``drn_data[58]``, output, Metal3, 961.800, 0.200
   ``drn_data[59]``, output, Metal3, 963.060, 0.200
   ``drn_data[60]``, output, Metal3, 964.320, 0.200
   ``drn_data[61]``, output, Metal3, 965.580, 0.200
   ``drn_data[62]``, output, Metal3, 966.840, 0.200
   ``drn_data[63]``, output, Metal3, 968.100, 0.200
   ``drn_data[64]``, output, Metal3, 969.360, 0.200
   ``drn_data[65]``, output, Metal3, 970.620, 0.200
   ``drn_data[66]``, output, Metal3, 971.880, 0.200
   ``drn_data[67]``, output, Metal3, 973.140, 0.200
   ``drn_data[68]``, output, Metal3, 974.400, 0.200
   ``drn_data[69]``, output, Metal3, 975.660, 0.200
   ``drn_data[70]``, output, Metal3, 976.920, 0.200
   ``drn_data[71]``, output, Metal3, 978.180, 0.200
   ``drn_data[72]``, output, Metal3, 979.440, 0.200
   ``drn_data[73]``, output, Metal3, 980.700, 0.200
   ``drn_data[74]``, output, Metal3, 981.960, 0.200
   ``drn_data[75]``, output, Metal3, 983.220, 0.200
   ``drn_data[76]``, output, Metal3, 984.480, 0.200
   ``drn_data[77]``, output, Metal3, 985.740, 0.200
   ``drn_data[78]``, output, Metal3, 987.000, 0.200
   ``drn_data[79]``, output, Metal3, 988.260, 0.200
   ``drn_data[80]``, output, Metal3, 989.520, 0.200
   ``drn_data[81]``, output, Metal3, 990.780, 0.200
   ``drn_data[82]``, output, Metal3, 992.040, 0.200
   ``drn_data[83]``, output, Metal3, 993.300, 0.200
   ``drn_data[84]``, output, Metal3, 994.560, 0.200
   ``drn_data[85]``, output, Metal3, 995.820, 0.200
   ``drn_data[86]``, output, Metal3, 997.080, 0.200
   ``drn_data[87]``, output, Metal3, 998.340, 0.200
   ``drn_data[88]``, output, Metal3, 999.600, 0.200
   ``drn_data[89]``, output, Metal3, 1000.860, 0.200
   ``drn_data[90]``, output, Metal3, 1002.120, 0.200
   ``drn_data[91]``, output, Metal3, 1003.380, 0.200
   ``drn_data[92]``, output, Metal3, 1004.640, 0.200
   ``drn_data[93]``, output, Metal3, 1005.900, 0.200
   ``drn_data[94]``, output, Metal3, 1007.160, 0.200
   ``drn_data[95]``, output, Metal3, 1008.420, 0.200
   ``drn_data[96]``, output, Metal3, 1009.680, 0.200
   ``drn_data[97]``, output, Metal3, 1010.940, 0.200
   ``drn_data[98]``, output, Metal3, 1012.200, 0.200
   ``drn_data[99]``, output, Metal3, 1013.460, 0.200
   ``drn_data[100]``, output, Metal3, 1014.720, 0.200
   ``drn_data[101]``, output, Metal3, 1015.980, 0.200
   ``drn_data[102]``, output, Metal3, 1017.240, 0.200
   ``drn_data[103]``, output, Metal3, 1018.500, 0.200
   ``drn_data[104]``, output, Metal3, 1019.760, 0.200
   ``drn_data[105]``, output, Metal3, 1021.020, 0.200
   ``drn_data[106]``, output, Metal3, 1022.280, 0.200
   ``drn_data[107]``, output, Metal3, 1023.540, 0.200
   ``drn_data[108]``, output, Metal3, 1024.800, 0.200
   ``drn_data[109]``, output, Metal3, 1026.060, 0.200
   ``drn_data[110]``, output, Metal3, 1027.320, 0.200
   ``drn_data[111]``, output, Metal3, 1028.580, 0.200
   ``drn_data[112]``, output, Metal3, 1029.840, 0.200
   ``drn_data[113]``, output, Metal3, 1031.100, 0.200
   ``drn_data[114]``, output, Metal3, 1032.360, 0.200
   ``drn_data[115]``, output, Metal3, 1033.620, 0.200
   ``drn_data[116]``, output, Metal3, 1034.880, 0.200
   ``drn_data[117]``, output, Metal3, 1036.140, 0.200
   ``drn_data[118]``, output, Metal3, 1037.400, 0.200
   ``drn_data[119]``, output, Metal3, 1038.660, 0.200
   ``drn_data[120]``, output, Metal3, 1039.920, 0.200
   ``drn_data[121]``, output, Metal3, 1041.180, 0.200
   ``drn_data[122]``, output, Metal3, 1042.440, 0.200
   ``drn_data[123]``, output, Metal3, 1043.700, 0.200
   ``drn_data[124]``, output, Metal3, 1044.960, 0.200
   ``drn_data[125]``, output, Metal3, 1046.220, 0.200
   ``drn_data[126]``, output, Metal3, 1047.480, 0.200
   ``drn_data[127]``, output, Metal3, 1048.740, 0.200
   ``drn_valid``, output, Metal3, 1055.040, 0.200
   ``drn_last``, output, Metal3, 1058.820, 0.200
   ``drn_ready``, input, Metal3, 1062.600, 0.200
