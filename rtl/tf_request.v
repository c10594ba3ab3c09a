// ====================================================================
// tf_request.v
// Request capture register and request queue
// ====================================================================

module tf_request (
    input              clk,
    input              rst,
    input              rst_n,
    input              stall,
    input              scan_en,

    input              req_valid,
    output reg         req_ready,
    input              req_config,
    input      [19:0]  req_x,
    input      [19:0]  req_y,
    input      [19:0]  req_z,
    input      [7:0]   req_tag,

    output             head_valid,
    output             head_config,
    output     [59:0]  head_coordinates,
    output     [7:0]   head_tag,
    input              take
);

    wire handshake = req_valid & req_ready;

    // ================================================================
    // Capture register
    // ================================================================

    // req_valid arrives late in the clock, so the capture register has a
    // leaf gate of its own that opens only on the handshake.
    reg  [68:0]  capture;

    wire capture_clk;

    tf_clock_gate capture_gate (
        .clk         (clk),
        .enable      (handshake),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture <= {req_config, req_tag, req_z, req_y, req_x};
    end

    // ================================================================
    // Queue
    // ================================================================

    reg          capture_valid;
    reg  [2:0]   count;
    reg          queue_empty;
    reg  [1:0]   head;
    reg  [1:0]   tail;
    reg  [68:0]  queue [0:3];

    wire queue_read = take & ~queue_empty;
    wire queue_write = capture_valid & ~(take & queue_empty);
    wire [2:0] count_next = count + {2'd0, queue_write} - {2'd0, queue_read};

    wire queue_enable = rst | handshake | capture_valid | (~stall & ~queue_empty);
    wire queue_clk;

    tf_clock_gate queue_gate (
        .clk         (clk),
        .enable      (queue_enable),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always @(posedge queue_clk) begin
        if (rst) begin
            capture_valid <= 1'b0;
            count <= 3'd0;
            queue_empty <= 1'b1;
            head <= 2'd0;
            tail <= 2'd0;
        end else begin
            capture_valid <= handshake;
            count <= count_next;
            queue_empty <= count_next == 3'd0;
            if (queue_read)
                head <= head + 2'd1;
            if (queue_write)
                tail <= tail + 2'd1;
        end
    end

    always @(posedge queue_clk) begin
        if (queue_write)
            queue[tail] <= capture;
    end

    // The queue is bypassed when empty. Its empty flag is a register of
    // its own, since it selects the head that the clamp and weights read.
    wire [68:0]  head_record = queue_empty ? capture : queue[head];

    assign head_valid = capture_valid | ~queue_empty;
    assign head_config = head_record[68];
    assign head_tag = head_record[67:60];
    assign head_coordinates = head_record[59:0];

    // ================================================================
    // Ready
    // ================================================================

    // Every accepted request needs a queue entry in the worst case, so
    // ready is cleared while the queue, the capture register and this
    // clock's handshake could fill all four entries. The reset copy keeps
    // ready low for one more edge after rst_n rises.
    wire [3:0]   occupancy = {1'b0, count} + {3'd0, capture_valid} + {3'd0, handshake};

    always @(posedge clk) begin
        req_ready <= rst_n & ~rst & (occupancy <= 4'd3);
    end

endmodule
