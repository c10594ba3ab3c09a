// ====================================================================
// fakeram_256x64.v
// Simulation model of the 256x64 SRAM macro
// ====================================================================

module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [63:0] mem [0:255];
    integer    bank;

    // Every access is reported to the testbench's schedule monitor
    initial begin
        bank = tf_probe::bank_of($sformatf("%m"));
        tf_probe::sram_models++;
    end

    always @(posedge clk)
        tf_probe::sram_edge(bank, ce_in, we_in, addr_in);

    // Write replaces the word; the kit's model ORs it into the old one.
    // rd_out is unknown in every cycle after one without ce_in, as in the
    // kit's model, so a late capture shows up as X (or as garbage in a
    // two-state simulator).
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {4{16'hdead}} ^ {64{1'bx}};
        end
    end

endmodule
