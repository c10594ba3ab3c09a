// ====================================================================
// tf_tree.v
// Separable weighted sums of the eight lookups
// ====================================================================

module tf_tree #(
    parameter ENGINES = 2
) (
    input                   clk,
    input                   rst,
    input                   stall,
    input                   scan_en,
    input  [ENGINES-1:0]    in_valid,
    input  [ENGINES*18-1:0] in_value,
    input  [ENGINES*48-1:0] in_meta,
    output                  out_valid,
    output [17:0]           out_value,
    output [7:0]            out_tag
);

    localparam UNITS = ENGINES / 2;

    // ----------------------------------------------------------------
    // Valid bits and unit clock gate
    // ----------------------------------------------------------------

    // Every engine loads in the same clock, and engine 0 carries the
    // sample's weights and tag for all of them.
    wire        sample_valid = in_valid[0];
    wire [11:0] g1x = in_meta[11:0];
    wire [11:0] g1y = in_meta[23:12];
    wire [11:0] g1z = in_meta[35:24];
    wire        ay = in_meta[36];
    wire        az = in_meta[37];
    wire [7:0]  tag = in_meta[45:38];

    wire [ENGINES-2:0]     unused_valid = in_valid[ENGINES-1:1];
    wire [ENGINES*48-47:0] unused_meta = in_meta[ENGINES*48-1:46];

    reg  x1_valid;
    reg  x2_valid;
    reg  y1_valid;
    reg  y2_valid;
    reg  z1_valid;
    reg  z2_valid;

    // Per-level flags of the value in the stage
    reg  x1_ay;
    reg  x1_az;
    reg  x2_ay;
    reg  x2_az;
    reg  y1_az;
    reg  y2_az;

    wire unit_busy = x1_valid | x2_valid | y1_valid | y2_valid | z1_valid | z2_valid;
    wire gate_enable = rst | (~stall & (unit_busy | sample_valid));
    wire gated_clk;

    tf_clock_gate unit_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // At 2 engines the pairs (0, az) and (1, az) arrive one clock apart,
    // so the first X waits in a hold register. At 4 engines both arrive
    // together. The first Y always waits for the second.
    wire x_complete = (ENGINES == 4) | x2_ay;
    wire y_complete = y2_az;

    always @(posedge gated_clk) begin
        if (rst) begin
            x1_valid <= 1'b0;
            x2_valid <= 1'b0;
            y1_valid <= 1'b0;
            y2_valid <= 1'b0;
            z1_valid <= 1'b0;
            z2_valid <= 1'b0;
        end else if (~stall) begin
            x1_valid <= sample_valid;
            x2_valid <= x1_valid;
            y1_valid <= x2_valid & x_complete;
            y2_valid <= y1_valid;
            z1_valid <= y2_valid & y_complete;
            z2_valid <= z1_valid;
        end
    end

    wire x1_load = ~stall & sample_valid;
    wire x2_load = ~stall & x1_valid;
    wire x_hold_load = ~stall & x2_valid & ~x_complete;
    wire y1_load = ~stall & x2_valid & x_complete;
    wire y2_load = ~stall & y1_valid;
    wire y_hold_load = ~stall & y2_valid & ~y_complete;
    wire z1_load = ~stall & y2_valid & y_complete;
    wire z2_load = ~stall & z1_valid;

    // ----------------------------------------------------------------
    // X level: X(ay, az) = wsum(T(0, ay, az), T(1, ay, az), g1x)
    // ----------------------------------------------------------------

    reg  [UNITS*18-1:0] x1_base;
    reg  [UNITS*19-1:0] x1_difference;
    reg  [11:0]         x1_g1x;
    reg  [11:0]         x1_g1y;
    reg  [11:0]         x1_g1z;
    reg  [7:0]          x1_tag;
    reg  [UNITS*18-1:0] x2_value;
    reg  [11:0]         x2_g1y;
    reg  [11:0]         x2_g1z;
    reg  [7:0]          x2_tag;
    reg  [17:0]         x_hold;

    genvar unit;

    generate
        for (unit = 0; unit < UNITS; unit = unit + 1) begin : x_sum
            wire [17:0] near = in_value[36 * unit +: 18];
            wire [17:0] far = in_value[36 * unit + 18 +: 18];

            always @(posedge gated_clk) begin
                if (x1_load) begin
                    x1_base[18 * unit +: 18] <= near;
                    x1_difference[19 * unit +: 19] <= {1'b0, far} - {1'b0, near};
                end
                if (x2_load)
                    x2_value[18 * unit +: 18] <= weighted_sum(x1_base[18 * unit +: 18], x1_difference[19 * unit +: 19], x1_g1x);
            end
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (x1_load) begin
            x1_ay <= ay;
            x1_az <= az;
            x1_g1x <= g1x;
            x1_g1y <= g1y;
            x1_g1z <= g1z;
            x1_tag <= tag;
        end
        if (x2_load) begin
            x2_ay <= x1_ay;
            x2_az <= x1_az;
            x2_g1y <= x1_g1y;
            x2_g1z <= x1_g1z;
            x2_tag <= x1_tag;
        end
        if (x_hold_load)
            x_hold <= x2_value[17:0];
    end

    // ----------------------------------------------------------------
    // Y level: Y(az) = wsum(X(0, az), X(1, az), g1y)
    // ----------------------------------------------------------------

    wire [17:0] y_near = (ENGINES == 4) ? x2_value[17:0] : x_hold;
    wire [17:0] y_far = x2_value[18 * UNITS - 1 -: 18];

    reg  [17:0] y1_base;
    reg  [18:0] y1_difference;
    reg  [11:0] y1_g1y;
    reg  [11:0] y1_g1z;
    reg  [7:0]  y1_tag;
    reg  [17:0] y2_value;
    reg  [11:0] y2_g1z;
    reg  [7:0]  y2_tag;
    reg  [17:0] y_hold;

    always @(posedge gated_clk) begin
        if (y1_load) begin
            y1_base <= y_near;
            y1_difference <= {1'b0, y_far} - {1'b0, y_near};
            y1_az <= x2_az;
            y1_g1y <= x2_g1y;
            y1_g1z <= x2_g1z;
            y1_tag <= x2_tag;
        end
        if (y2_load) begin
            y2_value <= weighted_sum(y1_base, y1_difference, y1_g1y);
            y2_az <= y1_az;
            y2_g1z <= y1_g1z;
            y2_tag <= y1_tag;
        end
        if (y_hold_load)
            y_hold <= y2_value;
    end

    // ----------------------------------------------------------------
    // Z level: R = wsum(Y(0), Y(1), g1z)
    // ----------------------------------------------------------------

    reg  [17:0] z1_base;
    reg  [18:0] z1_difference;
    reg  [11:0] z1_g1z;
    reg  [7:0]  z1_tag;
    reg  [17:0] z2_value;
    reg  [7:0]  z2_tag;

    always @(posedge gated_clk) begin
        if (z1_load) begin
            z1_base <= y_hold;
            z1_difference <= {1'b0, y2_value} - {1'b0, y_hold};
            z1_g1z <= y2_g1z;
            z1_tag <= y2_tag;
        end
        if (z2_load) begin
            z2_value <= weighted_sum(z1_base, z1_difference, z1_g1z);
            z2_tag <= z1_tag;
        end
    end

    assign out_valid = z2_valid;
    assign out_value = z2_value;
    assign out_tag = z2_tag;

    // ----------------------------------------------------------------
    // Weighted sum, a + floor(((b - a) * g + 2048) / 4096)
    // ----------------------------------------------------------------

    // The difference is signed and the sum wraps at 30 bits, which still
    // gives the result because it lies between a and b. Both factors are
    // extended to the full width by hand, because Verilator 5.046 took the
    // zero-extended factor of a signed product as negative. The low bits of
    // the sum are dropped by the rounding.
    /* verilator lint_off UNUSEDSIGNAL */
    function [17:0] weighted_sum;
        input [17:0] base;
        input [18:0] difference;
        input [11:0] g;
        reg   [29:0] wide_difference;
        reg   [29:0] wide_weight;
        reg   [29:0] sum;
        begin
            wide_difference = {{11{difference[18]}}, difference};
            wide_weight = {18'd0, g};
            sum = {base, 12'd2048} + wide_difference * wide_weight;
            weighted_sum = sum[29:12];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
