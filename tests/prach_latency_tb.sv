module prach_latency_tb;

  localparam int LIMIT = 6;
  localparam int CELLS = 8;
  localparam int TIMEOUT = 2000;

  real clk_period = 8.333;
  real ing_period = 8.138;
  logic clk = 0;
  logic ing_clk = 0;
  logic rst_n = 0;
  logic ing_rst_n = 0;
  logic s_axil_aresetn = 0;
  logic [31:0] s_axis_ing_tdata = '0;
  logic [7:0] s_axis_ing_tuser = '0;
  logic s_axis_ing_tlast = 0;
  logic s_axis_ing_tvalid = 0;
  wire s_axis_ing_tready;
  wire [31:0] m_axis_rep_tdata;
  wire m_axis_rep_tlast;
  wire m_axis_rep_tvalid;
  logic m_axis_rep_tready = 1;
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
  logic s_axil_bready = 1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  prach_top dut (.*);

  always #(clk_period / 2.0) clk = ~clk;
  always #(ing_period / 2.0) ing_clk = ~ing_clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // cycle 0: the antenna-1 beat that completes the pair leaves the FIFO output register
  int start_cycle = -1;
  logic [7:0] pair_user;

  always @(posedge clk)
    if (dut.u_ingress.beat_valid && dut.u_ingress.beat_advance && dut.u_ingress.beat_user === pair_user)
      start_cycle <= cycle;

  // writes at the bank macro pins
  int write_cycle = -1;
  int write_bank;
  logic [8:0] write_address;
  logic [63:0] write_data;

  task automatic bank_pins(int bank, logic enable, logic write, logic [8:0] address, logic [63:0] data);
    if (enable === 1'b1 && write === 1'b1 && write_cycle < 0) begin
      write_cycle = cycle;
      write_bank = bank;
      write_address = address;
      write_data = data;
    end
  endtask

  always @(posedge clk) begin
    bank_pins(0, dut.u_bank0.u_sram.A_MEN, dut.u_bank0.u_sram.A_WEN, dut.u_bank0.u_sram.A_ADDR, dut.u_bank0.u_sram.A_DIN);
    bank_pins(1, dut.u_bank1.u_sram.A_MEN, dut.u_bank1.u_sram.A_WEN, dut.u_bank1.u_sram.A_ADDR, dut.u_bank1.u_sram.A_DIN);
    bank_pins(2, dut.u_bank2.u_sram.A_MEN, dut.u_bank2.u_sram.A_WEN, dut.u_bank2.u_sram.A_ADDR, dut.u_bank2.u_sram.A_DIN);
    bank_pins(3, dut.u_bank3.u_sram.A_MEN, dut.u_bank3.u_sram.A_WEN, dut.u_bank3.u_sram.A_ADDR, dut.u_bank3.u_sram.A_DIN);
  end

  task automatic send_beat(logic [7:0] user, logic [31:0] data);
    int waited = 0;
    @(negedge ing_clk);
    s_axis_ing_tdata = data;
    s_axis_ing_tuser = user;
    s_axis_ing_tvalid = 1;
    do begin
      @(posedge ing_clk);
      waited++;
    end while (s_axis_ing_tready !== 1'b1 && waited < TIMEOUT);
    @(negedge ing_clk);
    s_axis_ing_tvalid = 0;
    if (waited >= TIMEOUT)
      $fatal(1, "LATENCY FAIL: s_axis_ing_tready stayed low for %0d cycles", TIMEOUT);
  endtask

  int errors = 0;
  int measured = 0;
  int longest = 0;

  // one isolated pair of sample index 0, with nothing else in flight and no correlator job
  task automatic measure(int cell_id, int repetition, logic [31:0] antenna0, logic [31:0] antenna1,
                         logic [63:0] expected);
    int waited = 0;
    start_cycle = -1;
    write_cycle = -1;
    pair_user = {4'(repetition), 1'b1, 3'(cell_id)};
    send_beat({4'(repetition), 1'b0, 3'(cell_id)}, antenna0);
    send_beat(pair_user, antenna1);
    while ((start_cycle < 0 || write_cycle < 0) && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    repeat (20)
      @(posedge clk);
    if (start_cycle < 0 || write_cycle < start_cycle) begin
      $display("cell %0d, repetition %0d: no %s", cell_id, repetition, start_cycle < 0 ? "pair at the FIFO output" : "bank write");
      errors++;
      return;
    end
    measured++;
    longest = write_cycle - start_cycle > longest ? write_cycle - start_cycle : longest;
    $display("cell %0d, repetition %0d: FIFO output in cycle %0d, bank %0d written in cycle %0d, %0d cycles later",
             cell_id, repetition, start_cycle, write_bank, write_cycle, write_cycle - start_cycle);
    if (write_bank != cell_id % 4 || write_address != 9'((cell_id / 4) * 256) || write_data !== expected) begin
      $display("cell %0d: bank %0d word %0d written with %h, expected bank %0d word %0d with %h", cell_id, write_bank,
               write_address, write_data, cell_id % 4, (cell_id / 4) * 256, expected);
      errors++;
    end
  endtask

  initial begin
    // rst_n is held for more than 40 core cycles, because the delay line of the core reset has no reset
    repeat (44)
      @(posedge clk);
    #1.3 ing_rst_n = 1;
    #17.1 s_axil_aresetn = 1;
    #9.4 rst_n = 1;
    repeat (60)
      @(posedge clk);

    // repetition 0 writes without a read, repetition 1 adds to the word it reads
    for (int cell_id = 0; cell_id < CELLS; cell_id++) begin
      automatic logic [31:0] first0 = {16'(cell_id * 3 + 1), 16'(cell_id + 100)};
      automatic logic [31:0] first1 = {16'(cell_id * 5 + 2), 16'(cell_id + 200)};
      automatic logic [31:0] second0 = {16'(7), 16'(11)};
      automatic logic [31:0] second1 = {16'(13), 16'(17)};
      measure(cell_id, 0, first0, first1, {first1, first0});
      measure(cell_id, 1, second0, second1, {first1[31:16] + 16'd13, first1[15:0] + 16'd17,
                                             first0[31:16] + 16'd7, first0[15:0] + 16'd11});
    end

    $display("FIGURE update_cycles %0d", longest);
    if (errors != 0 || measured != 2 * CELLS || longest > LIMIT)
      $error("LATENCY FAIL: %0d of %0d updates measured, %0d errors, longest %0d cycles after the FIFO output (at most %0d)",
             measured, 2 * CELLS, errors, longest, LIMIT);
    else
      $display("LATENCY PASS");
    $finish;
  end

endmodule
