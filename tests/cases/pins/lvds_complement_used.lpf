# expect: link_l_data[0]: pin J1 is already used by irq_n
# planted: irq_n on the N pin of lane 0

# clocks on pins
FREQUENCY PORT "clk_ref" 25 MHz;
FREQUENCY PORT "rgmii_rxc[0]" 125 MHz;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHz;
FREQUENCY PORT "rgmii_rxc[2]" 125 MHz;
FREQUENCY PORT "rgmii_rxc[3]" 125 MHz;
FREQUENCY PORT "link_l_clk" 300 MHz;
FREQUENCY PORT "link_r_clk" 300 MHz;

# clocks made inside
FREQUENCY NET "clk_tx" 125 MHz;
FREQUENCY NET "clk_core" 90 MHz;
FREQUENCY NET "clk_sdram" 133.333 MHz;
FREQUENCY NET "clk_sdram_fwd" 133.333 MHz;
FREQUENCY NET "clk_link_l" 150 MHz;
FREQUENCY NET "clk_link_r" 150 MHz;

# sdram data
LOCATE COMP "sdram_dq[0]" SITE "A2";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[1]" SITE "A3";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[2]" SITE "B4";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[3]" SITE "A4";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[0]" SITE "D5";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[4]" SITE "C5";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[5]" SITE "E6";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[6]" SITE "D6";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[7]" SITE "C6";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[8]" SITE "B6";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[9]" SITE "A5";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[10]" SITE "A6";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[11]" SITE "A8";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[1]" SITE "A9";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[12]" SITE "B8";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[13]" SITE "C8";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[14]" SITE "E8";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[15]" SITE "D8";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[16]" SITE "D9";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[17]" SITE "C9";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[18]" SITE "E10";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[19]" SITE "D10";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[2]" SITE "C10";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[20]" SITE "B10";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[21]" SITE "A10";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[22]" SITE "A11";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[23]" SITE "C11";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[24]" SITE "B11";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[25]" SITE "E11";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[26]" SITE "D11";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[27]" SITE "A12";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[3]" SITE "A13";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[28]" SITE "E13";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[29]" SITE "E14";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[30]" SITE "D13";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[31]" SITE "D14";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[32]" SITE "C13";
IOBUF PORT "sdram_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[33]" SITE "C14";
IOBUF PORT "sdram_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[34]" SITE "B13";
IOBUF PORT "sdram_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[35]" SITE "B14";
IOBUF PORT "sdram_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[4]" SITE "A14";
IOBUF PORT "sdram_dqm[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[36]" SITE "A15";
IOBUF PORT "sdram_dq[36]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[37]" SITE "D16";
IOBUF PORT "sdram_dq[37]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[38]" SITE "E16";
IOBUF PORT "sdram_dq[38]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[39]" SITE "B16";
IOBUF PORT "sdram_dq[39]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[40]" SITE "C16";
IOBUF PORT "sdram_dq[40]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[41]" SITE "A16";
IOBUF PORT "sdram_dq[41]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[42]" SITE "A17";
IOBUF PORT "sdram_dq[42]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[43]" SITE "B17";
IOBUF PORT "sdram_dq[43]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[5]" SITE "C17";
IOBUF PORT "sdram_dqm[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[44]" SITE "D17";
IOBUF PORT "sdram_dq[44]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[45]" SITE "E17";
IOBUF PORT "sdram_dq[45]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[46]" SITE "C18";
IOBUF PORT "sdram_dq[46]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[47]" SITE "D18";
IOBUF PORT "sdram_dq[47]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[48]" SITE "E19";
IOBUF PORT "sdram_dq[48]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[49]" SITE "D19";
IOBUF PORT "sdram_dq[49]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[50]" SITE "C19";
IOBUF PORT "sdram_dq[50]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[51]" SITE "B19";
IOBUF PORT "sdram_dq[51]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[6]" SITE "A18";
IOBUF PORT "sdram_dqm[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[52]" SITE "A19";
IOBUF PORT "sdram_dq[52]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[53]" SITE "A21";
IOBUF PORT "sdram_dq[53]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[54]" SITE "A22";
IOBUF PORT "sdram_dq[54]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[55]" SITE "B21";
IOBUF PORT "sdram_dq[55]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[56]" SITE "C21";
IOBUF PORT "sdram_dq[56]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[57]" SITE "D21";
IOBUF PORT "sdram_dq[57]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[58]" SITE "E21";
IOBUF PORT "sdram_dq[58]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[59]" SITE "C22";
IOBUF PORT "sdram_dq[59]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[7]" SITE "D22";
IOBUF PORT "sdram_dqm[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[60]" SITE "A23";
IOBUF PORT "sdram_dq[60]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[61]" SITE "B23";
IOBUF PORT "sdram_dq[61]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[62]" SITE "A24";
IOBUF PORT "sdram_dq[62]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[63]" SITE "A25";
IOBUF PORT "sdram_dq[63]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram command and address
LOCATE COMP "sdram_a[0]" SITE "AA22";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[1]" SITE "AA23";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[2]" SITE "AB24";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[3]" SITE "AA24";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ba[0]" SITE "AB25";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ba[1]" SITE "AA25";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_clk" SITE "AE25";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cke" SITE "AD25";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cs_n" SITE "AF25";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "sdram_ras_n" SITE "AE26";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cas_n" SITE "AD26";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_we_n" SITE "AC26";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[4]" SITE "AB26";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[5]" SITE "AA26";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[6]" SITE "AA1";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[7]" SITE "AB1";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[8]" SITE "AC1";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[9]" SITE "AD1";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[10]" SITE "AB2";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[11]" SITE "AC2";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[12]" SITE "AB3";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# rgmii ports 0 and 1, management 0
LOCATE COMP "rgmii_rxc[0]" SITE "K4";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rx_ctl[0]" SITE "L4";
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[0]" SITE "K5";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[1]" SITE "J4";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[2]" SITE "M6";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[3]" SITE "M4";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_txc[0]" SITE "F2";
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_tx_ctl[0]" SITE "F1";
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[0]" SITE "E4";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[1]" SITE "F3";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[2]" SITE "D2";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[3]" SITE "E1";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_rxc[1]" SITE "N6";
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rx_ctl[1]" SITE "N5";
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[4]" SITE "J6";
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[5]" SITE "K6";
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[6]" SITE "H4";
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[7]" SITE "L5";
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_txc[1]" SITE "E3";
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_tx_ctl[1]" SITE "D1";
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[4]" SITE "D4";
IOBUF PORT "rgmii_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[5]" SITE "D3";
IOBUF PORT "rgmii_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[6]" SITE "B1";
IOBUF PORT "rgmii_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[7]" SITE "B3";
IOBUF PORT "rgmii_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "mdc[0]" SITE "F5";
IOBUF PORT "mdc[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "mdio[0]" SITE "F4";
IOBUF PORT "mdio[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;

