// ==========================================================================
// bonito_sync.v
// Two-flop level synchronizer
// ==========================================================================

module bonito_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

    reg stage0_q;
    reg stage1_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0_q <= 1'b0;
            stage1_q <= 1'b0;
        end else begin
            stage0_q <= data_in;
            stage1_q <= stage0_q;
        end
    end

    assign data_out = stage1_q;

endmodule
