// ==========================================================================
// bonito_reset_sync.v
// Reset synchronizer with test-mode bypass
// ==========================================================================

module bonito_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage0_q;
    reg stage1_q;

    // asynchronous assert, synchronous release
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage0_q <= 1'b0;
            stage1_q <= 1'b0;
        end else begin
            stage0_q <= 1'b1;
            stage1_q <= stage0_q;
        end
    end

    // scan shift drives the reset pin straight through
    assign rst_out_n = test_mode ? rst_in_n : stage1_q;

endmodule
