module prach_sram_2p_256x32 (
    input  logic        clk,
    input  logic        a_we,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_din,
    input  logic        b_re,
    input  logic [7:0]  b_addr,
    output logic [31:0] b_dout
);

    // a read of the word written in the same cycle gives undefined data
    // A_DLY and B_DLY are tied high, as the macro's datasheet asks
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(a_we),
        .A_WEN(a_we),
        .A_REN(1'b0),
        .A_ADDR(a_addr),
        .A_DIN(a_din),
        .A_DLY(1'b1),
        .A_DOUT(),
        .A_BM({32{1'b1}}),
        .B_CLK(clk),
        .B_MEN(b_re),
        .B_WEN(1'b0),
        .B_REN(b_re),
        .B_ADDR(b_addr),
        .B_DIN(32'd0),
        .B_DLY(1'b1),
        .B_DOUT(b_dout),
        .B_BM(32'd0),
        // bist ports unused
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

endmodule
