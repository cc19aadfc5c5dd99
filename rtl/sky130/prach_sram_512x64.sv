module prach_sram_512x64 (
    input  logic        clk,
    input  logic        ce,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [63:0] din,
    output logic [63:0] dout
);

    logic        read_done;
    logic [63:0] macro_dout;
    logic [63:0] held_dout;

    logic select_n;
    logic write_n;

    assign select_n = ~ce;
    assign write_n = ~we;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram_lo (
        .clk0(clk),
        .csb0(select_n),
        .web0(write_n),
        .wmask0(4'b1111),
        .addr0(addr),
        .din0(din[31:0]),
        .dout0(macro_dout[31:0]),
        // read port unused
        .clk1(1'b0),
        .csb1(1'b1),
        .addr1(9'd0),
        .dout1()
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram_hi (
        .clk0(clk),
        .csb0(select_n),
        .web0(write_n),
        .wmask0(4'b1111),
        .addr0(addr),
        .din0(din[63:32]),
        .dout0(macro_dout[63:32]),
        // read port unused
        .clk1(1'b0),
        .csb1(1'b1),
        .addr1(9'd0),
        .dout1()
    );

    // The macro drives its read word only until the next rising edge, so the word
    // is kept here to give the same held output as the other kit's macros.
    always_ff @(posedge clk) begin
        read_done <= ce & ~we;
    end

    always_ff @(posedge clk) begin
        if (read_done) begin
            held_dout <= macro_dout;
        end
    end

    assign dout = read_done ? macro_dout : held_dout;

endmodule
