// ==========================================================================
// bonito_correlator_bank.v
// Range-gate correlators and hold-register drain
// ==========================================================================

module bonito_correlator_bank #(
    parameter GATES = 40
) (
    input  wire                   clk_accumulate,
    input  wire                   clk_hold,
    input  wire                   rst_n,
    input  wire [GATES/8*24-1:0]  group_data,
    input  wire [GATES/8-1:0]     group_load,
    input  wire [GATES/8-1:0]     group_dump,
    input  wire [GATES-1:0]       chip_even,
    input  wire [GATES-1:0]       chip_odd,
    input  wire                   drain,
    output wire [31:0]            drain_data
);

    // hold chain, gate 0 leaves first
    wire [32*(GATES+1)-1:0] hold_chain;

    assign hold_chain[32*GATES +: 32] = 32'd0;

    genvar g;
    generate
        for (g = 0; g < GATES; g = g + 1) begin : gate
            bonito_correlator u_correlator (
                .clk_accumulate (clk_accumulate),
                .clk_hold       (clk_hold),
                .rst_n          (rst_n),
                .sample_data    (group_data[(g/8)*24 +: 24]),
                .load           (group_load[g/8]),
                .chip_even      (chip_even[g]),
                .chip_odd       (chip_odd[g]),
                .dump           (group_dump[g/8]),
                .drain          (drain),
                .hold_in        (hold_chain[32*(g+1) +: 32]),
                .hold_out       (hold_chain[32*g +: 32])
            );
        end
    endgenerate

    assign drain_data = hold_chain[31:0];

endmodule
