// ====================================================================
// tf_stall.v
// Registered stall and reset copies per region
// ====================================================================

module tf_stall #(
    parameter REGIONS = 7
) (
    input                clk,
    input                rst_n,
    input                stall_request,
    output [REGIONS-1:0] rst,
    output [REGIONS-1:0] stall
);

    // One copy per unit region, each placed beside its loads. The copies
    // are equal by design, and the keep attribute stops synthesis from
    // merging them.
    (* keep *) reg [REGIONS-1:0] rst_copy;
    (* keep *) reg [REGIONS-1:0] stall_copy;

    integer region;

    always @(posedge clk) begin
        for (region = 0; region < REGIONS; region = region + 1) begin
            rst_copy[region] <= ~rst_n;
            stall_copy[region] <= ~rst_copy[region] & stall_request;
        end
    end

    assign rst = rst_copy;
    assign stall = stall_copy;

endmodule
