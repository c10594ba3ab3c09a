// ====================================================================
// tf_tree_tb.sv
// Unit test of the reduction tree against the weighted sums
// ====================================================================

module tf_tree_tb;

    parameter ENGINES = 2;

    localparam PAIR_CLOCKS = 8 / ENGINES;

    reg                   clk = 1'b0;
    reg                   rst = 1'b1;
    reg                   stall = 1'b0;
    reg  [ENGINES-1:0]    in_valid = {ENGINES{1'b0}};
    reg  [ENGINES*18-1:0] in_value;
    reg  [ENGINES*48-1:0] in_meta;
    wire                  out_valid;
    wire [17:0]           out_value;
    wire [7:0]            out_tag;

    tf_tree #(.ENGINES(ENGINES)) dut (
        .clk       (clk),
        .rst       (rst),
        .stall     (stall),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .in_value  (in_value),
        .in_meta   (in_meta),
        .out_valid (out_valid),
        .out_value (out_value),
        .out_tag   (out_tag)
    );

    always #5 clk = ~clk;

    // ----------------------------------------------------------------
    // Reference arithmetic
    // ----------------------------------------------------------------

    function automatic [17:0] wsum(input [17:0] a, input [17:0] b, input [11:0] g);
        wsum = 18'(({12'd0, a} * (30'd4096 - g) + {12'd0, b} * g + 30'd2048) >> 12);
    endfunction

    typedef struct {
        reg [17:0] lookup [0:7];
        reg [11:0] g1x;
        reg [11:0] g1y;
        reg [11:0] g1z;
        reg [7:0]  tag;
    } sample_t;

    function automatic [17:0] reduce(input sample_t sample);
        reg [17:0] x [0:3];
        reg [17:0] y [0:1];
        integer    pair;
        for (pair = 0; pair < 4; pair = pair + 1)
            x[pair] = wsum(sample.lookup[2 * pair], sample.lookup[2 * pair + 1], sample.g1x);
        for (pair = 0; pair < 2; pair = pair + 1)
            y[pair] = wsum(x[2 * pair], x[2 * pair + 1], sample.g1y);
        reduce = wsum(y[0], y[1], sample.g1z);
    endfunction

    // ----------------------------------------------------------------
    // Results and latency
    // ----------------------------------------------------------------

    reg  [17:0] expected_value [$];
    reg  [7:0]  expected_tag [$];
    reg  [5:0]  model_done = 6'd0;
    reg         last_in = 1'b0;
    integer     checks = 0;
    integer     errors = 0;

    always @(posedge clk) begin
        if (rst) begin
            model_done <= 6'd0;
        end else if (~stall) begin
            model_done <= {model_done[4:0], in_valid[0] & last_in};
            if (out_valid) begin
                checks = checks + 1;
                if (expected_value.size() == 0) begin
                    errors = errors + 1;
                    $error("result without a sample");
                end else begin
                    if (out_value !== expected_value[0] || out_tag !== expected_tag[0]) begin
                        errors = errors + 1;
                        $error("result %0d tag %h, expected %0d tag %h", out_value, out_tag, expected_value[0],
                               expected_tag[0]);
                    end
                    void'(expected_value.pop_front());
                    void'(expected_tag.pop_front());
                end
            end
        end
        if (!rst && out_valid !== model_done[5]) begin
            errors = errors + 1;
            $error("out_valid %b, expected %b six stages after the last pair", out_valid, model_done[5]);
        end
    end

    // ----------------------------------------------------------------
    // Stimulus, one pair group per accepted clock
    // ----------------------------------------------------------------

    function automatic [17:0] lookup_value(input integer mode);
        case ($urandom_range(mode))
            0:       lookup_value = 18'd0;
            1:       lookup_value = 18'd262140;
            default: lookup_value = 18'($urandom_range(262140));
        endcase
    endfunction

    function automatic [11:0] weight();
        case ($urandom_range(4))
            0:       weight = 12'd683;
            1:       weight = 12'd3405;
            default: weight = 12'($urandom_range(3405, 683));
        endcase
    endfunction

    sample_t sample;
    integer  group;
    integer  engine;
    integer  slot;
    integer  valid_percent = 100;
    integer  stall_percent = 0;
    integer  round;

    task automatic drive_sample();
        integer index;
        for (index = 0; index < 8; index = index + 1)
            sample.lookup[index] = lookup_value(3);
        sample.g1x = weight();
        sample.g1y = weight();
        sample.g1z = weight();
        sample.tag = 8'($urandom);
        expected_value.push_back(reduce(sample));
        expected_tag.push_back(sample.tag);
        group = 0;
        while (group < PAIR_CLOCKS) begin
            @(negedge clk);
            stall = ($urandom_range(99) < stall_percent);
            if ($urandom_range(99) < valid_percent) begin
                in_valid = {ENGINES{1'b1}};
                in_meta = {ENGINES * 48{1'b0}};
                for (engine = 0; engine < ENGINES; engine = engine + 1) begin
                    slot = 2 * (group * ENGINES / 2) + engine;
                    in_value[18 * engine +: 18] = sample.lookup[slot];
                    if (engine == 0)
                        in_meta[45:0] = {sample.tag, 1'(slot / 4), 1'((slot / 2) % 2), sample.g1z, sample.g1y, sample.g1x};
                    else
                        in_meta[48 * engine +: 48] = {$urandom, $urandom};
                end
                last_in = (group == PAIR_CLOCKS - 1);
                // The group is taken at the next edge without a stall
                @(posedge clk);
                while (stall) begin
                    @(negedge clk);
                    stall = ($urandom_range(99) < stall_percent);
                    @(posedge clk);
                end
                group = group + 1;
            end else begin
                in_valid = {ENGINES{1'b0}};
                in_value = {ENGINES{18'($urandom)}};
            end
        end
        @(negedge clk);
        in_valid = {ENGINES{1'b0}};
        last_in = 1'b0;
    endtask

    initial begin
        repeat (3) @(negedge clk);
        rst = 1'b0;

        for (round = 0; round < 300; round = round + 1)
            drive_sample();
        valid_percent = 60;
        for (round = 0; round < 300; round = round + 1)
            drive_sample();
        stall_percent = 30;
        for (round = 0; round < 600; round = round + 1)
            drive_sample();

        stall = 1'b0;
        repeat (10) @(negedge clk);
        if (expected_value.size() != 0) begin
            errors = errors + 1;
            $error("%0d samples never came out", expected_value.size());
        end

        if (errors == 0 && checks == 1200)
            $display("PASS tf_tree ENGINES=%0d: %0d results", ENGINES, checks);
        else begin
            $display("FAIL tf_tree ENGINES=%0d: %0d errors in %0d results", ENGINES, errors, checks);
            $error("tf_tree unit test failed");
        end
        $finish;
    end

endmodule
