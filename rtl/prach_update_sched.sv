module prach_update_sched (
    input  logic        upd_valid,
    output logic        upd_ready,
    input  logic [2:0]  upd_cell,
    input  logic [3:0]  upd_rep,
    input  logic [7:0]  upd_index,
    input  logic [63:0] upd_data,
    input  logic        upd_write,
    input  logic        upd_last,
    input  logic        upd_invalid,

    output logic [3:0]  update_valid,
    input  logic [3:0]  update_ready,
    output logic [8:0]  update_addr,
    output logic        update_read,
    output logic [63:0] update_data,

    input  logic [7:0]  port_in_flight,
    output logic [7:0]  cell_in_flight,

    output logic        occasion_end,
    output logic [2:0]  occasion_cell,
    output logic        occasion_invalid
);

    logic [1:0] bank;
    logic       taken;

    // bank is cell mod 4, word is half x 256 + sample index
    assign bank = upd_cell[1:0];
    assign update_addr = {upd_cell[2], upd_index};
    assign update_read = upd_rep != 4'd0;
    assign update_data = upd_data;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            update_valid[b] = upd_valid & upd_write & (bank == b[1:0]);
        end
    end

    // events without data are always taken
    assign upd_ready = ~upd_write | update_ready[bank];
    assign taken = upd_valid & upd_ready;

    assign occasion_end = taken & upd_last;
    assign occasion_cell = upd_cell;
    assign occasion_invalid = upd_invalid;

    // port b reports its two cells on bits 2b (half 0) and 2b + 1 (half 1)
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            cell_in_flight[b] = port_in_flight[2 * b];
            cell_in_flight[b + 4] = port_in_flight[2 * b + 1];
        end
    end

endmodule
