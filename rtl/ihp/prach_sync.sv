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
        sg13g2_dfrbpq_1 u_stage1 (
            .CLK(clk),
            .RESET_B(rst_n),
            .D(d[index]),
            .Q(stage1[index])
        );

        sg13g2_dfrbpq_1 u_stage2 (
            .CLK(clk),
            .RESET_B(rst_n),
            .D(stage1[index]),
            .Q(q[index])
        );
    end

endmodule
