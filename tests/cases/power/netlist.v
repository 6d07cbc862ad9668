module power_case (axi_clk,
    core_clk,
    data_in,
    data_out,
    scan_en,
    smp_clk);
 input axi_clk;
 input core_clk;
 input data_in;
 output data_out;
 input scan_en;
 input smp_clk;

 wire axi_clk_n;
 wire clknet_0_core_clk;
 wire data_delayed;
 wire data_out_buffered;
 wire enable;
 wire flag;
 wire gated_clk;
 wire next;
 wire scan_enable_buffered;
 wire spare_00_low;
 wire state;
 wire tie_high;

 sg13g2_antennanp ANTENNA_1 (.A(data_in));
 sg13g2_nand2_1 _004_ (.A(data_delayed),
    .B(state),
    .Y(next));
 sg13g2_inv_1 _005_ (.A(state),
    .Y(enable));
 sg13g2_inv_1 _006_ (.A(axi_clk),
    .Y(axi_clk_n));
 sg13g2_buf_4 clkbuf_0_core_clk (.A(core_clk),
    .X(clknet_0_core_clk));
 sg13g2_buf_2 fanout3 (.A(state),
    .X(data_out_buffered));
 sg13g2_dlygate4sd1_1 hold2 (.A(data_in),
    .X(data_delayed));
 sg13g2_buf_1 load_slew1 (.A(scan_en),
    .X(scan_enable_buffered));
 sg13g2_nand2_1 spare_00_nand2_0 (.A(spare_00_low),
    .B(spare_00_low),
    .Y());
 sg13g2_tielo spare_00_tie (.L_LO(spare_00_low));
 sg13g2_sdfrbpq_1 \u_regs.flag$_DFF_PP0_  (.Q(flag),
    .CLK(axi_clk_n),
    .RESET_B(tie_high),
    .SCD(state),
    .D(data_in),
    .SCE(scan_enable_buffered));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_store.u_macro  (.A_CLK(clknet_0_core_clk),
    .A_DIN({state,
    flag}));
 sg13g2_sdfrbpq_1 \u_unit.state$_DFF_PP0_  (.Q(state),
    .CLK(gated_clk),
    .RESET_B(tie_high),
    .SCD(data_in),
    .D(next),
    .SCE(scan_enable_buffered));
 sg13g2_tiehi \u_unit.tie_high_cell  (.L_HI(tie_high));
 sg13g2_slgcp_1 \u_unit.u_gate.u_icg  (.GATE(enable),
    .SCE(scan_enable_buffered),
    .CLK(clknet_0_core_clk),
    .GCLK(gated_clk));
 assign data_out = data_out_buffered;
endmodule
