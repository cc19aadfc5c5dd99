module prach_seq #(
    parameter int NUM_LANES = 3
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,

    // update path
    input  logic        occasion_end,
    input  logic [2:0]  occasion_cell,
    input  logic        occasion_invalid,
    input  logic [7:0]  cell_in_flight,
    output logic [7:0]  cell_locked,

    // bank ports
    output logic        cycle_parity,
    output logic [3:0]  corr_shared,
    output logic [3:0]  corr_read,
    output logic [8:0]  corr_addr,
    input  logic [63:0] corr_rdata0,
    input  logic [63:0] corr_rdata1,
    input  logic [63:0] corr_rdata2,
    input  logic [63:0] corr_rdata3,

    // context loads and counters
    output logic        ctx_req,
    output logic [2:0]  ctx_cell,
    input  logic        ctx_ack,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0] ctx_word,
    // verilator lint_on UNUSEDSIGNAL
    output logic        ev_wait,
    output logic        ev_lost,
    output logic        busy,
    output logic [4:0]  job_queue_level,
    input  logic        rep_room,

    // lanes
    output logic [63:0] lane_word,
    output logic        lane_strobe,
    output logic        lane_first,
    output logic        lane_last,

    // chirp generator
    output logic        chirp_step,
    output logic        chirp_pass_start,
    output logic        chirp_job_start,
    output logic        chirp_mark,
    output logic        chirp_fill,
    output logic        chirp_prefetch,
    output logic [7:0]  chirp_root,

    // detector
    output logic        pass_done,
    output logic [7:0]  pass_base,
    output logic [2:0]  pass_count,
    output logic        pass_half,
    output logic        pass_job_last,
    output logic        token_valid,
    output logic        token_invalid,
    output logic [2:0]  token_cell,
    output logic [1:0]  token_slot,
    output logic [7:0]  token_occasion,
    output logic        token_half,
    output logic [7:0]  token_size,
    output logic [7:0]  token_threshold,
    input  logic        token_pop,
    input  logic        search_done,
    input  logic        search_half
);

  localparam int WORDS = 139;
  localparam int PASSES = (WORDS + NUM_LANES - 1) / NUM_LANES;
  localparam int QUEUE_DEPTH = 16;
  localparam int TOKEN_DEPTH = 8;

  // A job is committed at least LAUNCH_CYCLES before its first read, because the prefetch of its
  // root takes about 2 x NUM_LANES + 6 cycles and its bank needs four cycles in shared mode.
  // In the last pass of the job before, that means by word 128.
  localparam int LAUNCH_CYCLES = 16;
  localparam int LAST_COMMIT_WORD = WORDS - 1 - LAUNCH_CYCLES / 2 - 2;

  localparam logic [7:0] LAST_WORD = 8'(WORDS - 1);
  localparam logic [5:0] LAST_PASS = 6'(PASSES - 1);
  localparam logic [7:0] LANE_STEP = 8'(NUM_LANES);
  localparam logic [2:0] LANE_COUNT = 3'(NUM_LANES);

  // cycle parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_parity <= 1'b0;
    end else begin
      cycle_parity <= !cycle_parity;
    end
  end

  // job queue
  logic [2:0]  queue_cell [QUEUE_DEPTH];
  logic [2:0]  queue_cell_read [QUEUE_DEPTH];
  logic [7:0]  queue_occasion [QUEUE_DEPTH];
  logic [7:0]  queue_occasion_read [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_invalid;
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_level;
  logic [7:0]  occasion_number [8];
  logic        queue_full;
  logic        queue_push;
  logic        queue_pop;

  // the arrays are read through whole copies, which keep each element a register of its own gated clock
  assign queue_cell_read = queue_cell;
  assign queue_occasion_read = queue_occasion;

  assign queue_full = queue_level == 5'(QUEUE_DEPTH);
  assign queue_push = occasion_end && !queue_full;
  assign job_queue_level = queue_level;

  logic [QUEUE_DEPTH-1:0] queue_write;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_entries
    logic write_clock;

    assign queue_write[entry] = queue_push && queue_tail == 4'(entry);

    prach_clock_gate u_gate (
      .clk_in(clk),
      .enable(queue_write[entry]),
      .test_enable(scan_en),
      .clk_out(write_clock)
    );

    always_ff @(posedge write_clock) begin
      queue_cell[entry] <= occasion_cell;
      queue_occasion[entry] <= occasion_number[occasion_cell];
      queue_invalid[entry] <= occasion_invalid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_level <= '0;
      ev_lost <= 1'b0;
    end else begin
      ev_lost <= occasion_end && queue_full;

      if (queue_push) begin
        queue_tail <= queue_tail + 4'd1;
      end

      if (queue_pop) begin
        queue_head <= queue_head + 4'd1;
      end

      queue_level <= queue_level + 5'(queue_push) - 5'(queue_pop);
    end
  end

  // occasion numbers by cell
  logic [7:0] occasion_step;

  for (genvar index = 0; index < 8; index++) begin : occasion_numbers
    logic number_clock;

    assign occasion_step[index] = occasion_end && occasion_cell == 3'(index);

    prach_clock_gate u_gate (
      .clk_in(clk),
      .enable(occasion_step[index]),
      .test_enable(scan_en),
      .clk_out(number_clock)
    );

    always_ff @(posedge number_clock or negedge rst_n) begin
      if (!rst_n) begin
        occasion_number[index] <= '0;
      end else begin
        occasion_number[index] <= occasion_number[index] + 8'd1;
      end
    end
  end

  // token queue towards the detector, one entry per summary in report order
  logic [2:0]  token_cell_mem [TOKEN_DEPTH];
  logic [2:0]  token_cell_read [TOKEN_DEPTH];
  logic [1:0]  token_slot_mem [TOKEN_DEPTH];
  logic [1:0]  token_slot_read [TOKEN_DEPTH];
  logic [7:0]  token_occasion_mem [TOKEN_DEPTH];
  logic [7:0]  token_occasion_read [TOKEN_DEPTH];
  logic [TOKEN_DEPTH-1:0] token_invalid_mem;
  logic [TOKEN_DEPTH-1:0] token_half_mem;
  logic [2:0]  token_head;
  logic [2:0]  token_tail;
  logic [3:0]  token_count;
  logic        token_room;
  logic        token_push;
  logic        token_push_invalid;
  logic [2:0]  token_push_cell;
  logic [1:0]  token_push_slot;
  logic [7:0]  token_push_occasion;
  logic        token_push_half;
  logic [7:0]  zone_size [2];
  logic [7:0]  zone_size_read [2];
  logic [7:0]  zone_threshold [2];
  logic [7:0]  zone_threshold_read [2];

  // the arrays are read through whole copies, which keep each element a register of its own gated clock
  assign token_cell_read = token_cell_mem;
  assign token_slot_read = token_slot_mem;
  assign token_occasion_read = token_occasion_mem;
  assign zone_size_read = zone_size;
  assign zone_threshold_read = zone_threshold;

  assign token_room = token_count != 4'(TOKEN_DEPTH);
  assign token_valid = token_count != 4'd0;
  assign token_invalid = token_invalid_mem[token_head];
  assign token_cell = token_cell_read[token_head];
  assign token_slot = token_slot_read[token_head];
  assign token_occasion = token_occasion_read[token_head];
  assign token_half = token_half_mem[token_head];
  assign token_size = zone_size_read[token_half];
  assign token_threshold = zone_threshold_read[token_half];

  logic [TOKEN_DEPTH-1:0] token_write;

  for (genvar entry = 0; entry < TOKEN_DEPTH; entry++) begin : token_entries
    logic write_clock;

    assign token_write[entry] = token_push && token_tail == 3'(entry);

    prach_clock_gate u_gate (
      .clk_in(clk),
      .enable(token_write[entry]),
      .test_enable(scan_en),
      .clk_out(write_clock)
    );

    always_ff @(posedge write_clock) begin
      token_cell_mem[entry] <= token_push_cell;
      token_slot_mem[entry] <= token_push_slot;
      token_occasion_mem[entry] <= token_push_occasion;
      token_invalid_mem[entry] <= token_push_invalid;
      token_half_mem[entry] <= token_push_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_head <= '0;
      token_tail <= '0;
      token_count <= '0;
    end else begin
      if (token_push) begin
        token_tail <= token_tail + 3'd1;
      end

      if (token_pop) begin
        token_head <= token_head + 3'd1;
      end

      token_count <= token_count + 4'(token_push) - 4'(token_pop);
    end
  end

  // entry and context load
  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_LOAD,
    STAGE_READY
  } stage_t;

  stage_t      stage;
  logic        entry_active;
  logic [2:0]  entry_cell;
  logic [7:0]  entry_occasion;
  logic [1:0]  entry_slot;
  logic [7:0]  staged_root;
  logic [7:0]  staged_size;
  logic [7:0]  staged_threshold;
  logic        staged_last;
  logic        head_invalid;
  logic        take_head;
  logic [7:0]  context_root;
  logic [7:0]  context_ncs;

  // correlator state
  logic        cur_valid;
  logic [2:0]  cur_cell;
  logic        cur_half;
  logic        cur_last;
  logic [5:0]  cur_pass;
  logic [7:0]  cur_word;
  logic [7:0]  cur_base;
  logic        next_valid;
  logic [2:0]  next_cell;
  logic        next_half;
  logic        next_last;
  logic [4:0]  next_age;
  logic        job_half;
  logic [1:0]  search_pending;
  logic        accept;
  logic        job_ready;
  logic        job_hold;
  logic        commit;
  logic        issue;
  logic        word_end;
  logic        pass_end;

  assign head_invalid = queue_invalid[queue_head];
  assign take_head = !entry_active && queue_level != 5'd0 && (!head_invalid || token_room);
  assign queue_pop = take_head;

  assign accept = !next_valid && (!cur_valid || (cur_pass == LAST_PASS && cur_word <= 8'(LAST_COMMIT_WORD)));
  assign job_ready = stage == STAGE_READY && accept && !cell_in_flight[entry_cell] && token_room;
  assign job_hold = search_pending[job_half] || !rep_room;
  assign commit = job_ready && !job_hold;

  assign ctx_req = stage == STAGE_LOAD;
  assign ctx_cell = entry_cell;

  always_comb begin
    case (entry_slot)
      2'd0: context_root = ctx_word[7:0];
      2'd1: context_root = ctx_word[15:8];
      2'd2: context_root = ctx_word[23:16];
      default: context_root = ctx_word[31:24];
    endcase
  end

  assign context_ncs = ctx_word[39:32];

  always_comb begin
    token_push = commit || (take_head && head_invalid);
    token_push_invalid = !commit;
    token_push_cell = commit ? entry_cell : queue_cell_read[queue_head];
    token_push_slot = commit ? entry_slot : 2'd0;
    token_push_occasion = commit ? entry_occasion : queue_occasion_read[queue_head];
    token_push_half = commit && job_half;
  end

  logic entry_clock;

  prach_clock_gate u_entry_gate (
    .clk_in(clk),
    .enable(take_head),
    .test_enable(scan_en),
    .clk_out(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_cell <= queue_cell[queue_head];
    entry_occasion <= queue_occasion[queue_head];
  end

  logic context_load;
  logic staged_clock;

  assign context_load = stage == STAGE_LOAD && ctx_ack;

  prach_clock_gate u_staged_gate (
    .clk_in(clk),
    .enable(context_load),
    .test_enable(scan_en),
    .clk_out(staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_root <= context_root >= 8'd139 ? context_root - 8'd139 : context_root;
    staged_size <= context_ncs >= 8'd2 && context_ncs <= 8'd139 ? context_ncs : 8'd139;
    staged_threshold <= ctx_word[47:40];
    staged_last <= entry_slot >= ctx_word[49:48];
  end

  // job taken by the correlator
  logic commit_clock;

  prach_clock_gate u_commit_gate (
    .clk_in(clk),
    .enable(commit),
    .test_enable(scan_en),
    .clk_out(commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    chirp_root <= staged_root;
  end

  // the detector may still search the job before last, so its zone setting changes only here
  logic [1:0] zone_load;

  for (genvar half = 0; half < 2; half++) begin : zones
    logic zone_clock;

    assign zone_load[half] = commit && job_half == 1'(half);

    prach_clock_gate u_gate (
      .clk_in(clk),
      .enable(zone_load[half]),
      .test_enable(scan_en),
      .clk_out(zone_clock)
    );

    always_ff @(posedge zone_clock) begin
      zone_size[half] <= staged_size;
      zone_threshold[half] <= staged_threshold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= STAGE_IDLE;
      entry_active <= 1'b0;
      entry_slot <= '0;
      job_half <= 1'b0;
      search_pending <= '0;
      chirp_prefetch <= 1'b0;
      ev_wait <= 1'b0;
    end else begin
      chirp_prefetch <= commit;
      ev_wait <= job_ready && job_hold;

      if (take_head && !head_invalid) begin
        entry_active <= 1'b1;
        entry_slot <= '0;
      end

      case (stage)
        STAGE_IDLE: begin
          if (entry_active && accept) begin
            stage <= STAGE_LOAD;
          end
        end
        STAGE_LOAD: begin
          if (ctx_ack) begin
            stage <= STAGE_READY;
          end
        end
        default: begin
          if (commit) begin
            stage <= STAGE_IDLE;
          end
        end
      endcase

      if (commit) begin
        entry_slot <= entry_slot + 2'd1;
        job_half <= !job_half;
        if (staged_last) begin
          entry_active <= 1'b0;
        end
      end

      // a half is free again once the search of the job before last is done
      for (int half = 0; half < 2; half++) begin
        if (commit && job_half == half[0]) begin
          search_pending[half] <= 1'b1;
        end else if (search_done && search_half == half[0]) begin
          search_pending[half] <= 1'b0;
        end
      end
    end
  end

  // read schedule
  assign issue = !cycle_parity && cur_valid;
  assign word_end = cur_word == LAST_WORD;
  assign pass_end = cur_pass == LAST_PASS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_cell <= '0;
      cur_half <= 1'b0;
      cur_last <= 1'b0;
      cur_word <= '0;
      next_valid <= 1'b0;
      next_age <= '0;
      corr_read <= '0;
    end else begin
      corr_read <= '0;

      if (next_age != 5'(LAUNCH_CYCLES)) begin
        next_age <= next_age + 5'd1;
      end

      if (commit) begin
        next_valid <= 1'b1;
        next_age <= '0;
      end

      if (!cur_valid && next_valid && next_age == 5'(LAUNCH_CYCLES)) begin
        cur_valid <= 1'b1;
        cur_cell <= next_cell;
        cur_half <= next_half;
        cur_last <= next_last;
        next_valid <= 1'b0;
      end

      if (issue) begin
        corr_read <= 4'b0001 << cur_cell[1:0];

        if (!word_end) begin
          cur_word <= cur_word + 8'd1;
        end else if (!pass_end) begin
          cur_word <= '0;
        end else begin
          cur_word <= '0;
          cur_valid <= next_valid;
          cur_cell <= next_cell;
          cur_half <= next_half;
          cur_last <= next_last;
          next_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge commit_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_cell <= '0;
      next_half <= 1'b0;
      next_last <= 1'b0;
    end else begin
      next_cell <= entry_cell;
      next_half <= job_half;
      next_last <= staged_last;
    end
  end

  // end of a pass
  logic pass_advance;
  logic pass_clock;

  assign pass_advance = issue && word_end;

  prach_clock_gate u_pass_gate (
    .clk_in(clk),
    .enable(pass_advance),
    .test_enable(scan_en),
    .clk_out(pass_clock)
  );

  always_ff @(posedge pass_clock or negedge rst_n) begin
    if (!rst_n) begin
      cur_pass <= '0;
      cur_base <= '0;
    end else if (!pass_end) begin
      cur_pass <= cur_pass + 6'd1;
      cur_base <= cur_base + LANE_STEP;
    end else begin
      cur_pass <= '0;
      cur_base <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      corr_addr <= {cur_cell[2], cur_word};
    end
  end

  // shared mode from the commit of a job until its last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_shared <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        corr_shared[bank] <= (cur_valid && cur_cell[1:0] == bank[1:0]) || (next_valid && next_cell[1:0] == bank[1:0]);
      end
    end
  end

  // cell lock, from the occasion end until the cycle after the last read of the last job
  logic       unlock;
  logic [2:0] unlock_cell;
  logic       lock_change;
  logic       lock_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unlock <= 1'b0;
      unlock_cell <= '0;
    end else begin
      unlock <= issue && word_end && pass_end && cur_last;
      unlock_cell <= cur_cell;
    end
  end

  assign lock_change = (queue_push && !occasion_invalid) || unlock;

  prach_clock_gate u_cell_locked_gate (
    .clk_in(clk),
    .enable(lock_change),
    .test_enable(scan_en),
    .clk_out(lock_clock)
  );

  always_ff @(posedge lock_clock or negedge rst_n) begin
    if (!rst_n) begin
      cell_locked <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (queue_push && !occasion_invalid && occasion_cell == index[2:0]) begin
          cell_locked[index] <= 1'b1;
        end else if (unlock && unlock_cell == index[2:0]) begin
          cell_locked[index] <= 1'b0;
        end
      end
    end
  end

  // events of each read, from the request cycle on
  logic [4:0] event_valid;
  logic [4:0] event_first;
  logic [4:0] event_last;
  logic [3:0] event_job_start;
  logic [3:0] event_mark;
  logic [3:0] event_fill;
  logic [1:0] event_bank [4];
  logic [9:0] pass_pipe;
  logic [63:0] bank_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= '0;
      pass_pipe <= '0;
    end else begin
      event_valid <= {event_valid[3:0], issue};
      pass_pipe <= {pass_pipe[8:0], issue && word_end};
    end
  end

  always_ff @(posedge clk) begin
    event_first <= {event_first[3:0], cur_word == 8'd0};
    event_last <= {event_last[3:0], word_end};
    event_job_start <= {event_job_start[2:0], cur_word == 8'd0 && cur_pass == 6'd0};
    event_mark <= {event_mark[2:0], cur_word == 8'(NUM_LANES - 1)};
    event_fill <= {event_fill[2:0], cur_word < LANE_STEP && !pass_end};
    event_bank[0] <= cur_cell[1:0];
    for (int stage_index = 1; stage_index < 4; stage_index++) begin
      event_bank[stage_index] <= event_bank[stage_index - 1];
    end
  end

  always_ff @(posedge pass_clock) begin
    pass_base <= cur_base;
    pass_count <= LAST_WORD - cur_base < 8'(NUM_LANES - 1) ? 3'(8'(WORDS) - cur_base) : LANE_COUNT;
    pass_half <= cur_half;
    pass_job_last <= pass_end;
  end

  // bank select
  always_comb begin
    case (event_bank[3])
      2'd0: bank_word = corr_rdata0;
      2'd1: bank_word = corr_rdata1;
      2'd2: bank_word = corr_rdata2;
      default: bank_word = corr_rdata3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (event_valid[3]) begin
      lane_word <= bank_word;
    end
  end

  assign chirp_step = event_valid[3];
  assign chirp_pass_start = event_first[3];
  assign chirp_job_start = event_job_start[3];
  assign chirp_mark = event_mark[3];
  assign chirp_fill = event_fill[3];
  assign lane_strobe = event_valid[4];
  assign lane_first = event_first[4];
  assign lane_last = event_last[4];
  assign pass_done = pass_pipe[9];

  // busy until the summary of the last queued entry is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= queue_level != 5'd0 || entry_active || next_valid || cur_valid || token_count != 4'd0;
    end
  end

endmodule
