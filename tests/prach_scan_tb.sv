module prach_scan_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int EXTRA_BITS = 64;

  logic clk = 0;
  logic rst_n = 1;
  logic ing_clk = 0;
  logic ing_rst_n = 1;
  logic s_axil_aresetn = 1;
  logic [31:0] s_axis_ing_tdata = '0;
  logic [7:0] s_axis_ing_tuser = '0;
  logic s_axis_ing_tlast = 0;
  logic s_axis_ing_tvalid = 0;
  wire s_axis_ing_tready;
  wire [31:0] m_axis_rep_tdata;
  wire m_axis_rep_tlast;
  wire m_axis_rep_tvalid;
  logic m_axis_rep_tready = 0;
  wire axil_clk_out;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  prach_top dut (.*);

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int longest = 0;
  int unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "no polarity for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h1234_5678 + chain * 32'h0101_0101;
    end

    // The registers start unknown, so only bits that have passed a whole chain are compared.
    for (int cycle = 0; cycle < 2 * longest + EXTRA_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d, shift %0d: scan_out is %b, %b was shifted in %0d shifts earlier", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]], length[chain]);
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d registers, %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain])
        failed++;
    end
    if (failed != 0)
      $error("SCAN FAIL: %0d chains do not shift", failed);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
