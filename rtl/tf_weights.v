// ====================================================================
// tf_weights.v
// B-spline tree weight and lerp offsets of one axis
// ====================================================================

module tf_weights (
    input             clk,
    input             rst,
    input      [2:0]  stage_load,
    input      [7:0]  fraction,
    output     [11:0] g1,
    output     [7:0]  h0,
    output     [7:0]  h1
);

    // The stages hold data only, qualified by the valid bits of the
    // lookup pipeline, so the reset copy is not needed.
    wire unused_rst = rst;

    // ----------------------------------------------------------------
    // Stage 1: square of the fraction
    // ----------------------------------------------------------------

    reg  [7:0]  fraction_s1;
    reg  [15:0] square_s1;

    always @(posedge clk) begin
        if (stage_load[0]) begin
            fraction_s1 <= fraction;
            square_s1 <= fraction * fraction;
        end
    end

    // ----------------------------------------------------------------
    // Stage 2: s = w2 + w3, scaled by 6 * 2^24
    // ----------------------------------------------------------------

    wire [26:0] cube_term = {square_s1, 1'b0} * fraction_s1;
    wire [26:0] s = 27'd16777216 + 27'd196608 * fraction_s1 + 27'd768 * square_s1 - cube_term;

    reg  [7:0]  fraction_s2;
    reg  [26:0] s_s2;

    always @(posedge clk) begin
        if (stage_load[1]) begin
            fraction_s2 <= fraction_s1;
            s_s2 <= s;
        end
    end

    // ----------------------------------------------------------------
    // Stage 3: tree weight and offsets
    // ----------------------------------------------------------------

    // g1 = (s * 43691 + 2^29) >> 30
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the rounded upper bits of the product are kept.
    wire [42:0] g1_product = s_s2 * 43'd43691 + 43'd536870912;
    /* verilator lint_on UNUSEDSIGNAL */

    // The offsets h = floor((512 * w + t) / (2 * t)) run from 0 to 51 and
    // rise monotonically with the fraction, so in place of two dividers
    // each is a count of the fractions at which h1 steps up (listed highest
    // first). The weights are mirror images, so h0 counts the same points
    // against 256 - F.
    localparam [407:0] STEP_POINTS = {
        8'd255, 8'd253, 8'd251, 8'd249, 8'd246, 8'd244, 8'd242, 8'd239,
        8'd237, 8'd235, 8'd232, 8'd230, 8'd227, 8'd225, 8'd222, 8'd219,
        8'd217, 8'd214, 8'd211, 8'd208, 8'd205, 8'd202, 8'd199, 8'd196,
        8'd193, 8'd190, 8'd186, 8'd183, 8'd179, 8'd176, 8'd172, 8'd168,
        8'd164, 8'd160, 8'd156, 8'd152, 8'd147, 8'd143, 8'd138, 8'd133,
        8'd128, 8'd122, 8'd116, 8'd110, 8'd103, 8'd96,  8'd88,  8'd80,
        8'd69,  8'd56,  8'd37
    };

    wire [8:0] mirror = 9'd256 - {1'b0, fraction_s2};

    reg  [5:0] h0_count;
    reg  [5:0] h1_count;
    integer    point;

    always @(*) begin
        h0_count = 6'd0;
        h1_count = 6'd0;
        for (point = 0; point < 51; point = point + 1) begin
            if (mirror >= {1'b0, STEP_POINTS[8 * point +: 8]})
                h0_count = point[5:0] + 6'd1;
            if (fraction_s2 >= STEP_POINTS[8 * point +: 8])
                h1_count = point[5:0] + 6'd1;
        end
    end

    reg  [11:0] g1_s3;
    reg  [5:0]  h0_s3;
    reg  [5:0]  h1_s3;

    always @(posedge clk) begin
        if (stage_load[2]) begin
            g1_s3 <= g1_product[41:30];
            h0_s3 <= h0_count;
            h1_s3 <= h1_count;
        end
    end

    assign g1 = g1_s3;
    assign h0 = {2'b00, h0_s3};
    assign h1 = {2'b00, h1_s3};

endmodule
