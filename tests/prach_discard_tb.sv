module prach_discard_tb;

  localparam int CLK_STEPS = 32;
  localparam int ING_STEPS = 32;
  localparam int DEPTH = 16;
  localparam int BEATS = 24;
  localparam int TIMEOUT = 2000;
  localparam int HOLD_EDGES = 44;
  localparam logic [1:0] LINK_RUN = 2'd2;

  real clk_period = 8.333;
  real ing_period = 8.138;
  string grade = "120";
  int bound_min;
  int bound_max;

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

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("grade=%s", grade));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always #(ing_period / 2.0) ing_clk = ~ing_clk;

  // last rising edge of each clock
  realtime clk_edge_time = 0;
  realtime ing_edge_time = 0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge ing_clk)
    ing_edge_time = $realtime;

  // clk edges since rst_n fell, the first edge after the fall being edge 1
  int edges = -1;
  realtime fall_time = 0;

  always @(posedge clk)
    if (edges >= 0 && edges < TIMEOUT)
      edges++;

  // Every event is a register change at a clk edge, so each is read at the falling edge after it
  // and given the number of that rising edge.
  bit watching = 0;
  int closed_edge;
  int drop_edge;
  int clear_edge;
  int core_reset_edge;
  int pops;
  realtime drop_time;
  realtime write_clear_time;

  always @(negedge clk)
    if (watching) begin
      if (dut.u_ingress.fifo_pop === 1'b1)
        pops++;
      if (closed_edge < 0 && dut.u_ingress.fifo_open !== 1'b1)
        closed_edge = edges;
      if (drop_edge < 0 && dut.u_ingress.link_state !== LINK_RUN) begin
        drop_edge = edges;
        drop_time = clk_edge_time - fall_time;
      end
      if (clear_edge < 0 && dut.u_ingress.read_count === 5'd0 && dut.u_ingress.read_gray === 5'd0)
        clear_edge = edges;
      if (core_reset_edge < 0 && dut.rst_core_n === 1'b0)
        core_reset_edge = edges;
    end

  always @(negedge ing_clk)
    if (watching && write_clear_time < 0 && dut.u_ingress.write_count === 5'd0)
      write_clear_time = ing_edge_time - fall_time;

  // ingress port
  int accepted;

  task automatic fill_fifo();
    accepted = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      int waited = 0;
      @(negedge ing_clk);
      // a pair of cell 0 first, which waits at the bank port, then antenna-0 beats of cell 1
      s_axis_ing_tuser = beat == 0 ? 8'h00 : beat == 1 ? 8'h08 : 8'h01;
      s_axis_ing_tdata = {16'(beat), 16'(beat + 100)};
      s_axis_ing_tvalid = 1;
      do begin
        @(posedge ing_clk);
        waited++;
      end while (s_axis_ing_tready !== 1'b1 && waited < 40);
      if (s_axis_ing_tready !== 1'b1)
        break;
      accepted++;
    end
    @(negedge ing_clk);
    s_axis_ing_tvalid = 0;
  endtask

  initial begin
    #20ms;
    $fatal(1, "DISCARD FAIL: watchdog at %0t", $realtime);
  end

  task automatic wait_open();
    int waited = 0;
    while (s_axis_ing_tready !== 1'b1 && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (s_axis_ing_tready !== 1'b1)
      $fatal(1, "DISCARD FAIL: s_axis_ing_tready stayed low for %0d cycles after the release", TIMEOUT);
  endtask

  // sweep results
  int trials = 0;
  int errors = 0;
  int shortest = TIMEOUT;
  int longest = -1;
  real shortest_ns = 1.0e9;
  real longest_ns = -1.0;
  int spread [int];
  bit hit [CLK_STEPS][ING_STEPS];

  task automatic fail(string message);
    errors++;
    $display("DISCARD FAIL at %0t: %s", $realtime, message);
  endtask

  // rst_n falls clk_phase after a clk edge, while the time since the last ing_clk edge lies in the
  // middle of step ing_step
  task automatic trial(int clk_step, int ing_step);
    real clk_phase = (clk_step + 0.5) * clk_period / CLK_STEPS;
    real ing_low = (ing_step + 0.1) * ing_period / ING_STEPS;
    real ing_high = (ing_step + 0.9) * ing_period / ING_STEPS;
    real ing_phase;
    real fall_clk_phase;
    real fall_ing_phase;
    int level;
    int tries = 0;

    // The bank ports are held busy, so that the first pair waits at the FIFO output and the beats
    // behind it fill the FIFO. Nothing on the discard path reads their ready.
    force dut.update_ready = 4'b0000;
    fill_fifo();
    repeat (4)
      @(posedge ing_clk);
    level = int'(dut.u_ingress.fifo_level);
    if (level != DEPTH || s_axis_ing_tready !== 1'b0 || dut.u_ingress.fifo_empty !== 1'b0)
      fail($sformatf("FIFO holds %0d beats of %0d accepted before the fall, tready %b", level, accepted,
                     s_axis_ing_tready));

    do begin
      @(posedge clk);
      ing_phase = $realtime + clk_phase - ing_edge_time;
      while (ing_phase >= ing_period)
        ing_phase -= ing_period;
      tries++;
    end while (!(ing_phase >= ing_low && ing_phase < ing_high) && tries < TIMEOUT);
    if (tries >= TIMEOUT)
      $fatal(1, "DISCARD FAIL: no clk edge found for step %0d, %0d", clk_step, ing_step);

    closed_edge = -1;
    drop_edge = -1;
    clear_edge = -1;
    core_reset_edge = -1;
    pops = 0;
    write_clear_time = -1;
    #(clk_phase);
    rst_n = 0;
    edges = 0;
    fall_time = $realtime;
    watching = 1;
    fall_clk_phase = $realtime - clk_edge_time;
    fall_ing_phase = $realtime - ing_edge_time;

    while (edges < HOLD_EDGES)
      @(posedge clk);
    watching = 0;
    release dut.update_ready;
    #1.3;
    rst_n = 1;

    trials++;
    hit[int'($floor(fall_clk_phase * CLK_STEPS / clk_period))][int'($floor(fall_ing_phase * ING_STEPS / ing_period))] = 1;
    $display("step %2d %2d: rst_n falls %.3f ns after clk and %.3f ns after ing_clk, write pointer cleared at %.3f ns, FIFO closed at edge %0d, link down at edge %0d (%.3f ns), read pointer cleared at edge %0d, core reset at edge %0d",
             clk_step, ing_step, fall_clk_phase, fall_ing_phase, write_clear_time, closed_edge, drop_edge, drop_time,
             clear_edge, core_reset_edge);
    if (drop_edge < 0 || closed_edge < 0 || clear_edge < 0 || core_reset_edge < 0 || write_clear_time < 0) begin
      fail("the FIFO was not cleared before the core reset");
      wait_open();
      return;
    end
    if (closed_edge != drop_edge - 1 || clear_edge != drop_edge + 1 || clear_edge >= core_reset_edge)
      fail($sformatf("FIFO closed at edge %0d, link down at %0d, read pointer cleared at %0d, core reset at %0d",
                     closed_edge, drop_edge, clear_edge, core_reset_edge));
    if (write_clear_time < 3 * ing_period - fall_ing_phase - 0.01
        || write_clear_time > 3 * ing_period - fall_ing_phase + 0.01)
      fail($sformatf("write pointer cleared %.3f ns after the fall, not at the third ing_clk edge", write_clear_time));
    if (pops != 0)
      fail($sformatf("%0d beats left the FIFO after rst_n fell", pops));
    if (drop_edge < bound_min || drop_edge > bound_max)
      fail($sformatf("link down at edge %0d, outside %0d to %0d", drop_edge, bound_min, bound_max));

    shortest = drop_edge < shortest ? drop_edge : shortest;
    longest = drop_edge > longest ? drop_edge : longest;
    shortest_ns = drop_time < shortest_ns ? drop_time : shortest_ns;
    longest_ns = drop_time > longest_ns ? drop_time : longest_ns;
    if (spread.exists(drop_edge))
      spread[drop_edge]++;
    else
      spread[drop_edge] = 1;

    wait_open();
  endtask

  initial begin
    if (!$value$plusargs("discard_min=%d", bound_min) || !$value$plusargs("discard_max=%d", bound_max))
      $fatal(1, "DISCARD FAIL: no bound given (+discard_min, +discard_max)");

    // rst_n is held for more than 40 core cycles, because the delay line of the core reset has no reset
    repeat (HOLD_EDGES)
      @(posedge clk);
    #1.3 ing_rst_n = 1;
    #17.1 s_axil_aresetn = 1;
    #9.4 rst_n = 1;
    wait_open();

    for (int clk_step = 0; clk_step < CLK_STEPS; clk_step++)
      for (int ing_step = 0; ing_step < ING_STEPS; ing_step++)
        trial(clk_step, ing_step);

    foreach (spread[edge_count])
      $display("%0d phases with the link down at edge %0d", spread[edge_count], edge_count);
    foreach (hit[k, j])
      if (!hit[k][j])
        fail($sformatf("step %0d, %0d not swept", k, j));
    $display("FIGURE discard_%s min %0d max %0d cycles, %.3f to %.3f ns, %0d phases", grade, shortest, longest,
             shortest_ns, longest_ns, trials);
    if (shortest != bound_min || longest != bound_max)
      fail($sformatf("link down at edges %0d to %0d, the stated bound is %0d to %0d", shortest, longest, bound_min,
                     bound_max));
    if (errors != 0)
      $error("DISCARD FAIL: %s MHz, %0d errors in %0d phases", grade, errors, trials);
    else
      $display("DISCARD PASS: %s MHz, FIFO discarded %0d to %0d clk cycles after rst_n falls, %0d phases", grade,
               shortest, longest, trials);
    $finish;
  end

endmodule
