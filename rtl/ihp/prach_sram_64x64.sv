module prach_sram_64x64 (
    input  logic        clk,
    input  logic        ce,
    input  logic        we,
    input  logic [5:0]  addr,
    input  logic [63:0] din,
    input  logic [7:0]  byte_mask,
    output logic [63:0] dout
);

    logic        write_enable;
    logic        read_enable;
    logic [63:0] bit_mask;

    assign write_enable = ce & we;
    assign read_enable = ce & ~we;

    for (genvar index = 0; index < 8; index++) begin : bytes
        assign bit_mask[8*index +: 8] = {8{byte_mask[index]}};
    end

    // A_DLY is tied high, as the macro's datasheet asks
    RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(ce),
        .A_WEN(write_enable),
        .A_REN(read_enable),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(dout),
        .A_BM(bit_mask),
        // bist port unused
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(6'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

endmodule
