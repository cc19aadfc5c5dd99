module prach_control_tb;

    // clocks and resets

    logic clk = 1'b0;
    logic ing_clk = 1'b0;
    logic axil_clk;
    logic rst_n = 1'b0;
    logic ing_rst_n = 1'b0;
    logic s_axil_aresetn = 1'b0;
    logic rst_core_n;
    logic core_request_n;
    logic core_open;
    logic rst_ing_n;
    logic rst_axil_n;

    always #4.1665 clk = !clk;
    always #4.069 ing_clk = !ing_clk;

    prach_clock_div u_clock_div (
        .clk_in(clk),
        .rst_n(rst_n | s_axil_aresetn),
        .test_mode(1'b0),
        .clk_out(axil_clk)
    );

    prach_core_reset u_core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .request_n(core_request_n),
        .core_open(core_open),
        .core_rst_n(rst_core_n)
    );

    prach_reset_sync u_ing_reset_sync (
        .clk(ing_clk),
        .rst_n_in(ing_rst_n),
        .test_mode(1'b0),
        .rst_n_out(rst_ing_n)
    );

    prach_reset_sync u_axil_reset_sync (
        .clk(axil_clk),
        .rst_n_in(s_axil_aresetn),
        .test_mode(1'b0),
        .rst_n_out(rst_axil_n)
    );

    // units under test

    logic [31:0] ing_tdata = '0;
    logic [7:0]  ing_tuser = '0;
    logic        ing_tlast = 1'b0;
    logic        ing_tvalid = 1'b0;
    logic        ing_tready;
    logic [7:0]  cell_locked = '0;
    logic        upd_valid;
    logic        upd_ready = 1'b1;
    logic [2:0]  upd_cell;
    logic [3:0]  upd_rep;
    logic [7:0]  upd_index;
    logic [63:0] upd_data;
    logic        upd_write;
    logic        upd_last;
    logic        upd_invalid;
    logic        ev_overrun;
    logic        ev_drop;

    prach_ingress u_ingress (
        .ing_clk(ing_clk),
        .scan_en(1'b0),
        .ing_rst_n(rst_ing_n),
        .s_axis_ing_tdata(ing_tdata),
        .s_axis_ing_tuser(ing_tuser),
        .s_axis_ing_tlast(ing_tlast),
        .s_axis_ing_tvalid(ing_tvalid),
        .s_axis_ing_tready(ing_tready),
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

    logic [11:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic        awready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [11:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready = 1'b0;

    logic        config_ce;
    logic        config_we;
    logic [5:0]  config_addr;
    logic [63:0] config_din;
    logic [7:0]  config_mask;
    logic [63:0] config_dout;
    logic        ctx_req = 1'b0;
    logic [2:0]  ctx_cell = '0;
    logic        ctx_ack;
    logic [63:0] ctx_word;
    logic        qrd_req;
    logic [7:0]  qrd_addr;
    logic        qrd_ack;
    logic [31:0] qrd_data;
    logic        busy = 1'b0;
    logic [4:0]  job_queue_level = '0;
    logic [8:0]  rep_level;
    logic        ev_job = 1'b0;
    logic        ev_invalid = 1'b0;
    logic        ev_wait = 1'b0;
    logic        ev_lost = 1'b0;

    prach_axil #(.NUM_LANES(3)) u_axil (
        .axil_clk(axil_clk),
        .scan_en(1'b0),
        .axil_rst_n(rst_axil_n),
        .s_axil_awaddr(awaddr),
        .s_axil_awvalid(awvalid),
        .s_axil_awready(awready),
        .s_axil_wdata(wdata),
        .s_axil_wstrb(wstrb),
        .s_axil_wvalid(wvalid),
        .s_axil_wready(wready),
        .s_axil_bresp(bresp),
        .s_axil_bvalid(bvalid),
        .s_axil_bready(bready),
        .s_axil_araddr(araddr),
        .s_axil_arvalid(arvalid),
        .s_axil_arready(arready),
        .s_axil_rdata(rdata),
        .s_axil_rresp(rresp),
        .s_axil_rvalid(rvalid),
        .s_axil_rready(rready),
        .clk(clk),
        .rst_n(rst_core_n),
        .core_open(core_open),
        .mem_ce(config_ce),
        .mem_we(config_we),
        .mem_addr(config_addr),
        .mem_din(config_din),
        .mem_byte_mask(config_mask),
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
        .byte_mask(config_mask),
        .dout(config_dout)
    );

    logic        rep_wr_valid = 1'b0;
    logic        rep_wr_ready;
    logic [31:0] rep_wr_data = '0;
    logic        rep_room;
    logic [31:0] rep_tdata;
    logic        rep_tlast;
    logic        rep_tvalid;
    logic        rep_tready = 1'b0;
    logic        report_a_we;
    logic [7:0]  report_a_addr;
    logic [31:0] report_a_din;
    logic        report_b_re;
    logic [7:0]  report_b_addr;
    logic [31:0] report_b_dout;

    prach_report_queue u_report_queue (
        .clk(clk),
        .scan_en(1'b0),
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
        .m_axis_rep_tdata(rep_tdata),
        .m_axis_rep_tlast(rep_tlast),
        .m_axis_rep_tvalid(rep_tvalid),
        .m_axis_rep_tready(rep_tready),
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

    // bookkeeping

    typedef struct packed {
        logic [31:0] data;
        logic [7:0]  user;
        logic        last;
    } beat_t;

    typedef struct packed {
        logic [2:0]  cell_id;
        logic [3:0]  rep;
        logic [7:0]  index;
        logic [63:0] data;
        logic        write;
        logic        last;
        logic        invalid;
    } item_t;

    int errors = 0;
    int unsigned serial = 1;
    beat_t send_queue [$];
    beat_t accepted [$];
    item_t items [$];
    int overrun_events = 0;
    int drop_events = 0;

    task automatic fail(input string message);
        errors++;
        $display("FAIL at %0t: %s", $time, message);
    endtask

    initial begin
        #20ms;
        $display("FAIL: time-out");
        $fatal(1);
    end

    // ingress source, one beat at a time, holding it until taken

    always @(posedge ing_clk) begin
        if (ing_tvalid && ing_tready) begin
            accepted.push_back({ing_tdata, ing_tuser, ing_tlast});
        end
        if (!ing_tvalid || ing_tready) begin
            if (send_queue.size() > 0) begin
                beat_t beat;
                beat = send_queue.pop_front();
                ing_tdata <= beat.data;
                ing_tuser <= beat.user;
                ing_tlast <= beat.last;
                ing_tvalid <= 1'b1;
            end else begin
                ing_tvalid <= 1'b0;
            end
        end
    end

    // update sink and event counts

    always @(posedge clk) begin
        if (upd_valid && upd_ready) begin
            items.push_back({upd_cell, upd_rep, upd_index, upd_data, upd_write, upd_last, upd_invalid});
        end
        overrun_events += int'(ev_overrun);
        drop_events += int'(ev_drop);
    end

    // stimulus helpers

    function automatic beat_t make_beat(input int cell_id, input int antenna, input int rep, input bit last);
        beat_t beat;
        beat.data = serial;
        beat.user = {4'(rep), 1'(antenna), 3'(cell_id)};
        beat.last = last;
        serial++;
        return beat;
    endfunction

    // one occasion of one cell: lengths[r] samples in repetition r, both antennas
    task automatic build_occasion(input int cell_id, input int lengths [], inout beat_t beats [$]);
        for (int rep = 0; rep < lengths.size(); rep++) begin
            for (int sample = 0; sample < lengths[rep]; sample++) begin
                bit last;
                last = rep == lengths.size() - 1 && sample == lengths[rep] - 1;
                beats.push_back(make_beat(cell_id, 0, rep, 1'b0));
                beats.push_back(make_beat(cell_id, 1, rep, last));
            end
        end
    endtask

    // the updates that a well-formed occasion gives
    task automatic expect_pairs(input beat_t beats [$], input bit invalid, ref item_t expected [$]);
        int count [2];
        int last_rep;
        count = '{0, 0};
        last_rep = -1;
        for (int position = 0; position + 1 < beats.size(); position += 2) begin
            item_t item;
            int rep;
            rep = int'(beats[position].user[7:4]);
            if (rep != last_rep) begin
                count = '{0, 0};
            end
            last_rep = rep;
            item.cell_id = beats[position].user[2:0];
            item.rep = 4'(rep);
            item.index = 8'(count[0]);
            item.data = {beats[position + 1].data, beats[position].data};
            item.write = 1'b1;
            item.last = beats[position + 1].last;
            item.invalid = invalid;
            count[0]++;
            expected.push_back(item);
        end
    endtask

    // two cells sample by sample, as carriers are interleaved
    task automatic interleave(input beat_t first [$], input beat_t second [$], ref beat_t merged [$]);
        while (first.size() > 0 || second.size() > 0) begin
            for (int beat = 0; beat < 2 && first.size() > 0; beat++) begin
                merged.push_back(first.pop_front());
            end
            for (int beat = 0; beat < 2 && second.size() > 0; beat++) begin
                merged.push_back(second.pop_front());
            end
        end
    endtask

    task automatic send(input beat_t beats [$]);
        foreach (beats[position]) begin
            send_queue.push_back(beats[position]);
        end
    endtask

    task automatic wait_ingress_idle();
        int quiet;
        quiet = 0;
        while (quiet < 40) begin
            @(posedge clk);
            if (send_queue.size() > 0 || ing_tvalid || upd_valid) begin
                quiet = 0;
            end else begin
                quiet++;
            end
        end
    endtask

    function automatic string show(input item_t item);
        return $sformatf("cell_id %0d rep %0d index %0d data %h write %0d last %0d invalid %0d",
                         item.cell_id, item.rep, item.index, item.data, item.write, item.last, item.invalid);
    endfunction

    // compare the collected updates of one cell with the expected list, then forget them
    task automatic check_items(input string name, input int cell_id, input item_t expected [$]);
        item_t seen [$];
        item_t rest [$];
        foreach (items[position]) begin
            if (int'(items[position].cell_id) == cell_id) begin
                seen.push_back(items[position]);
            end else begin
                rest.push_back(items[position]);
            end
        end
        items = rest;
        if (seen.size() != expected.size()) begin
            fail($sformatf("%s: cell %0d gave %0d updates, expected %0d", name, cell_id, seen.size(), expected.size()));
        end
        for (int position = 0; position < seen.size() && position < expected.size(); position++) begin
            item_t got;
            item_t want;
            got = seen[position];
            want = expected[position];
            if (!got.write) begin
                got.rep = want.rep;
                got.index = want.index;
                got.data = want.data;
            end
            if (!got.last) begin
                got.invalid = want.invalid;
            end
            if (got != want) begin
                fail($sformatf("%s: update %0d is %s, expected %s", name, position, show(seen[position]), show(want)));
                break;
            end
        end
    endtask

    function automatic item_t end_event(input int cell_id, input bit invalid);
        item_t item;
        item = '0;
        item.cell_id = 3'(cell_id);
        item.last = 1'b1;
        item.invalid = invalid;
        return item;
    endfunction

    // AXI4-Lite master, started in the cycle after the caller's edge

    task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              output logic [1:0] resp);
        #1;
        awaddr = addr;
        awvalid = 1'b1;
        wdata = data;
        wstrb = strb;
        wvalid = 1'b1;
        do @(posedge axil_clk); while (!(awready && wready));
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        do @(posedge axil_clk); while (!bvalid);
        resp = bresp;
        #1;
        bready = 1'b0;
    endtask

    task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
        #1;
        araddr = addr;
        arvalid = 1'b1;
        do @(posedge axil_clk); while (!arready);
        #1;
        arvalid = 1'b0;
        rready = 1'b1;
        do @(posedge axil_clk); while (!rvalid);
        data = rdata;
        resp = rresp;
        #1;
        rready = 1'b0;
    endtask

    task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input logic [1:0] want);
        logic [1:0] resp;
        @(posedge axil_clk);
        axil_write(addr, data, strb, resp);
        if (resp != want) begin
            fail($sformatf("write %h gave response %b, expected %b", addr, resp, want));
        end
    endtask

    task automatic read_expect(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp);
        logic [31:0] data;
        logic [1:0] resp;
        @(posedge axil_clk);
        axil_read(addr, data, resp);
        if (resp != want_resp || data != want) begin
            fail($sformatf("read %h gave %h response %b, expected %h response %b", addr, data, resp, want, want_resp));
        end
    endtask

    task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
        logic [1:0] resp;
        @(posedge axil_clk);
        axil_read(addr, data, resp);
        if (resp != 2'b00) begin
            fail($sformatf("read %h gave response %b", addr, resp));
        end
    endtask

    // readies and valids that must stay low

    bit core_reset_window = 1'b1;
    bit core_ingress_window = 1'b1;
    bit core_reset_pending = 1'b1;
    bit axil_reset_window = 1'b0;
    bit ingress_reset_window = 1'b0;

    // A core reset closes the AXI4-Lite port 7 axil_clk cycles after rst_n falls and the ingress port
    // from the third ing_clk edge after it, and both stay closed until the core reset is released.
    always @(negedge rst_n) begin
        core_reset_pending = 1'b1;
        fork
            begin
                repeat (7) @(posedge axil_clk);
                #1;
                core_reset_window = core_reset_pending;
            end
            begin
                repeat (2) @(posedge ing_clk);
                #1;
                core_ingress_window = core_reset_pending;
            end
        join_none
    end

    always @(posedge rst_core_n) begin
        core_reset_pending = 1'b0;
        core_reset_window = 1'b0;
        core_ingress_window = 1'b0;
    end

    task automatic wait_core_released();
        #1;
        wait (!core_reset_pending);
    endtask

    always @(posedge axil_clk) begin
        if ((core_reset_window || axil_reset_window) && (awready || wready || arready)) begin
            fail("an AXI4-Lite ready is high while the core or the slave is in reset");
        end
        if (axil_reset_window && (bvalid || rvalid)) begin
            fail("an AXI4-Lite response is given during its reset");
        end
    end

    always @(posedge ing_clk) begin
        if (ingress_reset_window && ing_tready) begin
            fail("ingress tready is high in reset");
        end
        if (core_ingress_window && ing_tready) begin
            fail("ingress tready is high while the core reset closes the port");
        end
    end

    always @(posedge clk) begin
        if (!rst_core_n && rep_tvalid) begin
            fail("report tvalid is high in reset");
        end
    end

    // ingress tests

    task automatic test_valid_occasions();
        beat_t cell2 [$];
        beat_t cell5 [$];
        beat_t merged [$];
        item_t want2 [$];
        item_t want5 [$];
        build_occasion(2, '{139, 139, 70}, cell2);
        build_occasion(5, '{139, 40, 139}, cell5);
        expect_pairs(cell2, 1'b0, want2);
        expect_pairs(cell5, 1'b0, want5);
        interleave(cell2, cell5, merged);
        send(merged);
        wait_ingress_idle();
        check_items("valid occasions", 2, want2);
        check_items("valid occasions", 5, want5);
    endtask

    task automatic test_back_pressure();
        beat_t cell0 [$];
        item_t want0 [$];
        build_occasion(0, '{139, 139}, cell0);
        expect_pairs(cell0, 1'b0, want0);
        send(cell0);
        fork
            begin
                repeat (1500) begin
                    @(posedge clk);
                    #1;
                    upd_ready = $urandom_range(0, 3) != 0;
                end
                #1;
                upd_ready = 1'b1;
            end
        join
        wait_ingress_idle();
        check_items("back pressure", 0, want0);
    endtask

    // the pairing rules for cells that are open, beat by beat
    int          model_count [8][2];
    int          model_last_rep [8];
    bit          model_pending [8];
    int          model_pending_index [8];
    int          model_pending_rep [8];
    logic [31:0] model_pending_data [8];
    bit          model_ok [8];
    bit          model_rep0 [8];

    function automatic void model_clear();
        for (int cell_id = 0; cell_id < 8; cell_id++) begin
            model_count[cell_id] = '{0, 0};
            model_last_rep[cell_id] = 0;
            model_pending[cell_id] = 1'b0;
            model_ok[cell_id] = 1'b1;
            model_rep0[cell_id] = 1'b0;
        end
    endfunction

    function automatic void model_beat(input beat_t beat, ref item_t expected [$], ref int drops);
        int cell_id;
        int antenna;
        int rep;
        int index;
        bit dropped;
        bit paired;
        item_t item;
        cell_id = int'(beat.user[2:0]);
        antenna = int'(beat.user[3]);
        rep = int'(beat.user[7:4]);
        index = rep == model_last_rep[cell_id] ? model_count[cell_id][antenna] : 0;
        dropped = 1'b0;
        paired = 1'b0;
        item = '0;
        if (rep >= 12 || index == 139) begin
            dropped = 1'b1;
        end else begin
            if (rep != model_last_rep[cell_id]) begin
                model_count[cell_id] = '{0, 0};
            end
            model_last_rep[cell_id] = rep;
            model_count[cell_id][antenna] = index + 1;
            if (antenna == 0) begin
                dropped = model_pending[cell_id];
                model_pending[cell_id] = 1'b1;
                model_pending_index[cell_id] = index;
                model_pending_rep[cell_id] = rep;
                model_pending_data[cell_id] = beat.data;
            end else if (model_pending[cell_id] && model_pending_index[cell_id] == index
                         && model_pending_rep[cell_id] == rep) begin
                paired = 1'b1;
                model_pending[cell_id] = 1'b0;
                if (rep == 0 && index == 138) begin
                    model_rep0[cell_id] = 1'b1;
                end
            end else begin
                dropped = 1'b1;
            end
        end
        if (dropped) begin
            drops++;
            model_ok[cell_id] = 1'b0;
        end
        if (paired || beat.last) begin
            item.cell_id = 3'(cell_id);
            item.rep = 4'(rep);
            item.index = 8'(index);
            item.data = {beat.data, model_pending_data[cell_id]};
            item.write = paired;
            item.last = beat.last;
            item.invalid = !(model_ok[cell_id] && !model_pending[cell_id] && model_rep0[cell_id]);
            expected.push_back(item);
        end
        if (beat.last) begin
            model_count[cell_id] = '{0, 0};
            model_pending[cell_id] = 1'b0;
            model_ok[cell_id] = 1'b1;
            model_rep0[cell_id] = 1'b0;
        end
    endfunction

    // send beats and compare every cell's updates and the drop count with the rules
    task automatic run_against_model(input string name, input beat_t beats [$]);
        item_t want [8][$];
        item_t all [$];
        int drops;
        int drops_before;
        drops = 0;
        drops_before = drop_events;
        foreach (beats[position]) begin
            model_beat(beats[position], all, drops);
        end
        foreach (all[position]) begin
            want[all[position].cell_id].push_back(all[position]);
        end
        send(beats);
        wait_ingress_idle();
        for (int cell_id = 0; cell_id < 8; cell_id++) begin
            check_items(name, cell_id, want[cell_id]);
        end
        if (drop_events - drops_before != drops) begin
            fail($sformatf("%s: %0d drops, expected %0d", name, drop_events - drops_before, drops));
        end
    endtask

    // one dropped or unpaired beat spoils its occasion, and the next one is valid again
    task automatic test_drop_rules();
        beat_t beats [$];
        item_t want [$];
        item_t events [$];
        int drops;

        model_clear();

        // a lost antenna-0 beat shifts that antenna's count, so the rest of the repetition is dropped
        build_occasion(1, '{139, 20}, beats);
        beats.delete(10);
        run_against_model("lost antenna 0", beats);

        // a lost antenna-1 beat
        beats.delete();
        build_occasion(1, '{139, 139}, beats);
        beats.delete(301);
        run_against_model("lost antenna 1", beats);

        // antenna 0 twice
        beats.delete();
        build_occasion(1, '{139}, beats);
        beats.insert(20, make_beat(1, 0, 0, 1'b0));
        run_against_model("repeated antenna 0", beats);

        // repetition 12
        beats.delete();
        build_occasion(4, '{139, 139}, beats);
        beats.insert(139 * 2 + 6, make_beat(4, 0, 12, 1'b0));
        beats.insert(139 * 2 + 7, make_beat(4, 1, 12, 1'b0));
        run_against_model("repetition 12", beats);
        drops = 0;
        events.delete();
        foreach (beats[position]) begin
            model_beat(beats[position], events, drops);
        end
        if (drops != 2 || !events[events.size() - 1].invalid) begin
            fail("the rules give a repetition-12 beat no drop");
        end

        // sample index 139 on both antennas
        beats.delete();
        build_occasion(4, '{140, 139}, beats);
        run_against_model("sample index 139", beats);

        // repetition 0 cut short leaves words unwritten
        beats.delete();
        build_occasion(6, '{100, 139, 139}, beats);
        run_against_model("short repetition 0", beats);

        // a pending half left over at tlast
        beats.delete();
        build_occasion(7, '{139}, beats);
        beats[beats.size() - 1].user[3] = 1'b0;
        run_against_model("pending half at tlast", beats);

        // truncated repetitions are legal
        beats.delete();
        build_occasion(0, '{139, 17, 139, 1, 139}, beats);
        run_against_model("truncated repetitions", beats);

        // every cell is valid again
        for (int cell_id = 0; cell_id < 8; cell_id++) begin
            beats.delete();
            want.delete();
            build_occasion(cell_id, '{139}, beats);
            expect_pairs(beats, 1'b0, want);
            send(beats);
            wait_ingress_idle();
            check_items("occasion after a drop", cell_id, want);
        end
    endtask

    // random faults on interleaved cells
    task automatic test_random_faults();
        beat_t stream [$];
        beat_t streams [8][$];
        beat_t merged [$];
        model_clear();
        for (int cell_id = 0; cell_id < 8; cell_id++) begin
            int lengths [];
            lengths = new[$urandom_range(1, 4)];
            foreach (lengths[rep]) begin
                lengths[rep] = $urandom_range(0, 3) == 0 ? $urandom_range(1, 141) : 139;
            end
            stream.delete();
            build_occasion(cell_id, lengths, stream);
            repeat ($urandom_range(0, 3)) begin
                int position;
                if (stream.size() < 3) begin
                    break;
                end
                position = $urandom_range(0, stream.size() - 2);
                case ($urandom_range(0, 2))
                    0: stream.delete(position);
                    1: stream.insert(position, make_beat(cell_id, $urandom_range(0, 1), $urandom_range(0, 13), 1'b0));
                    default: stream[position].user[7:4] = 4'($urandom_range(0, 13));
                endcase
            end
            streams[cell_id] = stream;
        end
        while (1) begin
            int cell_id;
            bit left;
            left = 1'b0;
            for (int other = 0; other < 8; other++) begin
                left |= streams[other].size() > 0;
            end
            if (!left) begin
                break;
            end
            cell_id = $urandom_range(0, 7);
            for (int beat = 0; beat < 2 && streams[cell_id].size() > 0; beat++) begin
                merged.push_back(streams[cell_id].pop_front());
            end
        end
        run_against_model("random faults", merged);

        // clean occasions afterwards
        merged.delete();
        for (int cell_id = 0; cell_id < 8; cell_id++) begin
            streams[cell_id].delete();
            build_occasion(cell_id, '{139}, streams[cell_id]);
        end
        for (int cell_id = 0; cell_id < 8; cell_id += 2) begin
            interleave(streams[cell_id], streams[cell_id + 1], merged);
        end
        run_against_model("clean occasions after random faults", merged);
    endtask

    // Beats of a locked cell are overruns. An overrun tlast still ends its occasion as invalid, so the
    // next occasion is judged on its own, and an occasion cut by the lock ends invalid at its own tlast.
    task automatic test_overrun();
        beat_t beats [$];
        beat_t rest [$];
        item_t want [$];
        int overruns_before;
        overruns_before = overrun_events;
        @(posedge clk);
        #1;
        cell_locked[3] = 1'b1;
        build_occasion(3, '{139}, beats);
        send(beats);
        wait_ingress_idle();
        want.push_back(end_event(3, 1'b1));
        check_items("locked cell_id", 3, want);
        if (overrun_events != overruns_before + 278) begin
            fail($sformatf("locked cell counted %0d overruns", overrun_events - overruns_before));
        end
        @(posedge clk);
        #1;
        cell_locked[3] = 1'b0;
        beats.delete();
        want.delete();
        build_occasion(3, '{139}, beats);
        expect_pairs(beats, 1'b0, want);
        send(beats);
        wait_ingress_idle();
        check_items("occasion after an overrun occasion", 3, want);

        // the lock falls after 100 beats, and the rest of the occasion pairs from index 0
        beats.delete();
        overruns_before = overrun_events;
        build_occasion(3, '{139, 139}, beats);
        for (int position = 100; position < beats.size(); position++) begin
            rest.push_back(beats[position]);
        end
        beats = beats[0:99];
        @(posedge clk);
        #1;
        cell_locked[3] = 1'b1;
        send(beats);
        wait_ingress_idle();
        @(posedge clk);
        #1;
        cell_locked[3] = 1'b0;
        model_clear();
        model_ok[3] = 1'b0;
        run_against_model("occasion cut by the lock", rest);
        if (overrun_events != overruns_before + 100) begin
            fail($sformatf("a lock over 100 beats counted %0d overruns", overrun_events - overruns_before));
        end

        beats.delete();
        want.delete();
        build_occasion(3, '{139}, beats);
        expect_pairs(beats, 1'b0, want);
        send(beats);
        wait_ingress_idle();
        check_items("occasion after a cut occasion", 3, want);

        // a beat right behind its cell's valid end is an overrun too
        beats.delete();
        want.delete();
        overruns_before = overrun_events;
        build_occasion(2, '{139}, beats);
        expect_pairs(beats, 1'b0, want);
        beats.push_back(make_beat(2, 0, 0, 1'b0));
        send(beats);
        wait_ingress_idle();
        check_items("beat behind a valid end", 2, want);
        if (overrun_events != overruns_before + 1) begin
            fail("a beat right behind a valid end was not an overrun");
        end
        for (int round = 0; round < 2; round++) begin
            beats.delete();
            want.delete();
            build_occasion(2, '{139}, beats);
            expect_pairs(beats, round == 0, want);
            send(beats);
            wait_ingress_idle();
            check_items("occasions after the early beat", 2, want);
        end
    endtask

    // an ingress reset flushes the fifo and spoils the occasions that have begun
    task automatic test_ingress_reset();
        beat_t cell3 [$];
        beat_t cell6 [$];
        beat_t tail [$];
        item_t want [$];
        int last_before;
        item_t held;
        bit held_valid;
        int drops_before;
        int accepted_at_release;

        drops_before = drop_events;
        build_occasion(3, '{139, 139}, cell3);
        for (int position = 0; position < 60; position++) begin
            send_queue.push_back(cell3.pop_front());
        end
        tail = cell3;

        // fill the fifo behind a stalled update stream
        @(posedge clk);
        #1;
        upd_ready = 1'b0;
        repeat (80) @(posedge clk);
        held_valid = upd_valid;
        held = {upd_cell, upd_rep, upd_index, upd_data, upd_write, upd_last, upd_invalid};
        if (ing_tready) begin
            fail("the ingress fifo did not fill");
        end
        last_before = int'(accepted[accepted.size() - 1].data);

        @(negedge ing_clk);
        ing_rst_n = 1'b0;
        #1;
        ingress_reset_window = 1'b1;
        if (ing_tready) begin
            fail("tready stays high after the ingress reset");
        end
        repeat (5) @(posedge ing_clk);
        @(negedge ing_clk);
        ing_rst_n = 1'b1;

        // the beat waiting at the port is taken in the first cycle after the release
        @(posedge rst_ing_n);
        accepted_at_release = accepted.size();
        ingress_reset_window = 1'b0;
        cell6.delete();
        send(tail);
        @(posedge ing_clk);
        if (!(ing_tvalid && ing_tready)) begin
            fail("no beat taken in the first cycle after the ingress reset");
        end

        @(posedge clk);
        #1;
        upd_ready = 1'b1;
        wait_ingress_idle();
        foreach (items[position]) begin
            if (items[position].write && int'(items[position].data[31:0]) <= last_before
                    && !(held_valid && items[position] == held)) begin
                fail($sformatf("flushed beat came out: %s", show(items[position])));
            end
        end

        // the held update may still come out, then the rules apply to the beats taken after the release
        if (held_valid && items.size() > 0 && items[0] == held) begin
            void'(items.pop_front());
        end
        begin
            item_t want_all [$];
            item_t want_cell [$];
            int drops;
            drops = 0;
            model_clear();
            model_ok[3] = 1'b0;
            for (int position = accepted_at_release; position < accepted.size(); position++) begin
                model_beat(accepted[position], want_all, drops);
            end
            foreach (want_all[position]) begin
                if (want_all[position].cell_id == 3'd3) begin
                    want_cell.push_back(want_all[position]);
                end
            end
            if (want_cell.size() == 0 || !want_cell[want_cell.size() - 1].invalid) begin
                fail("the rules do not end the cut occasion invalid");
            end
            check_items("ingress reset", 3, want_cell);
            if (items.size() != 0) begin
                fail("updates of other cells after the ingress reset");
            end
            if (drop_events - drops_before != drops) begin
                fail($sformatf("%0d drops after the ingress reset, expected %0d", drop_events - drops_before, drops));
            end
        end

        // cells that had not begun are untouched, the cut cell is valid again
        cell3.delete();
        cell6.delete();
        build_occasion(3, '{139}, cell3);
        build_occasion(6, '{139}, cell6);
        want.delete();
        expect_pairs(cell3, 1'b0, want);
        begin
            item_t want6 [$];
            beat_t merged [$];
            expect_pairs(cell6, 1'b0, want6);
            interleave(cell3, cell6, merged);
            send(merged);
            wait_ingress_idle();
            check_items("after the ingress reset", 6, want6);
        end
        check_items("after the ingress reset", 3, want);
    endtask

    // an ingress reset between beats, after repetition 0 is complete, still spoils the occasion
    task automatic test_ingress_reset_idle();
        beat_t beats [$];
        beat_t head [$];
        item_t want [$];
        item_t events [$];
        int drops;

        build_occasion(4, '{139, 139, 139}, beats);
        for (int position = 0; position < 139 * 2 + 60; position++) begin
            head.push_back(beats.pop_front());
        end
        send(head);
        wait_ingress_idle();
        items.delete();

        @(negedge ing_clk);
        ing_rst_n = 1'b0;
        #1;
        ingress_reset_window = 1'b1;
        repeat (3) @(posedge ing_clk);
        @(negedge ing_clk);
        ing_rst_n = 1'b1;
        @(posedge rst_ing_n);
        ingress_reset_window = 1'b0;

        drops = 0;
        model_clear();
        model_ok[4] = 1'b0;
        model_rep0[4] = 1'b1;
        foreach (beats[position]) begin
            model_beat(beats[position], want, drops);
        end
        if (drops != 0 || !want[want.size() - 1].invalid) begin
            fail("the rules do not spoil an occasion cut after repetition 0");
        end
        model_clear();
        model_ok[4] = 1'b0;
        model_rep0[4] = 1'b1;
        run_against_model("ingress reset after repetition 0", beats);
        if (items.size() != 0) begin
            fail("updates left over");
        end

        beats.delete();
        build_occasion(4, '{139}, beats);
        model_clear();
        run_against_model("occasion after an idle ingress reset", beats);
    endtask

    // a core reset flushes the fifo from the other side
    task automatic test_core_reset_ingress();
        beat_t cell5 [$];
        beat_t tail [$];
        item_t want [$];
        int last_before;

        build_occasion(5, '{139, 139}, cell5);
        for (int position = 0; position < 100; position++) begin
            send_queue.push_back(cell5.pop_front());
        end
        tail = cell5;
        @(posedge clk);
        #1;
        upd_ready = 1'b0;
        repeat (80) @(posedge clk);
        last_before = int'(accepted[accepted.size() - 1].data);

        @(negedge clk);
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        wait_core_released();
        @(posedge clk);
        #1;
        upd_ready = 1'b1;
        items.delete();
        send(tail);
        wait_ingress_idle();
        foreach (items[position]) begin
            if (items[position].write && int'(items[position].data[31:0]) <= last_before) begin
                fail($sformatf("beat flushed by the core reset came out: %s", show(items[position])));
            end
        end
        if (items.size() == 0 || !items[items.size() - 1].last || !items[items.size() - 1].invalid) begin
            fail("the occasion cut by the core reset did not end invalid");
        end
        items.delete();

        cell5.delete();
        build_occasion(5, '{139}, cell5);
        expect_pairs(cell5, 1'b0, want);
        send(cell5);
        wait_ingress_idle();
        check_items("after the core reset", 5, want);
    endtask

    // reset pulses shorter than a clock cycle, in mid-traffic, never let a torn beat through
    task automatic test_short_resets();
        beat_t streams [8][$];
        beat_t merged [$];
        for (int cell_id = 0; cell_id < 8; cell_id++) begin
            build_occasion(cell_id, '{139, 139}, streams[cell_id]);
        end
        for (int cell_id = 0; cell_id < 8; cell_id += 2) begin
            interleave(streams[cell_id], streams[cell_id + 1], merged);
        end
        send(merged);
        fork
            begin
                repeat (4) begin
                    repeat ($urandom_range(100, 600)) @(posedge clk);
                    #($urandom_range(0, 8000) * 1ps);
                    if ($urandom_range(0, 3) == 0) begin
                        rst_n = 1'b0;
                        #2;
                        rst_n = 1'b1;
                    end else begin
                        ing_rst_n = 1'b0;
                        #2;
                        ing_rst_n = 1'b1;
                    end
                end
            end
            begin
                repeat (3000) begin
                    @(posedge clk);
                    #1;
                    upd_ready = $urandom_range(0, 4) != 0;
                end
                #1;
                upd_ready = 1'b1;
            end
        join
        wait_ingress_idle();
        foreach (items[position]) begin
            if (items[position].write && items[position].data[63:32] != items[position].data[31:0] + 1) begin
                fail($sformatf("torn update after a short reset: %s", show(items[position])));
            end
        end
        items.delete();

        // the second clean round is valid everywhere
        for (int round = 0; round < 2; round++) begin
            item_t want [8][$];
            merged.delete();
            for (int cell_id = 0; cell_id < 8; cell_id++) begin
                streams[cell_id].delete();
                build_occasion(cell_id, '{139}, streams[cell_id]);
                expect_pairs(streams[cell_id], 1'b0, want[cell_id]);
            end
            for (int cell_id = 0; cell_id < 8; cell_id += 2) begin
                interleave(streams[cell_id], streams[cell_id + 1], merged);
            end
            send(merged);
            wait_ingress_idle();
            if (round == 1) begin
                for (int cell_id = 0; cell_id < 8; cell_id++) begin
                    check_items("after short resets", cell_id, want[cell_id]);
                end
            end
            items.delete();
        end
    endtask

    // rst_n pulses shorter than a clk cycle, with no rising clk edge inside, swept over their phase
    // against clk and spread over ing_clk's. The first beat of a new occasion waits at the port from
    // the third ing_clk edge after the fall. tready stays low until the core is out of reset (the
    // ingress window above), and the occasion then comes out whole.
    realtime last_ing_edge = 0;
    always @(posedge ing_clk) last_ing_edge = $realtime;

    task automatic test_short_core_pulses();
        localparam int PHASES = 64;
        localparam int BINS = 16;
        real widths [6] = '{0.1, 0.5, 1.5, 3.0, 4.5, 6.0};
        real clk_period = 8.333;
        real ing_period = 8.138;
        int ing_bins [BINS];
        int pulses = 0;
        ing_bins = '{default: 0};
        foreach (widths[width_index]) begin
            for (int phase = 0; phase < PHASES; phase++) begin
                beat_t occasion [$];
                item_t want [$];
                real offset;
                int bin;
                occasion.delete();
                build_occasion(6, '{139}, occasion);
                expect_pairs(occasion, 1'b0, want);
                wait_core_released();
                wait (ing_tready);
                repeat (3 + pulses % 7) @(posedge clk);
                offset = 0.02 + phase * (clk_period - widths[width_index] - 0.04) / PHASES;
                #(offset * 1ns);
                bin = int'($floor(($realtime - last_ing_edge) / ing_period * BINS)) % BINS;
                ing_bins[bin]++;
                rst_n = 1'b0;
                fork
                    begin
                        #(widths[width_index] * 1ns);
                        rst_n = 1'b1;
                    end
                    begin
                        repeat (2) @(posedge ing_clk);
                        #1;
                        send(occasion);
                    end
                join
                wait_core_released();
                wait_ingress_idle();
                check_items($sformatf("rst_n pulse of %0.1f ns at %0.3f ns after clk", widths[width_index], offset), 6, want);
                if (items.size() != 0) begin
                    fail($sformatf("%0d updates of other cells after a short core reset", items.size()));
                    items.delete();
                end
                pulses++;
            end
        end
        foreach (ing_bins[bin]) begin
            if (ing_bins[bin] == 0) begin
                fail($sformatf("no short core reset pulse fell in phase bin %0d of %0d against ing_clk", bin, BINS));
            end
        end
        begin
            string counts;
            counts = "";
            foreach (ing_bins[bin]) begin
                counts = {counts, $sformatf(" %0d", ing_bins[bin])};
            end
            $display("%0d short core reset pulses, pulses in each of %0d phase bins against ing_clk:%s", pulses, BINS, counts);
        end
    endtask

    // AXI4-Lite tests

    logic [63:0] config_model [64];

    task automatic config_write(input int word, input int half, input logic [31:0] data, input logic [3:0] strb);
        write_expect(12'(32'h400 + 8 * word + 4 * half), data, strb, 2'b00);
        for (int lane = 0; lane < 4; lane++) begin
            if (strb[lane]) begin
                config_model[word][32 * half + 8 * lane +: 8] = data[8 * lane +: 8];
            end
        end
    endtask

    task automatic config_check(input int word);
        read_expect(12'(32'h400 + 8 * word), config_model[word][31:0], 2'b00);
        read_expect(12'(32'h404 + 8 * word), config_model[word][63:32], 2'b00);
    endtask

    task automatic test_registers();
        logic [31:0] value;
        read_expect(12'h000, 32'h5052_4133, 2'b00);
        busy = 1'b1;
        job_queue_level = 5'd16;
        read_expect(12'h004, 32'h0000_1001, 2'b00);
        busy = 1'b0;
        job_queue_level = 5'd0;
        read_register(12'h008, value);
        if (int'(value) != overrun_events) begin
            fail($sformatf("OVERRUN_COUNT reads %0d, expected %0d", value, overrun_events));
        end
        read_register(12'h00C, value);
        if (int'(value) != drop_events) begin
            fail($sformatf("DROP_COUNT reads %0d, expected %0d", value, drop_events));
        end
        repeat (3) begin
            @(posedge clk);
            #1;
            ev_job = 1'b1;
            @(posedge clk);
            #1;
            ev_job = 1'b0;
        end
        read_expect(12'h018, 32'd3, 2'b00);

        // errors
        write_expect(12'h000, 32'hFFFF_FFFF, 4'hF, 2'b10);
        write_expect(12'h01C, 32'hFFFF_FFFF, 4'hF, 2'b10);
        write_expect(12'h800, 32'hFFFF_FFFF, 4'hF, 2'b10);
        write_expect(12'h200, 32'hFFFF_FFFF, 4'hF, 2'b10);
        write_expect(12'hC00, 32'hFFFF_FFFF, 4'hF, 2'b10);
        read_expect(12'h020, 32'd0, 2'b10);
        read_expect(12'h3FC, 32'd0, 2'b10);
        read_expect(12'h600, 32'd0, 2'b10);
        read_expect(12'hC00, 32'd0, 2'b10);
        read_expect(12'h000, 32'h5052_4133, 2'b00);
    endtask

    task automatic test_config_window();
        for (int word = 0; word < 64; word++) begin
            config_write(word, 0, 32'h1000_0000 + 32'(word), 4'hF);
            config_write(word, 1, 32'h2000_0000 + 32'(word), 4'hF);
        end
        config_write(9, 0, 32'hAABB_CCDD, 4'b0101);
        config_write(9, 1, 32'h1122_3344, 4'b1000);
        config_write(63, 1, 32'h5566_7788, 4'b0000);
        config_write(0, 0, 32'h0403_0201, 4'b0011);
        for (int word = 0; word < 64; word++) begin
            config_check(word);
        end

        // address bits 1:0 are ignored
        read_expect(12'h44A, config_model[9][31:0], 2'b00);
    endtask

    // context loads come first and see either the old or the new word, never a mix
    task automatic test_context_loads();
        bit done;
        logic [63:0] old_word;
        logic [63:0] new_word;
        bit switched;
        old_word = config_model[4];
        new_word = {32'hC0FF_EE00, 32'hBEEF_0004};
        done = 1'b0;
        switched = 1'b0;
        fork
            begin
                config_write(4, 0, new_word[31:0], 4'hF);
                config_write(4, 1, new_word[63:32], 4'hF);
                done = 1'b1;
            end
            begin
                while (!done) begin
                    @(posedge clk);
                    #1;
                    ctx_req = 1'b1;
                    ctx_cell = 3'd4;
                    do @(posedge clk); while (!ctx_ack);
                    #1;
                    ctx_req = 1'b0;
                    if (ctx_word != old_word && ctx_word != new_word
                            && ctx_word != {old_word[63:32], new_word[31:0]}) begin
                        fail($sformatf("context load of cell 4 gave %h", ctx_word));
                    end
                    if (ctx_word == new_word) begin
                        switched = 1'b1;
                    end else if (switched) begin
                        fail("a context load went back to the old word");
                    end
                end
            end
        join
        for (int cell_id = 0; cell_id < 8; cell_id++) begin
            @(posedge clk);
            #1;
            ctx_req = 1'b1;
            ctx_cell = 3'(cell_id);
            do @(posedge clk); while (!ctx_ack);
            #1;
            ctx_req = 1'b0;
            if (ctx_word != config_model[cell_id]) begin
                fail($sformatf("context load of cell %0d gave %h, expected %h", cell_id, ctx_word, config_model[cell_id]));
            end
        end
    endtask

    // configuration memory output between reads

    bit hold_check = 1'b0;
    bit read_presented = 1'b0;
    logic [63:0] held_dout;

    // The output may change only after an edge that took a read. A macro whose read enable is also
    // high in a write cycle returns the written word there, and no consumer takes the word late
    // enough for the block's ports to show it.
    always @(posedge clk) begin
        if (hold_check && !read_presented && config_dout !== held_dout) begin
            fail($sformatf("configuration memory output changed from %h to %h without a read", held_dout, config_dout));
        end
        held_dout = config_dout;
        read_presented = config_ce !== 1'b0 && config_we !== 1'b1;
    end

    // the word is taken at the edge that sees ctx_ack, as the sequencer takes it
    task automatic context_load(input int cell_id, output logic [63:0] word);
        @(posedge clk);
        #1;
        ctx_req = 1'b1;
        ctx_cell = 3'(cell_id);
        do @(posedge clk); while (!ctx_ack);
        word = ctx_word;
        #1;
        ctx_req = 1'b0;
    endtask

    task automatic expect_held(input string step, input logic [63:0] want);
        repeat (4) @(posedge clk);
        if (config_dout !== want) begin
            fail($sformatf("configuration memory output %h after %s, expected the last read word %h", config_dout, step, want));
        end
    endtask

    task automatic test_read_hold();
        logic [63:0] word;
        logic [63:0] old_word;
        logic [63:0] new_word;
        logic [31:0] data;
        logic [1:0] resp;

        config_write(2, 0, 32'h0202_A0A0, 4'hF);
        config_write(2, 1, 32'h0202_B0B0, 4'hF);
        config_write(5, 0, 32'h0505_A0A0, 4'hF);
        config_write(5, 1, 32'h0505_B0B0, 4'hF);
        hold_check = 1'b1;

        // writes after a context load, to its own word and to others
        context_load(2, word);
        if (word !== config_model[2]) begin
            fail($sformatf("context load of cell 2 gave %h, expected %h", word, config_model[2]));
        end
        config_write(2, 0, 32'h1111_2222, 4'hF);
        config_write(2, 1, 32'h3333_4444, 4'b0110);
        config_write(5, 0, 32'h5555_6666, 4'b0001);
        config_write(63, 1, 32'hFFFF_FFFF, 4'b0000);
        expect_held("writes after a context load", word);

        // writes after a bus read
        @(posedge axil_clk);
        axil_read(12'h404 + 12'(8 * 2), data, resp);
        if (resp != 2'b00 || data !== config_model[2][63:32]) begin
            fail($sformatf("read of word 2 gave %h response %b, expected %h", data, resp, config_model[2][63:32]));
        end
        word = config_model[2];
        config_write(2, 1, 32'h7777_8888, 4'hF);
        config_write(2, 0, 32'h9999_AAAA, 4'b1000);
        expect_held("writes after a bus read", word);

        // a write to the loaded word taken before, during and after its context load
        for (int offset = 0; offset < 16; offset++) begin
            old_word = config_model[5];
            new_word = {old_word[63:32], 32'h5A00_0000 + 32'(offset)};
            fork
                config_write(5, 0, new_word[31:0], 4'hF);
                begin
                    repeat (offset) @(posedge clk);
                    context_load(5, word);
                end
            join
            if (word !== old_word && word !== new_word) begin
                fail($sformatf("context load of cell 5 at offset %0d gave %h, expected %h or %h", offset, word, old_word,
                               new_word));
            end
        end
        expect_held("writes against context loads", word);
        hold_check = 1'b0;

        config_check(2);
        config_check(5);
        config_check(63);
    endtask

    // A read taken just before the ports close is answered as usual, a transaction offered while
    // they are closed waits for the release, and the first access after it is taken.
    task automatic test_core_reset_axil();
        logic [31:0] data;
        logic [1:0] resp;
        bit answered;

        // a read held back behind context loads, taken as rst_n falls
        answered = 1'b0;
        fork
            begin
                @(posedge clk);
                #1;
                ctx_req = 1'b1;
                ctx_cell = 3'd1;
            end
            begin
                @(posedge axil_clk);
                axil_read(12'h408, data, resp);
                answered = 1'b1;
                if (resp != 2'b00 || data != config_model[1][31:0]) begin
                    fail($sformatf("a read taken as rst_n fell gave %h response %b, expected %h response 00", data, resp,
                                   config_model[1][31:0]));
                end
            end
            begin
                @(posedge arready);
                @(negedge clk);
                rst_n = 1'b0;
                #1;
                ctx_req = 1'b0;
            end
        join
        if (!rst_core_n) begin
            fail("the read taken as rst_n fell was answered only after the core reset");
        end

        // a write offered while the ports are closed
        fork
            begin
                repeat (8) @(posedge axil_clk);
                axil_write(12'h440, 32'h1234_5678, 4'hF, resp);
                if (resp != 2'b00) begin
                    fail("a write offered during the core reset was refused");
                end
                config_model[8][31:0] = 32'h1234_5678;
            end
            begin
                repeat (12) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
        join
        if (core_reset_pending) begin
            fail("the write offered during the core reset was answered before the release");
        end
        config_check(8);

        // an access in the first cycle after the release
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        wait_core_released();
        axil_read(12'h000, data, resp);
        if (data != 32'h5052_4133 || resp != 2'b00) begin
            fail("the first access after the core reset failed");
        end
        read_expect(12'h008, 32'd0, 2'b00);
        config_check(9);
    endtask

    // an AXI4-Lite reset abandons the transaction and leaves the core running
    task automatic test_axil_reset();
        logic [31:0] data;
        logic [1:0] resp;
        beat_t beats [$];
        item_t want [$];
        logic [63:0] old_word;

        old_word = config_model[12];
        build_occasion(1, '{139}, beats);
        expect_pairs(beats, 1'b0, want);
        send(beats);
        fork
            begin
                @(posedge axil_clk);
                #1;
                awaddr = 12'h460;
                awvalid = 1'b1;
                wdata = 32'hDEAD_0012;
                wstrb = 4'hF;
                wvalid = 1'b1;
                do @(posedge axil_clk); while (!(awready && wready));
                #1;
                awvalid = 1'b0;
                wvalid = 1'b0;
                bready = 1'b1;
            end
        join
        @(negedge axil_clk);
        s_axil_aresetn = 1'b0;
        #1;
        axil_reset_window = 1'b1;
        repeat (6) @(posedge axil_clk);
        @(negedge axil_clk);
        s_axil_aresetn = 1'b1;
        @(posedge rst_axil_n);
        axil_reset_window = 1'b0;
        #1;
        bready = 1'b0;

        // first cycle after the release
        axil_read(12'h464, data, resp);
        if (resp != 2'b00 || data != old_word[63:32]) begin
            fail("the first access after the AXI4-Lite reset failed");
        end
        read_register(12'h460, data);
        if (data != old_word[31:0] && data != 32'hDEAD_0012) begin
            fail($sformatf("an abandoned write left %h", data));
        end
        config_model[12][31:0] = data;
        wait_ingress_idle();
        check_items("ingress during the AXI4-Lite reset", 1, want);

        // both resets stop the divided clock low
        @(negedge clk);
        rst_n = 1'b0;
        s_axil_aresetn = 1'b0;
        repeat (3) @(posedge clk);
        repeat (6) begin
            @(negedge clk);
            if (axil_clk) begin
                fail("axil_clk runs while both resets are asserted");
            end
        end
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        wait_core_released();
        wait (rst_axil_n);
        read_expect(12'h000, 32'h5052_4133, 2'b00);
        config_check(12);
    endtask

    // report queue tests

    logic [31:0] report_words [$];
    logic        report_lasts [$];

    always @(posedge clk) begin
        if (rep_tvalid && rep_tready) begin
            if (report_words.size() == 0) begin
                fail($sformatf("report word %h sent but none expected", rep_tdata));
            end else begin
                logic [31:0] word;
                logic last;
                word = report_words.pop_front();
                last = report_lasts.pop_front();
                if (rep_tdata != word || rep_tlast != last) begin
                    fail($sformatf("report word %h last %0d, expected %h last %0d", rep_tdata, rep_tlast, word, last));
                end
            end
        end
    end

    task automatic write_report(input bit summary, input int number);
        logic [31:0] first;
        logic [31:0] second;
        first = {summary ? 2'b10 : 2'b01, 30'(number)};
        second = {1'b0, 31'(number * 7)};
        for (int word = 0; word < 2; word++) begin
            logic [31:0] value;
            value = word == 0 ? first : second;
            #1;
            rep_wr_valid = 1'b1;
            rep_wr_data = value;
            do @(posedge clk); while (!rep_wr_ready);
            report_words.push_back(value);
            report_lasts.push_back(summary && word == 1);
        end
        #1;
        rep_wr_valid = 1'b0;
    endtask

    task automatic wait_stream_empty();
        int guard;
        guard = 0;
        while (report_words.size() > 0 && guard < 5000) begin
            @(posedge clk);
            guard++;
        end
        if (report_words.size() > 0) begin
            fail("the report stream stopped");
        end
    endtask

    task automatic test_report_queue();
        logic [31:0] data;
        int first_cycle;
        int cycle;
        int sent;

        // fill the queue with the stream stopped
        @(posedge clk);
        #1;
        rep_tready = 1'b0;
        for (int number = 0; number < 58; number++) begin
            write_report(number % 5 == 4, number);
        end
        repeat (4) @(posedge clk);
        if (rep_level != 9'd116 || !rep_room) begin
            fail($sformatf("level %0d room %0d with 116 words queued", rep_level, rep_room));
        end
        write_report(1'b1, 58);
        repeat (4) @(posedge clk);
        if (rep_room) begin
            fail("room reported with 118 words queued");
        end
        read_register(12'h004, data);
        if (data[24:16] != 9'd118) begin
            fail($sformatf("STATUS shows %0d report words, expected 118", data[24:16]));
        end

        // window reads see the stored words and leave the stream alone
        read_expect(12'h800, {2'b01, 30'd0}, 2'b00);
        read_expect(12'h804, 32'd0, 2'b00);
        read_expect(12'h800 + 12'(4 * 117), report_words[117], 2'b00);

        // full rate once tready rises
        @(posedge clk);
        #1;
        rep_tready = 1'b1;
        sent = 0;
        first_cycle = -1;
        cycle = 0;
        while (sent < 118) begin
            @(posedge clk);
            cycle++;
            if (rep_tvalid && rep_tready) begin
                if (first_cycle < 0) begin
                    first_cycle = cycle;
                end
                sent++;
            end
        end
        if (cycle - first_cycle != 117) begin
            fail($sformatf("118 words took %0d cycles", cycle - first_cycle + 1));
        end
        $display("FIGURE report_stream_cycles_for_118_words %0d", cycle - first_cycle + 1);

        // random tready with window reads and writes going on
        fork
            begin
                for (int number = 100; number < 400; number++) begin
                    write_report(number % 3 == 0, number);
                    if (number % 7 == 0) begin
                        repeat ($urandom_range(0, 5)) @(posedge clk);
                    end
                end
            end
            begin
                repeat (3000) begin
                    @(posedge clk);
                    #1;
                    rep_tready = $urandom_range(0, 2) != 0;
                end
                #1;
                rep_tready = 1'b1;
            end
            begin
                repeat (40) begin
                    logic [31:0] value;
                    logic [1:0] resp;
                    @(posedge axil_clk);
                    axil_read(12'h800 + 12'(4 * $urandom_range(0, 255)), value, resp);
                    if (resp != 2'b00) begin
                        fail("QUEUE read refused");
                    end
                end
            end
        join
        wait_stream_empty();

        // the queue fills to 256 words and then holds the writer
        @(posedge clk);
        #1;
        rep_tready = 1'b0;
        for (int number = 0; number < 128; number++) begin
            write_report(1'b0, 1000 + number);
        end
        repeat (4) @(posedge clk);
        if (rep_level != 9'd256 || rep_wr_ready) begin
            fail($sformatf("a full queue shows level %0d ready %0d", rep_level, rep_wr_ready));
        end
        @(posedge clk);
        #1;
        rep_tready = 1'b1;
        wait_stream_empty();
        repeat (4) @(posedge clk);
        if (rep_level != 9'd0 || !rep_room) begin
            fail("an empty queue shows words");
        end
    endtask

    // every window read returns the word last written at its address before the read is served
    logic [31:0] queue_image [256];
    bit          queue_known [256];
    int          queue_writes = 0;
    logic [31:0] window_expected;
    bit          window_known = 1'b0;
    int          window_clashes = 0;

    always @(posedge clk) begin
        if (!rst_core_n) begin
            queue_writes = 0;
        end else begin
            if (u_report_queue.window_read) begin
                window_expected = queue_image[qrd_addr];
                window_known = queue_known[qrd_addr];
            end
            if (qrd_req && !u_report_queue.window_busy && u_report_queue.window_clash) begin
                window_clashes++;
            end
            if (rep_wr_valid && rep_wr_ready) begin
                queue_image[queue_writes % 256] = rep_wr_data;
                queue_known[queue_writes % 256] = 1'b1;
                queue_writes++;
            end
            if (report_a_we && report_b_re && report_a_addr == report_b_addr) begin
                fail($sformatf("the queue's two ports meet on word %0d", report_a_addr));
            end
            if (qrd_ack && window_known && qrd_data != window_expected) begin
                fail($sformatf("QUEUE read of %0d gave %h, expected %h", qrd_addr, qrd_data, window_expected));
            end
        end
    end

    // window reads aimed just ahead of a writer that writes every cycle
    task automatic test_queue_window_clash();
        bit writing;
        for (int lap = 0; lap < 6; lap++) begin
            @(posedge clk);
            #1;
            rep_tready = 1'b0;
            writing = 1'b1;
            fork
                begin
                    for (int number = 0; number < 120; number++) begin
                        write_report(1'b0, 4000 + number);
                    end
                    writing = 1'b0;
                end
                begin
                    while (writing) begin
                        logic [31:0] value;
                        logic [1:0] resp;
                        @(posedge axil_clk);
                        axil_read(12'h800 + 12'(4 * ((queue_writes + $urandom_range(4, 14)) % 256)), value, resp);
                        if (resp != 2'b00) begin
                            fail("QUEUE read refused");
                        end
                    end
                end
            join
            @(posedge clk);
            #1;
            rep_tready = 1'b1;
            wait_stream_empty();
        end
        $display("FIGURE queue_window_clashes %0d", window_clashes);
        if (window_clashes == 0) begin
            fail("no window read met a write on its address");
        end
    endtask

    // saturating counters

    logic [31:0] deposit_value;

    // The counter keeps the forced value after the release, since its clock is gated on its event.
    task automatic deposit_counter(input int counter, input logic [31:0] value);
        @(negedge clk);
        deposit_value = value;
        case (counter)
            0: force u_axil.overrun_count = deposit_value;
            1: force u_axil.drop_count = deposit_value;
            2: force u_axil.invalid_count = deposit_value;
            3: force u_axil.wait_count = deposit_value;
            4: force u_axil.job_count = deposit_value;
            default: force u_axil.lost_count = deposit_value;
        endcase
        @(negedge clk);
        case (counter)
            0: release u_axil.overrun_count;
            1: release u_axil.drop_count;
            2: release u_axil.invalid_count;
            3: release u_axil.wait_count;
            4: release u_axil.job_count;
            default: release u_axil.lost_count;
        endcase
        read_expect(12'(32'h008 + 4 * counter), value, 2'b00);
    endtask

    // one event in each of the given number of consecutive cycles
    task automatic pulse_event(input int counter, input int cycles);
        @(negedge clk);
        case (counter)
            2: ev_invalid = 1'b1;
            3: ev_wait = 1'b1;
            4: ev_job = 1'b1;
            default: ev_lost = 1'b1;
        endcase
        repeat (cycles) @(negedge clk);
        ev_invalid = 1'b0;
        ev_wait = 1'b0;
        ev_job = 1'b0;
        ev_lost = 1'b0;
    endtask

    // beats of the locked cell 5 overrun, and beats of cell 6 with repetition 12 are dropped
    task automatic beat_events(input int counter, input int beats);
        beat_t queue [$];
        for (int k = 0; k < beats; k++) begin
            queue.push_back(counter == 0 ? make_beat(5, k % 2, 0, 1'b0) : make_beat(6, k % 2, 12, 1'b0));
        end
        send(queue);
        wait_ingress_idle();
        repeat (10) @(posedge clk);
    endtask

    task automatic test_counter_saturation();
        @(posedge clk);
        #1;
        cell_locked[5] = 1'b1;
        for (int counter = 0; counter < 6; counter++) begin
            deposit_counter(counter, 32'hFFFF_FFFD);
            if (counter < 2) begin
                beat_events(counter, 4);
            end else begin
                pulse_event(counter, 4);
            end
            read_expect(12'(32'h008 + 4 * counter), 32'hFFFF_FFFF, 2'b00);
            if (counter < 2) begin
                beat_events(counter, 2);
            end else begin
                pulse_event(counter, 2);
            end
            read_expect(12'(32'h008 + 4 * counter), 32'hFFFF_FFFF, 2'b00);
        end
        @(posedge clk);
        #1;
        cell_locked[5] = 1'b0;

        // only the core reset clears them
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        wait_core_released();
        for (int counter = 0; counter < 6; counter++) begin
            read_expect(12'(32'h008 + 4 * counter), 32'd0, 2'b00);
        end
    endtask

    // STATUS bit 1, SATURATED

    task automatic reset_core();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        wait_core_released();
    endtask

    task automatic one_event(input int counter);
        if (counter < 2) begin
            beat_events(counter, 1);
        end else begin
            pulse_event(counter, 1);
        end
    endtask

    // A read takes its word at the fourth clk edge after arready rises. The event is taken at the given
    // edge counted from that rise, so offsets 1 to 3 are seen and 4 to 6 are not.
    task automatic read_with_event(input logic [11:0] addr, input int offset, output logic [31:0] data);
        logic [1:0] resp;
        @(posedge axil_clk);
        fork
            axil_read(addr, data, resp);
            begin
                @(posedge arready);
                repeat (offset - 1) @(posedge clk);
                #1;
                ev_invalid = 1'b1;
                @(posedge clk);
                #1;
                ev_invalid = 1'b0;
            end
        join
        if (resp != 2'b00) begin
            fail($sformatf("read %h gave response %b", addr, resp));
        end
    endtask

    task automatic test_saturated_status();
        logic [31:0] data;
        bit seen;

        // each counter alone one below the top, the others at counts of their own
        @(posedge clk);
        #1;
        cell_locked[5] = 1'b1;
        for (int counter = 0; counter < 6; counter++) begin
            reset_core();
            read_expect(12'h004, 32'd0, 2'b00);
            for (int other = 0; other < 6; other++) begin
                if (other != counter) begin
                    deposit_counter(other, 32'h100 * (other + 1));
                end
            end
            deposit_counter(counter, 32'hFFFF_FFFE);
            read_expect(12'h004, 32'd0, 2'b00);
            one_event(counter);
            read_expect(12'h004, 32'h0000_0002, 2'b00);
            for (int other = 0; other < 6; other++) begin
                read_expect(12'(32'h008 + 4 * other), other == counter ? 32'hFFFF_FFFF : 32'h100 * (other + 1), 2'b00);
            end
            one_event(counter);
            read_expect(12'h004, 32'h0000_0002, 2'b00);
        end
        @(posedge clk);
        #1;
        cell_locked[5] = 1'b0;
        reset_core();
        read_expect(12'h004, 32'd0, 2'b00);

        // every counter one below the top is not saturated
        for (int counter = 0; counter < 6; counter++) begin
            deposit_counter(counter, 32'hFFFF_FFFE);
        end
        read_expect(12'h004, 32'd0, 2'b00);

        // a read that meets the event that tops INVALID_COUNT, and the read after it
        for (int offset = 1; offset <= 6; offset++) begin
            seen = offset < 4;
            deposit_counter(2, 32'hFFFF_FFFE);
            read_with_event(12'h004, offset, data);
            if (data != {30'd0, seen, 1'b0}) begin
                fail($sformatf("STATUS %h with the event at edge %0d after arready, expected SATURATED %0d", data,
                               offset, seen));
            end
            read_expect(12'h004, 32'h0000_0002, 2'b00);
            deposit_counter(2, 32'hFFFF_FFFE);
            read_with_event(12'h010, offset, data);
            if (data != (seen ? 32'hFFFF_FFFF : 32'hFFFF_FFFE)) begin
                fail($sformatf("INVALID_COUNT %h with the event at edge %0d after arready", data, offset));
            end
            read_expect(12'h010, 32'hFFFF_FFFF, 2'b00);
        end
        reset_core();
        read_expect(12'h004, 32'd0, 2'b00);
        read_expect(12'h000, 32'h5052_4133, 2'b00);
    endtask

    // sequence

    initial begin
        for (int word = 0; word < 64; word++) begin
            config_model[word] = 'x;
        end
        repeat (45) @(posedge clk);
        rst_n = 1'b1;
        ing_rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        wait_core_released();
        repeat (20) @(posedge clk);

        $display("%0t test_valid_occasions", $time);
        test_valid_occasions();
        $display("%0t test_back_pressure", $time);
        test_back_pressure();
        $display("%0t test_drop_rules", $time);
        test_drop_rules();
        $display("%0t test_random_faults", $time);
        repeat (20) test_random_faults();
        $display("%0t test_overrun", $time);
        test_overrun();
        $display("%0t test_registers", $time);
        test_registers();
        $display("%0t test_config_window", $time);
        test_config_window();
        $display("%0t test_context_loads", $time);
        test_context_loads();
        $display("%0t test_read_hold", $time);
        test_read_hold();
        $display("%0t test_report_queue", $time);
        test_report_queue();
        $display("%0t test_queue_window_clash", $time);
        test_queue_window_clash();
        $display("%0t test_ingress_reset", $time);
        test_ingress_reset();
        $display("%0t test_ingress_reset_idle", $time);
        test_ingress_reset_idle();
        $display("%0t test_axil_reset", $time);
        test_axil_reset();
        $display("%0t test_core_reset_axil", $time);
        test_core_reset_axil();
        $display("%0t test_core_reset_ingress", $time);
        test_core_reset_ingress();
        $display("%0t test_short_resets", $time);
        repeat (5) test_short_resets();
        $display("%0t test_short_core_pulses", $time);
        test_short_core_pulses();
        $display("%0t test_counter_saturation", $time);
        test_counter_saturation();
        $display("%0t test_saturated_status", $time);
        test_saturated_status();

        repeat (20) @(posedge clk);
        if (errors == 0) begin
            $display("PASS prach_control_tb");
            $finish;
        end else begin
            $display("FAIL prach_control_tb: %0d errors", errors);
            $fatal(1);
        end
    end

endmodule
