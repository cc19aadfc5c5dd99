module prach_sram_2p_256x32 (
    input  logic        clk,
    input  logic        a_we,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_din,
    input  logic        b_re,
    input  logic [7:0]  b_addr,
    output logic [31:0] b_dout
);

    logic        read_done;
    logic [31:0] macro_dout;
    logic [31:0] held_dout;

    logic write_select_n;
    logic read_select_n;

    assign write_select_n = ~a_we;
    assign read_select_n = ~b_re;

    // a read of the word written in the same cycle gives undefined data
    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
        .clk0(clk),
        .csb0(write_select_n),
        .web0(1'b0),
        .wmask0(4'b1111),
        .addr0(a_addr),
        .din0(a_din),
        .dout0(),
        .clk1(clk),
        .csb1(read_select_n),
        .addr1(b_addr),
        .dout1(macro_dout)
    );

    // The macro drives its read word only until the next rising edge, so the word
    // is kept here to give the same held output as the other kit's macros.
    always_ff @(posedge clk) begin
        read_done <= b_re;
    end

    always_ff @(posedge clk) begin
        if (read_done) begin
            held_dout <= macro_dout;
        end
    end

    assign b_dout = read_done ? macro_dout : held_dout;

endmodule
