module prach_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1;

    for (genvar index = 0; index < WIDTH; index++) begin : bits
        sky130_fd_sc_hd__dfrtp_1 u_stage1 (
            .CLK(clk),
            .RESET_B(rst_n),
            .D(d[index]),
            .Q(stage1[index])
        );

        sky130_fd_sc_hd__dfrtp_1 u_stage2 (
            .CLK(clk),
            .RESET_B(rst_n),
            .D(stage1[index]),
            .Q(q[index])
        );
    end

endmodule
