`timescale 1ns / 1ps

module prach_update_tb;

    localparam int WORDS = 512;
    localparam int WATCHDOG_CYCLES = 400000;
    localparam int SETTLE_LIMIT = 2000;

    // the update stream item is the pairing register, one cycle after the FIFO output
    localparam int FIFO_TO_STREAM = 1;
    localparam int LATENCY_LIMIT = 6;
    localparam int SHARED_LATENCY_LIMIT = 8;

    typedef struct packed {
        logic [2:0]  cell_number;
        logic [3:0]  rep;
        logic [7:0]  index;
        logic [63:0] data;
        logic        write;
        logic        last;
        logic        invalid;
    } item_t;

    typedef struct {
        bit          has_item;
        item_t       item;
        bit [3:0]    shared;
        bit [3:0]    read;
        bit [8:0]    addr;
    } command_t;

    typedef struct {
        logic [8:0]  addr;
        logic [63:0] value;
        int          taken;
        int          cell_number;
    } expected_write_t;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;

    logic        upd_valid = 1'b0;
    logic        upd_ready;
    logic [2:0]  upd_cell = '0;
    logic [3:0]  upd_rep = '0;
    logic [7:0]  upd_index = '0;
    logic [63:0] upd_data = '0;
    logic        upd_write = 1'b0;
    logic        upd_last = 1'b0;
    logic        upd_invalid = 1'b0;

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

    logic        cycle_parity;
    logic [3:0]  corr_shared = '0;
    logic [3:0]  corr_read = '0;
    logic [8:0]  corr_addr = '0;
    logic [63:0] corr_rdata [4];

    logic [3:0]  bank_ce;
    logic [3:0]  bank_we;
    logic [8:0]  bank_addr [4];
    logic [63:0] bank_din [4];
    logic [63:0] bank_dout [4];

    always #4.1665 clk = ~clk;

    prach_update_sched u_sched (
        .upd_valid        (upd_valid),
        .upd_ready        (upd_ready),
        .upd_cell         (upd_cell),
        .upd_rep          (upd_rep),
        .upd_index        (upd_index),
        .upd_data         (upd_data),
        .upd_write        (upd_write),
        .upd_last         (upd_last),
        .upd_invalid      (upd_invalid),
        .update_valid     (update_valid),
        .update_ready     (update_ready),
        .update_addr      (update_addr),
        .update_read      (update_read),
        .update_data      (update_data),
        .port_in_flight   (port_in_flight),
        .cell_in_flight   (cell_in_flight),
        .occasion_end     (occasion_end),
        .occasion_cell    (occasion_cell),
        .occasion_invalid (occasion_invalid)
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
        prach_bank_port u_bank_port (
            .clk            (clk),
            .scan_en        (1'b0),
            .rst_n          (rst_n),
            .update_valid   (update_valid[b]),
            .update_ready   (update_ready[b]),
            .update_addr    (update_addr),
            .update_read    (update_read),
            .update_data    (update_data),
            .cycle_parity   (cycle_parity),
            .corr_shared    (corr_shared[b]),
            .corr_read      (corr_read[b]),
            .corr_addr      (corr_addr),
            .corr_rdata     (corr_rdata[b]),
            .cell_in_flight (port_in_flight[2 * b +: 2]),
            .bank_ce        (bank_ce[b]),
            .bank_we        (bank_we[b]),
            .bank_addr      (bank_addr[b]),
            .bank_din       (bank_din[b]),
            .bank_dout      (bank_dout[b])
        );
    end

    // memories: read data one cycle after the address, held until the next read
    logic [63:0] memory [4][WORDS];

    always @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (bank_ce[b] && bank_we[b]) begin
                memory[b][bank_addr[b]] <= bank_din[b];
            end else if (bank_ce[b]) begin
                bank_dout[b] <= memory[b][bank_addr[b]];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_parity <= 1'b0;
        end else begin
            cycle_parity <= ~cycle_parity;
        end
    end

    // reference model and checks
    logic [63:0]     golden [4][WORDS];
    expected_write_t expected_writes [4][$];
    int              in_flight [8];
    int              cycle = 0;
    int              errors = 0;
    int              scenario_errors = 0;
    int              passed = 0;
    int              failed = 0;
    int              latency_min;
    int              latency_max;
    int              updates_checked;
    int              corr_reads_checked;
    bit              corr_pending [4];
    logic [8:0]      corr_pending_addr [4];
    int              corr_data_due [4][$];
    logic [63:0]     corr_data_expected [4][$];
    int              shared_age [4];

    function automatic logic [63:0] add_fields(logic [63:0] a, logic [63:0] b);
        logic [63:0] result;
        for (int field = 0; field < 4; field++) begin
            result[16 * field +: 16] = a[16 * field +: 16] + b[16 * field +: 16];
        end
        return result;
    endfunction

    task automatic report_error(string message);
        errors++;
        scenario_errors++;
        if (scenario_errors <= 10) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > WATCHDOG_CYCLES) begin
            $display("ERROR watchdog at cycle %0d", cycle);
            $fatal(1, "watchdog");
        end

        if (rst_n) begin
            // in flight from the cycle after the take up to the write cycle
            for (int c = 0; c < 8; c++) begin
                if (cell_in_flight[c] !== (in_flight[c] > 0)) begin
                    report_error($sformatf("cell_in_flight[%0d] is %b with %0d updates in flight", c, cell_in_flight[c], in_flight[c]));
                end
            end

            // update stream
            if (upd_valid && !upd_write && !upd_ready) begin
                report_error("event item refused");
            end
            if (occasion_end !== (upd_valid && upd_ready && upd_last)) begin
                report_error("occasion_end does not follow the take of the last item");
            end
            if (occasion_end && (occasion_cell !== upd_cell || occasion_invalid !== upd_invalid)) begin
                report_error("occasion cell or invalid flag");
            end
            if (upd_valid && upd_ready && upd_write) begin
                int b;
                logic [8:0] addr;
                expected_write_t expected;
                b = int'(upd_cell[1:0]);
                addr = {upd_cell[2], upd_index};
                if (upd_rep == 4'd0) begin
                    golden[b][addr] = upd_data;
                end else begin
                    golden[b][addr] = add_fields(golden[b][addr], upd_data);
                end
                expected.addr = addr;
                expected.value = golden[b][addr];
                expected.taken = cycle;
                expected.cell_number = int'(upd_cell);
                expected_writes[b].push_back(expected);
                in_flight[upd_cell]++;
            end

            for (int b = 0; b < 4; b++) begin
                // correlator read presented one cycle after its request, data three cycles after
                if (corr_pending[b]) begin
                    if (!(bank_ce[b] && !bank_we[b] && bank_addr[b] == corr_pending_addr[b])) begin
                        report_error($sformatf("bank %0d: correlator read not presented", b));
                    end
                    corr_data_due[b].push_back(cycle + 2);
                    corr_data_expected[b].push_back(memory[b][corr_pending_addr[b]]);
                end else if (bank_ce[b] && !cycle_parity && corr_shared[b] && shared_age[b] >= 4) begin
                    report_error($sformatf("bank %0d: update on a correlator cycle", b));
                end
                if (corr_data_due[b].size() > 0 && corr_data_due[b][0] == cycle) begin
                    if (corr_rdata[b] !== corr_data_expected[b][0]) begin
                        report_error($sformatf("bank %0d: correlator read word %h, expected %h", b, corr_rdata[b], corr_data_expected[b][0]));
                    end
                    corr_reads_checked++;
                    void'(corr_data_due[b].pop_front());
                    void'(corr_data_expected[b].pop_front());
                end
                corr_pending[b] = corr_read[b];
                corr_pending_addr[b] = corr_addr;
                if (corr_shared[b]) begin
                    shared_age[b]++;
                end else begin
                    shared_age[b] = 0;
                end

                // every write in take order, with the sum of all updates so far
                if (bank_ce[b] && bank_we[b]) begin
                    if (expected_writes[b].size() == 0) begin
                        report_error($sformatf("bank %0d: write with no update", b));
                    end else begin
                        expected_write_t expected;
                        int latency;
                        expected = expected_writes[b].pop_front();
                        latency = cycle - expected.taken + FIFO_TO_STREAM;
                        if (bank_addr[b] !== expected.addr || bank_din[b] !== expected.value) begin
                            report_error($sformatf("bank %0d: write %h to %0d, expected %h to %0d", b, bank_din[b], bank_addr[b], expected.value, expected.addr));
                        end
                        latency_min = latency < latency_min ? latency : latency_min;
                        latency_max = latency > latency_max ? latency : latency_max;
                        updates_checked++;
                        in_flight[expected.cell_number]--;
                    end
                end
            end
        end
    end

    // stimulus: items wait in stream_queue until taken, commands apply one per cycle
    item_t    stream_queue [$];
    command_t script [$];

    always @(posedge clk) begin
        if (upd_valid && upd_ready) begin
            void'(stream_queue.pop_front());
        end
        corr_read <= '0;
        if (script.size() > 0) begin
            command_t command;
            command = script.pop_front();
            if (command.has_item) begin
                stream_queue.push_back(command.item);
            end
            corr_shared <= command.shared;
            corr_read <= command.read;
            corr_addr <= command.addr;
        end
        if (stream_queue.size() > 0) begin
            upd_valid <= 1'b1;
            {upd_cell, upd_rep, upd_index, upd_data, upd_write, upd_last, upd_invalid} <= stream_queue[0];
        end else begin
            upd_valid <= 1'b0;
        end
    end

    function automatic logic [63:0] random_samples();
        logic [63:0] samples;
        for (int field = 0; field < 4; field++) begin
            samples[16 * field +: 16] = 16'($signed(12'($urandom())));
        end
        return samples;
    endfunction

    function automatic item_t make_item(int cell_number, int rep, int index);
        item_t item;
        item.cell_number = 3'(cell_number);
        item.rep = 4'(rep);
        item.index = 8'(index);
        item.data = random_samples();
        item.write = 1'b1;
        item.last = 1'b0;
        item.invalid = 1'b0;
        return item;
    endfunction

    task automatic send(int cell_number, int rep, int index);
        stream_queue.push_back(make_item(cell_number, rep, index));
    endtask

    task automatic send_last(int cell_number, int rep, int index, bit invalid);
        item_t item;
        item = make_item(cell_number, rep, index);
        item.last = 1'b1;
        item.invalid = invalid;
        stream_queue.push_back(item);
    endtask

    task automatic send_event(int cell_number, bit last, bit invalid);
        item_t item;
        item = make_item(cell_number, 0, 0);
        item.write = 1'b0;
        item.last = last;
        item.invalid = invalid;
        stream_queue.push_back(item);
    endtask

    task automatic idle(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // parity of the cycle in which the next appended command applies
    function automatic bit next_command_parity();
        return ~cycle_parity ^ 1'(script.size() % 2);
    endfunction

    function automatic command_t hold_command(bit [3:0] shared);
        command_t command;
        command.has_item = 1'b0;
        command.item = '0;
        command.shared = shared;
        command.read = '0;
        command.addr = '0;
        return command;
    endfunction

    task automatic wait_settled();
        int quiet;
        int waited;
        quiet = 0;
        waited = 0;
        while (quiet < 8) begin
            @(negedge clk);
            quiet++;
            waited++;
            if (waited == SETTLE_LIMIT) begin
                report_error("updates still pending");
                for (int b = 0; b < 4; b++) begin
                    expected_writes[b].delete();
                    corr_data_due[b].delete();
                    corr_data_expected[b].delete();
                end
                stream_queue.delete();
                script.delete();
            end
            if (stream_queue.size() > 0 || script.size() > 0 || upd_valid) begin
                quiet = 0;
            end
            for (int b = 0; b < 4; b++) begin
                if (expected_writes[b].size() > 0 || corr_data_due[b].size() > 0) begin
                    quiet = 0;
                end
            end
        end
    endtask

    task automatic begin_scenario(string name);
        $display("scenario %s", name);
        scenario_errors = 0;
        latency_min = 1000;
        latency_max = 0;
        updates_checked = 0;
        corr_reads_checked = 0;
        rst_n = 1'b0;
        idle(3);
        for (int b = 0; b < 4; b++) begin
            expected_writes[b].delete();
            corr_data_due[b].delete();
            corr_data_expected[b].delete();
            corr_pending[b] = 1'b0;
            shared_age[b] = 0;
            for (int w = 0; w < WORDS; w++) begin
                golden[b][w] = memory[b][w];
            end
        end
        for (int c = 0; c < 8; c++) begin
            in_flight[c] = 0;
        end
        rst_n = 1'b1;
        idle(2);
    endtask

    task automatic end_scenario(string name, int latency_limit = 0, bit fixed_latency = 1'b0);
        wait_settled();
        if (latency_limit > 0 && latency_max > latency_limit) begin
            report_error($sformatf("latency %0d cycles from the FIFO output, limit %0d", latency_max, latency_limit));
        end
        if (fixed_latency && latency_min != latency_max) begin
            report_error($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
        end
        for (int b = 0; b < 4; b++) begin
            for (int w = 0; w < WORDS; w++) begin
                if (memory[b][w] !== golden[b][w]) begin
                    report_error($sformatf("bank %0d word %0d holds %h, expected %h", b, w, memory[b][w], golden[b][w]));
                end
            end
        end
        if (updates_checked == 0) begin
            report_error("no update was written");
        end
        if (scenario_errors == 0) begin
            passed++;
        end else begin
            failed++;
        end
        $display("  %s: %0d updates, %0d correlator reads, latency %0d to %0d cycles from the FIFO output, %0d errors",
                 name, updates_checked, corr_reads_checked, latency_min, latency_max, scenario_errors);
    endtask

    // correlator job: corr_shared for at least lead cycles, then one read every second cycle, odd parity only
    task automatic corr_job(int bank, int half, int first, int count, int lead);
        command_t command;
        bit [3:0] shared;
        int age;
        int word;
        shared = 4'(1 << bank);
        age = 0;
        word = first;
        while (word < first + count) begin
            command = hold_command(shared);
            if (age >= lead && next_command_parity()) begin
                command.read = shared;
                command.addr = {1'(half), 8'(word)};
                word++;
            end
            script.push_back(command);
            age++;
        end
        script.push_back(hold_command('0));
    endtask

    // a counterexample of the update pipeline model: one token per cycle, a digit for the item
    // (word (i - 1) / 2 of cell 4, repetition 0 when i is even), t to toggle corr_shared of bank 0
    // after the cycle, c for a correlator read of cell 0
    task automatic run_trace(string name, string trace);
        command_t command;
        bit shared;
        int position;
        begin_scenario(name);
        while (next_command_parity()) begin
            @(negedge clk);
        end
        shared = 1'b0;
        position = 0;
        while (position < trace.len()) begin
            byte token;
            token = trace[position];
            if (token == " ") begin
                position++;
                continue;
            end
            command = hold_command({3'b000, shared});
            if (token != "0") begin
                int item_number;
                item_number = int'(token) - 48;
                command.has_item = 1'b1;
                command.item = make_item(4, (item_number % 2 == 0) ? 0 : 1 + $urandom_range(10), (item_number - 1) / 2);
            end
            position++;
            while (position < trace.len() && trace[position] != " ") begin
                if (trace[position] == "t") begin
                    shared = ~shared;
                end else if (trace[position] == "c") begin
                    command.read = 4'b0001;
                    command.addr = 9'd5;
                end
                position++;
            end
            script.push_back(command);
        end
        script.push_back(hold_command({3'b000, shared}));
        script.push_back(hold_command('0));
        end_scenario(name);
    endtask

    // scenarios
    task automatic scenario_latency();
        begin_scenario("latency");
        for (int cell_number = 0; cell_number < 8; cell_number++) begin
            send(cell_number, 0, cell_number);
            idle(10);
            send(cell_number, 3, cell_number);
            idle(10);
        end
        end_scenario("latency", LATENCY_LIMIT, 1'b1);
        $display("FIGURE update_cycles %0d", latency_max);

        begin_scenario("latency_shared");
        corr_job(0, 0, 0, 139, 4);
        idle(8);
        for (int k = 0; k < 24; k++) begin
            send(4, k == 0 ? 0 : 1, k % 3);
            idle(9 + k % 2);
        end
        end_scenario("latency_shared", SHARED_LATENCY_LIMIT);
    endtask

    task automatic scenario_rep0();
        begin_scenario("rep0");
        for (int rep = 0; rep < 3; rep++) begin
            for (int index = 0; index < 139; index++) begin
                send(1, rep, index);
                send(5, rep, index);
            end
        end
        send_event(1, 1'b1, 1'b0);
        send_event(5, 1'b1, 1'b1);
        end_scenario("rep0");
    endtask

    task automatic scenario_back_to_back();
        begin_scenario("back_to_back");
        for (int rep = 0; rep < 12; rep++) begin
            send(2, rep, 7);
        end
        for (int rep = 0; rep < 12; rep++) begin
            send(2, rep, 7);
            send(6, rep, 7);
        end
        for (int k = 0; k < 40; k++) begin
            send(3, k % 5, k % 2);
        end
        send_last(3, 5, 1, 1'b0);
        send(7, 0, 0);
        send_last(7, 1, 0, 1'b1);
        end_scenario("back_to_back");
    endtask

    task automatic scenario_three_apart();
        begin_scenario("three_apart");
        for (int gap = 1; gap < 6; gap++) begin
            for (int k = 0; k < 8; k++) begin
                send(0, k, 20);
                idle(gap);
                send(4, k, 20);
                idle(gap);
            end
            for (int k = 0; k < 8; k++) begin
                send(0, k, 21);
                idle(gap);
            end
        end
        end_scenario("three_apart");
    endtask

    task automatic scenario_truncated();
        begin_scenario("truncated");
        for (int rep = 0; rep < 12; rep++) begin
            int length;
            length = rep == 0 ? 139 : 1 + $urandom_range(5);
            for (int index = 0; index < length; index++) begin
                send(1, rep, index);
                send(3, rep, index);
                if (index % 3 == 0) begin
                    idle(1);
                end
            end
        end
        send_event(1, 1'b1, 1'b1);
        end_scenario("truncated");
    endtask

    task automatic scenario_shared_bank();
        begin_scenario("shared_bank");
        fork
            corr_job(0, 0, 0, 139, 4);
            begin
                for (int rep = 0; rep < 6; rep++) begin
                    for (int index = 0; index < 6; index++) begin
                        send(4, rep, index);
                        idle($urandom_range(3));
                    end
                end
                for (int k = 0; k < 30; k++) begin
                    send(4, 1 + k % 11, 2);
                    send(1, k % 12, 2);
                end
            end
        join
        end_scenario("shared_bank");
    endtask

    task automatic scenario_mode_switch();
        begin_scenario("mode_switch");
        for (int offset = 0; offset < 12; offset++) begin
            for (int spacing = 0; spacing < 4; spacing++) begin
                fork
                    begin
                        idle(offset);
                        corr_job(0, 0, 10, 3, 4 + offset % 3);
                    end
                    begin
                        for (int k = 0; k < 10; k++) begin
                            send(4, k, k % 2);
                            idle(spacing);
                        end
                    end
                join
                wait_settled();
            end
        end
        end_scenario("mode_switch");
    endtask

    task automatic scenario_model_traces();
        run_trace("trace_forward", "1t 0 0 1 0 0 0 0");
        run_trace("trace_forward_after_shared", "4t 0 0 0 3t 0 0 0 0");
        run_trace("trace_write_slot", "1t 0 1t 0 0 0 0");
        run_trace("trace_youngest_sum", "1t 0t 1 1 0 0 0 0");
        run_trace("trace_rep0_parity", "1t 0 0 2t 2t 0 0 0 0 0");
        run_trace("trace_shared_burst", "1t 0t 0t 4 0 1 1 0 0 0 0 0");
        run_trace("trace_shared_lead", "0 1 0t 0 0 0 0 0c 0 0c 0t");
    endtask

    task automatic scenario_random();
        begin_scenario("random");
        for (int round = 0; round < 40; round++) begin
            int bank;
            int busy_cell;
            bank = $urandom_range(3);
            busy_cell = bank + 4 * $urandom_range(1);
            while (cell_in_flight[busy_cell] || stream_queue.size() > 0) begin
                @(negedge clk);
            end
            fork
                if (round % 4 != 3) begin
                    corr_job(bank, busy_cell / 4, $urandom_range(100), 20, 4 + $urandom_range(3));
                end
                for (int k = 0; k < 60; k++) begin
                    int cell_number;
                    cell_number = $urandom_range(7);
                    if (cell_number != busy_cell || round % 4 == 3) begin
                        send(cell_number, $urandom_range(3) == 0 ? 0 : $urandom_range(11), $urandom_range(3));
                    end
                    if ($urandom_range(3) == 0) begin
                        idle($urandom_range(4));
                    end
                end
            join
            wait_settled();
        end
        end_scenario("random");
    endtask

    initial begin
        string test;
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        for (int b = 0; b < 4; b++) begin
            for (int w = 0; w < WORDS; w++) begin
                memory[b][w] = {$urandom(), $urandom()};
            end
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "all";
        end
        if (test == "all" || test == "latency") begin
            scenario_latency();
        end
        if (test == "all" || test == "rep0") begin
            scenario_rep0();
        end
        if (test == "all" || test == "back_to_back") begin
            scenario_back_to_back();
        end
        if (test == "all" || test == "three_apart") begin
            scenario_three_apart();
        end
        if (test == "all" || test == "truncated") begin
            scenario_truncated();
        end
        if (test == "all" || test == "shared_bank") begin
            scenario_shared_bank();
        end
        if (test == "all" || test == "mode_switch") begin
            scenario_mode_switch();
        end
        if (test == "all" || test == "traces") begin
            scenario_model_traces();
        end
        if (test == "all" || test == "random") begin
            scenario_random();
        end
        $display("update: %0d passed, %0d failed", passed, failed);
        if (failed > 0 || passed == 0) begin
            $fatal(1, "update testbench failed with %0d errors", errors);
        end
        $finish;
    end

endmodule
