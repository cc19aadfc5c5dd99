module prach_ingress (
    input  logic        ing_clk,
    input  logic        scan_en,
    input  logic        ing_rst_n,
    input  logic [31:0] s_axis_ing_tdata,
    input  logic [7:0]  s_axis_ing_tuser,
    input  logic        s_axis_ing_tlast,
    input  logic        s_axis_ing_tvalid,
    output logic        s_axis_ing_tready,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_request_n,
    input  logic        core_open,
    input  logic [7:0]  cell_locked,
    output logic        upd_valid,
    input  logic        upd_ready,
    output logic [2:0]  upd_cell,
    output logic [3:0]  upd_rep,
    output logic [7:0]  upd_index,
    output logic [63:0] upd_data,
    output logic        upd_write,
    output logic        upd_last,
    output logic        upd_invalid,
    output logic        ev_overrun,
    output logic        ev_drop
);

    localparam int DEPTH = 16;
    localparam int CELLS = 8;
    localparam int CLOSING = 2;
    localparam logic [7:0] LAST_INDEX = 8'd138;
    localparam logic [7:0] INDEX_LIMIT = 8'd139;
    localparam logic [3:0] REP_LIMIT = 4'd12;

    typedef enum logic [1:0] {
        LINK_WAIT_DOWN,
        LINK_WAIT_UP,
        LINK_RUN
    } link_state_t;

    // ingress side

    logic        input_valid;
    logic [40:0] input_word;
    logic [40:0] fifo_word [DEPTH];
    logic [40:0] fifo_word_read [DEPTH];
    logic [4:0]  write_count;
    logic [4:0]  write_next;
    logic [4:0]  write_gray;
    logic [4:0]  read_gray;
    logic [4:0]  read_gray_ing;
    logic [4:0]  read_count_ing;
    logic [4:0]  fifo_level;
    logic        fifo_tight;
    logic        core_up;
    logic        core_up_ing;
    logic [1:0]  ing_start;
    logic        ing_hold;

    // read through a whole copy, which keeps each element a register of its own gated clock
    assign fifo_word_read = fifo_word;

    prach_sync #(.WIDTH(5)) u_read_pointer_sync (
        .clk(ing_clk),
        .rst_n(ing_rst_n),
        .d(read_gray),
        .q(read_gray_ing)
    );

    // This synchronizer has no reset so that tready can rise in the first cycle after an
    // ingress reset. It only carries the core's reset state, which is low while the core starts.
    prach_sync #(.WIDTH(1)) u_core_up_sync (
        .clk(ing_clk),
        .rst_n(1'b1),
        .d(core_up),
        .q(core_up_ing)
    );

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : gray_to_binary
        assign read_count_ing[bit_index] = ^read_gray_ing[4:bit_index];
    end

    // room for the beat in the input register as well
    assign fifo_level = write_count - read_count_ing;
    assign fifo_tight = fifo_level[4] || (input_valid && fifo_level[3:0] == 4'hF);
    assign s_axis_ing_tready = ing_rst_n & core_up_ing & ~fifo_tight;
    assign write_next = write_count + 5'd1;

    // Beats pass an input register on their way into the fifo, which keeps the port's input
    // delay off the fifo's write enables.
    always_ff @(posedge ing_clk or negedge ing_rst_n) begin
        if (!ing_rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= s_axis_ing_tvalid && s_axis_ing_tready;
        end
    end

    always_ff @(posedge ing_clk) begin
        input_word <= {s_axis_ing_tlast, s_axis_ing_tuser, s_axis_ing_tdata};
    end

    always_ff @(posedge ing_clk or negedge ing_rst_n) begin
        if (!ing_rst_n) begin
            write_count <= '0;
            write_gray <= '0;
        end else if (!core_up_ing) begin
            write_count <= '0;
            write_gray <= '0;
        end else if (input_valid) begin
            write_count <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    // fifo words, one gate each

    for (genvar word_index = 0; word_index < DEPTH; word_index++) begin : words
        logic word_load;
        logic word_clock;

        assign word_load = input_valid && write_count[3:0] == 4'(word_index);

        prach_clock_gate u_gate (
            .clk_in(ing_clk),
            .enable(word_load),
            .test_enable(scan_en),
            .clk_out(word_clock)
        );

        always_ff @(posedge word_clock) begin
            fifo_word[word_index] <= input_word;
        end
    end

    // The hold flag tells the core that the write pointer was cleared, by the ingress reset or
    // because the core was seen in reset. It stays set for three cycles after the release, so
    // that the core sees it whatever the length of the reset pulse.
    always_ff @(posedge ing_clk or negedge ing_rst_n) begin
        if (!ing_rst_n) begin
            ing_start <= '0;
            ing_hold <= 1'b1;
        end else begin
            ing_start <= {ing_start[0], 1'b1};
            ing_hold <= !(core_up_ing && ing_start[1]);
        end
    end

    // core side, fifo read

    logic [2:0]  core_start;
    logic        ing_down;
    link_state_t link_state;
    logic [4:0]  write_gray_sync;
    logic [4:0]  write_gray_core;
    logic [4:0]  read_count;
    logic [4:0]  read_next;
    logic        fifo_open;
    logic        fifo_empty;
    logic        fifo_pop;

    logic        beat_valid;
    logic [31:0] beat_data;
    logic [7:0]  beat_user;
    logic        beat_last;
    logic        beat_advance;
    logic        beat_clock;

    // The core's up flag rises four cycles after its reset is released, so that the low pulse is
    // long enough for the ingress side to see. It falls as soon as the core starts to close, well
    // before the core reset, so that tready is low before the fifo reader is reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_start <= '0;
        end else begin
            core_start <= {core_start[1:0], 1'b1};
        end
    end

    // The flag is cleared by the caught reset request, which needs no clock, so that tready falls
    // through its ing_clk synchronizer whether clk runs or not. A pulse shorter than a clk cycle
    // releases the request before core_open falls and long before the core reset clears
    // core_start, so the flag is loaded again only once core_start has been seen cleared after
    // the request.
    logic core_reset_seen;

    always_ff @(posedge clk or negedge core_request_n) begin
        if (!core_request_n) begin
            core_reset_seen <= 1'b0;
            core_up <= 1'b0;
        end else begin
            core_reset_seen <= core_reset_seen || !core_start[2];
            core_up <= core_start[2] && core_open && core_reset_seen;
        end
    end

    prach_sync #(.WIDTH(1)) u_hold_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(ing_hold),
        .q(ing_down)
    );

    prach_sync #(.WIDTH(5)) u_write_pointer_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(write_gray),
        .q(write_gray_sync)
    );

    // An ingress reset clears the write pointer at once, and its first synchronized sample can
    // be torn. The third stage delays that sample until the hold flag has closed the fifo.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_gray_core <= '0;
        end else begin
            write_gray_core <= write_gray_sync;
        end
    end

    // after a core reset, wait until the ingress side has seen it and cleared its pointer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_state <= LINK_WAIT_DOWN;
        end else begin
            case (link_state)
                LINK_WAIT_DOWN: begin
                    if (ing_down) begin
                        link_state <= LINK_WAIT_UP;
                    end
                end
                LINK_WAIT_UP: begin
                    if (!ing_down) begin
                        link_state <= LINK_RUN;
                    end
                end
                default: begin
                    if (ing_down) begin
                        link_state <= LINK_WAIT_UP;
                    end
                end
            endcase
        end
    end

    assign fifo_open = link_state == LINK_RUN && !ing_down;
    assign fifo_empty = read_gray == write_gray_core;
    assign fifo_pop = fifo_open && !fifo_empty && (!beat_valid || beat_advance);
    assign read_next = read_count + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_count <= '0;
            read_gray <= '0;
        end else if (link_state != LINK_RUN) begin
            read_count <= '0;
            read_gray <= '0;
        end else if (fifo_pop) begin
            read_count <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else if (!fifo_open) begin
            beat_valid <= 1'b0;
        end else if (fifo_pop) begin
            beat_valid <= 1'b1;
        end else if (beat_advance) begin
            beat_valid <= 1'b0;
        end
    end

    prach_clock_gate u_beat_gate (
        .clk_in(clk),
        .enable(fifo_pop),
        .test_enable(scan_en),
        .clk_out(beat_clock)
    );

    always_ff @(posedge beat_clock) begin
        {beat_last, beat_user, beat_data} <= fifo_word_read[read_count[3:0]];
    end

    // per-cell state

    logic [7:0]  sample_count [CELLS][2];
    logic [3:0]  last_rep [CELLS];
    logic [CELLS-1:0] pend_valid;
    logic [7:0]  pend_index [CELLS];
    logic [7:0]  pend_index_read [CELLS];
    logic [3:0]  pend_rep [CELLS];
    logic [3:0]  pend_rep_read [CELLS];
    logic [31:0] pend_data [CELLS];
    logic [31:0] pend_data_read [CELLS];
    logic [CELLS-1:0] occasion_ok;
    logic [CELLS-1:0] rep0_done;
    logic [CELLS-1:0] started;
    logic        closed_valid [CLOSING];
    logic [2:0]  closed_cell [CLOSING];

    // the arrays are read through whole copies, which keep each element a register of its own gated clock
    assign pend_index_read = pend_index;
    assign pend_rep_read = pend_rep;
    assign pend_data_read = pend_data;

    // beat decision

    logic [2:0]  beat_cell;
    logic        beat_antenna;
    logic [3:0]  beat_rep;
    logic        closing;
    logic        locked;
    logic        rep_change;
    logic [7:0]  index;
    logic        counted;
    logic        partner;
    logic        store;
    logic        pair;
    logic        drop;
    logic        last_word;
    logic        pend_left;
    logic        end_valid;
    logic        item_valid;
    logic        update_clock;
    logic        cell_state_load;
    logic        cell_state_clock;

    assign beat_cell = beat_user[2:0];
    assign beat_antenna = beat_user[3];
    assign beat_rep = beat_user[7:4];

    // a valid end locks the cell at once, before the sequencer's lock arrives
    always_comb begin
        closing = upd_valid && upd_last && !upd_invalid && upd_cell == beat_cell;
        for (int stage = 0; stage < CLOSING; stage++) begin
            if (closed_valid[stage] && closed_cell[stage] == beat_cell) begin
                closing = 1'b1;
            end
        end
    end

    assign locked = cell_locked[beat_cell] || closing;
    assign rep_change = beat_rep != last_rep[beat_cell];
    assign index = rep_change ? 8'd0 : sample_count[beat_cell][beat_antenna];
    assign counted = beat_rep < REP_LIMIT && index != INDEX_LIMIT;
    assign partner = pend_valid[beat_cell] && pend_index_read[beat_cell] == index && pend_rep_read[beat_cell] == beat_rep;
    assign store = counted && !beat_antenna;
    assign pair = counted && beat_antenna && partner;
    assign drop = beat_antenna ? !pair : (!counted || pend_valid[beat_cell]);
    assign last_word = pair && beat_rep == 4'd0 && index == LAST_INDEX;
    assign pend_left = store || (pend_valid[beat_cell] && !pair);
    assign end_valid = occasion_ok[beat_cell] && !drop && !pend_left && (rep0_done[beat_cell] || last_word);
    assign item_valid = beat_last || (!locked && pair);
    assign beat_advance = beat_valid && (!upd_valid || upd_ready);

    // update stream

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upd_valid <= 1'b0;
        end else if (beat_advance) begin
            upd_valid <= item_valid;
        end else if (upd_ready) begin
            upd_valid <= 1'b0;
        end
    end

    prach_clock_gate u_update_gate (
        .clk_in(clk),
        .enable(beat_advance),
        .test_enable(scan_en),
        .clk_out(update_clock)
    );

    always_ff @(posedge update_clock) begin
        upd_cell <= beat_cell;
        upd_rep <= beat_rep;
        upd_index <= index;
        upd_data <= {beat_data, pend_data_read[beat_cell]};
        upd_write <= pair && !locked;
        upd_last <= beat_last;
        upd_invalid <= locked || !end_valid;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < CLOSING; stage++) begin
                closed_valid[stage] <= 1'b0;
                closed_cell[stage] <= '0;
            end
        end else begin
            closed_valid[0] <= upd_valid && upd_ready && upd_last && !upd_invalid;
            closed_cell[0] <= upd_cell;
            for (int stage = 1; stage < CLOSING; stage++) begin
                closed_valid[stage] <= closed_valid[stage-1];
                closed_cell[stage] <= closed_cell[stage-1];
            end
        end
    end

    // events

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_overrun <= 1'b0;
            ev_drop <= 1'b0;
        end else begin
            ev_overrun <= beat_advance && locked;
            ev_drop <= beat_advance && !locked && drop;
        end
    end

    // pending halves

    for (genvar cell_index = 0; cell_index < CELLS; cell_index++) begin : pending
        logic pend_load;
        logic pend_clock;

        assign pend_load = beat_advance && !locked && store && beat_cell == 3'(cell_index);

        prach_clock_gate u_gate (
            .clk_in(clk),
            .enable(pend_load),
            .test_enable(scan_en),
            .clk_out(pend_clock)
        );

        always_ff @(posedge pend_clock) begin
            pend_index[cell_index] <= index;
            pend_rep[cell_index] <= beat_rep;
            pend_data[cell_index] <= beat_data;
        end
    end

    // counters and occasion flags

    assign cell_state_load = link_state != LINK_RUN || beat_advance;

    prach_clock_gate u_cell_state_gate (
        .clk_in(clk),
        .enable(cell_state_load),
        .test_enable(scan_en),
        .clk_out(cell_state_clock)
    );

    always_ff @(posedge cell_state_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < CELLS; c++) begin
                sample_count[c][0] <= '0;
                sample_count[c][1] <= '0;
                last_rep[c] <= '0;
                pend_valid[c] <= 1'b0;
                occasion_ok[c] <= 1'b1;
                rep0_done[c] <= 1'b0;
                started[c] <= 1'b0;
            end
        end else if (link_state != LINK_RUN) begin
            // a flush spoils every occasion that has begun
            for (int c = 0; c < CELLS; c++) begin
                sample_count[c][0] <= '0;
                sample_count[c][1] <= '0;
                pend_valid[c] <= 1'b0;
                if (started[c]) begin
                    occasion_ok[c] <= 1'b0;
                    started[c] <= 1'b0;
                end
            end
        end else if (locked && !beat_last) begin
            occasion_ok[beat_cell] <= 1'b0;
        end else if (beat_last) begin
            sample_count[beat_cell][0] <= '0;
            sample_count[beat_cell][1] <= '0;
            last_rep[beat_cell] <= beat_rep;
            pend_valid[beat_cell] <= 1'b0;
            occasion_ok[beat_cell] <= 1'b1;
            rep0_done[beat_cell] <= 1'b0;
            started[beat_cell] <= 1'b0;
        end else begin
            started[beat_cell] <= 1'b1;
            if (drop) begin
                occasion_ok[beat_cell] <= 1'b0;
            end
            if (counted) begin
                last_rep[beat_cell] <= beat_rep;
                if (rep_change) begin
                    sample_count[beat_cell][!beat_antenna] <= '0;
                end
                sample_count[beat_cell][beat_antenna] <= index + 8'd1;
            end
            if (store) begin
                pend_valid[beat_cell] <= 1'b1;
            end
            if (pair) begin
                pend_valid[beat_cell] <= 1'b0;
            end
            if (last_word) begin
                rep0_done[beat_cell] <= 1'b1;
            end
        end
    end

endmodule