# rgmii ports 2 and 3, management 1
LOCATE COMP "rgmii_rxc[2]" SITE "K23";
IOBUF PORT "rgmii_rxc[2]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rx_ctl[2]" SITE "L23";
IOBUF PORT "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[8]" SITE "K22";
IOBUF PORT "rgmii_rxd[8]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[9]" SITE "J23";
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[10]" SITE "M21";
IOBUF PORT "rgmii_rxd[10]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[11]" SITE "M23";
IOBUF PORT "rgmii_rxd[11]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_txc[2]" SITE "F25";
IOBUF PORT "rgmii_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_tx_ctl[2]" SITE "F26";
IOBUF PORT "rgmii_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[8]" SITE "E23";
IOBUF PORT "rgmii_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[9]" SITE "F24";
IOBUF PORT "rgmii_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[10]" SITE "D25";
IOBUF PORT "rgmii_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[11]" SITE "E26";
IOBUF PORT "rgmii_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_rxc[3]" SITE "N21";
IOBUF PORT "rgmii_rxc[3]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rx_ctl[3]" SITE "N22";
IOBUF PORT "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[12]" SITE "J21";
IOBUF PORT "rgmii_rxd[12]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[13]" SITE "K21";
IOBUF PORT "rgmii_rxd[13]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[14]" SITE "H23";
IOBUF PORT "rgmii_rxd[14]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[15]" SITE "L22";
IOBUF PORT "rgmii_rxd[15]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_txc[3]" SITE "E24";
IOBUF PORT "rgmii_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_tx_ctl[3]" SITE "D26";
IOBUF PORT "rgmii_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[12]" SITE "D23";
IOBUF PORT "rgmii_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[13]" SITE "D24";
IOBUF PORT "rgmii_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[14]" SITE "B26";
IOBUF PORT "rgmii_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[15]" SITE "B24";
IOBUF PORT "rgmii_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "mdc[1]" SITE "F22";
IOBUF PORT "mdc[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "mdio[1]" SITE "F23";
IOBUF PORT "mdio[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;

# storage link, left
LOCATE COMP "link_l_clk" SITE "H3";
IOBUF PORT "link_l_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[0]" SITE "K2";
IOBUF PORT "link_l_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[1]" SITE "L2";
IOBUF PORT "link_l_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[2]" SITE "P4";
IOBUF PORT "link_l_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[3]" SITE "R4";
IOBUF PORT "link_l_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# storage link, right and return pair
LOCATE COMP "link_r_clk" SITE "H24";
IOBUF PORT "link_r_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[0]" SITE "K25";
IOBUF PORT "link_r_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[1]" SITE "L25";
IOBUF PORT "link_r_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[2]" SITE "P23";
IOBUF PORT "link_r_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[3]" SITE "R23";
IOBUF PORT "link_r_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_ret" SITE "V23";
IOBUF PORT "link_ret" IO_TYPE=LVDS;

# register bus
LOCATE COMP "qspi_sck" SITE "T3";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "qspi_cs_n" SITE "U3";
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "qspi_io[0]" SITE "R3";
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "qspi_io[1]" SITE "P3";
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "qspi_io[2]" SITE "P2";
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "qspi_io[3]" SITE "P1";
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "irq_n" SITE "J1";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP OPENDRAIN=ON;

# reference clock and reset
LOCATE COMP "clk_ref" SITE "W2";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "reset_n" SITE "V3";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
