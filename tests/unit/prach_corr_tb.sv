module prach_corr_tb;

  parameter int NUM_LANES = 3;

  localparam int PASSES = (139 + NUM_LANES - 1) / NUM_LANES;
  localparam longint JOB_CYCLES = PASSES * 278;
  localparam longint ROOT_CYCLES_LIMIT = 13066;
  localparam real PI = 3.14159265358979323846;

  // clocks and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic busy;
  logic gate_enable;
  logic clk_gated;
  longint cycle = 0;

  always #4 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // behavioural clock gate, enable latched while the clock is low
  always_latch begin
    if (!clk) begin
      gate_enable = busy;
    end
  end

  assign clk_gated = clk && gate_enable;

  // stand-ins for the update path, the configuration port and the report queue
  logic        occasion_end = 1'b0;
  logic [2:0]  occasion_cell = '0;
  logic        occasion_invalid = 1'b0;
  logic [7:0]  cell_in_flight = '0;
  logic [7:0]  cell_locked;
  logic        ctx_req;
  logic [2:0]  ctx_cell;
  logic        ctx_ack = 1'b0;
  logic [63:0] ctx_word = '0;
  logic        ev_wait;
  logic        ev_lost;
  logic [4:0]  job_queue_level;
  logic        rep_room;
  logic        rep_wr_valid;
  logic [31:0] rep_wr_data;
  logic        rep_wr_ready;
  logic        ev_job;
  logic        ev_invalid;

  // correlator reads
  logic        cycle_parity;
  logic [3:0]  corr_shared;
  logic [3:0]  corr_read;
  logic [8:0]  corr_addr;
  logic [63:0] capture [4];

  // between the correlation units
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
  logic [36:0] line_in;
  logic        line_shift;
  logic        line_load;
  logic [36:0] shadow_in;
  logic        shadow_shift;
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
  logic        result_shift;
  logic        profile_ce;
  logic        profile_we;
  logic [8:0]  profile_addr;
  logic [31:0] profile_din;
  logic [31:0] profile_dout;
  logic [36:0] chirp_chain [NUM_LANES + 1];
  logic [36:0] shadow_chain [NUM_LANES + 1];
  logic [63:0] result_chain [NUM_LANES + 1];

  prach_seq #(
      .NUM_LANES(NUM_LANES)
  ) u_seq (
      .clk(clk),
      .scan_en(1'b0),
      .rst_n(rst_n),
      .occasion_end(occasion_end),
      .occasion_cell(occasion_cell),
      .occasion_invalid(occasion_invalid),
      .cell_in_flight(cell_in_flight),
      .cell_locked(cell_locked),
      .cycle_parity(cycle_parity),
      .corr_shared(corr_shared),
      .corr_read(corr_read),
      .corr_addr(corr_addr),
      .corr_rdata0(capture[0]),
      .corr_rdata1(capture[1]),
      .corr_rdata2(capture[2]),
      .corr_rdata3(capture[3]),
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

  prach_chirp_gen #(
      .NUM_LANES(NUM_LANES)
  ) u_chirp_gen (
      .clk(clk_gated),
      .scan_en(1'b0),
      .rst_n(rst_n),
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

  assign chirp_chain[NUM_LANES] = line_in;
  assign shadow_chain[NUM_LANES] = shadow_in;
  assign result_chain[NUM_LANES] = '0;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    prach_corr_lane u_lane (
        .clk(clk_gated),
        .scan_en(1'b0),
        .rst_n(rst_n),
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

  prach_detector u_detector (
      .clk(clk_gated),
      .scan_en(1'b0),
      .rst_n(rst_n),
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

  // error reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // bank ports: request register, macro, capture register. Update reads on the odd slots
  // overwrite the capture register, so a correlator word is visible for one cycle only.
  logic [63:0] bank [4][512];
  logic [3:0]  request;
  logic [8:0]  request_addr;
  logic [63:0] macro_out [4];
  logic [3:0]  macro_read;
  int          shared_age [4];

  always @(posedge clk) begin
    request <= corr_read;
    request_addr <= corr_addr;
    for (int b = 0; b < 4; b++) begin
      macro_read[b] <= 1'b0;
      if (request[b]) begin
        macro_out[b] <= bank[b][request_addr];
        macro_read[b] <= 1'b1;
      end else if (cycle_parity && $urandom_range(1, 0) == 1) begin
        macro_out[b] <= {$urandom, $urandom};
        macro_read[b] <= 1'b1;
      end

      if (macro_read[b]) begin
        capture[b] <= macro_out[b];
      end

      shared_age[b] <= corr_shared[b] ? shared_age[b] + 1 : 0;
    end
  end

  // read rules of the bank ports
  always @(posedge clk) begin
    if (rst_n && corr_read != 4'b0000) begin
      if (!cycle_parity) begin
        fail("correlator read on an even cycle");
      end

      if ($countones(corr_read) != 1) begin
        fail($sformatf("reads on several banks %b", corr_read));
      end

      for (int b = 0; b < 4; b++) begin
        if (corr_read[b]) begin
          automatic int cell_number = int'(corr_addr[8]) * 4 + b;
          if (shared_age[b] < 4) begin
            fail($sformatf("read of bank %0d only %0d cycles after shared mode", b, shared_age[b]));
          end

          if (corr_addr[7:0] > 8'd138) begin
            fail($sformatf("read of unused word %0d", corr_addr[7:0]));
          end

          if (!cell_locked[cell_number]) begin
            fail($sformatf("read of cell %0d, which is not locked", cell_number));
          end

          if (cell_in_flight[cell_number]) begin
            fail($sformatf("read of cell %0d with an update in flight", cell_number));
          end
        end
      end
    end
  end

  // every job reads 139 words per pass, one every second cycle without a gap
  int     reads_in_job = 0;
  longint last_read = 0;
  longint job_end_time [$];

  always @(posedge clk) begin
    if (rst_n && corr_read != 4'b0000) begin
      if (reads_in_job != 0 && cycle - last_read != 2) begin
        fail($sformatf("gap of %0d cycles between reads of one job", cycle - last_read));
      end

      last_read <= cycle;
      if (reads_in_job == PASSES * 139 - 1) begin
        job_end_time.push_back(cycle);
        reads_in_job <= 0;
      end else begin
        reads_in_job <= reads_in_job + 1;
      end
    end
  end

  // configuration port
  logic [63:0] config_word [8];
  int          ack_delay = -1;

  always @(posedge clk) begin
    ctx_ack <= 1'b0;
    if (ctx_req && !ctx_ack) begin
      if (ack_delay < 0) begin
        ack_delay <= $urandom_range(3, 0);
      end else if (ack_delay == 0) begin
        ctx_ack <= 1'b1;
        ctx_word <= config_word[ctx_cell];
        ack_delay <= -1;
      end else begin
        ack_delay <= ack_delay - 1;
      end
    end
  end

  // profile buffer
  logic [31:0] profile [512];

  always @(posedge clk) begin
    if (profile_ce && profile_we) begin
      profile[profile_addr] <= profile_din;
    end else if (profile_ce) begin
      profile_dout <= profile[profile_addr];
    end
  end

  // report queue: 256 words, drained by the stream in slow mode
  typedef enum {
    QUEUE_OPEN,
    QUEUE_SLOW,
    QUEUE_STALLED
  } queue_mode_t;

  queue_mode_t queue_mode = QUEUE_OPEN;
  int          queue_words = 0;
  logic        room_forced_low = 1'b0;

  // in slow mode the queue takes one word in about 16 cycles
  logic ready_draw = 1'b0;

  always @(posedge clk) begin
    ready_draw <= $urandom_range(15, 0) == 0;
  end

  always_comb begin
    case (queue_mode)
      QUEUE_OPEN: rep_wr_ready = 1'b1;
      QUEUE_SLOW: rep_wr_ready = queue_words < 256 && ready_draw;
      default: rep_wr_ready = 1'b0;
    endcase
    rep_room = !room_forced_low && 256 - queue_words >= 140;
  end

  always @(posedge clk) begin
    automatic int words = queue_words;
    if (rep_wr_valid && rep_wr_ready) begin
      words++;
    end

    if (queue_mode == QUEUE_OPEN) begin
      words = 0;
    end else if (queue_mode == QUEUE_SLOW && words > 0 && $urandom_range(2, 0) == 0) begin
      words--;
    end

    queue_words <= words;
  end

  // reference model of the reports
  int cos_table [140];

  initial begin
    for (int k = 0; k < 140; k++) begin
      cos_table[k] = int'($floor(2047.0 * $cos(PI * k / 278.0) + 0.5));
    end
  end

  function automatic void chirp_sample(input int root, input int m, output int c, output int s);
    longint phase;
    int a;
    int quadrant;
    int offset;
    phase = (longint'(root) * longint'(m) * (longint'(m) + 1) / 2) % 139;
    a = 4 * int'(phase);
    quadrant = a / 139;
    offset = a % 139;
    case (quadrant)
      0: begin
        c = cos_table[offset];
        s = cos_table[139 - offset];
      end
      1: begin
        c = -cos_table[139 - offset];
        s = cos_table[offset];
      end
      2: begin
        c = -cos_table[offset];
        s = -cos_table[139 - offset];
      end
      default: begin
        c = cos_table[139 - offset];
        s = -cos_table[offset];
      end
    endcase
  endfunction

  typedef enum {
    WORD_DETECTION,
    WORD_DETECTION_POWER,
    WORD_SUMMARY,
    WORD_SUMMARY_END,
    WORD_INVALID_END
  } word_kind_t;

  logic [31:0] expected_word [$];
  word_kind_t  expected_kind [$];
  int          expected_jobs = 0;

  function automatic void expect_word(input logic [31:0] word, input word_kind_t kind);
    expected_word.push_back(word);
    expected_kind.push_back(kind);
  endfunction

  function automatic void expect_invalid(input int cell_number, input int occasion);
    expect_word({2'b10, 3'(cell_number), 2'b00, 1'b1, 8'd0, 8'(occasion), 8'd0}, WORD_SUMMARY);
    expect_word(32'd0, WORD_INVALID_END);
  endfunction

  function automatic void expect_job(input int cell_number, input int slot, input int occasion);
    logic [63:0] setting;
    int root;
    int ncs;
    int factor;
    int size;
    int zones;
    int c [139];
    int s [139];
    longint power [139];
    longint noise_sum;
    longint noise_floor;
    longint threshold;
    int detections;
    setting = config_word[cell_number];
    root = int'(setting[8 * slot +: 8]);
    ncs = int'(setting[39:32]);
    factor = int'(setting[47:40]);
    size = ncs >= 2 && ncs <= 139 ? ncs : 139;
    zones = 139 / size;
    for (int m = 0; m < 139; m++) begin
      chirp_sample(root, m, c[m], s[m]);
    end

    noise_sum = 0;
    for (int d = 0; d < 139; d++) begin
      power[d] = 0;
      for (int antenna = 0; antenna < 2; antenna++) begin
        longint sum_i;
        longint sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int n = 0; n < 139; n++) begin
          logic [63:0] word;
          longint y_i;
          longint y_q;
          int m;
          word = bank[cell_number % 4][(cell_number / 4) * 256 + n];
          y_i = longint'($signed(word[32 * antenna +: 16]));
          y_q = longint'($signed(word[32 * antenna + 16 +: 16]));
          m = (n + d) % 139;
          sum_i += (y_i * c[m] - y_q * s[m]) >>> 11;
          sum_q += (y_i * s[m] + y_q * c[m]) >>> 11;
        end
        power[d] += (sum_i >>> 8) * (sum_i >>> 8) + (sum_q >>> 8) * (sum_q >>> 8);
      end
      noise_sum += power[d];
    end

    noise_floor = noise_sum / 139;
    threshold = (noise_floor * factor) >> 4;
    detections = 0;
    for (int v = 0; v < zones; v++) begin
      longint best;
      int best_advance;
      best = -1;
      best_advance = 0;
      for (int t = 0; t < size; t++) begin
        int d;
        d = ((v * size - t) % 139 + 139) % 139;
        if (power[d] > best) begin
          best = power[d];
          best_advance = t;
        end
      end

      if (best > threshold) begin
        expect_word({2'b01, 3'(cell_number), 2'(slot), 9'(slot * zones + v), 8'(best_advance), 8'(v)}, WORD_DETECTION);
        expect_word({1'b0, 31'(best)}, WORD_DETECTION_POWER);
        detections++;
      end
    end

    expect_word({2'b10, 3'(cell_number), 2'(slot), 1'b0, 8'(detections), 8'(occasion), 8'(zones)}, WORD_SUMMARY);
    expect_word({1'b0, 31'(noise_floor)}, WORD_SUMMARY_END);
    expected_jobs++;
  endfunction

  // occasion ends: the reference takes them in order, a lost one gives nothing
  int          occasion_count [8];
  logic        last_end = 1'b0;
  int          last_cell;
  logic        last_invalid;
  int          last_occasion;
  int          lost_seen = 0;
  int          lock_checks = 0;

  initial begin
    for (int cell_number = 0; cell_number < 8; cell_number++) begin
      occasion_count[cell_number] = 0;
    end
  end

  always @(posedge clk) begin
    last_end <= occasion_end;
    if (occasion_end) begin
      last_cell <= int'(occasion_cell);
      last_invalid <= occasion_invalid;
      last_occasion <= occasion_count[occasion_cell];
      occasion_count[occasion_cell] <= (occasion_count[occasion_cell] + 1) % 256;
    end

    if (last_end) begin
      if (ev_lost) begin
        lost_seen++;
      end else if (last_invalid) begin
        expect_invalid(last_cell, last_occasion);
      end else begin
        automatic logic [63:0] setting = config_word[last_cell];
        for (int slot = 0; slot <= int'(setting[49:48]); slot++) begin
          expect_job(last_cell, slot, last_occasion);
        end

        if (!cell_locked[last_cell]) begin
          fail($sformatf("cell %0d not locked after its occasion end", last_cell));
        end
        lock_checks++;
      end
    end else if (ev_lost) begin
      fail("lost pulse without an occasion end");
    end
  end

  logic expect_lost_next = 1'b0;

  always @(posedge clk) begin
    if (occasion_end && job_queue_level == 5'd16) begin
      expect_lost_next <= 1'b1;
    end else begin
      expect_lost_next <= 1'b0;
    end

    if (expect_lost_next != ev_lost) begin
      fail("lost pulse does not match a full job queue");
    end
  end

  // reports against the reference
  longint summary_time [$];
  longint first_write_time [$];
  int     summaries = 0;
  int     detections_seen = 0;
  longint summary_offset = -1;
  longint last_search_read = 0;
  int     interleaved_writes = 0;
  int     invalid_summaries = 0;
  int     wait_cycles = 0;
  int     lost_pulses = 0;

  always @(posedge clk) begin
    if (ev_wait) begin
      wait_cycles++;
    end

    if (ev_lost) begin
      lost_pulses++;
    end

    if (profile_ce && profile_we && profile_addr[7:0] == 8'd0) begin
      first_write_time.push_back(cycle);
    end

    if (profile_ce && !profile_we) begin
      last_search_read <= cycle;
    end else if (profile_ce && cycle - last_search_read <= 2) begin
      interleaved_writes++;
    end

    if (rep_wr_valid && rep_wr_ready) begin
      if (expected_word.size() == 0) begin
        fail($sformatf("unexpected report word %h", rep_wr_data));
      end else begin
        automatic logic [31:0] word = expected_word.pop_front();
        automatic word_kind_t kind = expected_kind.pop_front();
        automatic logic summary_end = kind == WORD_SUMMARY_END || kind == WORD_INVALID_END;
        if (rep_wr_data !== word) begin
          fail($sformatf("report word %h, expected %h (%s)", rep_wr_data, word, kind.name()));
        end

        if (ev_job !== summary_end || ev_invalid !== (kind == WORD_INVALID_END)) begin
          fail("job or invalid pulse does not match the report");
        end

        if (!busy) begin
          fail("report written while not busy");
        end

        if (kind == WORD_SUMMARY_END) begin
          summary_time.push_back(cycle);
          if (job_end_time.size() == 0) begin
            fail("summary before the last read of its job");
          end else begin
            automatic longint offset = cycle - job_end_time.pop_front();
            if (queue_mode == QUEUE_OPEN && summary_offset < 0) begin
              summary_offset = offset;
            end else if (queue_mode == QUEUE_OPEN && offset != summary_offset) begin
              fail($sformatf("summary %0d cycles after the last read of its job, earlier jobs %0d", offset, summary_offset));
            end
          end
        end

        if (summary_end) begin
          summaries++;
        end

        if (kind == WORD_DETECTION) begin
          detections_seen++;
        end

        if (kind == WORD_INVALID_END) begin
          invalid_summaries++;
        end
      end
    end else if (ev_job || ev_invalid) begin
      fail("job pulse without a report word");
    end
  end

  // stimulus helpers
  function automatic logic [63:0] context_word(input int root0, input int root1, input int root2, input int root3,
                                               input int ncs, input int factor, input int root_count);
    return {14'h2a5a, 2'(root_count), 8'(factor), 8'(ncs), 8'(root3), 8'(root2), 8'(root1), 8'(root0)};
  endfunction

  function automatic logic [15:0] clamp(input int value);
    if (value > 32767) begin
      return 16'h7fff;
    end else if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  // accumulator words with a preamble of the given root at delay d, plus noise
  function automatic void fill_preamble(input int cell_number, input int root, input int delay, input int amplitude, input int noise);
    for (int n = 0; n < 139; n++) begin
      int c;
      int s;
      int value [4];
      chirp_sample(root, (n + delay) % 139, c, s);
      value[0] = amplitude * c / 2047;
      value[1] = -amplitude * s / 2047;
      value[2] = (amplitude / 2) * s / 2047;
      value[3] = (amplitude / 2) * c / 2047;
      for (int k = 0; k < 4; k++) begin
        value[k] += int'($urandom_range(2 * noise, 0)) - noise;
      end
      bank[cell_number % 4][(cell_number / 4) * 256 + n] = {clamp(value[3]), clamp(value[2]), clamp(value[1]), clamp(value[0])};
    end
  endfunction

  function automatic void fill_random(input int cell_number);
    for (int n = 0; n < 139; n++) begin
      bank[cell_number % 4][(cell_number / 4) * 256 + n] = {$urandom, $urandom};
    end
  endfunction

  function automatic void fill_extreme(input int cell_number);
    for (int n = 0; n < 139; n++) begin
      bank[cell_number % 4][(cell_number / 4) * 256 + n] = n % 2 == 0 ? 64'h8000_8000_8000_8000 : 64'h8000_7fff_7fff_8000;
    end
  endfunction

  task automatic end_occasion(input int cell_number, input bit invalid);
    occasion_cell = 3'(cell_number);
    occasion_invalid = invalid;
    occasion_end = 1'b1;
    @(negedge clk);
    occasion_end = 1'b0;
  endtask

  task automatic wait_idle(input string phase, input longint limit);
    automatic longint start = cycle;
    repeat (4) @(negedge clk);
    while ((expected_word.size() != 0 || busy) && cycle - start < limit) begin
      @(negedge clk);
    end

    if (expected_word.size() != 0 || busy) begin
      fail($sformatf("%s: %0d report words missing after %0d cycles", phase, expected_word.size(), limit));
    end

    repeat (4) @(negedge clk);
    if (busy || cell_locked != 8'd0 || job_queue_level != 5'd0) begin
      fail($sformatf("%s: not idle after the last summary", phase));
    end
  endtask

  // summaries of one back-to-back run must be exactly one job apart, and each before the next
  // job's first profile write
  longint root_cycles = 0;

  task automatic check_run(input string phase, input int jobs);
    if (summary_time.size() != jobs) begin
      fail($sformatf("%s: %0d timed summaries, expected %0d", phase, summary_time.size(), jobs));
    end else begin
      for (int k = 1; k < jobs; k++) begin
        automatic longint interval = summary_time[k] - summary_time[k - 1];
        if (interval > root_cycles) begin
          root_cycles = interval;
        end

        if (interval != JOB_CYCLES) begin
          fail($sformatf("%s: summary interval %0d, expected %0d", phase, interval, JOB_CYCLES));
        end
      end

      for (int k = 1; k < jobs && k < first_write_time.size(); k++) begin
        if (summary_time[k - 1] >= first_write_time[k]) begin
          fail($sformatf("%s: summary of job %0d after the first result of the next", phase, k - 1));
        end
      end
    end

    $display("%s: %0d jobs, summary intervals %0d cycles", phase, jobs, jobs > 1 ? summary_time[1] - summary_time[0] : 0);
    summary_time.delete();
    first_write_time.delete();
  endtask

  initial begin
    // The reset falls after time zero, because a register behind a closed clock gate takes
    // its asynchronous reset only from that edge.
    #1;
    rst_n = 1'b0;

    for (int b = 0; b < 4; b++) begin
      for (int word = 0; word < 512; word++) begin
        bank[b][word] = {$urandom, $urandom};
      end
    end

    for (int cell_number = 0; cell_number < 8; cell_number++) begin
      config_word[cell_number] = context_word(1, 2, 3, 4, 13, 16, 0);
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    if (busy || cell_locked != 8'd0 || rep_wr_valid || ctx_req) begin
      fail("not idle after reset");
    end

    // one cell with two roots, the second above 138
    config_word[1] = context_word(25, 200, 0, 0, 13, 40, 1);
    fill_preamble(1, 25, 34, 8000, 1500);
    end_occasion(1, 1'b0);
    wait_idle("one cell, two roots", 3 * JOB_CYCLES);
    check_run("one cell, two roots", 2);

    // two cells in different banks back to back, an invalid occasion between them
    config_word[6] = context_word(1, 138, 0, 0, 2, 0, 1);
    fill_random(6);
    config_word[3] = context_word(77, 0, 0, 0, 0, 255, 0);
    fill_preamble(3, 77, 100, 20000, 300);
    end_occasion(6, 1'b0);
    end_occasion(5, 1'b1);
    end_occasion(3, 1'b0);
    wait_idle("two cells, two banks", 4 * JOB_CYCLES);
    check_run("two cells, two banks", 3);

    // both halves of one bank, an update in flight and no room in the report queue
    config_word[0] = context_word(139, 138, 255, 5, 139, 16, 3);
    fill_extreme(0);
    config_word[4] = context_word(60, 0, 0, 0, 1, 3, 0);
    fill_preamble(4, 60, 7, 12000, 4000);
    room_forced_low = 1'b1;
    cell_in_flight[0] = 1'b1;
    end_occasion(0, 1'b0);
    end_occasion(4, 1'b0);
    repeat (100) @(negedge clk);
    cell_in_flight[0] = 1'b0;
    repeat (200) @(negedge clk);
    room_forced_low = 1'b0;
    wait_idle("no room", 6 * JOB_CYCLES);
    check_run("no room", 5);
    if (wait_cycles < 190 || wait_cycles > 210) begin
      fail($sformatf("%0d wait cycles counted, expected about 200", wait_cycles));
    end

    // a full report queue stalls the search while the next job writes its results
    config_word[5] = context_word(3, 136, 0, 0, 2, 0, 1);
    fill_random(5);
    config_word[2] = context_word(17, 0, 0, 0, 2, 0, 0);
    fill_random(2);
    queue_mode = QUEUE_SLOW;
    end_occasion(5, 1'b0);
    end_occasion(2, 1'b0);
    wait_idle("back-pressure", 12 * JOB_CYCLES);
    summary_time.delete();
    first_write_time.delete();
    if (interleaved_writes == 0) begin
      fail("no result write met a stalled search");
    end

    // a full job queue loses occasions
    queue_mode = QUEUE_STALLED;
    for (int k = 0; k < 30; k++) begin
      end_occasion(k % 8, 1'b1);
    end
    repeat (20) @(negedge clk);
    queue_mode = QUEUE_OPEN;
    wait_idle("full queue", 10000);
    if (lost_seen == 0 || lost_pulses != lost_seen) begin
      fail($sformatf("%0d occasions lost, %0d lost pulses", lost_seen, lost_pulses));
    end

    // the next occasion after a loss still runs
    end_occasion(2, 1'b0);
    wait_idle("after loss", 2 * JOB_CYCLES);
    summary_time.delete();
    first_write_time.delete();

    if (lock_checks == 0 || summaries != expected_jobs + invalid_summaries) begin
      fail($sformatf("%0d summaries, %0d jobs and %0d invalid expected", summaries, expected_jobs, invalid_summaries));
    end

    $display("jobs %0d, detections %0d, invalid summaries %0d, lost %0d, wait cycles %0d, writes during a search %0d",
             expected_jobs, detections_seen, invalid_summaries, lost_seen, wait_cycles, interleaved_writes);
    $display("summary %0d cycles after the last read of its job", summary_offset);
    $display("root_cycles %0d (limit %0d, NUM_LANES %0d)", root_cycles, ROOT_CYCLES_LIMIT, NUM_LANES);
    if (root_cycles > ROOT_CYCLES_LIMIT) begin
      fail("root_cycles above the limit");
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end

    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
