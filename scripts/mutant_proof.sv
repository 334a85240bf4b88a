// ==========================================================================
// mutant_proof.sv
// Invariant and reset assumption for the run_q mutant proof
// ==========================================================================

// The mutant's idle drops ~run_q. Its value may differ from the design's
// only while the access is not served.
module mutant_proof_idle (
    input wire serve,
    input wire idle,
    input wire seq_stopped,
    input wire front_busy,
    input wire back_busy
);
    always @(*) assert (!serve || idle == (seq_stopped & ~front_busy & ~back_busy));
endmodule

// Both resets are held until the first core edge.
module mutant_proof_reset (
    input wire clk_core,
    input wire rst_core_n,
    input wire rst_reg_n
);
    reg first = 1'b1;

    always @(posedge clk_core)
        first <= 1'b0;

    always @(*)
        if (first)
            assume (!rst_core_n && !rst_reg_n);
endmodule

bind bonito_reg_file mutant_proof_idle u_mutant_proof_idle (
    .serve       (serve),
    .idle        (idle),
    .seq_stopped (seq_stopped),
    .front_busy  (front_busy),
    .back_busy   (back_busy)
);

bind bonito mutant_proof_reset u_mutant_proof_reset (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n)
);
