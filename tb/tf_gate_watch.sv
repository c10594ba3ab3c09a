// ====================================================================
// tf_gate_watch.sv
// Pulse watcher bound into the clock gate cells
// ====================================================================

module tf_gate_watch (
    input wire gated_clock
);

    string gate_name;

    // Named after the cell that holds it
    initial begin
        gate_name = $sformatf("%m");
        for (int index = gate_name.len() - 1; index > 0; index--)
            if (gate_name[index] == ".") begin
                gate_name = gate_name.substr(0, index - 1);
                break;
            end
        tf_probe::gate_watchers++;
    end

    always @(posedge gated_clock)
        if (tf_probe::quiet)
            tf_probe::gate_pulse(gate_name);

endmodule

// ------------------------------------------------------------------
// Clock gate cells of the RTL and of the netlists
// ------------------------------------------------------------------

// The watcher goes into the cells and not into tf_clock_gate, because a
// flat netlist keeps the cells but not the wrapper. ICGx2 is the cell of
// tf_clock_gate and ICGx1 the one that synthesis infers. A cell that a
// build does not hold binds nothing.
bind ICGx1_ASAP7_75t_L tf_gate_watch gate_watch (.gated_clock(GCLK));
bind ICGx2_ASAP7_75t_L tf_gate_watch gate_watch (.gated_clock(GCLK));
