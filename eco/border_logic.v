// ====================================================================
// border_logic.v
// Border-mode gates added to the release 1.0 netlist
// ====================================================================

// The ports are the nets of the routed release 1.0 netlist that the
// ECO script finds by query. Its flops have only an inverted output,
// so every register value arrives complemented (suffix _n).
module border_logic (
    // Request queue: integer coordinates {z, y, x} of each record
    input  [35:0] capture_n,
    input  [35:0] queue0_n,
    input  [35:0] queue1_n,
    input  [35:0] queue2_n,
    input  [35:0] queue3_n,
    input         empty_n,
    input  [1:0]  head_n,

    // Lookup unit
    input  [35:0] dimension_n,
    input  [23:0] fractions,
    input         reset_n,
    input         border_mode_n,
    input         outside_s1_n,
    input         outside_s2_n,

    // Weights and tree
    input  [11:0] g1_in,
    input  [11:0] g1z_n,
    input  [17:0] base_in,

    output        border_mode_d,
    output        outside_s1_d,
    output        outside_s2_d,
    output [11:0] g1_out,
    output [17:0] base_out
);

    // Head record, complemented
    wire [1:0]  head = ~head_n;
    wire [35:0] queued_n = head[1] ? (head[0] ? queue3_n : queue2_n) : (head[0] ? queue1_n : queue0_n);
    wire [35:0] whole_n = empty_n ? queued_n : capture_n;

    // Outside test of each axis, {i, F} > {last, 0} taken on complements
    wire [2:0]  beyond;

    genvar axis;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : test
            assign beyond[axis] = {whole_n[12*axis +: 12], ~fractions[8*axis +: 8]} < {dimension_n[12*axis +: 12], 8'hff};
        end
    endgenerate

    assign border_mode_d = reset_n & ~whole_n[34];
    assign outside_s1_d = ~border_mode_n & (|beyond);
    assign outside_s2_d = ~outside_s1_n;

    // Marker and zero base
    assign g1_out = g1_in & {12{outside_s2_n}};
    assign base_out = base_in & {18{~&g1z_n}};

endmodule
