// ====================================================================
// tf_result.v
// UNORM16 rounding and the result queue
// ====================================================================

module tf_result (
    input         clk,
    input         rst,
    input         rst_n_pin,
    input         stall,
    input         scan_en,
    input         in_valid,
    input  [17:0] in_value,
    input  [7:0]  in_tag,
    output        res_valid,
    input         res_ready,
    output [15:0] res_value,
    output [7:0]  res_tag,
    output        almost_full
);

    // ----------------------------------------------------------------
    // Queue control
    // ----------------------------------------------------------------

    reg  [2:0]  count;
    reg         result_valid;

    // The tree holds its output through a stall, so a result is written
    // only in a clock without one.
    wire        write = in_valid & ~stall;
    wire        pop = result_valid & res_ready;
    wire [2:0]  write_place = count - {2'b00, pop};
    wire [2:0]  count_change = count + {2'b00, write} - {2'b00, pop};
    wire [2:0]  count_next = rst ? 3'd0 : count_change;

    // The queue runs during a stall, so its gate follows the results alone
    wire gate_enable = rst | write | (count != 3'd0);
    wire gated_clk;

    tf_clock_gate queue_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (rst)
            count <= 3'd0;
        else
            count <= count_change;
    end

    // res_valid takes rst_n from the pin and the free-running clock, so it
    // falls at the first edge that samples rst_n low.
    always @(posedge clk) begin
        result_valid <= rst_n_pin & (count_next != 3'd0);
    end

    assign almost_full = (count >= 3'd3);

    // ----------------------------------------------------------------
    // UNORM16 rounding, min((R + 2) >> 2, 65535)
    // ----------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    // The two low bits fall away in the rounding.
    wire [18:0] rounding_sum = {1'b0, in_value} + 19'd2;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] rounded = rounding_sum[18] ? 16'hffff : rounding_sum[17:2];

    // ----------------------------------------------------------------
    // Shift queue, entry 0 at the port
    // ----------------------------------------------------------------

    reg  [15:0] entry_value [0:3];
    reg  [7:0]  entry_tag [0:3];

    genvar place;

    generate
        for (place = 0; place < 4; place = place + 1) begin : queue_entry
            localparam [2:0] PLACE = place;

            wire take_new = write & (write_place == PLACE);
            wire take_next = pop & (PLACE < 3'd3);

            always @(posedge gated_clk) begin
                if (take_new) begin
                    entry_value[place] <= rounded;
                    entry_tag[place] <= in_tag;
                end else if (take_next) begin
                    entry_value[place] <= entry_value[(place + 1) % 4];
                    entry_tag[place] <= entry_tag[(place + 1) % 4];
                end
            end
        end
    endgenerate

    assign res_valid = result_valid;
    assign res_value = entry_value[0];
    assign res_tag = entry_tag[0];

endmodule
