// The testbench drives and reads the ports at the falling edges of its clocks, which the routed
// block's clock tree and output paths reach at the slow corner. The routed netlist therefore gets
// each clock one period less the advance after the testbench's edge, which is the next edge brought
// forward by the advance, so that the testbench acts that much later in the block's cycle. The
// AXI4-Lite side acts on the falling edge of axil_clk_out, one high phase of clk after its rising
// edge, and that edge alone is handed on later by its own delay.
module prach_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ing_clk,
    input  logic        ing_rst_n,
    input  logic [31:0] s_axis_ing_tdata,
    input  logic [7:0]  s_axis_ing_tuser,
    input  logic        s_axis_ing_tlast,
    input  logic        s_axis_ing_tvalid,
    output logic        s_axis_ing_tready,
    output logic [31:0] m_axis_rep_tdata,
    output logic        m_axis_rep_tlast,
    output logic        m_axis_rep_tvalid,
    input  logic        m_axis_rep_tready,
    output logic        axil_clk_out,
    input  logic        s_axil_aresetn,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    real clk_period = 8.333;
    real ing_period = 8.138;
    real advance = 1.0;
    real axil_fall_delay = 0.0;
    logic clk_layout = 0;
    logic ing_clk_layout = 0;
    logic axil_clk_layout;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($value$plusargs("clock_advance_ns=%f", advance));
        void'($value$plusargs("axil_fall_delay_ns=%f", axil_fall_delay));
        $display("routed netlist clocked %0.3f ns ahead of the testbench, axil_clk_out falling %0.3f ns late", advance,
                 axil_fall_delay);
    end

    // transport delays, which pass every phase
    always @(clk)
        clk_layout <= #(clk_period - advance) clk;

    always @(ing_clk)
        ing_clk_layout <= #(ing_period - advance) ing_clk;

    always @(axil_clk_layout)
        if (axil_clk_layout === 1'b0)
            axil_clk_out <= #(axil_fall_delay) axil_clk_layout;
        else
            axil_clk_out <= axil_clk_layout;

    // the delays hold only while each clock keeps its period
    realtime clk_edge = 0;
    realtime ing_edge = 0;

    always @(posedge clk) begin
        if (clk_edge > 0 && ($realtime - clk_edge - clk_period > 0.001 || clk_period - ($realtime - clk_edge) > 0.001))
            $error("clk period %0.3f ns, the wrapper expects %0.3f ns", $realtime - clk_edge, clk_period);
        clk_edge = $realtime;
    end

    always @(posedge ing_clk) begin
        if (ing_edge > 0 && ($realtime - ing_edge - ing_period > 0.001 || ing_period - ($realtime - ing_edge) > 0.001))
            $error("ing_clk period %0.3f ns, the wrapper expects %0.3f ns", $realtime - ing_edge, ing_period);
        ing_edge = $realtime;
    end

    // Each reset falls at its synchronizer's output without a clock, and the registers that it
    // clears change as it reaches them, so the check reads these times.
    always @(negedge u_layout.\u_core_reset/u_request_sync/u_bypass .X)
        $display("RESET clk %0.3f ns: u_core_reset/u_request_sync", $realtime);

    always @(negedge u_layout.\u_core_reset/u_core_reset_sync/u_bypass .X)
        $display("RESET clk %0.3f ns: u_core_reset/u_core_reset_sync", $realtime);

    always @(negedge u_layout.\u_divider_reset_sync/u_bypass .X)
        $display("RESET clk %0.3f ns: u_divider_reset_sync", $realtime);

    always @(negedge u_layout.\u_ing_reset_sync/u_bypass .X)
        $display("RESET ing_clk %0.3f ns: u_ing_reset_sync", $realtime);

    always @(negedge u_layout.\u_axil_reset_sync/u_bypass .X)
        $display("RESET axil_clk %0.3f ns: u_axil_reset_sync", $realtime);

    prach_top_layout u_layout (
        .*,
        .clk(clk_layout),
        .ing_clk(ing_clk_layout),
        .axil_clk_out(axil_clk_layout)
    );

endmodule
