module prach_bank_port (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,

    input  logic        update_valid,
    output logic        update_ready,
    input  logic [8:0]  update_addr,
    input  logic        update_read,
    input  logic [63:0] update_data,

    input  logic        cycle_parity,
    input  logic        corr_shared,
    input  logic        corr_read,
    input  logic [8:0]  corr_addr,
    output logic [63:0] corr_rdata,

    output logic [1:0]  cell_in_flight,

    output logic        bank_ce,
    output logic        bank_we,
    output logic [8:0]  bank_addr,
    output logic [63:0] bank_din,
    input  logic [63:0] bank_dout
);

    // operand sources, one-hot; none selected gives zero for repetition 0
    localparam int SOURCE_READ = 0;
    localparam int SOURCE_SUM3 = 1;
    localparam int SOURCE_SUM4 = 2;
    localparam int SOURCE_SUM5 = 3;

    logic        dispatch_valid;
    logic [8:0]  dispatch_addr;
    logic        dispatch_read;
    logic [63:0] dispatch_data;
    logic        dispatch_load;
    logic        dispatch_clock;

    // in-flight table, indexed by cycles since the read slot
    logic [3:0]  stage_valid;
    logic [3:0]  stage_shared;
    logic [8:0]  stage_addr [4];
    logic [3:0]  stage_source [3];
    logic [63:0] stage_data [3];
    logic        shared_write_valid;
    logic        shared_write_half;
    logic [63:0] stage3_sum;
    logic [63:0] stage4_sum;
    logic [63:0] stage5_sum;

    logic [63:0] read_word;

    logic        write_plain;
    logic        write_shared;
    logic        write_next;
    logic        parity_free;
    logic        write_free;
    logic        read_free;
    logic        launch;
    logic [2:0]  match;
    logic [3:0]  source;
    logic [63:0] operand;
    logic [63:0] sum_next;
    logic [5:0]  entry_valid;
    logic [5:0]  entry_half;
    logic        bank_din_clock;

    // writes presented in the next cycle
    assign write_plain = stage_valid[2] & ~stage_shared[2];
    assign write_shared = stage_valid[3] & stage_shared[3];
    assign write_next = write_plain | write_shared;

    // port slots
    assign parity_free = ~corr_shared | ~cycle_parity;
    // after corr_shared falls, a shared update read in the last cycle writes on this update's write slot
    assign write_free = corr_shared | ~(stage_valid[0] & stage_shared[0]);
    assign read_free = ~dispatch_read | ~write_next;
    assign launch = dispatch_valid & parity_free & write_free & read_free;
    assign update_ready = ~dispatch_valid | launch;

    // dispatch register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dispatch_valid <= 1'b0;
        end else if (update_ready) begin
            dispatch_valid <= update_valid;
        end
    end

    assign dispatch_load = update_valid & update_ready;

    prach_clock_gate u_dispatch_gate (
        .clk_in(clk),
        .enable(dispatch_load),
        .test_enable(scan_en),
        .clk_out(dispatch_clock)
    );

    always_ff @(posedge dispatch_clock) begin
        dispatch_addr <= update_addr;
        dispatch_read <= update_read;
        dispatch_data <= update_data;
    end

    // hazard compare against the entries whose write falls after this read; an entry read two cycles
    // earlier is stale only when it was issued in shared mode
    assign match[0] = stage_valid[0] & (stage_addr[0] == dispatch_addr);
    assign match[1] = stage_valid[1] & (stage_addr[1] == dispatch_addr);
    assign match[2] = stage_valid[2] & stage_shared[2] & (stage_addr[2] == dispatch_addr);

    always_comb begin
        source = '0;
        if (dispatch_read) begin
            if (match[0]) begin
                source[SOURCE_SUM3] = 1'b1;
            end else if (match[1]) begin
                source[SOURCE_SUM4] = 1'b1;
            end else if (match[2]) begin
                source[SOURCE_SUM5] = 1'b1;
            end else begin
                source[SOURCE_READ] = 1'b1;
            end
        end
    end

    // in-flight table
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            shared_write_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[2:0], launch};
            shared_write_valid <= write_shared;
        end
    end

    always_ff @(posedge clk) begin
        stage_shared <= {stage_shared[2:0], corr_shared};
        stage_addr[0] <= dispatch_addr;
        stage_source[0] <= source;
        stage_data[0] <= dispatch_data;
        for (int k = 1; k < 4; k++) begin
            stage_addr[k] <= stage_addr[k - 1];
        end
        for (int k = 1; k < 3; k++) begin
            stage_source[k] <= stage_source[k - 1];
            stage_data[k] <= stage_data[k - 1];
        end
        shared_write_half <= stage_addr[3][8];
    end

    // forwarding loop: sum register, operand select, four adds
    assign operand = ({64{stage_source[2][SOURCE_READ]}} & read_word)
                   | ({64{stage_source[2][SOURCE_SUM3]}} & stage3_sum)
                   | ({64{stage_source[2][SOURCE_SUM4]}} & stage4_sum)
                   | ({64{stage_source[2][SOURCE_SUM5]}} & stage5_sum);

    always_comb begin
        for (int field = 0; field < 4; field++) begin
            sum_next[16 * field +: 16] = operand[16 * field +: 16] + stage_data[2][16 * field +: 16];
        end
    end

    always_ff @(posedge clk) begin
        stage3_sum <= sum_next;
        stage4_sum <= stage3_sum;
        stage5_sum <= stage4_sum;
    end

    // macro input registers; a correlator read always takes the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_ce <= 1'b0;
            bank_we <= 1'b0;
        end else begin
            bank_ce <= corr_read | write_next | (launch & dispatch_read);
            bank_we <= ~corr_read & write_next;
        end
    end

    always_ff @(posedge clk) begin
        if (corr_read) begin
            bank_addr <= corr_addr;
        end else if (write_plain) begin
            bank_addr <= stage_addr[2];
        end else if (write_shared) begin
            bank_addr <= stage_addr[3];
        end else if (launch && dispatch_read) begin
            bank_addr <= dispatch_addr;
        end
    end

    prach_clock_gate u_bank_din_gate (
        .clk_in(clk),
        .enable(write_next),
        .test_enable(scan_en),
        .clk_out(bank_din_clock)
    );

    always_ff @(posedge bank_din_clock) begin
        if (write_plain) begin
            bank_din <= sum_next;
        end else begin
            bank_din <= stage3_sum;
        end
    end

    // read capture at the macro pins; no enable, since the wrapper holds its output between reads
    always_ff @(posedge clk) begin
        read_word <= bank_dout;
    end

    assign corr_rdata = read_word;

    // a cell stays in flight up to the cycle in which its write is presented
    assign entry_valid = {shared_write_valid, stage_valid, dispatch_valid};
    assign entry_half = {shared_write_half, stage_addr[3][8], stage_addr[2][8], stage_addr[1][8], stage_addr[0][8], dispatch_addr[8]};
    assign cell_in_flight[0] = |(entry_valid & ~entry_half);
    assign cell_in_flight[1] = |(entry_valid & entry_half);

endmodule
