// Opening of the AXI4-Lite slave after a core reset, at the ports of prach_top.
//
// The Kelantan-PRACH interface description, section Resets, gives the first transfer after the release
// of rst_n alone: after a pulse of any length the AXI4-Lite readies rise again after the 23rd
// axil_clk_out edge counted from the rise of rst_n, and a transaction still waiting at the port once
// the ports have closed is taken on the 24th. A release close to a clk edge can add one edge, so each
// rise here lies 3.1 ns after a clk edge. axil_clk_out takes every second clk edge, and the rise
// follows a clk edge that axil_clk_out takes in half of the cases and one that it skips in the other
// half, because a core-side delay of one clk cycle moves the opening by one axil_clk_out edge on one
// of the two phases only.
//
// Each case asserts rst_n alone, for 44 clk cycles or for 1.1 ns between two clk edges, and offers a
// CONFIG write or read at the first falling edge of axil_clk_out after the rise, or after a short
// pulse at the ninth, once the ports have closed. It fails if a ready is high at a falling edge before
// the 23rd rising edge, if the transaction is not taken on the 24th, if the response is not OKAY, or
// if the word read back is not the one last written; the configuration memory keeps its contents
// across a core reset. The sign-off command runs it as an extra bench and adds +period_ns for clk.
module prach_axil_open_tb;

  localparam int OPEN_EDGES = 24;
  localparam int POWER_UP_CYCLES = 44;
  localparam int TIMEOUT_EDGES = 200;
  localparam int CLOSE_EDGES = 7;
  localparam logic [11:0] CONFIG = 12'h400;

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
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  prach_top dut (.*);

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
  end

  always #(clk_period / 2.0) clk = !clk;
  always #(ing_period / 2.0) ing_clk = !ing_clk;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, message);
  endfunction

  initial begin
    #(20000 * clk_period);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // axil_clk_out rising edges, counted from the last rise of rst_n
  int rise_edges = 0;

  always @(posedge rst_n)
    rise_edges = 0;

  always @(posedge axil_clk_out)
    rise_edges <= rise_edges + 1;

  // one CONFIG access, offered at the first falling edge of axil_clk_out and held until taken;
  // taken_edge is the axil_clk_out edge of the address handshake, counted from the rise of rst_n
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output int taken_edge,
                        output logic [1:0] response, output logic [31:0] read_data);
    int waited = 0;
    bit taken = 0;
    taken_edge = -1;
    response = 2'bxx;
    read_data = 'x;
    @(negedge axil_clk_out);
    if (write) begin
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hf;
      s_axil_awvalid = 1;
      s_axil_wvalid = 1;
    end else begin
      s_axil_araddr = address;
      s_axil_arvalid = 1;
    end
    while (!taken && waited < TIMEOUT_EDGES) begin
      @(negedge axil_clk_out);
      waited++;
      if (write ? s_axil_awready === 1'b1 : s_axil_arready === 1'b1) begin
        if (write && s_axil_wready !== 1'b1)
          fail("awready without wready");
        taken = 1;
        taken_edge = rise_edges + 1;
      end
    end
    @(negedge axil_clk_out);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    if (!taken) begin
      fail($sformatf("%s of %03x not taken in %0d axil_clk_out cycles", write ? "write" : "read", address, waited));
      return;
    end
    s_axil_bready = write;
    s_axil_rready = !write;
    waited = 0;
    while (waited < TIMEOUT_EDGES) begin
      if (write && s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        break;
      end
      if (!write && s_axil_rvalid === 1'b1) begin
        response = s_axil_rresp;
        read_data = s_axil_rdata;
        break;
      end
      @(negedge axil_clk_out);
      waited++;
    end
    @(negedge axil_clk_out);
    s_axil_bready = 0;
    s_axil_rready = 0;
    if (waited >= TIMEOUT_EDGES)
      fail($sformatf("no response to the %s of %03x", write ? "write" : "read", address));
  endtask

  // no ready may be high at a falling edge of axil_clk_out before the one after edge OPEN_EDGES - 1
  bit watching = 0;
  int early_readies = 0;

  always @(negedge axil_clk_out)
    if (watching && rise_edges < OPEN_EDGES - 1
        && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)) begin
      early_readies++;
      if (early_readies <= 3)
        fail($sformatf("an AXI4-Lite ready is high after axil_clk_out edge %0d from the rise of rst_n", rise_edges));
    end

  logic [31:0] words [int];

  task automatic reopen(bit short_pulse, bit skipped_edge, bit write, int index);
    logic [11:0] address = CONFIG + 12'(8 * (16 + index));
    logic [31:0] data = 32'h5A00_0000 + 32'(index * 32'h0001_0203);
    logic [31:0] read_data;
    logic [1:0] response;
    int taken_edge;
    string name = $sformatf("%s after a %s pulse whose rise follows a clk edge %s an axil_clk_out edge",
                            write ? "write" : "read", short_pulse ? "1.1 ns" : "44-cycle",
                            skipped_edge ? "without" : "with");

    // the clk edge that the rise follows
    @(posedge axil_clk_out);
    if (!short_pulse) begin
      #1;
      rst_n = 0;
      repeat (POWER_UP_CYCLES)
        @(posedge clk);
      @(posedge axil_clk_out);
    end
    if (skipped_edge)
      @(posedge clk);
    if (short_pulse) begin
      #2;
      rst_n = 0;
      #1.1;
    end else begin
      #3.1;
    end
    rst_n = 1;
    // after a short pulse the slave still takes a transaction until the ports have closed, 7
    // axil_clk_out edges after the fall, so the access is offered after that
    if (short_pulse)
      repeat (CLOSE_EDGES + 1)
        @(negedge axil_clk_out);
    watching = 1;
    access(write, address, data, taken_edge, response, read_data);
    watching = 0;
    $display("%s: taken on axil_clk_out edge %0d", name, taken_edge);
    if (taken_edge != OPEN_EDGES)
      fail($sformatf("%s: taken on axil_clk_out edge %0d, expected %0d", name, taken_edge, OPEN_EDGES));
    if (response !== 2'b00)
      fail($sformatf("%s: response %b", name, response));
    if (write) begin
      words[address] = data;
    end else if (read_data !== words[address]) begin
      fail($sformatf("%s: CONFIG %03x reads %08x, expected %08x", name, address, read_data, words[address]));
    end
    // the core has run for a while before the next case
    repeat (60)
      @(posedge clk);
  endtask

  initial begin
    int taken_edge;
    logic [1:0] response;
    logic [31:0] read_data;
    int index;
    int c;

    // power-up: every reset asserted while the clocks run, then released, the core last
    repeat (POWER_UP_CYCLES)
      @(posedge clk);
    #1.7;
    ing_rst_n = 1;
    s_axil_aresetn = 1;
    repeat (3)
      @(posedge clk);
    #2.3;
    rst_n = 1;
    repeat (80)
      @(posedge clk);

    // a word in each address that the cases read, written before any core reset
    for (int k = 0; k < 8; k++) begin
      words[CONFIG + 12'(8 * (16 + k))] = 32'hC0DE_0000 + 32'(k);
      access(1, CONFIG + 12'(8 * (16 + k)), words[CONFIG + 12'(8 * (16 + k))], taken_edge, response, read_data);
      if (response !== 2'b00)
        fail($sformatf("CONFIG write after power-up answers %b", response));
    end

    // each pulse length, phase and kind of access, then each again in another order
    index = 0;
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 8; k++) begin
        c = round == 0 ? k : 7 - k;
        reopen(c[2], c[1], c[0], index % 8);
        index++;
      end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
