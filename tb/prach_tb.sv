module prach_tb;

  import prach_model_pkg::*;
  import prach_stimulus_pkg::*;
  import prach_model_pkg::N;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int AXIL_TIMEOUT = 600;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] OVERRUN_COUNT = 12'h008;
  localparam logic [11:0] DROP_COUNT = 12'h00C;
  localparam logic [11:0] INVALID_COUNT = 12'h010;
  localparam logic [11:0] WAIT_COUNT = 12'h014;
  localparam logic [11:0] JOB_COUNT = 12'h018;
  localparam logic [11:0] LOST_COUNT = 12'h01C;
  localparam logic [11:0] CONFIG = 12'h400;
  localparam logic [11:0] QUEUE = 12'h800;
  localparam int JOB_CYCLES = 13066;

  // clocks and resets
  real clk_period = 8.333;
  real ing_period = 8.138;
  logic clk = 0;
  logic ing_clk = 0;
  logic rst_n = 1;
  logic ing_rst_n = 1;
  logic s_axil_aresetn = 1;

  // ports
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
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  prach_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_clk(ing_clk),
    .ing_rst_n(ing_rst_n),
    .s_axis_ing_tdata(s_axis_ing_tdata),
    .s_axis_ing_tuser(s_axis_ing_tuser),
    .s_axis_ing_tlast(s_axis_ing_tlast),
    .s_axis_ing_tvalid(s_axis_ing_tvalid),
    .s_axis_ing_tready(s_axis_ing_tready),
    .m_axis_rep_tdata(m_axis_rep_tdata),
    .m_axis_rep_tlast(m_axis_rep_tlast),
    .m_axis_rep_tvalid(m_axis_rep_tvalid),
    .m_axis_rep_tready(m_axis_rep_tready),
    .axil_clk_out(axil_clk_out),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  bit started = 0;
  longint core_cycle = 0;
  logic [31:0] queue_history [$];
  prach_model model;
  prach_random stimulus_rng;
  prach_random fill_rng;
  prach_random ingress_rng;
  prach_random report_rng;
  prach_random axil_rng;
  prach_random traffic_rng;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0t: %s", $time, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial
    forever #(ing_period / 2.0) ing_clk = ~ing_clk;

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  // reset edges as each domain sees them
  int ing_release_edges = 0;
  int axil_release_edges = 0;
  int axil_edges = 0;

  always @(posedge ing_clk)
    ing_release_edges <= !ing_rst_n ? 0 : (ing_release_edges < 100 ? ing_release_edges + 1 : 100);

  always @(posedge axil_clk_out) begin
    axil_edges <= axil_edges + 1;
    axil_release_edges <= !s_axil_aresetn ? 0 : (axil_release_edges < 100 ? axil_release_edges + 1 : 100);
  end

  // two-step core reset, counted in edges of each clock since rst_n last fell or rose
  localparam int ING_CLOSE_EDGES = 3;
  localparam int AXIL_CLOSE_EDGES = 7;
  localparam int CORE_RESET_EDGES = 36;
  localparam int CORE_RELEASE_EDGES = 38;
  localparam int PORTS_OPEN_EDGES = 55;
  localparam int EDGE_LIMIT = 1 << 30;

  int fall_edges = EDGE_LIMIT;
  int rise_edges = EDGE_LIMIT;
  int ing_fall_edges = EDGE_LIMIT;
  int axil_fall_edges = EDGE_LIMIT;
  realtime fall_time = 0;
  realtime rise_time = 0;
  int core_resets = 0;
  int words_after_fall = 0;
  int responses_across_reset = 0;

  // report words since the receiver's own reset at rst_n, and since the model's at the core reset
  int receiver_words = 0;
  int model_words = 0;

  // The edges are counted from the reset port's own edges, so that a pulse shorter than a cycle
  // is followed as the block must follow it.
  always @(negedge rst_n) begin
    fall_edges = 0;
    ing_fall_edges = 0;
    axil_fall_edges = 0;
    fall_time = $realtime;
    words_after_fall = 0;
    receiver_words = 0;
  end

  always @(posedge rst_n) begin
    rise_edges = 0;
    rise_time = $realtime;
  end

  // the model and the queue history follow the core reset, not the port
  always @(posedge clk) begin
    if (fall_edges < EDGE_LIMIT)
      fall_edges++;
    if (rise_edges < EDGE_LIMIT)
      rise_edges++;
    if (fall_edges == CORE_RESET_EDGES) begin
      model.core_reset();
      queue_history.delete();
      model_words = 0;
      core_resets++;
      if (s_axil_bvalid === 1 || s_axil_rvalid === 1)
        responses_across_reset++;
    end
  end

  always @(posedge ing_clk)
    if (ing_fall_edges < EDGE_LIMIT)
      ing_fall_edges++;

  always @(posedge axil_clk_out)
    if (axil_fall_edges < EDGE_LIMIT)
      axil_fall_edges++;

  function automatic bit core_may_run();
    return rst_n && rise_edges >= CORE_RELEASE_EDGES;
  endfunction

  function automatic bit ingress_closed();
    return ing_fall_edges >= ING_CLOSE_EDGES && !core_may_run();
  endfunction

  function automatic bit axil_closed();
    return axil_fall_edges >= AXIL_CLOSE_EDGES && !core_may_run();
  endfunction

  // the counters follow rst_n in their own processes, so a caller that has just moved it waits for an edge first
  task automatic wait_ports_open();
    do
      @(posedge clk);
    while (!(rst_n && rise_edges >= PORTS_OPEN_EDGES));
  endtask

  // ingress stream master
  beat_t ingress_queue [$];
  bit ingress_enable = 1;
  int ingress_gap_percent = 0;
  longint first_beat_cycle = -1;
  realtime last_beat_time = 0;
  // the ing_clk edge of the last handshake, counted from the release of ing_rst_n
  int last_beat_edges = 0;
  int beats_accepted = 0;
  longint last_tlast_cycle = -1;
  int defer_cell = -1;
  beat_t deferred [$];
  longint deferred_cycles [$];

  initial begin : ingress_master
    bit advance;
    beat_t b;
    advance = 0;
    wait (started);
    forever begin
      @(negedge ing_clk);
      if (advance) begin
        s_axis_ing_tvalid = 0;
        advance = 0;
      end
      if (!s_axis_ing_tvalid && ingress_enable && ingress_queue.size() > 0 && !ingress_rng.chance(ingress_gap_percent)) begin
        {s_axis_ing_tdata, s_axis_ing_tuser, s_axis_ing_tlast} = ingress_queue[0];
        s_axis_ing_tvalid = 1;
      end
      if (s_axis_ing_tvalid && s_axis_ing_tready) begin
        b = ingress_queue.pop_front();
        if (b.user[2:0] == defer_cell) begin
          deferred.push_back(b);
          deferred_cycles.push_back(core_cycle);
        end else begin
          model.beat(b.data, b.user, b.last);
        end
        if (first_beat_cycle < 0)
          first_beat_cycle = core_cycle;
        if (b.last)
          last_tlast_cycle = core_cycle;
        last_beat_time = $realtime;
        last_beat_edges = ing_release_edges + 1;
        beats_accepted++;
        advance = 1;
      end
    end
  end

  task automatic send(beat_list stream);
    foreach (stream.beats[k])
      ingress_queue.push_back(stream.beats[k]);
  endtask

  task automatic wait_ingress_empty();
    while (ingress_queue.size() > 0)
      @(negedge ing_clk);
    @(negedge ing_clk);
    @(negedge ing_clk);
  endtask

  task automatic pause_ingress();
    ingress_enable = 0;
    while (s_axis_ing_tvalid)
      @(negedge ing_clk);
  endtask

  // report stream slave
  int ready_percent = 100;
  bit hold_ready = 0;
  int pass_words = 0;
  bit print_reports = 0;
  longint summary_cycles [$];
  longint job_summary_cycle [NUM_CELLS] = '{default: 0};
  int words_received = 0;

  initial begin : report_slave
    wait (started);
    forever begin
      @(negedge clk);
      m_axis_rep_tready = (!hold_ready || pass_words > 0) && report_rng.chance(ready_percent);
      if (m_axis_rep_tvalid && m_axis_rep_tready) begin
        if (hold_ready)
          pass_words--;
        receive(m_axis_rep_tdata, m_axis_rep_tlast);
      end
    end
  end

  function automatic void receive(logic [31:0] data, logic last);
    report_word_t want;
    if (print_reports)
      $display("REPORT %08x", data);
    queue_history.push_back(data);
    words_received++;
    if (fall_edges < CORE_RESET_EDGES)
      words_after_fall++;
    if (last)
      summary_cycles.push_back(core_cycle);
    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected report word %08x (last %0b)", data, last));
      return;
    end
    want = model.next_word();
    if (!rst_n)
      fail($sformatf("report word %08x taken while rst_n is low", data));
    if (receiver_words % 2 != model_words % 2)
      fail($sformatf("report word %08x taken as word %0d of a report, but it is word %0d", data, receiver_words % 2,
                     model_words % 2));
    receiver_words++;
    model_words++;
    if (want.last && want.slot >= 0)
      job_summary_cycle[want.cell_id] = core_cycle;
    if (data !== want.data || last !== want.last)
      fail($sformatf("report word %0d is %08x (last %0b), the model gives %08x (last %0b)", words_received - 1, data, last,
                     want.data, want.last));
  endfunction

  // port monitors, sampled once every master has driven the cycle
  always @(negedge clk) begin
    #1;
    if (started && m_axis_rep_tvalid && !core_may_run())
      fail($sformatf("m_axis_rep_tvalid high %0d core cycles after rst_n fell, before the core release", fall_edges));
  end

  always @(negedge ing_clk) begin
    #1;
    if (started && s_axis_ing_tready) begin
      if (!ing_rst_n || ing_release_edges < 2)
        fail("s_axis_ing_tready high before the ingress reset was released");
      if (ingress_closed())
        fail($sformatf("s_axis_ing_tready high %0d ingress cycles after rst_n fell, before the core release",
                       ing_fall_edges));
    end
  end

  bit write_outstanding = 0;
  bit read_outstanding = 0;
  bit write_accept;
  bit read_accept;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  bit write_waiting = 0;
  bit read_waiting = 0;

  // responses hold between transfers, and a response given holds until its handshake
  always @(negedge axil_clk_out) begin
    #1;
    if (started && s_axil_aresetn && axil_release_edges >= 2) begin
      if (!s_axil_bvalid && s_axil_bresp !== held_bresp)
        fail($sformatf("bresp moves from %02b to %02b while bvalid is low", held_bresp, s_axil_bresp));
      if (!s_axil_rvalid && s_axil_rresp !== held_rresp)
        fail($sformatf("rresp moves from %02b to %02b while rvalid is low", held_rresp, s_axil_rresp));
      if (write_waiting && (s_axil_bvalid !== 1 || s_axil_bresp !== held_bresp))
        fail($sformatf("write response %0b/%02b changes before its handshake", s_axil_bvalid, s_axil_bresp));
      if (read_waiting && (s_axil_rvalid !== 1 || s_axil_rresp !== held_rresp || s_axil_rdata !== held_rdata))
        fail($sformatf("read response %0b/%02b/%08x changes before its handshake", s_axil_rvalid, s_axil_rresp,
                       s_axil_rdata));
      write_waiting = s_axil_bvalid && !s_axil_bready;
      read_waiting = s_axil_rvalid && !s_axil_rready;
    end else begin
      write_waiting = 0;
      read_waiting = 0;
    end
    held_bresp = s_axil_bresp;
    held_rresp = s_axil_rresp;
    held_rdata = s_axil_rdata;
  end

  always @(negedge axil_clk_out) begin
    #1;
    if (!started) begin
    end else if (!s_axil_aresetn || axil_release_edges < 2) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail("AXI4-Lite ready or response high in AXI4-Lite reset");
      write_outstanding = 0;
      read_outstanding = 0;
    end else begin
      write_accept = s_axil_awvalid && s_axil_awready;
      read_accept = s_axil_arvalid && s_axil_arready;
      if (s_axil_awready !== s_axil_wready)
        fail("awready and wready differ");
      if (axil_closed() && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail($sformatf("AXI4-Lite ready high %0d cycles after rst_n fell, before the core release", axil_fall_edges));
      if (s_axil_bvalid && !write_outstanding)
        fail("bvalid without an accepted write");
      if (s_axil_rvalid && !read_outstanding)
        fail("rvalid without an accepted read");
      if (s_axil_rvalid && s_axil_rresp == SLVERR && s_axil_rdata != 0)
        fail($sformatf("read with SLVERR returns %08x", s_axil_rdata));
      if ((write_accept || read_accept) && (write_outstanding || read_outstanding || (write_accept && read_accept)))
        fail("AXI4-Lite transaction accepted before the previous response was taken");
      if (s_axil_bvalid && s_axil_bready)
        write_outstanding = 0;
      if (s_axil_rvalid && s_axil_rready)
        read_outstanding = 0;
      if (write_accept)
        write_outstanding = 1;
      if (read_accept)
        read_outstanding = 1;
    end
  end

  // AXI4-Lite master
  realtime last_accept_time = 0;
  // the axil_clk_out edge of the last address handshake, counted from the release of s_axil_aresetn
  int last_accept_edges = 0;
  bit axil_skew = 1;
  bit hold_responses = 0;
  int response_percent = 70;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit abandoned);
    int address_delay = axil_skew ? axil_rng.range(0, 2) : 0;
    int data_delay = axil_skew ? axil_rng.range(0, 2) : 0;
    int cycles = 0;
    bit address_done = 0;
    bit data_done = 0;
    bit response_done = 0;
    abandoned = 0;
    response = 2'bxx;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;

    // address and data, in either order
    while (!(address_done && data_done)) begin
      @(negedge axil_clk_out);
      if (address_done)
        s_axil_awvalid = 0;
      if (data_done)
        s_axil_wvalid = 0;
      if (!s_axil_aresetn || cycles > AXIL_TIMEOUT) begin
        abandoned = 1;
        break;
      end
      if (!address_done && cycles >= address_delay)
        s_axil_awvalid = 1;
      if (!data_done && cycles >= data_delay)
        s_axil_wvalid = 1;
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1;
        last_accept_time = $realtime;
        last_accept_edges = axil_release_edges + 1;
      end
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1;
      cycles++;
    end

    // response
    cycles = 0;
    while (!abandoned) begin
      @(negedge axil_clk_out);
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      if (response_done || !s_axil_aresetn || cycles > AXIL_TIMEOUT) begin
        abandoned = !response_done;
        break;
      end
      s_axil_bready = !hold_responses && axil_rng.chance(response_percent);
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        response_done = 1;
      end
      cycles++;
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    if (abandoned && s_axil_aresetn)
      fail($sformatf("AXI4-Lite write to %03x timed out", address));
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit abandoned);
    int cycles = 0;
    bit address_done = 0;
    bit response_done = 0;
    abandoned = 0;
    response = 2'bxx;
    data = 'x;
    s_axil_araddr = address;

    while (!address_done) begin
      @(negedge axil_clk_out);
      if (!s_axil_aresetn || cycles > AXIL_TIMEOUT) begin
        abandoned = 1;
        break;
      end
      s_axil_arvalid = 1;
      if (s_axil_arready) begin
        address_done = 1;
        last_accept_time = $realtime;
        last_accept_edges = axil_release_edges + 1;
      end
      cycles++;
    end

    cycles = 0;
    while (!abandoned) begin
      @(negedge axil_clk_out);
      s_axil_arvalid = 0;
      if (response_done || !s_axil_aresetn || cycles > AXIL_TIMEOUT) begin
        abandoned = !response_done;
        break;
      end
      s_axil_rready = !hold_responses && axil_rng.chance(response_percent);
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        response_done = 1;
      end
      cycles++;
    end
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    if (abandoned && s_axil_aresetn)
      fail($sformatf("AXI4-Lite read of %03x timed out", address));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                                logic [1:0] want = OKAY);
    logic [1:0] response;
    bit abandoned;
    axil_write(address, data, strobe, response, abandoned);
    if (!abandoned && response !== want)
      fail($sformatf("write to %03x answers %02b, expected %02b", address, response, want));
    if (!abandoned && response === OKAY && address >= CONFIG && address < CONFIG + 12'h200)
      model.write_config(address, data, strobe);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] response;
    bit abandoned;
    axil_read(address, data, response, abandoned);
    if (!abandoned && response !== want)
      fail($sformatf("read of %03x answers %02b, expected %02b", address, response, want));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] want, string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== want)
      fail($sformatf("%s reads %08x, expected %08x", name, data, want));
  endtask

  // configuration words whose last write may or may not have been done
  bit config_open [64][2];
  logic [31:0] config_alternative [64][2];

  function automatic void config_unknown(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int word = address[8:3];
    int half = address[2];
    logic [31:0] merged = model.read_config(address);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8 * b +: 8] = data[8 * b +: 8];
    config_open[word][half] = 1;
    config_alternative[word][half] = merged;
  endfunction

  function automatic void check_config_read(logic [11:0] address, logic [31:0] data);
    int word = address[8:3];
    int half = address[2];
    if (config_open[word][half] && data === config_alternative[word][half]) begin
      model.write_config(address, data, 4'hf);
      config_open[word][half] = 0;
    end else if (data !== model.read_config(address)) begin
      fail($sformatf("CONFIG %03x reads %08x, expected %08x", address, data, model.read_config(address)));
    end else begin
      config_open[word][half] = 0;
    end
  endfunction

  // The configuration memory is cleared by no reset, so every word is written before a test
  // reads all of them back.
  task automatic fill_config();
    for (int word = 0; word < 64; word++)
      for (int half = 0; half < 2; half++)
        write_register(CONFIG + 12'(8 * word + 4 * half), fill_rng.next());
  endtask

  task automatic read_back_config();
    for (int word = 0; word < 64; word++)
      for (int half = 0; half < 2; half++) begin
        logic [11:0] address = CONFIG + 12'(8 * word + 4 * half);
        logic [31:0] data;
        read_register(address, data);
        check_config_read(address, data);
      end
  endtask

  // configuration traffic beside the streams, with reads of any word and writes to the spare words 8 to 63
  bit traffic_run = 0;
  bit traffic_active = 0;
  int traffic_count = 0;

  task automatic config_traffic();
    traffic_active = 1;
    while (traffic_run) begin
      logic [11:0] address = CONFIG + 12'(8 * traffic_rng.range(0, 63) + 4 * traffic_rng.range(0, 1));
      logic [31:0] data;
      logic [1:0] response;
      bit abandoned;
      if (traffic_rng.chance(50) && address >= CONFIG + 12'h40) begin
        logic [3:0] strobe = 4'(traffic_rng.range(1, 15));
        data = traffic_rng.next();
        axil_write(address, data, strobe, response, abandoned);
        if (abandoned)
          config_unknown(address, data, strobe);
        else if (response === OKAY)
          model.write_config(address, data, strobe);
        else
          fail($sformatf("write to %03x answers %02b", address, response));
      end else begin
        axil_read(address, data, response, abandoned);
        if (!abandoned && response === OKAY)
          check_config_read(address, data);
        else if (!abandoned)
          fail($sformatf("read of %03x answers %02b", address, response));
      end
      if (abandoned) begin
        traffic_active = 0;
        return;
      end
      traffic_count++;
    end
    traffic_active = 0;
  endtask

  task automatic stop_traffic();
    traffic_run = 0;
    while (traffic_active)
      @(negedge axil_clk_out);
  endtask

  // Back-to-back writes to the first 16 words, each read back at once, until the given cycle, writing
  // no word of one cell. They alternate with fixed timing, so that where the train starts sets where
  // each access reaches the configuration memory.
  int burst_count = 0;
  int burst_edges [2][$];

  task automatic config_burst(int cell_id, longint until_cycle);
    logic [11:0] address = CONFIG + 12'(8 * traffic_rng.range(0, 15));
    bit write = 0;
    axil_skew = 0;
    response_percent = 100;
    while (core_cycle < until_cycle) begin
      int edges = axil_edges;
      logic [31:0] data;
      if (write) begin
        int word = traffic_rng.range(0, 14);
        if (word >= cell_id)
          word++;
        address = CONFIG + 12'(8 * word + 4 * traffic_rng.range(0, 1));
        write_register(address, traffic_rng.next(), 4'(traffic_rng.range(1, 15)));
      end else begin
        read_register(address, data);
        check_config_read(address, data);
      end
      burst_edges[write].push_back(axil_edges - edges);
      write = !write;
      burst_count++;
    end
    axil_skew = 1;
    response_percent = 70;
  endtask

  // accesses of one kind that took longer than the quickest of them
  function automatic int late_accesses(int edges [$]);
    int quickest = edges[0];
    int late = 0;
    foreach (edges[k])
      if (edges[k] < quickest)
        quickest = edges[k];
    foreach (edges[k])
      if (edges[k] > quickest)
        late++;
    return late;
  endfunction

  // stimulus
  task automatic configure_cell(int cell_id, int roots, int ncs, int threshold);
    logic [63:0] word = '0;
    for (int r = 0; r < 4; r++)
      if (stimulus_rng.chance(20))
        word[8 * r +: 8] = 8'(stimulus_rng.range(0, 1) ? stimulus_rng.range(139, 255) : 0);
      else
        word[8 * r +: 8] = 8'(stimulus_rng.range(1, 138));
    word[39:32] = 8'(ncs);
    word[47:40] = 8'(threshold);
    word[49:48] = 2'(roots - 1);
    word[63:50] = 14'(stimulus_rng.next());
    write_register(CONFIG + 12'(8 * cell_id), word[31:0]);
    write_register(CONFIG + 12'(8 * cell_id + 4), word[63:32]);
  endtask

  // a root apart from 0, whose sequence is flat and gives no peak
  task automatic set_root(int cell_id, int root);
    logic [31:0] roots = model.read_config(CONFIG + 12'(8 * cell_id));
    write_register(CONFIG + 12'(8 * cell_id), {roots[31:8], 8'(root)});
  endtask

  function automatic int random_ncs();
    int sizes [] = '{0, 2, 4, 7, 10, 13, 15, 18, 22, 26, 32, 38, 46, 59, 69, 76, 93, 119, 139, 200};
    return sizes[stimulus_rng.range(0, sizes.size() - 1)];
  endfunction

  function automatic occasion make_occasion(int cell_id, int repetitions, int preambles);
    occasion o = new(cell_id, repetitions, stimulus_rng.range(60, 220));
    logic [63:0] word = model.context_words[cell_id];
    int size = prach_model::zone_size(word[39:32]);
    int zones = N / size;
    for (int k = 0; k < preambles; k++) begin
      int slot = stimulus_rng.range(0, int'(word[49:48]));
      o.add_preamble(stimulus_rng, int'(word[8 * slot +: 8]), size * stimulus_rng.range(0, zones - 1),
                     stimulus_rng.range(0, size - 1), stimulus_rng.range(250, 600));
    end
    o.build(stimulus_rng);
    return o;
  endfunction

  // one repetition of the given length, and from zone 1 on a preamble in that zone of 13 samples
  function automatic occasion single_repetition(int cell_id, int length, int zone);
    occasion o = new(cell_id, 0, 100);
    o.lengths.push_back(length);
    if (zone > 0)
      o.add_preamble(stimulus_rng, int'(model.context_words[cell_id][7:0]), 13 * zone, 2 + 3 * zone, 400);
    o.build(stimulus_rng);
    return o;
  endfunction

  function automatic beat_list pair(int cell_id, int repetition, bit last);
    beat_list stream = new();
    beat_t b;
    b.data = stimulus_rng.next() & 32'h07ff_07ff;
    b.user = {4'(repetition), 1'b0, 3'(cell_id)};
    b.last = 0;
    stream.beats.push_back(b);
    b.data = stimulus_rng.next() & 32'h07ff_07ff;
    b.user[3] = 1;
    b.last = last;
    stream.beats.push_back(b);
    return stream;
  endfunction

  function automatic beat_list interleave(beat_list lists [$]);
    beat_list result = new();
    merge(stimulus_rng, lists, result);
    return result;
  endfunction

  // the first beats of a merged stream, extended so that every cell stops on a stored antenna-0 half
  function automatic beat_list cut(beat_list merged, int length);
    beat_list result = new();
    int last_antenna [NUM_CELLS] = '{default: -1};
    for (int k = 0; k < merged.beats.size(); k++)
      if (k < length || last_antenna[merged.beats[k].user[2:0]] == 1) begin
        result.beats.push_back(merged.beats[k]);
        last_antenna[merged.beats[k].user[2:0]] = merged.beats[k].user[3];
      end
    return result;
  endfunction

  // waits
  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic wait_reports(int limit);
    longint start = core_cycle;
    while (model.expected.size() > 0 || ingress_queue.size() > 0 || s_axis_ing_tvalid) begin
      @(posedge clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d report words still missing after %0d cycles", model.expected.size(), limit));
        return;
      end
    end
    wait_cycles(20);
  endtask

  task automatic wait_cell_free(int cell_id, int limit);
    longint start = core_cycle;
    while (model.cell_busy[cell_id]) begin
      @(posedge clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("cell %0d still busy after %0d cycles", cell_id, limit));
        return;
      end
    end
  endtask

  task automatic check_counters(bit no_waits = 1);
    check_register(OVERRUN_COUNT, model.overrun_count, "OVERRUN_COUNT");
    check_register(DROP_COUNT, model.drop_count, "DROP_COUNT");
    check_register(INVALID_COUNT, model.invalid_count, "INVALID_COUNT");
    check_register(JOB_COUNT, model.job_count, "JOB_COUNT");
    check_register(LOST_COUNT, model.lost_count, "LOST_COUNT");
    if (no_waits)
      check_register(WAIT_COUNT, 0, "WAIT_COUNT");
  endtask

  // SATURATED and the unused bits of a STATUS word, with busy and the levels as read
  function automatic void check_status_bits(logic [31:0] status, string when);
    logic [31:0] want = model.status(status[0], int'(status[12:8]), int'(status[24:16]));
    if (status !== want)
      fail($sformatf("STATUS %08x %s, expected %08x (SATURATED %0b)", status, when, want, want[1]));
  endfunction

  task automatic check_idle();
    check_register(STATUS, model.status(0, 0, 0), "STATUS when idle");
    if (model.expected.size() != 0)
      fail($sformatf("%0d report words never arrived", model.expected.size()));
  endtask

  // The resets fall after time zero so that every asynchronous reset sees an edge, and are released
  // off the clock edges and apart, as the ports would see them. rst_n is held for more than 40 core
  // cycles because the delay line that applies the core reset has no reset of its own, and the ports
  // are judged only once the core reset has acted.
  task automatic start();
    int stopped_edges;
    foreach (config_open[word])
      config_open[word] = '{0, 0};
    #1;
    rst_n = 0;
    ing_rst_n = 0;
    s_axil_aresetn = 0;
    wait_cycles(CORE_RESET_EDGES + 2);
    started = 1;
    stopped_edges = axil_edges;
    wait_cycles(4);
    #1.3;
    ing_rst_n = 1;
    wait_cycles(3);
    #2.1;
    s_axil_aresetn = 1;
    if (!test_mode)
      fork
        check_divider_restart(stopped_edges);
      join_none
    wait_cycles(2);
    #0.7;
    rst_n = 1;
    wait_ports_open();
    repeat (6)
      @(posedge axil_clk_out);
  endtask

  // The divider stops while rst_n and s_axil_aresetn are both asserted, and axil_clk_out rises again on the
  // fourth clk edge after either is released, here s_axil_aresetn two cycles before rst_n.
  task automatic check_divider_restart(int stopped_edges);
    realtime release_time = $realtime;
    int edges;
    if (axil_edges != stopped_edges)
      fail($sformatf("axil_clk_out gave %0d edges while both of its resets were asserted", axil_edges - stopped_edges));
    @(posedge axil_clk_out);
    edges = int'($ceil(($realtime - release_time) / clk_period));
    $display("axil_clk_out restarts on clk edge %0d after the release of s_axil_aresetn", edges);
    if (edges != 4)
      fail($sformatf("axil_clk_out restarts on clk edge %0d after the release of s_axil_aresetn, expected 4", edges));
  endtask

  function automatic int max_interval(longint times [$]);
    longint largest = 0;
    for (int k = 1; k < times.size(); k++)
      if (times[k] - times[k - 1] > largest)
        largest = times[k] - times[k - 1];
    return int'(largest);
  endfunction

  // runs
  task automatic run_workload();
    beat_list lists [$];
    for (int c = 0; c < NUM_CELLS; c++)
      configure_cell(c, 4, random_ncs(), stimulus_rng.range(40, 120));
    for (int c = 0; c < NUM_CELLS; c++) begin
      occasion o = make_occasion(c, stimulus_rng.range(1, 3), stimulus_rng.range(1, 3));
      lists.push_back(o.stream);
    end
    send(interleave(lists));
    wait_ingress_empty();
    if (model.detection_count == 0)
      fail("the workload gives no detection");
    wait_reports(700000);

    $display("FIGURE root_cycles %0d", max_interval(summary_cycles));
    $display("FIGURE occasion_cycles %0d", summary_cycles[$] - first_beat_cycle);
    if (summary_cycles.size() != 32)
      fail($sformatf("%0d summaries, expected 32", summary_cycles.size()));
    check_counters();
    check_idle();
  endtask

  task automatic run_port();
    beat_list lists [$];
    print_reports = 1;
    configure_cell(0, 1, random_ncs(), 64);
    configure_cell(1, 1, random_ncs(), 64);
    for (int c = 0; c < 2; c++) begin
      occasion o = make_occasion(c, 2, 2);
      lists.push_back(o.stream);
    end
    send(interleave(lists));
    wait_reports(60000);
    if (summary_cycles.size() != 2)
      fail($sformatf("%0d summaries, expected 2", summary_cycles.size()));
    check_counters();
    check_idle();
  endtask

  task automatic run_bank_share();
    int early [] = '{0, 2, 3};
    beat_list lists [$];
    beat_list tails [NUM_CELLS];
    int order [$];
    occasion o;
    occasion partner;
    beat_list head;
    beat_list tail;
    longint handover;
    longint head_span [2];
    longint tail_span [2];

    // early cells on two repetitions, their bank partners on seven
    foreach (early[k]) begin
      configure_cell(early[k], 1, random_ncs(), 64);
      configure_cell(early[k] + 4, 1, random_ncs(), 64);
    end
    foreach (early[k]) begin
      occasion first = make_occasion(early[k], 2, 2);
      occasion second = make_occasion(early[k] + 4, 7, 2);
      tails[early[k] + 4] = new();
      for (int b = 3 * 2 * N; b < second.stream.beats.size(); b++)
        tails[early[k] + 4].beats.push_back(second.stream.beats[b]);
      second.stream.beats = second.stream.beats[0:3 * 2 * N - 1];
      lists.push_back(first.stream);
      lists.push_back(second.stream);
    end
    ready_percent = 80;
    send(interleave(lists));
    wait_ingress_empty();

    // each partner finishes while its early cell is correlated on the shared bank
    foreach (model.expected[w])
      if (model.expected[w].last)
        order.push_back(model.expected[w].cell_id);
    foreach (order[k]) begin
      if (k > 0)
        wait_cell_free(order[k - 1], 20000);
      send(tails[order[k] + 4]);
    end
    wait_reports(80000);
    if (summary_cycles.size() != 6)
      fail($sformatf("%0d summaries, expected 6", summary_cycles.size()));
    check_counters();
    check_idle();

    // Cell 1's job hands over to cell 0 on bank 0 without a gap, while cell 4 sends its repetitions
    // back to back across the handover and again across the end of cell 0's job.
    configure_cell(1, 1, random_ncs(), 64);
    configure_cell(0, 1, random_ncs(), 64);
    configure_cell(4, 1, random_ncs(), 64);
    set_root(0, 29);
    set_root(4, 113);
    ready_percent = 100;
    o = make_occasion(1, 1, 2);
    send(o.stream);
    wait_ingress_empty();
    handover = last_tlast_cycle + 30 + JOB_CYCLES;
    o = make_occasion(0, 1, 2);
    send(o.stream);
    partner = make_occasion(4, 12, 2);
    head = new();
    tail = new();
    foreach (partner.stream.beats[b])
      if (b < 5 * 2 * N)
        head.beats.push_back(partner.stream.beats[b]);
      else
        tail.beats.push_back(partner.stream.beats[b]);

    while (core_cycle < handover - 600)
      @(posedge clk);
    send(head);
    head_span[0] = core_cycle;
    while (ingress_queue.size() > 0)
      @(negedge ing_clk);
    head_span[1] = core_cycle;
    while (core_cycle < handover + JOB_CYCLES - 600)
      @(posedge clk);
    send(tail);
    tail_span[0] = core_cycle;
    while (ingress_queue.size() > 0)
      @(negedge ing_clk);
    tail_span[1] = core_cycle;
    wait_ingress_empty();
    wait_reports(40000);

    // cell 0's first and last reads come 206 cycles before the summaries of cell 1 and cell 0
    $display("cell 4 sent back to back in cycles %0d to %0d and %0d to %0d, bank 0 read from %0d to %0d",
             head_span[0], head_span[1], tail_span[0], tail_span[1], job_summary_cycle[1] - 206,
             job_summary_cycle[0] - 206);
    if (job_summary_cycle[1] - 206 < head_span[0] + 100 || job_summary_cycle[1] - 206 > head_span[1] - 100
        || job_summary_cycle[0] - 206 < tail_span[0] + 100 || job_summary_cycle[0] - 206 > tail_span[1] - 100)
      fail("the updates of cell 4 do not surround the start and the end of cell 0's job");
    if (summary_cycles.size() != 9)
      fail($sformatf("%0d summaries, expected 9", summary_cycles.size()));
    check_counters();
    check_idle();
  endtask

  task automatic run_truncated();
    occasion cut_short;
    occasion whole [2];
    occasion short_occasion = new(1, 0, 120);
    occasion first = new(1, 0, 120);
    occasion second = new(5, 0, 120);
    int first_lengths [] = '{N, 1, 2, N, 1, 1, 3, N};
    int second_lengths [] = '{N, 1, 1, 2, 1, N, 5, 1, 1, 2, 1, N};
    int detections;

    // Cell 2 has one repetition per occasion, so only tlast can restart its sample count: 100 samples
    // ending with tlast, then two whole occasions, each with a preamble that a shifted count would move.
    configure_cell(2, 1, 13, 64);
    set_root(2, 71);
    cut_short = single_repetition(2, 100, 0);
    whole[0] = single_repetition(2, N, 1);
    whole[1] = single_repetition(2, N, 2);
    send(cut_short.stream);
    send(whole[0].stream);
    wait_ingress_empty();
    detections = model.detection_count;
    wait_cell_free(2, 20000);
    send(whole[1].stream);
    wait_ingress_empty();
    if (model.invalid_count != 1 || model.job_count != 3 || detections == 0 || model.detection_count == detections)
      fail("the occasions of one repetition do not give one invalid summary and two jobs with detections in the model");
    wait_reports(20000);
    check_counters();
    check_idle();

    configure_cell(1, 1, 13, 64);
    configure_cell(5, 1, 22, 64);
    foreach (first_lengths[k])
      first.lengths.push_back(first_lengths[k]);
    foreach (second_lengths[k])
      second.lengths.push_back(second_lengths[k]);
    first.add_preamble(stimulus_rng, int'(model.context_words[1][7:0]), 0, 3, 300);
    second.add_preamble(stimulus_rng, int'(model.context_words[5][7:0]), 0, 9, 300);
    first.build(stimulus_rng);
    second.build(stimulus_rng);

    // cell 1 without the correlator, straight after a short invalid occasion of its own, then cell 5 on the
    // same bank while cell 1 is correlated
    short_occasion.lengths.push_back(60);
    short_occasion.build(stimulus_rng);
    send(short_occasion.stream);
    send(first.stream);
    send(second.stream);
    wait_ingress_empty();
    if (model.invalid_count != 2 || model.job_count != 6)
      fail("the truncated run does not give one more invalid occasion and two more jobs in the model");
    wait_reports(60000);
    check_counters();
    check_idle();
  endtask

  // the first transfer of a port after a core reset, counted in core cycles from the rise of rst_n
  function automatic void check_reopen(string name, realtime handshake_time);
    real cycles = (handshake_time - rise_time) / clk_period;
    $display("%s taken %0.1f core cycles after rst_n rose", name, cycles);
    if (cycles < CORE_RELEASE_EDGES - 1 || cycles > PORTS_OPEN_EDGES + 3)
      fail($sformatf("%s taken %0.1f core cycles after rst_n rose, expected %0d to %0d", name, cycles,
                     CORE_RELEASE_EDGES, PORTS_OPEN_EDGES + 2));
  endfunction

  // AXI4-Lite transactions that meet the closing of the ports
  int offset_count [int];
  int taken_before_close = 0;
  int taken_after_open = 0;

  task automatic reset_sweep_step(int kind, int offset);
    beat_list lone = pair(5, 0, 1);
    logic [11:0] address;
    logic [31:0] data = stimulus_rng.next();
    logic [31:0] read_data;
    logic [31:0] want = '0;
    logic [31:0] drops;
    logic [3:0] strobe = 4'hf;
    logic [1:0] response;
    bit abandoned;
    longint start_cycle;
    realtime handshake_time;
    int handshake_offset;
    bit before_close;
    string name;

    // six invalid summaries on the stream, one of them after a dropped beat
    for (int c = 0; c < 5; c++)
      send(pair(c, 0, 1));
    lone.beats.delete(0);
    send(lone);
    wait_ingress_empty();
    start_cycle = core_cycle;
    while (queue_history.size() < 4 && core_cycle - start_cycle < 2000)
      @(posedge clk);
    if (queue_history.size() < 4) begin
      fail($sformatf("%0d report words 2000 cycles after six invalid occasions", queue_history.size()));
      return;
    end
    drops = model.drop_count;

    case (kind)
      0: begin
        name = "CONFIG write";
        address = CONFIG + 12'(8 * stimulus_rng.range(8, 63) + 4 * stimulus_rng.range(0, 1));
        strobe = 4'(stimulus_rng.range(1, 15));
      end
      1: begin
        name = "CONFIG read";
        address = CONFIG + 12'(8 * stimulus_rng.range(0, 63) + 4 * stimulus_rng.range(0, 1));
        want = model.read_config(address);
      end
      2: begin
        name = "DROP_COUNT read";
        address = DROP_COUNT;
      end
      default: begin
        int k = queue_history.size() - 1 - stimulus_rng.range(0, 2);
        name = "QUEUE read";
        address = QUEUE + 12'(4 * (k % 256));
        want = queue_history[k];
      end
    endcase

    // rst_n falls just after the fourth AXI4-Lite edge, the transaction is presented offset + 2 cycles
    // after the first, and its response is left waiting until the core is out of reset
    axil_skew = 0;
    hold_responses = 1;
    @(negedge axil_clk_out);
    fork
      begin
        repeat (4)
          @(posedge axil_clk_out);
        #1;
        rst_n = 0;
        repeat (1 + (offset + 2) % 3)
          @(posedge axil_clk_out);
        #3.1;
        rst_n = 1;
        do
          @(posedge clk);
        while (!core_may_run());
        wait_cycles(1 + (offset + 2) % 5);
        hold_responses = 0;
      end
      begin
        repeat (offset + 2)
          @(negedge axil_clk_out);
        if (kind == 0)
          axil_write(address, data, strobe, response, abandoned);
        else
          axil_read(address, read_data, response, abandoned);
      end
    join
    axil_skew = 1;

    handshake_time = last_accept_time + clk_period;
    handshake_offset = int'($ceil((handshake_time - fall_time) / (2.0 * clk_period)));
    offset_count[handshake_offset]++;
    before_close = handshake_time < fall_time + (AXIL_CLOSE_EDGES + 1) * 2.0 * clk_period;
    if (before_close) begin
      taken_before_close++;
    end else begin
      taken_after_open++;
      check_reopen(name, handshake_time);
    end

    if (abandoned) begin
      fail($sformatf("%s of %03x got no response across the core reset", name, address));
    end else if (response !== OKAY) begin
      fail($sformatf("%s of %03x taken %0d cycles after rst_n fell answers %02b", name, address, handshake_offset,
                     response));
    end else if (kind == 0) begin
      model.write_config(address, data, strobe);
      check_register(address, model.read_config(address), "CONFIG after a write met by a core reset");
    end else begin
      if (kind == 2)
        want = before_close ? drops : 0;
      if (read_data !== want)
        fail($sformatf("%s of %03x taken %0d cycles after rst_n fell returns %08x, expected %08x", name, address,
                       handshake_offset, read_data, want));
    end
    wait_ports_open();
  endtask

  // A summary is half sent and tready is low when rst_n pulses, for less than a cycle, for ten cycles and
  // for longer than the core reset's delay. The receiver is reset by the same pulse and is ready from its
  // release, so it must see no word from before the reset and then whole reports only.
  task automatic stream_pulses();
    int widths [] = '{0, 10, 60};
    foreach (widths[k]) begin
      for (int c = 0; c < 6; c++)
        send(pair(c, 0, 1));
      wait_ingress_empty();
      hold_ready = 1;
      pass_words = 1;
      while (pass_words > 0)
        @(posedge clk);
      wait_cycles(20);
      if (m_axis_rep_tvalid !== 1 || model.expected.size() != 11)
        fail($sformatf("no second summary word waits before the %0d-cycle rst_n pulse", widths[k]));

      @(posedge clk);
      #2;
      rst_n = 0;
      if (widths[k] == 0)
        #3;
      else
        wait_cycles(widths[k]);
      #1.3;
      rst_n = 1;
      hold_ready = 0;
      ready_percent = 100;
      wait_ports_open();
      if (words_after_fall != 0)
        fail($sformatf("%0d report words left after a %0d-cycle rst_n pulse", words_after_fall, widths[k]));

      send(pair(6, 0, 1));
      send(pair(7, 0, 1));
      wait_reports(2000);
      check_counters();
    end
  endtask

  // Cell 4 sends back to back while cell 0 is correlated on the same bank, so that the ingress FIFO is full
  // when rst_n falls. The beats in it are lost without a count, and the occasions after the reset are
  // judged without them.
  task automatic fifo_across_reset();
    occasion o;
    int stalls = 0;
    configure_cell(0, 1, random_ncs(), 64);
    configure_cell(4, 1, random_ncs(), 64);
    o = make_occasion(0, 1, 1);
    send(o.stream);
    wait_ingress_empty();
    wait_cycles(300);
    o = make_occasion(4, 4, 2);
    send(o.stream);
    while (stalls < 12) begin
      @(negedge ing_clk);
      #1;
      if (s_axis_ing_tvalid && !s_axis_ing_tready)
        stalls++;
    end
    while (s_axis_ing_tready)
      @(negedge ing_clk);
    #1;
    rst_n = 0;
    ingress_enable = 0;
    while (ingress_queue.size() > int'(s_axis_ing_tvalid))
      void'(ingress_queue.pop_back());
    wait_cycles(CORE_RESET_EDGES);
    #1.3;
    rst_n = 1;
    wait_ports_open();
    ingress_enable = 1;

    // a leftover beat of cell 4 and its next occasion end invalid, and the one after is clean
    send(pair(4, 0, 1));
    o = make_occasion(4, 2, 2);
    send(o.stream);
    wait_ingress_empty();
    if (model.invalid_count != 1 || model.job_count != 2 || model.expected[$ - 1].data[24] !== 0)
      fail("the occasions of cell 4 after the reset are not one invalid and one valid in the model");
    wait_reports(20000);
    check_counters();
  endtask

  task automatic run_core_reset();
    beat_list lists [$];
    beat_list lone;
    occasion o;
    int edges;
    int accepted;
    int resets;
    int cells [] = '{3, 6, 7};

    // cell 2 leaves 140 words in the held queue while cell 3 is correlated
    configure_cell(2, 1, 2, 0);
    foreach (cells[k])
      configure_cell(cells[k], 1, random_ncs(), 64);
    hold_ready = 1;
    traffic_run = 1;
    fork
      config_traffic();
    join_none
    send(make_occasion(2, 2, 1).stream);
    send(make_occasion(3, 2, 1).stream);
    wait_ingress_empty();
    wait_cycles(JOB_CYCLES + 1000);

    // rst_n falls while cells 6 and 7 are in mid-occasion, and the stream is released with it
    lists.push_back(make_occasion(6, 3, 1).stream);
    lists.push_back(make_occasion(7, 3, 1).stream);
    send(cut(interleave(lists), 9 * N));
    while (ingress_queue.size() > 4 * N)
      @(negedge ing_clk);
    stop_traffic();
    @(posedge clk);
    #1;
    rst_n = 0;
    hold_ready = 0;
    ready_percent = 100;
    edges = axil_edges;

    // a read and two pairs wait at the closed ports
    do
      @(posedge clk);
    while (!ingress_closed() || !axil_closed());
    send(pair(6, 0, 1));
    send(pair(7, 0, 1));
    fork
      check_register(CONFIG + 12'h010, model.read_config(CONFIG + 12'h010), "CONFIG read across the core reset");
    join_none

    // the stream closed with rst_n, although the receiver is ready
    while (fall_edges < CORE_RESET_EDGES + 1)
      @(posedge clk);
    $display("%0d report words left after rst_n fell", words_after_fall);
    if (words_after_fall != 0)
      fail($sformatf("%0d report words left between the fall of rst_n and the core reset", words_after_fall));
    wait_cycles(4);
    if (axil_edges - edges < 18)
      fail($sformatf("axil_clk_out gave %0d edges in %0d core cycles of reset", axil_edges - edges, fall_edges));
    @(posedge clk);
    #1;
    rst_n = 1;

    // first transfers after the release
    accepted = beats_accepted;
    while (beats_accepted == accepted)
      @(negedge ing_clk);
    check_reopen("first ingress beat", last_beat_time + ing_period / 2.0);
    while (last_accept_time < rise_time)
      @(negedge axil_clk_out);
    check_reopen("first AXI4-Lite read", last_accept_time + clk_period);
    wait_cycles(40);
    traffic_run = 1;
    fork
      config_traffic();
    join_none

    // invalid summaries for cells 6 and 7, then a clean occasion
    wait_ingress_empty();
    if (model.invalid_count != 2 || model.job_count != 2)
      fail("the core reset does not end two occasions invalid in the model");
    wait_reports(20000);
    o = make_occasion(6, 2, 2);
    send(o.stream);
    wait_reports(40000);
    stop_traffic();
    $display("%0d configuration accesses beside the streams", traffic_count);

    // every kind of access, presented from two cycles before the fall of rst_n to eight after
    ready_percent = 30;
    for (int offset = -2; offset <= 8; offset++)
      for (int kind = 0; kind < 4; kind++)
        reset_sweep_step(kind, offset);
    ready_percent = 100;
    foreach (offset_count[k])
      $display("%0d transactions taken %0d AXI4-Lite cycles after rst_n fell", offset_count[k], k);
    $display("%0d taken before the ports closed, %0d after they opened, %0d responses waiting at the core reset",
             taken_before_close, taken_after_open, responses_across_reset);
    if (taken_before_close < 8 || taken_after_open < 8 || responses_across_reset < 8)
      fail("the sweep does not meet the closing of the ports from both sides");

    // a pulse shorter than a core cycle still resets the core
    lone = pair(1, 0, 1);
    lone.beats.delete(0);
    send(pair(2, 0, 1));
    send(lone);
    wait_reports(2000);
    check_counters();
    resets = core_resets;
    @(posedge clk);
    #2;
    rst_n = 0;
    #3;
    rst_n = 1;
    wait_ports_open();
    if (core_resets != resets + 1)
      fail("the bench did not follow the short pulse");
    check_register(JOB_COUNT, 0, "JOB_COUNT after a short rst_n pulse");

    stream_pulses();
    fifo_across_reset();
    read_back_config();
    check_counters();
    check_idle();
  endtask

  task automatic run_ing_reset();
    beat_list lists [$];
    occasion o;
    int accepted;
    int cells [] = '{0, 1, 4, 5};
    foreach (cells[k])
      configure_cell(cells[k], 1, random_ncs(), 64);
    ready_percent = 70;
    traffic_run = 1;
    fork
      config_traffic();
    join_none

    // cell 4 correlating while cells 0, 1 and 5 are cut off
    o = make_occasion(4, 1, 2);
    send(o.stream);
    wait_ingress_empty();
    lists.push_back(make_occasion(0, 2, 1).stream);
    lists.push_back(make_occasion(1, 2, 1).stream);
    lists.push_back(make_occasion(5, 2, 1).stream);
    send(cut(interleave(lists), 8 * N));
    while (ingress_queue.size() > 0)
      @(negedge ing_clk);
    pause_ingress();

    @(posedge ing_clk);
    #1;
    ing_rst_n = 0;
    model.ingress_reset();
    ingress_queue.delete();
    send(pair(0, 0, 1));
    send(pair(1, 0, 1));
    send(pair(5, 0, 1));
    ingress_enable = 1;
    repeat (30)
      @(posedge ing_clk);
    #1;
    accepted = beats_accepted;
    ing_rst_n = 1;

    // the beat waiting at the port is taken on the third ing_clk edge after the release
    while (beats_accepted == accepted)
      @(posedge ing_clk);
    $display("first ingress beat taken on ing_clk edge %0d after the ingress reset", last_beat_edges);
    if (last_beat_edges != 3)
      fail($sformatf("first ingress beat taken on ing_clk edge %0d after the ingress reset, expected 3",
                     last_beat_edges));
    wait_ingress_empty();
    if (model.invalid_count != 3)
      fail("the ingress reset does not end three occasions invalid in the model");

    wait_reports(30000);
    o = make_occasion(0, 2, 2);
    send(o.stream);
    wait_reports(40000);
    stop_traffic();
    read_back_config();
    check_counters();
    check_idle();
  endtask

  task automatic run_axil_reset();
    occasion o;
    int edges;
    logic [31:0] data;
    configure_cell(7, 1, random_ncs(), 64);
    ready_percent = 70;
    ingress_gap_percent = 30;
    o = make_occasion(7, 3, 2);
    send(o.stream);
    traffic_run = 1;
    fork
      config_traffic();
    join_none

    // reset while a transaction is in flight
    wait_cycles(stimulus_rng.range(300, 600));
    wait (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid || write_outstanding || read_outstanding);
    @(posedge axil_clk_out);
    #1;
    s_axil_aresetn = 0;
    traffic_run = 0;
    edges = axil_edges;
    repeat (12)
      @(posedge clk);
    if (axil_edges - edges < 5)
      fail("axil_clk_out stopped in AXI4-Lite reset");
    while (traffic_active)
      @(posedge clk);
    @(posedge axil_clk_out);
    #1;
    s_axil_aresetn = 1;

    // a write presented in the first cycle after the release, taken on the sixth edge
    axil_skew = 0;
    write_register(CONFIG + 12'h48, 32'hA5C3_0F96);
    axil_skew = 1;
    $display("first AXI4-Lite write taken on axil_clk_out edge %0d after the AXI4-Lite reset", last_accept_edges);
    if (last_accept_edges != 6)
      fail($sformatf("first AXI4-Lite write taken on axil_clk_out edge %0d after the AXI4-Lite reset, expected 6",
                     last_accept_edges));
    read_back_config();
    wait_reports(60000);
    check_counters();
    check_idle();
    if (summary_cycles.size() != 1)
      fail($sformatf("%0d summaries, expected 1", summary_cycles.size()));
    queue_read_across_reset();
  endtask

  // s_axil_aresetn pulses while a QUEUE read waits behind the stream, which sends a job of 140 words back to
  // back. A CONFIG write presented as the reset is released is taken in the first cycle that the bus opens,
  // and must be written.
  // the queue level in STATUS, polled while tready is held low
  task automatic wait_words_queued(int words, string when);
    logic [31:0] status;
    longint start = core_cycle;
    do begin
      wait_cycles(200);
      read_register(STATUS, status);
    end while (status[24:16] < words && core_cycle - start < JOB_CYCLES + 2000);
    check_status_bits(status, when);
    if (status[24:16] != words)
      fail($sformatf("STATUS %08x %s, expected %0d words queued", status, when, words));
  endtask

  task automatic queue_read_across_reset();
    occasion o;
    logic [11:0] address = CONFIG + 12'(8 * stimulus_rng.range(8, 63) + 4 * stimulus_rng.range(0, 1));
    logic [31:0] data;
    logic [1:0] response;
    bit abandoned;
    configure_cell(0, 1, 2, 0);
    hold_ready = 1;
    o = make_occasion(0, 1, 1);
    send(o.stream);
    wait_ingress_empty();
    wait_words_queued(140, "after the job");

    hold_ready = 0;
    ready_percent = 100;
    axil_skew = 0;
    fork
      axil_read(QUEUE + 12'h3FC, data, response, abandoned);
      begin
        while (!read_outstanding)
          @(posedge axil_clk_out);
        repeat (3)
          @(posedge axil_clk_out);
        #1;
        if (s_axil_rvalid || model.expected.size() < 60)
          fail("the AXI4-Lite reset does not meet a QUEUE read waiting behind the stream");
        s_axil_aresetn = 0;
        repeat (3)
          @(posedge axil_clk_out);
        #1;
        s_axil_aresetn = 1;
        write_register(address, stimulus_rng.next());
      end
    join
    axil_skew = 1;
    if (!abandoned)
      fail("the QUEUE read was answered across the AXI4-Lite reset");
    check_register(address, model.read_config(address), "CONFIG written after an AXI4-Lite reset during a QUEUE read");
    wait_reports(20000);
    check_counters();
    check_idle();
  endtask

  task automatic run_backpressure();
    occasion o;
    longint start;
    logic [31:0] status;
    logic [31:0] waits;
    logic [31:0] final_waits;

    // With 69 zones and no threshold every job writes 140 words. Cell 0 runs one job and cell 3 four,
    // 700 words in all against a queue of 256.
    configure_cell(0, 1, 2, 0);
    configure_cell(3, 4, 2, 0);
    hold_ready = 1;
    o = make_occasion(0, 1, 1);
    send(o.stream);
    o = make_occasion(3, 2, 2);
    send(o.stream);
    wait_ingress_empty();
    wait_words_queued(140, "after the first job");

    // 30 words leave, so that 146 are free when cell 3's first job hands over to its second
    pass_words = 30;
    while (pass_words > 0)
      @(posedge clk);
    start = core_cycle;
    do begin
      wait_cycles(200);
      read_register(STATUS, status);
    end while (status[24:16] < 250 && core_cycle - start < JOB_CYCLES + 2000);
    read_register(WAIT_COUNT, waits);
    $display("after the second job: STATUS %08x, WAIT_COUNT %0d", status, waits);
    check_status_bits(status, "after the second job");
    if (status[24:16] != 250 || waits != 0)
      fail($sformatf("STATUS %08x and WAIT_COUNT %0d after the second job, expected 250 words and no wait", status,
                     waits));

    // the third job's search finds 6 free words and waits, and the fourth job waits for room
    wait_cycles(JOB_CYCLES + 1000);
    read_register(STATUS, status);
    read_register(WAIT_COUNT, waits);
    $display("while held: STATUS %08x, WAIT_COUNT %0d", status, waits);
    check_status_bits(status, "while held");
    if (status[0] !== 1 || status[24:16] < 250)
      fail($sformatf("STATUS %08x while held, expected busy and a full queue", status));
    if (waits == 0)
      fail("WAIT_COUNT is zero while a job waits for queue room");

    // sixteen invalid entries fill the job queue behind the waiting job
    for (int k = 0; k < 16; k++)
      send(pair(1, 0, 1));
    wait_ingress_empty();
    wait_cycles(50);
    read_register(STATUS, status);
    check_status_bits(status, "after sixteen invalid occasions");
    if (status[12:8] !== 16)
      fail($sformatf("STATUS %08x after sixteen invalid occasions, expected a full job queue", status));

    // A valid end of cell 7 is lost. Its FIFO backlog brings the pair behind its tlast in the next
    // two cycles, where the ingress unit's own lock must take both beats as overruns.
    model.job_queue_full = 1;
    model.lost_lock_beats = 2;
    o = make_occasion(7, 2, 1);
    send(o.stream);
    send(pair(7, 0, 0));
    wait_ingress_empty();
    model.job_queue_full = 0;
    if (model.lost_count != 1 || model.overrun_count != 2)
      fail("the full job queue does not give one lost occasion and two overruns in the model");

    hold_ready = 0;
    ready_percent = 60;
    wait_reports(40000);
    read_register(WAIT_COUNT, final_waits);
    $display("WAIT_COUNT %0d after release", final_waits);
    if (final_waits < waits)
      fail("WAIT_COUNT went down");

    // the overruns spoil the next occasion of cell 7, which takes the following occasion number
    o = make_occasion(7, 1, 1);
    send(o.stream);
    wait_reports(5000);
    if (summary_cycles.size() != 22)
      fail($sformatf("%0d summaries, expected 22", summary_cycles.size()));
    check_counters(0);
    check_idle();
  endtask

  task automatic run_errors();
    beat_list lists [$];
    occasion o;
    occasion missing;
    occasion high;
    occasion extra;
    occasion long_repetition;
    occasion gap;
    beat_list overrun = new();
    int cells [] = '{1, 2, 3, 5};
    longint tlast_cycle;
    longint summary_delay;
    longint summary_due;
    longint burst_cycles [$];
    foreach (cells[k])
      configure_cell(cells[k], 1, random_ncs(), 64);
    ready_percent = 80;

    // an idle block and one occasion of cell 6 without its repetition-0 sample 40
    check_register(STATUS, model.status(0, 0, 0), "STATUS before an invalid occasion on an idle block");
    gap = new(6, 1, 100);
    gap.build(stimulus_rng);
    gap.stream.beats.delete(80);
    gap.stream.beats.delete(80);
    send(gap.stream);
    wait_ingress_empty();
    if (model.invalid_count != 1 || model.drop_count != 0)
      fail("a missing sample does not give one invalid occasion without drops in the model");
    wait_reports(2000);
    check_register(STATUS, model.status(0, 0, 0), "STATUS after an invalid occasion on an idle block");

    // cell 1 correlating, with two pairs straight after its tlast
    o = make_occasion(1, 2, 1);
    send(o.stream);
    send(pair(1, 1, 0));
    send(pair(1, 1, 0));
    wait_ingress_empty();
    tlast_cycle = last_tlast_cycle;
    wait_cycles(300);

    // Overrun on cell 1, and three broken occasions. The repetition-12 beats of cell 3 sit between
    // the antennas of samples in repetition 1, whose pairing must go on behind them.
    for (int k = 0; k < 4; k++) begin
      beat_list two = pair(1, 1, 0);
      overrun.beats.push_back(two.beats[0]);
      overrun.beats.push_back(two.beats[1]);
    end
    lists.push_back(overrun);
    missing = new(2, 2, 100);
    missing.build(stimulus_rng);
    missing.stream.beats.delete(2 * N - 1);
    lists.push_back(missing.stream);
    high = new(3, 2, 100);
    extra = new(3, 1, 100);
    extra.first_repetition = 12;
    extra.lengths[0] = 5;
    high.build(stimulus_rng);
    extra.build(stimulus_rng);
    extra.stream.beats[$].last = 0;
    for (int k = 0; k < 10; k++)
      high.stream.beats.insert(2 * N + 21 * k + 7, extra.stream.beats[k]);
    lists.push_back(high.stream);
    long_repetition = new(5, 2, 100);
    long_repetition.lengths[0] = N + 2;
    long_repetition.build(stimulus_rng);
    lists.push_back(long_repetition.stream);
    send(interleave(lists));
    wait_ingress_empty();
    if (model.overrun_count != 12 || model.drop_count != 15 || model.invalid_count != 4)
      fail("error stimulus did not give 12 overruns, 15 drops and 4 invalid occasions in the model");

    // after the overrun cell 1 gives one invalid occasion, then cell 2 recovers
    wait_cell_free(1, 20000);
    summary_delay = job_summary_cycle[1] - tlast_cycle;
    o = make_occasion(1, 2, 1);
    send(o.stream);
    o = make_occasion(2, 1, 2);
    send(o.stream);
    wait_ingress_empty();
    if (model.invalid_count != 5 || model.job_count != 7)
      fail("the error run does not give five invalid summaries and seven in all in the model");

    // Invalid occasions of cell 5 reach the core from 60 cycles before the summary of cell 2 to 60 after,
    // so that one of them arrives as the busy flag falls. The summary is due as long after cell 2's tlast
    // as cell 1's came after its own, both jobs having started on an idle block.
    summary_due = last_tlast_cycle + summary_delay;
    while (core_cycle < summary_due - 64)
      @(posedge clk);
    for (int k = 0; k < 12; k++) begin
      send(pair(5, 0, 1));
      wait_cycles(10);
      burst_cycles.push_back(last_tlast_cycle);
    end
    wait_ingress_empty();
    wait_reports(2000);
    $display("cell 2's summary due in cycle %0d, received in cycle %0d, invalid occasions ended from %0d to %0d",
             summary_due, job_summary_cycle[2], burst_cycles[0], burst_cycles[$]);
    if (job_summary_cycle[2] < burst_cycles[0] || job_summary_cycle[2] > burst_cycles[$])
      fail("the invalid occasions do not surround the last summary");
    if (model.invalid_count != 17)
      fail("the invalid occasions after the last summary are not twelve in the model");
    check_counters();
    check_idle();
  endtask

  task automatic run_overrun();
    occasion o;
    logic [31:0] count;
    int overruns;
    int fewest = 0;
    int most = 0;
    longint free_cycle;
    configure_cell(0, 4, random_ncs(), 64);
    set_root(0, 47);

    // occasion 1 sent whole while occasion 0's four jobs are queued or running, its tlast among the overruns
    o = make_occasion(0, 2, 2);
    send(o.stream);
    o = make_occasion(0, 2, 1);
    send(o.stream);
    wait_ingress_empty();
    if (model.overrun_count != 4 * N || model.job_count != 5 || model.expected[$ - 1].data[24] !== 1
        || model.expected[$ - 1].data[15:8] !== 1)
      fail("an occasion sent whole during the jobs does not end invalid with occasion number 1 in the model");
    wait_cell_free(0, 4 * JOB_CYCLES + 2000);
    wait_reports(2000);
    check_counters();

    // occasion 2 once the cell is free
    o = make_occasion(0, 2, 2);
    send(o.stream);
    wait_ingress_empty();
    while (summary_cycles.size() < 8)
      @(posedge clk);

    // Occasion 3 starts 280 cycles before occasion 2's last job frees the cell. Its beats go to the model
    // once OVERRUN_COUNT has told where the cell freed, and that point must lie where the summary puts it.
    free_cycle = summary_cycles[7] + JOB_CYCLES - 207;
    o = make_occasion(0, 2, 1);
    defer_cell = 0;
    while (core_cycle < free_cycle - 280)
      @(posedge clk);
    send(o.stream);
    wait_cell_free(0, 2 * JOB_CYCLES);
    hold_ready = 1;
    free_cycle = job_summary_cycle[0] - 207;
    wait_ingress_empty();
    wait_cycles(50);
    defer_cell = -1;
    read_register(OVERRUN_COUNT, count);
    overruns = int'(count) - int'(model.overrun_count);
    foreach (deferred_cycles[k]) begin
      if (deferred_cycles[k] < free_cycle - 30)
        fewest++;
      if (deferred_cycles[k] < free_cycle + 10)
        most++;
    end
    $display("occasion 3: %0d of %0d beats overrun, %0d to %0d expected from the summary", overruns, deferred.size(),
             fewest, most);
    if (overruns < fewest || overruns > most || overruns == 0 || overruns == deferred.size())
      fail($sformatf("%0d beats of occasion 3 overrun, expected %0d to %0d", overruns, fewest, most));
    model.cell_busy[0] = 1;
    foreach (deferred[k]) begin
      if (k == overruns)
        model.cell_busy[0] = 0;
      model.beat(deferred[k].data, deferred[k].user, deferred[k].last);
    end
    model.cell_busy[0] = 0;
    deferred.delete();
    deferred_cycles.delete();
    hold_ready = 0;
    if (model.invalid_count != 2 || model.expected.size() != 2 || model.expected[0].data[24] !== 1)
      fail("occasion 3 does not end invalid at its own tlast in the model");
    wait_reports(2000);

    // occasion 4 is judged on its own
    configure_cell(0, 1, random_ncs(), 64);
    set_root(0, 47);
    o = make_occasion(0, 1, 2);
    send(o.stream);
    wait_reports(20000);
    if (summary_cycles.size() != 11)
      fail($sformatf("%0d summaries, expected 11", summary_cycles.size()));
    check_counters();
    check_idle();
  endtask

  // One occasion of cell 5 with four jobs, whose context loads are met by CONFIG bursts. The bursts
  // never write the word of cell 5, so the word of every job is known. A read and a write take 16
  // AXI4-Lite cycles together, and each burst before a following job starts one cycle later than the
  // one before, so that over four occasions the bursts meet those loads in twelve of the sixteen phases.
  task automatic meet_context_loads(int round);
    occasion o;
    beat_list tail = new();
    logic [31:0] roots;
    longint tlast_cycle;
    longint handover;

    configure_cell(5, 4, random_ncs(), 64);
    o = make_occasion(5, 1, 3);
    tail.beats.push_back(o.stream.beats.pop_back());
    send(o.stream);
    wait_ingress_empty();

    // zones and threshold, answered before tlast, reach every job
    write_register(CONFIG + 12'h02C, {16'h0, 8'(stimulus_rng.range(40, 120)), 8'(random_ncs())}, 4'b0011);

    // first load from idle
    send(tail);
    wait_cycles(8 * round);
    config_burst(5, core_cycle + 200);
    tlast_cycle = last_tlast_cycle;

    // the roots rotate by one slot in mid-job, and the next load takes them
    for (int job = 0; job < 3; job++) begin
      while (core_cycle < tlast_cycle + job * JOB_CYCLES + JOB_CYCLES / 2)
        @(posedge clk);
      roots = model.read_config(CONFIG + 12'h028);
      write_register(CONFIG + 12'h028, {roots[23:0], roots[31:24]});
      model.reload(5, job + 1);

      handover = tlast_cycle + (job + 1) * JOB_CYCLES;
      while (core_cycle < handover - 370 + 2 * (3 * round + job))
        @(posedge clk);
      config_burst(5, handover + 80);
    end
    wait_reports(JOB_CYCLES + 2000);
  endtask

  task automatic run_registers();
    beat_list lists [$];
    occasion o;
    logic [31:0] data;
    logic [11:0] unmapped [] = '{12'h020, 12'h024, 12'h3FC, 12'h600, 12'h7FC, 12'hC00, 12'hFFC};
    logic [11:0] read_only [] = '{ID, STATUS, OVERRUN_COUNT, DROP_COUNT, INVALID_COUNT, WAIT_COUNT, JOB_COUNT, LOST_COUNT,
                                  QUEUE, QUEUE + 12'h3FC};
    int queue_reads = 0;
    int late_reads;
    int late_writes;

    // identification, status and counters after reset
    check_register(ID, ID_VALUE, "ID");
    check_register(12'h003, ID_VALUE, "ID at an unaligned address");
    check_register(STATUS, model.status(0, 0, 0), "STATUS");
    check_counters();

    // SLVERR cases
    foreach (unmapped[k]) begin
      read_register(unmapped[k], data, SLVERR);
      write_register(unmapped[k], 32'hFFFF_FFFF, 4'hf, SLVERR);
    end
    foreach (read_only[k])
      write_register(read_only[k], 32'h1234_5678, 4'hf, SLVERR);
    check_register(ID, ID_VALUE, "ID after a write");
    check_counters();

    // every configuration word, whole and by byte
    for (int word = 0; word < 64; word++)
      for (int half = 0; half < 2; half++)
        write_register(CONFIG + 12'(8 * word + 4 * half), stimulus_rng.next());
    read_back_config();
    for (int word = 0; word < 64; word++)
      for (int half = 0; half < 2; half++)
        write_register(CONFIG + 12'(8 * word + 4 * half), stimulus_rng.next(), 4'(stimulus_rng.range(0, 15)));
    read_back_config();

    // a read and a write together
    fork
      write_register(CONFIG + 12'h1F8, 32'h0BAD_F00D, 4'b0110);
      check_register(ID, ID_VALUE, "ID beside a write");
    join
    check_register(CONFIG + 12'h1F8, model.read_config(CONFIG + 12'h1F8), "CONFIG beside a read");

    // QUEUE window read while the stream sends one full job and an invalid summary
    configure_cell(0, 1, 2, 0);
    configure_cell(6, 1, 139, 64);
    ready_percent = 8;
    o = make_occasion(0, 1, 1);
    lists.push_back(o.stream);
    o = new(6, 1, 100);
    o.lengths[0] = 100;
    o.build(stimulus_rng);
    lists.push_back(o.stream);
    send(interleave(lists));
    wait_ingress_empty();
    wait_cycles(200);
    read_register(STATUS, data);
    check_status_bits(data, "during a job");
    if (data[0] !== 1)
      fail($sformatf("STATUS %08x during a job, expected busy", data));
    while (model.expected.size() > 0) begin
      if (queue_history.size() > 0) begin
        int k = stimulus_rng.range(0, queue_history.size() - 1);
        check_register(QUEUE + 12'(4 * k), queue_history[k], $sformatf("QUEUE word %0d", k));
        queue_reads++;
      end
      wait_cycles(20);
    end
    wait_reports(1000);
    foreach (queue_history[k])
      check_register(QUEUE + 12'(4 * k), queue_history[k], $sformatf("QUEUE word %0d", k));
    $display("%0d QUEUE reads while the stream ran, %0d words", queue_reads, queue_history.size());

    // a context write during the first of two jobs reaches the second
    configure_cell(2, 2, 13, 64);
    o = make_occasion(2, 1, 2);
    send(o.stream);
    wait_ingress_empty();
    wait_cycles(JOB_CYCLES / 2);
    configure_cell(2, 2, 22, 48);
    model.reload(2, 1);
    wait_reports(40000);
    check_counters();
    check_idle();

    // CONFIG traffic across the context loads of four occasions
    ready_percent = 100;
    for (int round = 0; round < 4; round++)
      meet_context_loads(round);
    late_reads = late_accesses(burst_edges[0]);
    late_writes = late_accesses(burst_edges[1]);
    $display("%0d CONFIG accesses across 16 context loads, %0d reads and %0d writes answered late", burst_count,
             late_reads, late_writes);
    // A write that waits for a load is answered one AXI4-Lite cycle late, while a read that waits can
    // still be answered on time, so one late access of either kind is asked for.
    if (late_reads + late_writes == 0)
      fail("no CONFIG access of the bursts waited for a context load");
    read_back_config();
    check_counters();
    check_idle();

    // a write presented just after rst_n falls is still taken, answered OKAY and done
    write_register(CONFIG + 12'h1F0, 32'h5A5A_0FF0);
    @(posedge axil_clk_out);
    #1;
    rst_n = 0;
    axil_skew = 0;
    write_register(CONFIG + 12'h1F0, 32'hA5A5_F00F);
    axil_skew = 1;
    if (last_accept_time > fall_time + AXIL_CLOSE_EDGES * 2.0 * clk_period)
      fail("a write presented as rst_n fell was not taken before the ports closed");
    wait_cycles(CORE_RESET_EDGES);
    @(posedge clk);
    #1;
    rst_n = 1;
    wait_ports_open();
    check_register(CONFIG + 12'h1F0, 32'hA5A5_F00F, "CONFIG after a write taken as rst_n fell");
    check_counters();
    check_idle();
  endtask

  // Saturating counters and SATURATED. Each counter is placed a few counts below 0xFFFF_FFFF by a force
  // on its register output across one clk edge without an event, so that the register takes the value
  // through its own hold path. Every later count comes from beats at the ports. The force reaches inside
  // the design, so the case is compiled only with COUNTER_DEPOSIT and the deposit tasks of tests/cases.
`ifdef COUNTER_DEPOSIT
  localparam logic [31:0] COUNT_TOP = 32'hFFFF_FFFF;
  localparam logic [11:0] COUNTER_ADDRESS [6] = '{OVERRUN_COUNT, DROP_COUNT, INVALID_COUNT, WAIT_COUNT, JOB_COUNT,
                                                  LOST_COUNT};
  localparam string COUNTER_NAME [6] = '{"OVERRUN_COUNT", "DROP_COUNT", "INVALID_COUNT", "WAIT_COUNT", "JOB_COUNT",
                                         "LOST_COUNT"};

  logic [31:0] deposit_value;

`ifdef GATE_NETLIST
  `include "counter_deposit_netlist.svh"
`else
  `include "counter_deposit_rtl.svh"
`endif

  // The register takes the forced value through its own hold path at the clk edge in between. Where an
  // event comes at that edge, the RTL's register keeps the forced value and the netlist's takes one more.
  task automatic place_counter(int counter, logic [31:0] value);
    @(negedge clk);
    deposit_value = value;
    force_counter(counter);
    @(negedge clk);
    release_counter(counter);
  endtask

  task automatic deposit_counter(int counter, logic [31:0] value);
    place_counter(counter, value);
    check_register(COUNTER_ADDRESS[counter], value, $sformatf("%s after the deposit", COUNTER_NAME[counter]));
  endtask

  // the model's copy of a deposit
  function automatic void model_deposit(int counter, logic [31:0] value);
    case (counter)
      0: model.overrun_count = value;
      1: model.drop_count = value;
      2: model.invalid_count = value;
      3: model.wait_count = value;
      4: model.set_job_count(value);
      default: model.lost_count = value;
    endcase
  endfunction

  function automatic int unsigned model_count(int counter);
    case (counter)
      0: return model.overrun_count;
      1: return model.drop_count;
      2: return model.invalid_count;
      3: return model.wait_count;
      4: return model.job_count;
      default: return model.lost_count;
    endcase
  endfunction

  task automatic check_top(int counter, int unsigned model_count, string when);
    check_register(COUNTER_ADDRESS[counter], COUNT_TOP, $sformatf("%s %s", COUNTER_NAME[counter], when));
    if (counter != 3 && model_count != COUNT_TOP)
      fail($sformatf("the model gives %s %08x %s", COUNTER_NAME[counter], model_count, when));
  endtask

  // The model counts a summary when its occasion ends, and the block when the summary is written, so
  // the caller gives the summaries still unwritten. While a job waits, WAIT_COUNT grows in every cycle
  // and is only held between 0 and the top.
  task automatic check_all_counters(string when, bit waiting = 0, int unwritten_invalid = 0, int unwritten_jobs = 0);
    logic [31:0] count;
    logic [31:0] want;
    for (int k = 0; k < 6; k++) begin
      read_register(COUNTER_ADDRESS[k], count);
      want = model_count(k) - (k == 2 ? unwritten_invalid : k == 4 ? unwritten_jobs : 0);
      if (k == 3 && waiting) begin
        if (count == 0 || count == COUNT_TOP)
          fail($sformatf("WAIT_COUNT reads %08x %s, expected a count below the top", count, when));
      end else if (count !== want) begin
        fail($sformatf("%s reads %08x %s, expected %08x", COUNTER_NAME[k], count, when, want));
      end
    end
  endtask

  task automatic check_saturated(bit want, string when);
    logic [31:0] status;
    if (model.saturated() != want)
      fail($sformatf("the model gives SATURATED %0b %s", model.saturated(), when));
    read_register(STATUS, status);
    check_status_bits(status, when);
  endtask

  // beats of cell 4 with repetition 12, each dropped
  task automatic send_drops(int beats);
    beat_list stream = new();
    beat_t b;
    for (int k = 0; k < beats; k++) begin
      b.data = stimulus_rng.next() & 32'h07ff_07ff;
      b.user = {4'd12, 1'(k % 2), 3'd4};
      b.last = 0;
      stream.beats.push_back(b);
    end
    send(stream);
    wait_ingress_empty();
    wait_cycles(20);
  endtask

  // One antenna pair with tlast on cell 1 is an invalid occasion. They are sent apart, because the
  // detector takes a few cycles for each summary and a full job queue would lose them.
  task automatic send_invalid(int occasions);
    for (int k = 0; k < occasions; k++) begin
      send(pair(1, 0, 1));
      wait_ingress_empty();
      wait_cycles(4);
    end
  endtask

  // With 120 words queued the report queue lacks room for a job of 140 words, so the job of a valid
  // occasion of cell 0 waits in every cycle. Cell 0 is configured with one root and threshold 0.
  task automatic fill_report_queue(int queued);
    send_invalid(60 - queued / 2);
    wait_words_queued(120, "before the waiting job");
  endtask

  task automatic start_waiting_job();
    occasion o;
    logic [31:0] status;
    o = make_occasion(0, 1, 1);
    send(o.stream);
    wait_ingress_empty();
    wait_cycles(100);
    read_register(STATUS, status);
    check_status_bits(status, "while a job waits");
    if (status[0] !== 1 || status[12:8] !== 0 || status[24:16] !== 120)
      fail($sformatf("STATUS %08x while a job waits, expected busy, no entry and 120 words", status));
  endtask

  // sixteen invalid entries behind the waiting job fill the job queue
  task automatic fill_job_queue();
    logic [31:0] status;
    send_invalid(16);
    wait_cycles(50);
    read_register(STATUS, status);
    if (status[12:8] !== 16)
      fail($sformatf("STATUS %08x after sixteen invalid occasions, expected a full job queue", status));
    model.job_queue_full = 1;
  endtask

  task automatic pulse_core_reset();
    @(posedge clk);
    #1;
    rst_n = 0;
    wait_cycles(CORE_RESET_EDGES);
    @(posedge clk);
    #1;
    rst_n = 1;
    wait_ports_open();
    hold_ready = 0;
  endtask

  // One counter one count below the top while the other five are far from it. A single event must
  // set SATURATED and leave the other counters as the model has them, and the core reset must clear it.
  task automatic saturate_alone(int counter);
    string name = COUNTER_NAME[counter];
    occasion o;
    beat_list overrun = new();
    bit waiting = counter == 5;
    int unwritten_invalid = counter == 5 ? 16 : 0;
    int unwritten_jobs = counter == 0 ? 1 : counter == 5 ? 17 : 0;

    // cell 0 running for an overrun, a waiting job for WAIT_COUNT, and a full job queue for LOST_COUNT
    if (counter == 0) begin
      o = make_occasion(0, 1, 1);
      send(o.stream);
      wait_ingress_empty();
      wait_cycles(50);
    end
    hold_ready = counter == 3 || counter == 5;
    if (counter == 3 || counter == 5)
      fill_report_queue(0);
    if (counter == 5) begin
      start_waiting_job();
      fill_job_queue();
    end

    deposit_counter(counter, COUNT_TOP - 1);
    model_deposit(counter, COUNT_TOP - 1);
    check_saturated(0, $sformatf("with %s alone one below the top", name));
    check_all_counters($sformatf("with %s alone one below the top", name), waiting, unwritten_invalid, unwritten_jobs);

    case (counter)
      0: begin
        overrun.beats.push_back(pair(0, 0, 0).beats[0]);
        send(overrun);
        wait_ingress_empty();
        wait_cycles(20);
      end
      1: send_drops(1);
      3: begin
        model_deposit(3, COUNT_TOP);
        start_waiting_job();
        unwritten_jobs = 1;
      end
      5: begin
        send_invalid(1);
        wait_cycles(20);
      end
      default: begin
        send_invalid(1);
        wait_reports(2000);
      end
    endcase
    check_top(counter, model_count(counter), "after its own event");
    check_saturated(1, $sformatf("after one event of %s", name));
    check_all_counters($sformatf("after one event of %s", name), waiting, unwritten_invalid, unwritten_jobs);

    pulse_core_reset();
    check_saturated(0, $sformatf("after the core reset that follows %s", name));
    check_all_counters($sformatf("after the core reset that follows %s", name));
    check_idle();
  endtask

  // clk edges, read by a thread one time step after an edge
  longint clk_edges = 0;
  longint sample_edge = 0;

  always @(posedge clk)
    clk_edges++;

  // A register read takes its word at the fourth clk edge after arready rises, which is the axil_clk_out
  // edge after the address handshake. A planned read starts two axil_clk_out cycles before its handshake.
  task automatic timed_read(logic [11:0] address, longint planned, output logic [31:0] data);
    fork
      begin
        while (planned > 0 && clk_edges < planned - 6) begin
          @(posedge clk);
          #1;
        end
        read_register(address, data);
      end
      begin
        @(posedge s_axil_arready);
        #1;
        sample_edge = clk_edges + 4;
      end
    join
    if (planned > 0 && sample_edge != planned)
      fail($sformatf("read of %03x takes its word at clk edge %0d, planned for %0d", address, sample_edge, planned));
  endtask

  // While a job waits, WAIT_COUNT gains one at every clk edge, so a read of it tells the edge at which it
  // reaches the top. The next read is planned to take its word at that edge, or at the edge after it.
  // Reads take their words at every second clk edge, so the counter is placed again until the top
  // falls on an edge of the wanted parity.
  task automatic read_at_top_edge(logic [11:0] address, bit after, logic [31:0] want, logic [31:0] next);
    string name = address == STATUS ? "STATUS" : "WAIT_COUNT";
    string when = after ? "one clk edge after WAIT_COUNT reached the top"
                        : "at the edge at which WAIT_COUNT reached the top";
    logic [31:0] count;
    logic [31:0] data;
    longint top_edge;
    longint planned = 0;
    for (int attempt = 0; attempt < 4 && planned == 0; attempt++) begin
      place_counter(3, 32'hFFFF_FF00 - attempt);
      timed_read(WAIT_COUNT, 0, count);
      if (count < 32'hFFFF_FE00 || count > 32'hFFFF_FF80)
        fail($sformatf("WAIT_COUNT reads %08x after it was placed at %08x", count, 32'hFFFF_FF00 - attempt));
      top_edge = sample_edge + longint'(COUNT_TOP - 1 - count);
      if ((top_edge + after - sample_edge) % 2 == 0)
        planned = top_edge + after;
    end
    if (planned == 0)
      fail("WAIT_COUNT never reached the top on an edge of the wanted parity");
    timed_read(address, planned, data);
    $display("%s read %s: %08x", name, when, data);
    if (data !== want)
      fail($sformatf("%s reads %08x %s, expected %08x", name, data, when, want));
    check_register(address, next, $sformatf("%s on the read after the one %s", name, when));
  endtask

  // While the job waits, STATUS shows busy, no job queue entry and 120 report words.
  task automatic reads_at_top_edge();
    logic [31:0] waiting = {7'd0, 9'd120, 16'd1};
    hold_ready = 1;
    fill_report_queue(0);
    start_waiting_job();
    read_at_top_edge(STATUS, 0, waiting, waiting | 32'd2);
    read_at_top_edge(WAIT_COUNT, 0, COUNT_TOP - 1, COUNT_TOP);
    read_at_top_edge(STATUS, 1, waiting | 32'd2, waiting | 32'd2);
    read_at_top_edge(WAIT_COUNT, 1, COUNT_TOP, COUNT_TOP);
    model.wait_count = COUNT_TOP;
    pulse_core_reset();
    check_saturated(0, "after the core reset that follows the timed reads");
    check_counters();
    check_idle();
  endtask

  task automatic run_saturation();
    // counts below the top, set apart so that a deposit into the wrong register shows
    int below [6] = '{5, 4, 3, 6, 7, 2};
    int summaries = 0;
    int lost_cells [] = '{2, 3, 5, 6};
    occasion o;

    check_register(ID, ID_VALUE, "ID");
    configure_cell(0, 1, 2, 0);
    hold_ready = 1;

    // deposits while the block is idle
    for (int k = 0; k < 6; k++) begin
      deposit_counter(k, COUNT_TOP - below[k]);
      model_deposit(k, COUNT_TOP - below[k]);
    end
    check_saturated(0, "with every counter a few counts below the top");

    // drops past the top, then more
    send_drops(below[1] + 2);
    check_top(1, model.drop_count, "after the drops");
    check_saturated(1, "after the drops");
    send_drops(2);
    check_top(1, model.drop_count, "after more drops");

    // invalid summaries count in INVALID_COUNT and JOB_COUNT
    send_invalid(below[4] + 2);
    summaries += below[4] + 2;
    wait_words_queued(2 * summaries, "after the invalid summaries");
    check_top(2, model.invalid_count, "after the invalid summaries");
    check_top(4, model.job_count, "after the invalid summaries");
    send_invalid(2);
    summaries += 2;
    wait_words_queued(2 * summaries, "after more invalid summaries");
    check_top(2, model.invalid_count, "after more invalid summaries");
    check_top(4, model.job_count, "after more invalid summaries");

    // waits while a job lacks report queue room, the first few of which reach the top
    fill_report_queue(2 * summaries);
    model.wait_count = COUNT_TOP;
    start_waiting_job();
    check_top(3, 0, "while a job waits");
    wait_cycles(200);
    check_top(3, 0, "while the job goes on waiting");

    // beats of the queued cell 0 are overruns
    for (int k = 0; k < (below[0] + 3) / 2; k++)
      send(pair(0, 0, 0));
    wait_ingress_empty();
    wait_cycles(20);
    check_top(0, model.overrun_count, "after the overruns");
    send(pair(0, 0, 0));
    wait_ingress_empty();
    wait_cycles(20);
    check_top(0, model.overrun_count, "after more overruns");

    // valid ends at a full job queue are lost, and an invalid end as well
    fill_job_queue();
    foreach (lost_cells[k]) begin
      o = make_occasion(lost_cells[k], 1, 1);
      send(o.stream);
      wait_ingress_empty();
      wait_cycles(20);
    end
    check_top(5, model.lost_count, "after the lost occasions");
    send_invalid(2);
    wait_cycles(20);
    check_top(5, model.lost_count, "after more lost occasions");
    model.job_queue_full = 0;
    for (int k = 0; k < 6; k++)
      check_top(k, COUNT_TOP, "at the end");
    check_saturated(1, "with every counter at the top");

    // a core reset alone clears them
    pulse_core_reset();
    for (int k = 0; k < 6; k++)
      check_register(COUNTER_ADDRESS[k], 0, $sformatf("%s after the core reset", COUNTER_NAME[k]));
    check_saturated(0, "after the core reset");
    check_counters();
    check_idle();

    for (int k = 0; k < 6; k++)
      saturate_alone(k);
    reads_at_top_edge();
    check_register(ID, ID_VALUE, "ID at the end");
  endtask
`endif

  `include "prach_tb_test_mode.svh"

  // watchdog
  initial begin
    longint limit;
    wait (started);
    case (test_name)
      "workload": limit = 800000;
      "bank_share", "overrun": limit = 200000;
      "registers": limit = 360000;
      "test_mode": limit = 120000;
      default: limit = 160000;
    endcase
    #(limit * clk_period);
    fail($sformatf("watchdog after %0d core cycles", limit));
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    stimulus_rng = new(seed);
    ingress_rng = new(seed + 101);
    report_rng = new(seed + 202);
    axil_rng = new(seed + 303);
    traffic_rng = new(seed + 404);
    fill_rng = new(seed + 505);
    $display("test %s, seed %0d, clk %0.3f ns, ing_clk %0.3f ns", test_name, seed, clk_period, ing_period);
    start();
    if (test_name inside {"core_reset", "ing_reset", "axil_reset", "registers"})
      fill_config();

    case (test_name)
      "workload": run_workload();
      "port": run_port();
      "bank_share": run_bank_share();
      "truncated": run_truncated();
      "core_reset": run_core_reset();
      "ing_reset": run_ing_reset();
      "axil_reset": run_axil_reset();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "overrun": run_overrun();
      "registers": run_registers();
      "test_mode": run_test_mode();
`ifdef COUNTER_DEPOSIT
      "saturation": run_saturation();
`else
      "saturation": fail("the saturation case is compiled only with COUNTER_DEPOSIT");
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d beats, %0d report words, %0d summaries, %0d detections in the model", beats_accepted, words_received,
             summary_cycles.size(), model.detection_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
