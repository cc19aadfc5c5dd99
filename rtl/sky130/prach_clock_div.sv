module prach_clock_div (
    input  logic clk_in,
    input  logic rst_n,
    input  logic test_mode,
    output logic clk_out
);

    logic toggle;
    logic gated_clock;

    always_ff @(posedge clk_in or negedge rst_n) begin
        if (!rst_n) begin
            toggle <= 1'b0;
        end else begin
            toggle <= ~toggle;
        end
    end

    // test_mode opens the gate for scan shift
    sky130_fd_sc_hd__sdlclkp_1 u_gate (
        .CLK(clk_in),
        .GATE(toggle),
        .SCE(test_mode),
        .GCLK(gated_clock)
    );

    // keep as a separate cell because axil_clk is defined on its output pin
    sky130_fd_sc_hd__clkbuf_4 u_buf (
        .A(gated_clock),
        .X(clk_out)
    );

endmodule
