module prach_axil #(
    parameter int NUM_LANES = 3
) (
    input  logic        axil_clk,
    input  logic        scan_en,
    input  logic        axil_rst_n,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_open,

    // u_config
    output logic        mem_ce,
    output logic        mem_we,
    output logic [5:0]  mem_addr,
    output logic [63:0] mem_din,
    output logic [7:0]  mem_byte_mask,
    input  logic [63:0] mem_dout,

    // context loads
    input  logic        ctx_req,
    input  logic [2:0]  ctx_cell,
    output logic        ctx_ack,
    output logic [63:0] ctx_word,

    // queue window
    output logic        qrd_req,
    output logic [7:0]  qrd_addr,
    input  logic        qrd_ack,
    input  logic [31:0] qrd_data,

    // status and events
    input  logic        busy,
    input  logic [4:0]  job_queue_level,
    input  logic [8:0]  rep_level,
    input  logic        ev_overrun,
    input  logic        ev_drop,
    input  logic        ev_invalid,
    input  logic        ev_wait,
    input  logic        ev_job,
    input  logic        ev_lost
);

    localparam logic [31:0] ID_VALUE = {24'h505241, 4'd3, 4'(NUM_LANES)};

    typedef enum logic [2:0] {
        BUS_IDLE,
        BUS_ACCEPT_WRITE,
        BUS_ACCEPT_READ,
        BUS_WAIT,
        BUS_RESPOND
    } bus_state_t;

    typedef enum logic [2:0] {
        SERVER_DOWN,
        SERVER_WAIT_UP,
        SERVER_IDLE,
        SERVER_CONFIG,
        SERVER_CONFIG_READ,
        SERVER_QUEUE,
        SERVER_DONE
    } server_state_t;

    // bus side, on axil_clk

    bus_state_t  bus_state;
    logic        request;
    logic        request_write;
    logic [11:2] request_addr;
    logic [31:0] request_data;
    logic [3:0]  request_strb;
    logic        acknowledge;
    logic        acknowledge_seen;
    logic        response_error;
    logic [31:0] response_data;
    logic        write_error;
    logic        read_error;
    logic        server_up;
    logic        server_up_bus;
    logic        down_ack;
    logic        bus_ready;

    prach_sync #(.WIDTH(1)) u_server_up_sync (
        .clk(axil_clk),
        .rst_n(axil_rst_n),
        .d(server_up),
        .q(server_up_bus)
    );

    assign bus_ready = server_up_bus && !acknowledge_seen;

    always_ff @(posedge axil_clk or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            acknowledge_seen <= 1'b0;
            down_ack <= 1'b1;
        end else begin
            acknowledge_seen <= acknowledge;
            down_ack <= !server_up_bus;
        end
    end

    always_ff @(posedge axil_clk or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            bus_state <= BUS_IDLE;
            request <= 1'b0;
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_bvalid <= 1'b0;
            write_error <= 1'b0;
            s_axil_rvalid <= 1'b0;
        end else begin
            case (bus_state)
                BUS_IDLE: begin
                    if (bus_ready && s_axil_awvalid && s_axil_wvalid) begin
                        s_axil_awready <= 1'b1;
                        s_axil_wready <= 1'b1;
                        bus_state <= BUS_ACCEPT_WRITE;
                    end else if (bus_ready && s_axil_arvalid) begin
                        s_axil_arready <= 1'b1;
                        bus_state <= BUS_ACCEPT_READ;
                    end
                end
                BUS_ACCEPT_WRITE: begin
                    s_axil_awready <= 1'b0;
                    s_axil_wready <= 1'b0;
                    request <= 1'b1;
                    bus_state <= BUS_WAIT;
                end
                BUS_ACCEPT_READ: begin
                    s_axil_arready <= 1'b0;
                    request <= 1'b1;
                    bus_state <= BUS_WAIT;
                end
                BUS_WAIT: begin
                    if (acknowledge_seen) begin
                        request <= 1'b0;
                        bus_state <= BUS_RESPOND;
                        if (request_write) begin
                            s_axil_bvalid <= 1'b1;
                            write_error <= response_error;
                        end else begin
                            s_axil_rvalid <= 1'b1;
                        end
                    end
                end
                default: begin
                    if (s_axil_bvalid && s_axil_bready) begin
                        s_axil_bvalid <= 1'b0;
                        bus_state <= BUS_IDLE;
                    end
                    if (s_axil_rvalid && s_axil_rready) begin
                        s_axil_rvalid <= 1'b0;
                        bus_state <= BUS_IDLE;
                    end
                end
            endcase
        end
    end

    // read answer
    logic read_answer;
    logic read_answer_clock;

    assign read_answer = bus_state == BUS_WAIT && acknowledge_seen && !request_write;

    prach_clock_gate u_read_answer_gate (
        .clk_in(axil_clk),
        .enable(read_answer),
        .test_enable(scan_en),
        .clk_out(read_answer_clock)
    );

    always_ff @(posedge read_answer_clock or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            read_error <= 1'b0;
            s_axil_rdata <= '0;
        end else begin
            read_error <= response_error;
            s_axil_rdata <= response_data;
        end
    end

    // OKAY or SLVERR
    assign s_axil_bresp = {write_error, 1'b0};
    assign s_axil_rresp = {read_error, 1'b0};

    // only aligned words are decoded
    logic unused_byte_address;
    assign unused_byte_address = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

    logic request_load;
    logic request_clock;

    assign request_load = bus_state == BUS_ACCEPT_WRITE || bus_state == BUS_ACCEPT_READ;

    prach_clock_gate u_request_gate (
        .clk_in(axil_clk),
        .enable(request_load),
        .test_enable(scan_en),
        .clk_out(request_clock)
    );

    // Request fields have no reset, so that an AXI4-Lite reset cannot change them under the core.
    always_ff @(posedge request_clock) begin
        if (bus_state == BUS_ACCEPT_WRITE) begin
            request_write <= 1'b1;
            request_addr <= s_axil_awaddr[11:2];
            request_data <= s_axil_wdata;
            request_strb <= s_axil_wstrb;
        end else begin
            request_write <= 1'b0;
            request_addr <= s_axil_araddr[11:2];
        end
    end

    // core side, on clk

    server_state_t server_state;
    logic          request_seen;
    logic          down_ack_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            down_ack_seen <= 1'b0;
        end else begin
            request_seen <= request;
            down_ack_seen <= down_ack;
        end
    end

    // request decode

    logic register_space;
    logic config_space;
    logic queue_space;
    logic decoded;

    assign register_space = request_addr[11:5] == 7'd0;
    assign config_space = request_addr[11:9] == 3'b010;
    assign queue_space = request_addr[11:10] == 2'b10;
    assign decoded = request_write ? config_space : (register_space || config_space || queue_space);

    // registers

    logic [31:0] overrun_count;
    logic [31:0] drop_count;
    logic [31:0] invalid_count;
    logic [31:0] wait_count;
    logic [31:0] job_count;
    logic [31:0] lost_count;
    logic        saturated;
    logic [31:0] register_word;

    // counters stop at the top, so a later read never returns less
    function automatic logic [31:0] count_up(input logic [31:0] count, input logic counted);
        return (counted && count != '1) ? count + 32'd1 : count;
    endfunction

    logic overrun_count_clock;

    prach_clock_gate u_overrun_count_gate (
        .clk_in(clk),
        .enable(ev_overrun),
        .test_enable(scan_en),
        .clk_out(overrun_count_clock)
    );

    always_ff @(posedge overrun_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count <= '0;
        end else begin
            overrun_count <= count_up(overrun_count, ev_overrun);
        end
    end

    logic drop_count_clock;

    prach_clock_gate u_drop_count_gate (
        .clk_in(clk),
        .enable(ev_drop),
        .test_enable(scan_en),
        .clk_out(drop_count_clock)
    );

    always_ff @(posedge drop_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
        end else begin
            drop_count <= count_up(drop_count, ev_drop);
        end
    end

    logic invalid_count_clock;

    prach_clock_gate u_invalid_count_gate (
        .clk_in(clk),
        .enable(ev_invalid),
        .test_enable(scan_en),
        .clk_out(invalid_count_clock)
    );

    always_ff @(posedge invalid_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            invalid_count <= '0;
        end else begin
            invalid_count <= count_up(invalid_count, ev_invalid);
        end
    end

    logic wait_count_clock;

    prach_clock_gate u_wait_count_gate (
        .clk_in(clk),
        .enable(ev_wait),
        .test_enable(scan_en),
        .clk_out(wait_count_clock)
    );

    always_ff @(posedge wait_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= '0;
        end else begin
            wait_count <= count_up(wait_count, ev_wait);
        end
    end

    logic job_count_clock;

    prach_clock_gate u_job_count_gate (
        .clk_in(clk),
        .enable(ev_job),
        .test_enable(scan_en),
        .clk_out(job_count_clock)
    );

    always_ff @(posedge job_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            job_count <= '0;
        end else begin
            job_count <= count_up(job_count, ev_job);
        end
    end

    logic lost_count_clock;

    prach_clock_gate u_lost_count_gate (
        .clk_in(clk),
        .enable(ev_lost),
        .test_enable(scan_en),
        .clk_out(lost_count_clock)
    );

    always_ff @(posedge lost_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            lost_count <= '0;
        end else begin
            lost_count <= count_up(lost_count, ev_lost);
        end
    end

    // any counter at the top
    assign saturated = overrun_count == '1 || drop_count == '1 || invalid_count == '1 || wait_count == '1
        || job_count == '1 || lost_count == '1;

    always_comb begin
        case (request_addr[4:2])
            3'd0: register_word = ID_VALUE;
            3'd1: register_word = {7'd0, rep_level, 3'd0, job_queue_level, 6'd0, saturated, busy};
            3'd2: register_word = overrun_count;
            3'd3: register_word = drop_count;
            3'd4: register_word = invalid_count;
            3'd5: register_word = wait_count;
            3'd6: register_word = job_count;
            default: register_word = lost_count;
        endcase
    end

    // configuration memory arbiter, context loads first

    logic       ctx_pending;
    logic       ctx_issue;
    logic       config_issue;
    logic [1:0] read_ctx;
    logic [2:0] read_bus;
    logic [63:0] capture_word;

    assign ctx_issue = ctx_req && !ctx_pending;
    assign config_issue = !ctx_issue && server_state == SERVER_CONFIG;

    // The macro inputs have no reset. They are loaded every cycle, so a reset lets a write that
    // has reached them finish instead of cutting its enable in mid-cycle.
    always_ff @(posedge clk) begin
        mem_ce <= ctx_issue || config_issue;
        mem_we <= config_issue && request_write;
        if (ctx_issue) begin
            mem_addr <= {3'd0, ctx_cell};
        end else begin
            mem_addr <= request_addr[8:3];
        end
        mem_din <= {request_data, request_data};
        mem_byte_mask <= request_addr[2] ? {request_strb, 4'd0} : {4'd0, request_strb};
    end

    always_ff @(posedge clk) begin
        capture_word <= mem_dout;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_pending <= 1'b0;
            read_ctx <= '0;
            read_bus <= '0;
            ctx_ack <= 1'b0;
        end else begin
            read_ctx <= {read_ctx[0], ctx_issue};
            read_bus <= {read_bus[1:0], config_issue && !request_write};
            ctx_ack <= read_ctx[1];
            if (ctx_issue) begin
                ctx_pending <= 1'b1;
            end else if (ctx_ack) begin
                ctx_pending <= 1'b0;
            end
        end
    end

    assign ctx_word = capture_word;

    // request server

    logic abandoned;

    // An AXI4-Lite reset abandons the request in service. The bus side comes up again only once the
    // server has finished it and passed the down state, so that no new request overwrites the request
    // fields and takes its acknowledge. While the core closes, the bus side is kept down anyway.
    assign abandoned = down_ack_seen && core_open && server_state != SERVER_DOWN && server_state != SERVER_WAIT_UP;

    // The up flag falls as soon as the core starts to close, and the bus side then stops taking
    // transactions. One that it has taken already is still served before the core reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            server_state <= SERVER_DOWN;
            server_up <= 1'b0;
            acknowledge <= 1'b0;
            qrd_req <= 1'b0;
        end else begin
            if (!core_open || abandoned) begin
                server_up <= 1'b0;
            end
            case (server_state)
                // the bus side must see the core reset before requests are served again
                SERVER_DOWN: begin
                    if (down_ack_seen && core_open) begin
                        server_up <= 1'b1;
                        server_state <= SERVER_WAIT_UP;
                    end
                end
                SERVER_WAIT_UP: begin
                    if (!down_ack_seen) begin
                        server_state <= SERVER_IDLE;
                    end
                end
                SERVER_IDLE: begin
                    if (abandoned) begin
                        server_state <= SERVER_DOWN;
                    end else if (request_seen) begin
                        if (decoded && config_space) begin
                            server_state <= SERVER_CONFIG;
                        end else if (decoded && queue_space) begin
                            qrd_req <= 1'b1;
                            server_state <= SERVER_QUEUE;
                        end else begin
                            acknowledge <= 1'b1;
                            server_state <= SERVER_DONE;
                        end
                    end
                end
                SERVER_CONFIG: begin
                    if (config_issue) begin
                        if (request_write) begin
                            acknowledge <= 1'b1;
                            server_state <= SERVER_DONE;
                        end else begin
                            server_state <= SERVER_CONFIG_READ;
                        end
                    end
                end
                SERVER_CONFIG_READ: begin
                    if (read_bus[2]) begin
                        acknowledge <= 1'b1;
                        server_state <= SERVER_DONE;
                    end
                end
                SERVER_QUEUE: begin
                    if (qrd_ack) begin
                        qrd_req <= 1'b0;
                        acknowledge <= 1'b1;
                        server_state <= SERVER_DONE;
                    end
                end
                default: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        server_state <= SERVER_IDLE;
                    end
                end
            endcase
        end
    end

    logic response_load;
    logic response_clock;

    assign response_load = (server_state == SERVER_IDLE && request_seen)
        || (server_state == SERVER_CONFIG_READ && read_bus[2])
        || (server_state == SERVER_QUEUE && qrd_ack);

    prach_clock_gate u_response_gate (
        .clk_in(clk),
        .enable(response_load),
        .test_enable(scan_en),
        .clk_out(response_clock)
    );

    // Response fields have no reset, which keeps a core reset from changing them while the bus
    // side takes them.
    always_ff @(posedge response_clock) begin
        if (server_state == SERVER_IDLE) begin
            response_error <= !decoded;
            response_data <= decoded && register_space ? register_word : '0;
        end else if (server_state == SERVER_CONFIG_READ) begin
            response_data <= request_addr[2] ? capture_word[63:32] : capture_word[31:0];
        end else begin
            response_data <= qrd_data;
        end
    end

    assign qrd_addr = request_addr[9:2];

endmodule
