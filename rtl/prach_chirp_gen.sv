module prach_chirp_gen #(
    parameter int NUM_LANES = 3
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        cycle_parity,

    input  logic        step,
    input  logic        pass_start,
    input  logic        job_start,
    input  logic        mark,
    input  logic        fill,
    input  logic        prefetch,
    input  logic [7:0]  root,

    output logic [36:0] line_in,
    output logic        line_shift,
    output logic        line_load,
    output logic [36:0] shadow_in,
    output logic        shadow_shift
);

  function automatic logic [7:0] add_mod(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum >= 9'd139 ? 8'(sum - 9'd139) : sum[7:0];
  endfunction

  // phase recursion of the running job, its next pass start and the prefetched next root
  logic [7:0] main_phase;
  logic [7:0] main_increment;
  logic [7:0] main_root;
  logic [7:0] mark_phase;
  logic [7:0] mark_increment;
  logic [7:0] next_phase;
  logic [7:0] next_increment;
  logic [7:0] next_root;
  logic [2:0] next_count;
  logic       next_active;
  logic       next_slot;
  logic [7:0] source_phase;
  logic [7:0] source_increment;
  logic [7:0] source_root;

  assign next_slot = cycle_parity && next_active;

  always_comb begin
    if (job_start) begin
      source_phase = next_phase;
      source_increment = next_increment;
      source_root = next_root;
    end else if (pass_start) begin
      source_phase = mark_phase;
      source_increment = mark_increment;
      source_root = main_root;
    end else begin
      source_phase = main_phase;
      source_increment = main_increment;
      source_root = main_root;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      main_phase <= add_mod(source_phase, source_increment);
      main_increment <= add_mod(source_increment, source_root);
    end
  end

  // The root loads only at a job start. Every other step would write main_root back to itself
  // through source_root.
  logic root_load;
  logic root_clk;

  assign root_load = step && job_start;

  prach_clock_gate u_main_root_gate (
      .clk_in(clk),
      .enable(root_load),
      .test_enable(scan_en),
      .clk_out(root_clk)
  );

  always_ff @(posedge root_clk) begin
    main_root <= next_root;
  end

  // next pass start
  logic mark_load;
  logic mark_clk;

  assign mark_load = step && mark;

  prach_clock_gate u_mark_gate (
      .clk_in(clk),
      .enable(mark_load),
      .test_enable(scan_en),
      .clk_out(mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    mark_phase <= add_mod(source_phase, source_increment);
    mark_increment <= add_mod(source_increment, source_root);
  end

  // prefetched root
  logic next_load;
  logic next_clk;

  assign next_load = prefetch || next_slot;

  prach_clock_gate u_next_gate (
      .clk_in(clk),
      .enable(next_load),
      .test_enable(scan_en),
      .clk_out(next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (prefetch) begin
      next_phase <= '0;
      next_increment <= root;
      next_root <= root;
    end else begin
      next_phase <= add_mod(next_phase, next_increment);
      next_increment <= add_mod(next_increment, next_root);
    end
  end

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_active <= 1'b0;
      next_count <= '0;
    end else if (prefetch) begin
      next_active <= 1'b1;
      next_count <= '0;
    end else begin
      next_count <= next_count + 3'd1;
      if (next_count == 3'(NUM_LANES - 1)) begin
        next_active <= 1'b0;
      end
    end
  end

  // quadrant and offset of a = 4 p
  logic [7:0] table_phase;
  logic [1:0] quadrant;
  logic [7:0] offset;
  logic       index_main;
  logic       index_next;
  logic       index_fill;
  logic [1:0] index_quadrant;
  logic [7:0] index_offset;
  logic [7:0] index_complement;

  assign table_phase = step ? source_phase : next_phase;

  always_comb begin
    if (table_phase >= 8'd105) begin
      quadrant = 2'd3;
    end else if (table_phase >= 8'd70) begin
      quadrant = 2'd2;
    end else if (table_phase >= 8'd35) begin
      quadrant = 2'd1;
    end else begin
      quadrant = 2'd0;
    end
    offset = 8'({table_phase, 2'b00} - 10'd139 * 10'(quadrant));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_main <= 1'b0;
      index_next <= 1'b0;
    end else begin
      index_main <= step;
      index_next <= next_slot && !step;
    end
  end

  always_ff @(posedge clk) begin
    index_fill <= fill;
    index_quadrant <= quadrant;
    index_offset <= offset;
    index_complement <= 8'd139 - offset;
  end

  // table lookups
  logic [10:0] cosine_value;
  logic [10:0] sine_value;
  logic        table_main;
  logic        table_next;
  logic        table_fill;
  logic [1:0]  table_quadrant;
  logic [10:0] table_cosine;
  logic [10:0] table_sine;

  prach_cos_rom u_cos_rom (
      .index(index_offset),
      .value(cosine_value)
  );

  prach_cos_rom u_sin_rom (
      .index(index_complement),
      .value(sine_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_main <= 1'b0;
      table_next <= 1'b0;
    end else begin
      table_main <= index_main;
      table_next <= index_next;
    end
  end

  always_ff @(posedge clk) begin
    table_fill <= index_fill;
    table_quadrant <= index_quadrant;
    table_cosine <= cosine_value;
    table_sine <= sine_value;
  end

  // signs by quadrant, {C, S, C + S} with x = C - jS
  logic [11:0] cosine_plus;
  logic [11:0] sine_plus;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic [36:0] sample;

  assign cosine_plus = {1'b0, table_cosine};
  assign sine_plus = {1'b0, table_sine};

  always_comb begin
    case (table_quadrant)
      2'd0: begin
        cosine = cosine_plus;
        sine = sine_plus;
      end
      2'd1: begin
        cosine = -sine_plus;
        sine = cosine_plus;
      end
      2'd2: begin
        cosine = -cosine_plus;
        sine = -sine_plus;
      end
      default: begin
        cosine = sine_plus;
        sine = -cosine_plus;
      end
    endcase
    sample = {cosine, sine, 13'(cosine) + 13'(sine)};
  end

  logic        main_fill;
  logic        next_ready;
  logic [36:0] next_sample;

  always_ff @(posedge clk) begin
    if (table_main) begin
      line_in <= sample;
      main_fill <= table_fill;
    end
  end

  logic next_sample_clk;

  prach_clock_gate u_next_sample_gate (
      .clk_in(clk),
      .enable(table_next),
      .test_enable(scan_en),
      .clk_out(next_sample_clk)
  );

  always_ff @(posedge next_sample_clk) begin
    next_sample <= sample;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_ready <= 1'b0;
      line_shift <= 1'b0;
      line_load <= 1'b0;
    end else begin
      next_ready <= table_next;
      line_shift <= step && !pass_start;
      line_load <= step && pass_start;
    end
  end

  // the shadow takes the first samples of each pass, or the prefetched root in a job's last pass
  assign shadow_in = next_ready ? next_sample : line_in;
  assign shadow_shift = next_ready || (line_shift && main_fill);

endmodule
