module prach_sram_512x32 (
    input  logic        clk,
    input  logic        ce,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [31:0] din,
    output logic [31:0] dout
);

    logic write_enable;
    logic read_enable;

    assign write_enable = ce & we;
    assign read_enable = ce & ~we;

    // A_DLY is tied high, as the macro's datasheet asks
    RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(ce),
        .A_WEN(write_enable),
        .A_REN(read_enable),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(dout),
        .A_BM({32{1'b1}}),
        // bist port unused
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0)
    );

endmodule
