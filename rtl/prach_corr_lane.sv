module prach_corr_lane (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,

    input  logic [63:0] word,
    input  logic        word_strobe,
    input  logic        word_first,
    input  logic        word_last,

    input  logic [36:0] chirp_in,
    output logic [36:0] chirp_out,
    input  logic [36:0] shadow_in,
    output logic [36:0] shadow_out,
    input  logic        chirp_shift,
    input  logic        chirp_load,
    input  logic        shadow_shift,

    input  logic [63:0] result_in,
    output logic [63:0] result_out,
    input  logic        result_shift
);

  // chirp line and its shadow
  logic shadow_clk;

  prach_clock_gate u_shadow_out_gate (
      .clk_in(clk),
      .enable(shadow_shift),
      .test_enable(scan_en),
      .clk_out(shadow_clk)
  );

  always_ff @(posedge clk) begin
    if (chirp_load) begin
      chirp_out <= shadow_out;
    end else if (chirp_shift) begin
      chirp_out <= chirp_in;
    end
  end

  always_ff @(posedge shadow_clk) begin
    shadow_out <= shadow_in;
  end

  // stage flags: operand, antenna 0 product, antenna 1 product, result
  logic [3:0] stage_valid;
  logic [2:0] stage_first;
  logic [3:0] stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], word_strobe};
      stage_first <= {stage_first[1:0], word_first};
      stage_last <= {stage_last[2:0], word_last};
    end
  end

  // antenna 0 in the cycle after the strobe, antenna 1 in the next
  logic signed [15:0] word_i;
  logic signed [15:0] word_q;
  logic signed [15:0] operand_i;
  logic signed [16:0] operand_sum;
  logic signed [16:0] operand_difference;

  assign word_i = word_strobe ? word[15:0] : word[47:32];
  assign word_q = word_strobe ? word[31:16] : word[63:48];

  always_ff @(posedge clk) begin
    operand_i <= word_i;
    operand_sum <= 17'(word_i) + 17'(word_q);
    operand_difference <= 17'(word_q) - 17'(word_i);
  end

  // y times the conjugate chirp with three products:
  // yI C - yQ S = yI (C + S) - S (yI + yQ) and yI S + yQ C = yI (C + S) + C (yQ - yI)
  logic signed [11:0] chirp_c;
  logic signed [11:0] chirp_s;
  logic signed [12:0] chirp_sum;
  logic signed [28:0] product_common;
  logic signed [28:0] product_s;
  logic signed [28:0] product_c;

  assign chirp_c = chirp_out[36:25];
  assign chirp_s = chirp_out[24:13];
  assign chirp_sum = chirp_out[12:0];

  always_ff @(posedge clk) begin
    product_common <= operand_i * chirp_sum;
    product_s <= operand_sum * chirp_s;
    product_c <= operand_difference * chirp_c;
  end

  // The antennas alternate every cycle, so each antenna's sum returns through sum_*_held two
  // cycles later. The sum is added above bit 11 before the shift, which rounds exactly as
  // shifting each term first.
  logic                restart;
  logic signed [23:0]  sum_i;
  logic signed [23:0]  sum_q;
  logic signed [23:0]  sum_i_held;
  logic signed [23:0]  sum_q_held;
  logic signed [34:0]  carried_i;
  logic signed [34:0]  carried_q;
  logic signed [34:0]  total_i;
  logic signed [34:0]  total_q;

  assign restart = (stage_valid[1] && stage_first[1]) || (stage_valid[2] && stage_first[2]);
  assign carried_i = restart ? 35'sd0 : {sum_i_held, 11'd0};
  assign carried_q = restart ? 35'sd0 : {sum_q_held, 11'd0};
  assign total_i = carried_i + 35'(product_common) - 35'(product_s);
  assign total_q = carried_q + 35'(product_common) + 35'(product_c);

  always_ff @(posedge clk) begin
    sum_i <= 24'(total_i >>> 11);
    sum_q <= 24'(total_q >>> 11);
    sum_i_held <= sum_i;
    sum_q_held <= sum_q;
  end

  // result register, handed on towards the detector
  logic result_capture;
  logic result_load;
  logic result_clk;

  assign result_capture = stage_valid[3] && stage_last[3];
  assign result_load = result_capture || result_shift;

  prach_clock_gate u_result_out_gate (
      .clk_in(clk),
      .enable(result_load),
      .test_enable(scan_en),
      .clk_out(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (result_capture) begin
      result_out <= {sum_q[23:8], sum_i[23:8], sum_q_held[23:8], sum_i_held[23:8]};
    end else begin
      result_out <= result_in;
    end
  end

endmodule
