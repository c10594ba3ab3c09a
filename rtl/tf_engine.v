// ====================================================================
// tf_engine.v
// Trilinear engine, seven lerps in six stages
// ====================================================================

module tf_engine (
    input          clk,
    input          rst,
    input          stall,
    input          scan_en,
    input          in_valid,
    input  [127:0] in_corners,
    input  [23:0]  in_offsets,
    input  [47:0]  in_meta,
    output         out_valid,
    output [17:0]  out_value,
    output [47:0]  out_meta
);

    // ----------------------------------------------------------------
    // Valid bits and unit clock gate
    // ----------------------------------------------------------------

    reg  x1_valid;
    reg  x2_valid;
    reg  y1_valid;
    reg  y2_valid;
    reg  z1_valid;
    reg  z2_valid;

    wire unit_busy = x1_valid | x2_valid | y1_valid | y2_valid | z1_valid | z2_valid;
    wire gate_enable = rst | (~stall & (unit_busy | in_valid));
    wire gated_clk;

    tf_clock_gate unit_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (rst) begin
            x1_valid <= 1'b0;
            x2_valid <= 1'b0;
            y1_valid <= 1'b0;
            y2_valid <= 1'b0;
            z1_valid <= 1'b0;
            z2_valid <= 1'b0;
        end else if (~stall) begin
            x1_valid <= in_valid;
            x2_valid <= x1_valid;
            y1_valid <= x2_valid;
            y2_valid <= y1_valid;
            z1_valid <= y2_valid;
            z2_valid <= z1_valid;
        end
    end

    wire x1_load = ~stall & in_valid;
    wire x2_load = ~stall & x1_valid;
    wire y1_load = ~stall & x2_valid;
    wire y2_load = ~stall & y1_valid;
    wire z1_load = ~stall & y2_valid;
    wire z2_load = ~stall & z1_valid;

    // Offsets never exceed 51, so only their low six bits are used.
    wire [5:0] tx = in_offsets[5:0];
    wire [5:0] ty = in_offsets[13:8];
    wire [5:0] tz = in_offsets[21:16];
    wire [5:0] unused_offsets = {in_offsets[23:22], in_offsets[15:14], in_offsets[7:6]};

    // ----------------------------------------------------------------
    // X level: p[cy][cz] = lerp(c[0][cy][cz], c[1][cy][cz], tx)
    // ----------------------------------------------------------------

    reg  [63:0] x1_base;
    reg  [67:0] x1_difference;
    reg  [5:0]  x1_tx;
    reg  [5:0]  x1_ty;
    reg  [5:0]  x1_tz;
    reg  [47:0] x1_meta;
    reg  [71:0] x2_value;
    reg  [5:0]  x2_ty;
    reg  [5:0]  x2_tz;
    reg  [47:0] x2_meta;

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : x_lerp
            wire [15:0] near = in_corners[32 * lane +: 16];
            wire [15:0] far = in_corners[32 * lane + 16 +: 16];

            always @(posedge gated_clk) begin
                if (x1_load) begin
                    x1_base[16 * lane +: 16] <= near;
                    x1_difference[17 * lane +: 17] <= {1'b0, far} - {1'b0, near};
                end
                if (x2_load)
                    x2_value[18 * lane +: 18] <= lerp_sum({x1_base[16 * lane +: 16], 2'b00}, {x1_difference[17 * lane +: 17], 2'b00}, x1_tx);
            end
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (x1_load) begin
            x1_tx <= tx;
            x1_ty <= ty;
            x1_tz <= tz;
            x1_meta <= in_meta;
        end
        if (x2_load) begin
            x2_ty <= x1_ty;
            x2_tz <= x1_tz;
            x2_meta <= x1_meta;
        end
    end

    // ----------------------------------------------------------------
    // Y level: q[cz] = lerp(p[0][cz], p[1][cz], ty)
    // ----------------------------------------------------------------

    reg  [35:0] y1_base;
    reg  [37:0] y1_difference;
    reg  [5:0]  y1_ty;
    reg  [5:0]  y1_tz;
    reg  [47:0] y1_meta;
    reg  [35:0] y2_value;
    reg  [5:0]  y2_tz;
    reg  [47:0] y2_meta;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : y_lerp
            wire [17:0] near = x2_value[36 * lane +: 18];
            wire [17:0] far = x2_value[36 * lane + 18 +: 18];

            always @(posedge gated_clk) begin
                if (y1_load) begin
                    y1_base[18 * lane +: 18] <= near;
                    y1_difference[19 * lane +: 19] <= {1'b0, far} - {1'b0, near};
                end
                if (y2_load)
                    y2_value[18 * lane +: 18] <= lerp_sum(y1_base[18 * lane +: 18], y1_difference[19 * lane +: 19], y1_ty);
            end
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (y1_load) begin
            y1_ty <= x2_ty;
            y1_tz <= x2_tz;
            y1_meta <= x2_meta;
        end
        if (y2_load) begin
            y2_tz <= y1_tz;
            y2_meta <= y1_meta;
        end
    end

    // ----------------------------------------------------------------
    // Z level: T = lerp(q[0], q[1], tz)
    // ----------------------------------------------------------------

    reg  [17:0] z1_base;
    reg  [18:0] z1_difference;
    reg  [5:0]  z1_tz;
    reg  [47:0] z1_meta;
    reg  [17:0] z2_value;
    reg  [47:0] z2_meta;

    always @(posedge gated_clk) begin
        if (z1_load) begin
            z1_base <= y2_value[17:0];
            z1_difference <= {1'b0, y2_value[35:18]} - {1'b0, y2_value[17:0]};
            z1_tz <= y2_tz;
            z1_meta <= y2_meta;
        end
        if (z2_load) begin
            z2_value <= lerp_sum(z1_base, z1_difference, z1_tz);
            z2_meta <= z1_meta;
        end
    end

    assign out_valid = z2_valid;
    assign out_value = z2_value;
    assign out_meta = z2_meta;

    // ----------------------------------------------------------------
    // Lerp sum, a + floor(((b - a) * t + 128) / 256)
    // ----------------------------------------------------------------

    // The difference is signed and the sum wraps at 26 bits, which still
    // gives the result because it lies between a and b. Both factors are
    // extended to the full width by hand, because Verilator 5.046 took the
    // zero-extended factor of a signed product as negative. The low bits of
    // the sum are dropped by the rounding.
    /* verilator lint_off UNUSEDSIGNAL */
    function [17:0] lerp_sum;
        input [17:0] base;
        input [18:0] difference;
        input [5:0]  t;
        reg   [25:0] wide_difference;
        reg   [25:0] wide_offset;
        reg   [25:0] sum;
        begin
            wide_difference = {{7{difference[18]}}, difference};
            wide_offset = {20'd0, t};
            sum = {base, 8'd128} + wide_difference * wide_offset;
            lerp_sum = sum[25:8];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
