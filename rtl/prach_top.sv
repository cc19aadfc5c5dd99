module prach_top #(
    parameter int NUM_LANES = 3
) (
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

    // clocks

    logic axil_clk;
    logic ing_clk_muxed;
    logic clk_gated;
    logic busy;

    // The divider stops only while both resets are asserted, so that a core reset alone keeps
    // the AXI4-Lite clock running for the slave to hold its readies low. Its release is
    // synchronized to clk like every other reset.
    logic divider_reset_n_in;
    logic divider_reset_n;

    assign divider_reset_n_in = rst_n | s_axil_aresetn;

    prach_reset_sync u_divider_reset_sync (
        .clk(clk),
        .rst_n_in(divider_reset_n_in),
        .test_mode(test_mode),
        .rst_n_out(divider_reset_n)
    );

    prach_clock_div u_clock_div (
        .clk_in(clk),
        .rst_n(divider_reset_n),
        .test_mode(test_mode),
        .clk_out(axil_clk)
    );

    assign axil_clk_out = axil_clk;

    prach_clock_mux u_ing_clock_mux (
        .clk0(ing_clk),
        .clk1(clk),
        .sel(test_mode),
        .clk_out(ing_clk_muxed)
    );

    prach_clock_gate u_core_gate (
        .clk_in(clk),
        .enable(busy),
        .test_enable(scan_en),
        .clk_out(clk_gated)
    );

    // resets

    logic rst_core_n;
    logic rst_ing_n;
    logic rst_axil_n;

    logic core_request_n;
    logic core_open;

    prach_core_reset u_core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .request_n(core_request_n),
        .core_open(core_open),
        .core_rst_n(rst_core_n)
    );

    prach_reset_sync u_ing_reset_sync (
        .clk(ing_clk_muxed),
        .rst_n_in(ing_rst_n),
        .test_mode(test_mode),
        .rst_n_out(rst_ing_n)
    );

    prach_reset_sync u_axil_reset_sync (
        .clk(axil_clk),
        .rst_n_in(s_axil_aresetn),
        .test_mode(test_mode),
        .rst_n_out(rst_axil_n)
    );

    // ingress

    logic        upd_valid;
    logic        upd_ready;
    logic [2:0]  upd_cell;
    logic [3:0]  upd_rep;
    logic [7:0]  upd_index;
    logic [63:0] upd_data;
    logic        upd_write;
    logic        upd_last;
    logic        upd_invalid;
    logic [7:0]  cell_locked;
    logic        ev_overrun;
    logic        ev_drop;

    prach_ingress u_ingress (
        .ing_clk(ing_clk_muxed),
        .scan_en(scan_en),
        .ing_rst_n(rst_ing_n),
        .s_axis_ing_tdata(s_axis_ing_tdata),
        .s_axis_ing_tuser(s_axis_ing_tuser),
        .s_axis_ing_tlast(s_axis_ing_tlast),
        .s_axis_ing_tvalid(s_axis_ing_tvalid),
        .s_axis_ing_tready(s_axis_ing_tready),
        .clk(clk),
        .rst_n(rst_core_n),
        .core_request_n(core_request_n),
        .core_open(core_open),
        .cell_locked(cell_locked),
        .upd_valid(upd_valid),
        .upd_ready(upd_ready),
        .upd_cell(upd_cell),
        .upd_rep(upd_rep),
        .upd_index(upd_index),
        .upd_data(upd_data),
        .upd_write(upd_write),
        .upd_last(upd_last),
        .upd_invalid(upd_invalid),
        .ev_overrun(ev_overrun),
        .ev_drop(ev_drop)
    );

    // update path

    logic [3:0]  update_valid;
    logic [3:0]  update_ready;
    logic [8:0]  update_addr;
    logic        update_read;
    logic [63:0] update_data;
    logic [7:0]  port_in_flight;
    logic [7:0]  cell_in_flight;
    logic        occasion_end;
    logic [2:0]  occasion_cell;
    logic        occasion_invalid;

    prach_update_sched u_update_sched (
        .upd_valid(upd_valid),
        .upd_ready(upd_ready),
        .upd_cell(upd_cell),
        .upd_rep(upd_rep),
        .upd_index(upd_index),
        .upd_data(upd_data),
        .upd_write(upd_write),
        .upd_last(upd_last),
        .upd_invalid(upd_invalid),
        .update_valid(update_valid),
        .update_ready(update_ready),
        .update_addr(update_addr),
        .update_read(update_read),
        .update_data(update_data),
        .port_in_flight(port_in_flight),
        .cell_in_flight(cell_in_flight),
        .occasion_end(occasion_end),
        .occasion_cell(occasion_cell),
        .occasion_invalid(occasion_invalid)
    );

    // bank ports and banks

    logic        cycle_parity;
    logic [3:0]  corr_shared;
    logic [3:0]  corr_read;
    logic [8:0]  corr_addr;
    logic [63:0] corr_rdata [4];
    logic [3:0]  bank_ce;
    logic [3:0]  bank_we;
    logic [8:0]  bank_addr [4];
    logic [63:0] bank_din [4];
    logic [63:0] bank_dout [4];

    prach_bank_port u_bank_port0 (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(rst_core_n),
        .update_valid(update_valid[0]),
        .update_ready(update_ready[0]),
        .update_addr(update_addr),
        .update_read(update_read),
        .update_data(update_data),
        .cycle_parity(cycle_parity),
        .corr_shared(corr_shared[0]),
        .corr_read(corr_read[0]),
        .corr_addr(corr_addr),
        .corr_rdata(corr_rdata[0]),
        .cell_in_flight(port_in_flight[1:0]),
        .bank_ce(bank_ce[0]),
        .bank_we(bank_we[0]),
        .bank_addr(bank_addr[0]),
        .bank_din(bank_din[0]),
        .bank_dout(bank_dout[0])
    );

    prach_sram_512x64 u_bank0 (
        .clk(clk),
        .ce(bank_ce[0]),
        .we(bank_we[0]),
        .addr(bank_addr[0]),
        .din(bank_din[0]),
        .dout(bank_dout[0])
    );

    prach_bank_port u_bank_port1 (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(rst_core_n),
        .update_valid(update_valid[1]),
        .update_ready(update_ready[1]),
        .update_addr(update_addr),
        .update_read(update_read),
        .update_data(update_data),
        .cycle_parity(cycle_parity),
        .corr_shared(corr_shared[1]),
        .corr_read(corr_read[1]),
        .corr_addr(corr_addr),
        .corr_rdata(corr_rdata[1]),
        .cell_in_flight(port_in_flight[3:2]),
        .bank_ce(bank_ce[1]),
        .bank_we(bank_we[1]),
        .bank_addr(bank_addr[1]),
        .bank_din(bank_din[1]),
        .bank_dout(bank_dout[1])
    );

    prach_sram_512x64 u_bank1 (
        .clk(clk),
        .ce(bank_ce[1]),
        .we(bank_we[1]),
        .addr(bank_addr[1]),
        .din(bank_din[1]),
        .dout(bank_dout[1])
    );

    prach_bank_port u_bank_port2 (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(rst_core_n),
        .update_valid(update_valid[2]),
        .update_ready(update_ready[2]),
        .update_addr(update_addr),
        .update_read(update_read),
        .update_data(update_data),
        .cycle_parity(cycle_parity),
        .corr_shared(corr_shared[2]),
        .corr_read(corr_read[2]),
        .corr_addr(corr_addr),
        .corr_rdata(corr_rdata[2]),
        .cell_in_flight(port_in_flight[5:4]),
        .bank_ce(bank_ce[2]),
        .bank_we(bank_we[2]),
        .bank_addr(bank_addr[2]),
        .bank_din(bank_din[2]),
        .bank_dout(bank_dout[2])
    );

    prach_sram_512x64 u_bank2 (
        .clk(clk),
        .ce(bank_ce[2]),
        .we(bank_we[2]),
        .addr(bank_addr[2]),
        .din(bank_din[2]),
        .dout(bank_dout[2])
    );

    prach_bank_port u_bank_port3 (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(rst_core_n),
        .update_valid(update_valid[3]),
        .update_ready(update_ready[3]),
        .update_addr(update_addr),
        .update_read(update_read),
        .update_data(update_data),
        .cycle_parity(cycle_parity),
        .corr_shared(corr_shared[3]),
        .corr_read(corr_read[3]),
        .corr_addr(corr_addr),
        .corr_rdata(corr_rdata[3]),
        .cell_in_flight(port_in_flight[7:6]),
        .bank_ce(bank_ce[3]),
        .bank_we(bank_we[3]),
        .bank_addr(bank_addr[3]),
        .bank_din(bank_din[3]),
        .bank_dout(bank_dout[3])
    );

    prach_sram_512x64 u_bank3 (
        .clk(clk),
        .ce(bank_ce[3]),
        .we(bank_we[3]),
        .addr(bank_addr[3]),
        .din(bank_din[3]),
        .dout(bank_dout[3])
    );

    // sequencer

    logic        ctx_req;
    logic [2:0]  ctx_cell;
    logic        ctx_ack;
    logic [63:0] ctx_word;
    logic        ev_wait;
    logic        ev_lost;
    logic [4:0]  job_queue_level;
    logic        rep_room;
    logic [63:0] lane_word;
    logic        lane_strobe;
    logic        lane_first;
    logic        lane_last;
    logic        chirp_step;
    logic        chirp_pass_start;
    logic        chirp_job_start;
    logic        chirp_mark;
    logic        chirp_fill;
    logic        chirp_prefetch;
    logic [7:0]  chirp_root;
    logic        pass_done;
    logic [7:0]  pass_base;
    logic [2:0]  pass_count;
    logic        pass_half;
    logic        pass_job_last;
    logic        token_valid;
    logic        token_invalid;
    logic [2:0]  token_cell;
    logic [1:0]  token_slot;
    logic [7:0]  token_occasion;
    logic        token_half;
    logic [7:0]  token_size;
    logic [7:0]  token_threshold;
    logic        token_pop;
    logic        search_done;
    logic        search_half;

    prach_seq #(
        .NUM_LANES(NUM_LANES)
    ) u_seq (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(rst_core_n),
        .occasion_end(occasion_end),
        .occasion_cell(occasion_cell),
        .occasion_invalid(occasion_invalid),
        .cell_in_flight(cell_in_flight),
        .cell_locked(cell_locked),
        .cycle_parity(cycle_parity),
        .corr_shared(corr_shared),
        .corr_read(corr_read),
        .corr_addr(corr_addr),
        .corr_rdata0(corr_rdata[0]),
        .corr_rdata1(corr_rdata[1]),
        .corr_rdata2(corr_rdata[2]),
        .corr_rdata3(corr_rdata[3]),
        .ctx_req(ctx_req),
        .ctx_cell(ctx_cell),
        .ctx_ack(ctx_ack),
        .ctx_word(ctx_word),
        .ev_wait(ev_wait),
        .ev_lost(ev_lost),
        .busy(busy),
        .job_queue_level(job_queue_level),
        .rep_room(rep_room),
        .lane_word(lane_word),
        .lane_strobe(lane_strobe),
        .lane_first(lane_first),
        .lane_last(lane_last),
        .chirp_step(chirp_step),
        .chirp_pass_start(chirp_pass_start),
        .chirp_job_start(chirp_job_start),
        .chirp_mark(chirp_mark),
        .chirp_fill(chirp_fill),
        .chirp_prefetch(chirp_prefetch),
        .chirp_root(chirp_root),
        .pass_done(pass_done),
        .pass_base(pass_base),
        .pass_count(pass_count),
        .pass_half(pass_half),
        .pass_job_last(pass_job_last),
        .token_valid(token_valid),
        .token_invalid(token_invalid),
        .token_cell(token_cell),
        .token_slot(token_slot),
        .token_occasion(token_occasion),
        .token_half(token_half),
        .token_size(token_size),
        .token_threshold(token_threshold),
        .token_pop(token_pop),
        .search_done(search_done),
        .search_half(search_half)
    );

    // chirp generator and lanes, on the gated clock

    logic [36:0] line_in;
    logic        line_shift;
    logic        line_load;
    logic [36:0] shadow_in;
    logic        shadow_shift;
    logic        result_shift;
    logic [36:0] chirp_chain [NUM_LANES + 1];
    logic [36:0] shadow_chain [NUM_LANES + 1];
    logic [63:0] result_chain [NUM_LANES + 1];

    prach_chirp_gen #(
        .NUM_LANES(NUM_LANES)
    ) u_chirp_gen (
        .clk(clk_gated),
        .scan_en(scan_en),
        .rst_n(rst_core_n),
        .cycle_parity(cycle_parity),
        .step(chirp_step),
        .pass_start(chirp_pass_start),
        .job_start(chirp_job_start),
        .mark(chirp_mark),
        .fill(chirp_fill),
        .prefetch(chirp_prefetch),
        .root(chirp_root),
        .line_in(line_in),
        .line_shift(line_shift),
        .line_load(line_load),
        .shadow_in(shadow_in),
        .shadow_shift(shadow_shift)
    );

    // the chirp enters at the last lane and results leave from lane 0
    assign chirp_chain[NUM_LANES] = line_in;
    assign shadow_chain[NUM_LANES] = shadow_in;
    assign result_chain[NUM_LANES] = '0;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lanes
        prach_corr_lane u_lane (
            .clk(clk_gated),
            .scan_en(scan_en),
            .rst_n(rst_core_n),
            .word(lane_word),
            .word_strobe(lane_strobe),
            .word_first(lane_first),
            .word_last(lane_last),
            .chirp_in(chirp_chain[lane + 1]),
            .chirp_out(chirp_chain[lane]),
            .shadow_in(shadow_chain[lane + 1]),
            .shadow_out(shadow_chain[lane]),
            .chirp_shift(line_shift),
            .chirp_load(line_load),
            .shadow_shift(shadow_shift),
            .result_in(result_chain[lane + 1]),
            .result_out(result_chain[lane]),
            .result_shift(result_shift)
        );
    end

    // detector and profile buffer

    logic        profile_ce;
    logic        profile_we;
    logic [8:0]  profile_addr;
    logic [31:0] profile_din;
    logic [31:0] profile_dout;
    logic        rep_wr_valid;
    logic        rep_wr_ready;
    logic [31:0] rep_wr_data;
    logic        ev_job;
    logic        ev_invalid;

    prach_detector u_detector (
        .clk(clk_gated),
        .scan_en(scan_en),
        .rst_n(rst_core_n),
        .pass_done(pass_done),
        .pass_base(pass_base),
        .pass_count(pass_count),
        .pass_half(pass_half),
        .pass_job_last(pass_job_last),
        .lane_result(result_chain[0]),
        .lane_result_shift(result_shift),
        .token_valid(token_valid),
        .token_invalid(token_invalid),
        .token_cell(token_cell),
        .token_slot(token_slot),
        .token_occasion(token_occasion),
        .token_half(token_half),
        .token_size(token_size),
        .token_threshold(token_threshold),
        .token_pop(token_pop),
        .search_done(search_done),
        .search_half(search_half),
        .profile_ce(profile_ce),
        .profile_we(profile_we),
        .profile_addr(profile_addr),
        .profile_din(profile_din),
        .profile_dout(profile_dout),
        .rep_wr_valid(rep_wr_valid),
        .rep_wr_data(rep_wr_data),
        .rep_wr_ready(rep_wr_ready),
        .ev_job(ev_job),
        .ev_invalid(ev_invalid)
    );

    prach_sram_512x32 u_profile (
        .clk(clk_gated),
        .ce(profile_ce),
        .we(profile_we),
        .addr(profile_addr),
        .din(profile_din),
        .dout(profile_dout)
    );

    // report queue

    logic        qrd_req;
    logic [7:0]  qrd_addr;
    logic        qrd_ack;
    logic [31:0] qrd_data;
    logic [8:0]  rep_level;
    logic        report_a_we;
    logic [7:0]  report_a_addr;
    logic [31:0] report_a_din;
    logic        report_b_re;
    logic [7:0]  report_b_addr;
    logic [31:0] report_b_dout;

    prach_report_queue u_report_queue (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(rst_core_n),
        .core_request_n(core_request_n),
        .core_open(core_open),
        .rep_wr_valid(rep_wr_valid),
        .rep_wr_ready(rep_wr_ready),
        .rep_wr_data(rep_wr_data),
        .rep_room(rep_room),
        .rep_level(rep_level),
        .qrd_req(qrd_req),
        .qrd_addr(qrd_addr),
        .qrd_ack(qrd_ack),
        .qrd_data(qrd_data),
        .m_axis_rep_tdata(m_axis_rep_tdata),
        .m_axis_rep_tlast(m_axis_rep_tlast),
        .m_axis_rep_tvalid(m_axis_rep_tvalid),
        .m_axis_rep_tready(m_axis_rep_tready),
        .mem_a_we(report_a_we),
        .mem_a_addr(report_a_addr),
        .mem_a_din(report_a_din),
        .mem_b_re(report_b_re),
        .mem_b_addr(report_b_addr),
        .mem_b_dout(report_b_dout)
    );

    prach_sram_2p_256x32 u_report (
        .clk(clk),
        .a_we(report_a_we),
        .a_addr(report_a_addr),
        .a_din(report_a_din),
        .b_re(report_b_re),
        .b_addr(report_b_addr),
        .b_dout(report_b_dout)
    );

    // AXI4-Lite and configuration memory

    logic        config_ce;
    logic        config_we;
    logic [5:0]  config_addr;
    logic [63:0] config_din;
    logic [7:0]  config_byte_mask;
    logic [63:0] config_dout;

    prach_axil #(
        .NUM_LANES(NUM_LANES)
    ) u_axil (
        .axil_clk(axil_clk),
        .scan_en(scan_en),
        .axil_rst_n(rst_axil_n),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .clk(clk),
        .rst_n(rst_core_n),
        .core_open(core_open),
        .mem_ce(config_ce),
        .mem_we(config_we),
        .mem_addr(config_addr),
        .mem_din(config_din),
        .mem_byte_mask(config_byte_mask),
        .mem_dout(config_dout),
        .ctx_req(ctx_req),
        .ctx_cell(ctx_cell),
        .ctx_ack(ctx_ack),
        .ctx_word(ctx_word),
        .qrd_req(qrd_req),
        .qrd_addr(qrd_addr),
        .qrd_ack(qrd_ack),
        .qrd_data(qrd_data),
        .busy(busy),
        .job_queue_level(job_queue_level),
        .rep_level(rep_level),
        .ev_overrun(ev_overrun),
        .ev_drop(ev_drop),
        .ev_invalid(ev_invalid),
        .ev_wait(ev_wait),
        .ev_job(ev_job),
        .ev_lost(ev_lost)
    );

    prach_sram_64x64 u_config (
        .clk(clk),
        .ce(config_ce),
        .we(config_we),
        .addr(config_addr),
        .din(config_din),
        .byte_mask(config_byte_mask),
        .dout(config_dout)
    );

    // scan chains are stitched in the layout
    logic unused_scan_in;
    assign unused_scan_in = ^scan_in;
    assign scan_out = '0;

endmodule
