package prach_model_pkg;

  localparam int N = 139;
  localparam int NUM_CELLS = 8;
  localparam int NUM_ROOTS = 4;
  localparam int MAX_REPETITIONS = 12;
  localparam int CONFIG_WORDS = 64;
  localparam real PI = 3.14159265358979323846;

  // ID register, version 3 from release 1.2
  localparam int NUM_LANES = 3;
  localparam int VERSION = 3;
  localparam logic [31:0] ID_VALUE = {24'h505241, 4'(VERSION), 4'(NUM_LANES)};

  typedef struct {
    logic [31:0] data;
    bit          last;
    int          cell_id;
    int          slot;
    bit          frees_cell;
  } report_word_t;

  class prach_model;

    int cos_table [N + 1];
    logic [63:0] context_words [CONFIG_WORDS];

    // accumulator fields, antenna 0 I and Q then antenna 1 I and Q
    logic [15:0] accumulator [NUM_CELLS][N][4];

    // ingress
    logic [3:0] previous_repetition [NUM_CELLS];
    int sample_count [NUM_CELLS][2];
    bit half_stored [NUM_CELLS];
    int half_index [NUM_CELLS];
    logic [3:0] half_repetition [NUM_CELLS];
    logic [31:0] half_sample [NUM_CELLS];

    // occasions
    bit cell_busy [NUM_CELLS];
    bit occasion_valid [NUM_CELLS];
    bit last_word_seen [NUM_CELLS];
    bit beats_seen [NUM_CELLS];
    logic [7:0] occasion_number [NUM_CELLS];
    logic [7:0] entry_occasion [NUM_CELLS];

    // A valid occasion that ends while the job queue is full is lost and the cell stays open, but the
    // ingress unit's own lock still takes the beats right behind its tlast as overruns. The bench
    // sets how many of them it delivers back to back.
    bit job_queue_full;
    int lost_lock_beats;
    int lock_left [NUM_CELLS];

    // event counters, which stop at 0xFFFF_FFFF
    int unsigned overrun_count;
    int unsigned drop_count;
    int unsigned invalid_count;
    int unsigned job_count;
    int unsigned lost_count;
    int unsigned detection_count;

    // Waits depend on the detector's timing, which the model does not follow, so the bench sets
    // WAIT_COUNT here from what it has read.
    int unsigned wait_count;

    // A reload takes back the summaries of jobs that have not run, so JOB_COUNT follows an
    // unsaturated total rather than stepping down from a saturated value.
    longint summary_total;

    report_word_t expected [$];

    function new();
      for (int k = 0; k <= N; k++)
        cos_table[k] = int'($floor(2047.0 * $cos(PI * k / 278.0) + 0.5));
      foreach (context_words[w])
        context_words[w] = '0;
      core_reset();
    endfunction

    static function int unsigned count_up(int unsigned count);
      return count == 32'hFFFF_FFFF ? count : count + 1;
    endfunction

    function void count_summaries(longint change);
      summary_total += change;
      job_count = summary_total > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(summary_total);
    endfunction

    // a value placed in the JOB_COUNT register from outside
    function void set_job_count(int unsigned count);
      summary_total = count;
      job_count = count;
    endfunction

    // STATUS bit 1
    function bit saturated();
      return overrun_count == 32'hFFFF_FFFF || drop_count == 32'hFFFF_FFFF || invalid_count == 32'hFFFF_FFFF
          || wait_count == 32'hFFFF_FFFF || job_count == 32'hFFFF_FFFF || lost_count == 32'hFFFF_FFFF;
    endfunction

    function logic [31:0] status(bit busy, int job_entries, int report_words);
      return {7'd0, 9'(report_words), 3'd0, 5'(job_entries), 6'd0, saturated(), busy};
    endfunction

    function void core_reset();
      for (int c = 0; c < NUM_CELLS; c++) begin
        previous_repetition[c] = '0;
        sample_count[c][0] = 0;
        sample_count[c][1] = 0;
        half_stored[c] = 0;
        cell_busy[c] = 0;
        occasion_valid[c] = 1;
        last_word_seen[c] = 0;
        beats_seen[c] = 0;
        occasion_number[c] = '0;
        lock_left[c] = 0;
      end
      job_queue_full = 0;
      overrun_count = 0;
      drop_count = 0;
      invalid_count = 0;
      wait_count = 0;
      set_job_count(0);
      lost_count = 0;
      expected.delete();
    endfunction

    function void ingress_reset();
      for (int c = 0; c < NUM_CELLS; c++) begin
        previous_repetition[c] = '0;
        sample_count[c][0] = 0;
        sample_count[c][1] = 0;
        half_stored[c] = 0;
        if (beats_seen[c])
          occasion_valid[c] = 0;
      end
    endfunction

    function void write_config(int address, logic [31:0] data, logic [3:0] strobe);
      int word = address[8:3];
      int offset = address[2] ? 32 : 0;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          context_words[word][offset + 8 * b +: 8] = data[8 * b +: 8];
    endfunction

    function logic [31:0] read_config(int address);
      return address[2] ? context_words[address[8:3]][63:32] : context_words[address[8:3]][31:0];
    endfunction

    // one ingress beat, in the order in which the stream delivers it
    function void beat(logic [31:0] data, logic [7:0] user, bit last);
      int cell_id = user[2:0];
      int antenna = user[3];
      logic [3:0] repetition = user[7:4];
      int index = 0;

      beats_seen[cell_id] = 1;

      // an overrun advances nothing, but its tlast still ends the occasion as invalid
      if (cell_busy[cell_id] || lock_left[cell_id] > 0) begin
        if (!cell_busy[cell_id])
          lock_left[cell_id]--;
        overrun_count = count_up(overrun_count);
        occasion_valid[cell_id] = 0;
        if (last) begin
          sample_count[cell_id][0] = 0;
          sample_count[cell_id][1] = 0;
          end_occasion(cell_id);
        end
        return;
      end

      // Drops for a repetition of 12 or more and for index 139 leave the counters and the last
      // repetition alone. The count stops at 139, so every later beat of the repetition is dropped.
      if (repetition < MAX_REPETITIONS) begin
        if (repetition != previous_repetition[cell_id]) begin
          sample_count[cell_id][0] = 0;
          sample_count[cell_id][1] = 0;
        end
        index = sample_count[cell_id][antenna];
        if (index < N) begin
          previous_repetition[cell_id] = repetition;
          sample_count[cell_id][antenna] = index + 1;
        end
      end

      if (repetition >= MAX_REPETITIONS || index >= N) begin
        drop(cell_id);
      end else if (antenna == 0) begin
        if (half_stored[cell_id])
          drop(cell_id);
        half_stored[cell_id] = 1;
        half_index[cell_id] = index;
        half_repetition[cell_id] = repetition;
        half_sample[cell_id] = data;
      end else if (half_stored[cell_id] && half_index[cell_id] == index && half_repetition[cell_id] == repetition) begin
        half_stored[cell_id] = 0;
        update(cell_id, repetition, index, half_sample[cell_id], data);
        if (repetition == 0 && index == N - 1)
          last_word_seen[cell_id] = 1;
      end else begin
        drop(cell_id);
      end

      if (last) begin
        sample_count[cell_id][0] = 0;
        sample_count[cell_id][1] = 0;
        end_occasion(cell_id);
      end
    endfunction

    function void drop(int cell_id);
      drop_count = count_up(drop_count);
      occasion_valid[cell_id] = 0;
    endfunction

    function void update(int cell_id, logic [3:0] repetition, int index, logic [31:0] antenna0, logic [31:0] antenna1);
      logic [15:0] operand [4];
      operand[0] = antenna0[15:0];
      operand[1] = antenna0[31:16];
      operand[2] = antenna1[15:0];
      operand[3] = antenna1[31:16];
      for (int f = 0; f < 4; f++)
        if (repetition == 0)
          accumulator[cell_id][index][f] = operand[f];
        else
          accumulator[cell_id][index][f] = accumulator[cell_id][index][f] + operand[f];
    endfunction

    function void end_occasion(int cell_id);
      bit valid = occasion_valid[cell_id] && !half_stored[cell_id] && last_word_seen[cell_id];
      // an invalid end is lost at a full job queue as well, but only a valid one locks the cell
      if (job_queue_full) begin
        lost_count = count_up(lost_count);
        if (valid)
          lock_left[cell_id] = lost_lock_beats;
      end else if (valid) begin
        cell_busy[cell_id] = 1;
        run_entry(cell_id, occasion_number[cell_id]);
      end else begin
        push_word({2'b10, 3'(cell_id), 2'd0, 1'b1, 8'd0, occasion_number[cell_id], 8'd0}, 0, cell_id, -1, 0);
        push_word(32'd0, 1, cell_id, -1, 0);
        invalid_count = count_up(invalid_count);
        count_summaries(1);
      end
      occasion_number[cell_id]++;
      occasion_valid[cell_id] = 1;
      half_stored[cell_id] = 0;
      last_word_seen[cell_id] = 0;
      beats_seen[cell_id] = 0;
    endfunction

    function void push_word(logic [31:0] data, bit last, int cell_id, int slot, bit frees_cell);
      report_word_t word;
      word.data = data;
      word.last = last;
      word.cell_id = cell_id;
      word.slot = slot;
      word.frees_cell = frees_cell;
      expected.push_back(word);
    endfunction

    // the bench takes each word off the front as the stream delivers it
    function report_word_t next_word();
      report_word_t word = expected.pop_front();
      if (word.frees_cell)
        cell_busy[word.cell_id] = 0;
      return word;
    endfunction

    static function int zone_size(logic [7:0] ncs);
      return (ncs >= 2 && ncs <= N) ? int'(ncs) : N;
    endfunction

    function void chirp(int root, output int real_part [N], output int imaginary_part [N]);
      int u = root % N;
      int p = 0;
      int q = u;
      for (int m = 0; m < N; m++) begin
        int a = 4 * p;
        int offset = a % N;
        case (a / N)
          0: begin
            real_part[m] = cos_table[offset];
            imaginary_part[m] = cos_table[N - offset];
          end
          1: begin
            real_part[m] = -cos_table[N - offset];
            imaginary_part[m] = cos_table[offset];
          end
          2: begin
            real_part[m] = -cos_table[offset];
            imaginary_part[m] = -cos_table[N - offset];
          end
          default: begin
            real_part[m] = cos_table[N - offset];
            imaginary_part[m] = -cos_table[offset];
          end
        endcase
        p = (p + q) % N;
        q = (q + u) % N;
      end
    endfunction

    function void profile(int cell_id, int root, output longint power [N]);
      int c [N];
      int s [N];
      chirp(root, c, s);
      for (int d = 0; d < N; d++) begin
        power[d] = 0;
        for (int antenna = 0; antenna < 2; antenna++) begin
          int sum_i = 0;
          int sum_q = 0;
          shortint b_i;
          shortint b_q;
          for (int n = 0; n < N; n++) begin
            int m = (n + d) % N;
            int y_i = $signed(accumulator[cell_id][n][2 * antenna]);
            int y_q = $signed(accumulator[cell_id][n][2 * antenna + 1]);
            int term_i = y_i * c[m] - y_q * s[m];
            int term_q = y_i * s[m] + y_q * c[m];
            sum_i += term_i >>> 11;
            sum_q += term_q >>> 11;
          end
          b_i = shortint'(sum_i >>> 8);
          b_q = shortint'(sum_q >>> 8);
          power[d] += longint'(b_i) * b_i + longint'(b_q) * b_q;
        end
      end
    endfunction

    function void run_entry(int cell_id, logic [7:0] occasion, int first_slot = 0);
      logic [63:0] word = context_words[cell_id];
      int roots = int'(word[49:48]) + 1;
      int size = zone_size(word[39:32]);
      int zones = N / size;
      logic [7:0] threshold = word[47:40];
      entry_occasion[cell_id] = occasion;
      for (int r = first_slot; r < roots; r++)
        run_job(cell_id, r, int'(word[8 * r +: 8]), size, zones, threshold, occasion, r == roots - 1);
    endfunction

    // a context write that lands while a job of the cell runs reaches the jobs from first_slot on;
    // the root count must stay as it was
    function void reload(int cell_id, int first_slot);
      report_word_t kept [$];
      report_word_t after [$];
      int k = 0;
      while (k < expected.size() && !(expected[k].cell_id == cell_id && expected[k].slot >= first_slot)) begin
        kept.push_back(expected[k]);
        k++;
      end
      if (k == expected.size())
        return;
      while (k < expected.size() && expected[k].cell_id == cell_id && expected[k].slot >= 0) begin
        if (expected[k].data[31:30] == 2'b10) begin
          detection_count -= expected[k].data[23:16];
          count_summaries(-1);
        end
        k++;
      end
      while (k < expected.size()) begin
        after.push_back(expected[k]);
        k++;
      end
      expected = kept;
      run_entry(cell_id, entry_occasion[cell_id], first_slot);
      foreach (after[w])
        expected.push_back(after[w]);
    endfunction

    function void run_job(int cell_id, int slot, int root, int size, int zones, logic [7:0] threshold,
                          logic [7:0] occasion, bit last_job);
      longint power [N];
      longint total = 0;
      longint floor_value;
      longint limit;
      int detections = 0;

      profile(cell_id, root, power);
      for (int d = 0; d < N; d++)
        total += power[d];
      floor_value = total / N;
      limit = (floor_value * threshold) >> 4;

      // zone search
      for (int v = 0; v < zones; v++) begin
        longint best = -1;
        int best_advance = 0;
        for (int t = 0; t < size; t++) begin
          int d = (v * size - t + N) % N;
          if (power[d] > best) begin
            best = power[d];
            best_advance = t;
          end
        end
        if (best > limit) begin
          push_word({2'b01, 3'(cell_id), 2'(slot), 9'(slot * zones + v), 8'(best_advance), 8'(v)}, 0, cell_id, slot, 0);
          push_word({1'b0, best[30:0]}, 0, cell_id, slot, 0);
          detections++;
        end
      end

      push_word({2'b10, 3'(cell_id), 2'(slot), 1'b0, 8'(detections), occasion, 8'(zones)}, 0, cell_id, slot, 0);
      push_word({1'b0, floor_value[30:0]}, 1, cell_id, slot, last_job);
      detection_count += detections;
      count_summaries(1);
    endfunction

  endclass

endpackage
